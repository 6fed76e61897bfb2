# Bank power grid: M1 and M2 rails, M5 straps that are also the bank's supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The straps run north-south on M5, the bank's top layer, where the top's M6 and M7 via stacks
# land on them. A pitch of 5.376 um (112 M5 tracks) gives up 7% of M5 to supply and keeps
# every M2 rail within 2.7 um of a via stack.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Macro grids
# The SRAM and regfile supply pins are horizontal M4 straps, which the core's M5 straps cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}
