# Sites of the clk tree's buffers, kept free of other cells through placement. This runs after
# the taps, so that no tap stands on a reserved site.

source [file join [file dirname [info script]] clock_points.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
dict for {name point} [clock_points] {
  lassign [clock_site $point] x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  puts [format "Clock site %s: (%.3f, %.3f) to (%.3f, %.3f)" $name \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
