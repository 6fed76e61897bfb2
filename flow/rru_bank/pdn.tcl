# Bank power grid: M1 and M2 rails, M5 straps that are also the bank's supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The straps run north-south on M5, the bank's top layer, where the top's M6 and M7 via stacks
# land on them. The top's drop analysis takes each bank's whole current in at the middle row of
# these straps, so their count sets the current that each of the top's stacks carries there. At
# a pitch of 5.376 um that was 2.7 mA a strap and 5.4% of drop at the top; a pitch of 2.688 um
# (56 M5 tracks) halves it and gives up 12% of M5 to supply.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.688 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Macro grids
# The SRAM and regfile supply pins are horizontal M4 straps, which the core's M5 straps cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}
