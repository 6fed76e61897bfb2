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
# Each net has two M8 straps of 0.6 um every 12 um, 0.9 um apart, and the pattern is centred on
# the middle of the spine, where the inner straps of the two nets leave a 3.6 um lane without via
# stacks on M6 for both levels of the clock trunk. Over the banks every M5 pin is crossed about
# eighteen times by each net. A strap of 0.6 um takes a full M5 to M8 stack whose M6 pad stays
# under the kit's 0.64 um; under a 1.6 um strap the pad was 1.5 um tall. The next straps stand
# 0.7 um inside the banks, clear of the pins on their spine edges. The M9 straps run north-south
# at 21.6 um and are the block's supply pins. Offsets count from the core's edge, to a strap's
# centre line.
set core_bottom [[$block getCoreArea] yMin]
set spine_middle [expr {double([[[bank_instance 0] getBBox] yMax] \
  + [[[bank_instance 4] getBBox] yMin]) / 2}]
set middle [expr {($spine_middle - $core_bottom) / $dbu}]
foreach first {-3.0 -2.1} {
  add_pdn_stripe -grid top -layer M8 -width 0.6 -spacing 4.5 -pitch 12.0 \
    -offset [expr {fmod($middle + $first, 12.0)}]
}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4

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
