# Top supply grid: rails and M5 stripes around the banks, M8 and M9 straps over the die

source [file join [file dirname [info script]] banks.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine, channels and edges
# The rails follow the rows, and M5 stripes at the stock pitch join them to the straps above.
# M5 is cut wherever a bank stands, since the banks own M1 to M5.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3

# Straps
# The drop analysis takes each bank's current in at the middle row of the bank's M5 pins, so a
# VDD and a VSS strap of M8 run along the middle row of each bank row, 0.5 um apart as the rules
# ask of wires this long, and the stacks under them take that current straight down. The pairs
# repeat eleven times between the two middle rows (11.22 um), which crosses every bank's pins
# about nine times a net, keeps the next pairs well inside the banks, clear of the pins on their
# spine edges, and leaves the middle of the spine without stacks for the clock trunk. A strap of
# 0.6 um takes a full M5 to M8 stack whose M6 pad stays under the kit's 0.64 um. The M9 straps
# run north-south at 10.8 um and are the block's supply pins, which keeps the M8 runs between
# them short. Offsets count from the core's edge, to a strap's centre line.
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set south [[bank_instance 0] getBBox]
set north [[bank_instance 4] getBBox]
set south_middle [expr {double([$south yMin] + [$south yMax]) / 2 / $dbu}]
set north_middle [expr {double([$north yMin] + [$north yMax]) / 2 / $dbu}]
set m8_width 0.6
set m8_spacing 0.5
set m8_pitch [expr {($north_middle - $south_middle) / 11}]
set m8_first [expr {$south_middle - ($m8_width + $m8_spacing) / 2 - $core_bottom}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [expr {fmod($m8_first, $m8_pitch)}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4

# Connections
# The M5 to M8 stacks pass M6 and M7, where pdngen would set the cuts 34 nm apart against the
# 45 nm of the rules, so the cut pitch is given, and likewise for the M8 to M9 cuts.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Banks
# Each bank's M5 supply pins drop from the M8 straps through via stacks on M6 and M7 alone, which
# leaves those layers to the top's signals and clock tree.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells rru_bank
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch {0.078 0.078}
