# Placed timing, utilization and routing estimate of the top, for the run records

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bank views
# A bank without a Liberty cell is a black box, and every path into or out of it goes untimed.
set bank_cell [get_lib_cells -quiet */rru_bank]
puts "== Bank timing view"
if {[llength $bank_cell]} {
  puts "rru_bank from [get_name [get_property $bank_cell library]]"
} else {
  puts "rru_bank has no Liberty view: paths to and from the banks are not timed"
}

# Timing at the slow corner, functional mode
puts "== Setup"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3

# Paths through the bank pins
# Spine registers to bank inputs and bank outputs to the column capture, in both rows.
puts "== Spine to banks"
set banks [get_cells -filter "ref_name == rru_bank" *]
report_checks -path_delay max -to [get_pins -of_objects $banks -filter "direction == input"] -format end \
  -group_path_count 5
puts "== Banks to spine"
report_checks -path_delay max -from [get_pins -of_objects $banks -filter "direction == output"] -format end \
  -group_path_count 5

# Hold, without the tree
puts "== Hold"
report_worst_slack -min -digits 3

# Utilization
# The top's cells live around the banks, so they are measured against the core less the banks.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set bank_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set bank_area [expr {$bank_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set die [$block getDieArea]
puts "== Utilization"
puts [format "die %.3f x %.3f um, core %.1f um2, banks %.1f um2, top cells %d (%.1f um2, taps included), %.2f%% of the core outside the banks" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $core_area $bank_area $cells $cell_area \
  [expr {100 * $cell_area / ($core_area - $bank_area)}]]

# Routing estimate
puts "== Global route"
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORT_DIR)/congestion_place.rpt -allow_congestion
