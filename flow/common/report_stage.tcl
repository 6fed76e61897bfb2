# Timing, clocks and cell figures of one saved stage, at the slow and the fast corner
#
# Setup is read at SS and hold at FF, with the parasitics that the stage has: placement
# estimates, global routes, or the extracted SPEF of the finished layout. The hold-cell and SLVT
# figures are for the run records; scripts/ holds the checks against their limits.

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set parasitics $::env(STAGE_PARASITICS)
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slack
puts "== Slack ($parasitics)"
foreach corner {slow fast} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts "== Setup at SS"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
puts "== Hold at FF"
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes fast -digits 1

# Clocks
puts "== Clocks"
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 1
}
report_clock_min_period

# Cells
# Hold cells are the ones that hold repair added, which it names hold*. Taps, fillers and
# decaps are physical only and are not counted as cells.
set cell_count 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set slvt_count 0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    if {[string match TAPCELL* $name]} {
      set used_area [expr {$used_area + $area}]
    }
    continue
  }
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock]} continue
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_SL $name]} {
    incr slvt_count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set hold_share [expr {100 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
puts "== Cells"
puts [format "cells %d, area %.1f um2, utilization %.2f%% of a %.1f um2 core" \
  $cell_count $cell_area [expr {100 * $used_area / $core_area}] $core_area]
report_cell_usage

puts [format "hold cells %d, %.1f um2, %.2f%% of cell area" $hold_count $hold_area $hold_share]
puts [format "SLVT cells %d, %.2f%% of cells" $slvt_count $slvt_share]
