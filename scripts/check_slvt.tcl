# Threshold-voltage mix of one level, from its Verilog netlist or DEF
#
#   tclsh check_slvt.tcl LEVEL FILE
#
# SLVT cells may make up at most 32% of the standard cells at each level (Kilwinning-RRU
# specification, Threshold voltages). Macros, bank instances, taps, fill and decaps are not
# standard cells here. In a netlist only the level's own module is counted.

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/netlist.tcl
source $script_dir/layout.tcl

set slvt_limit 32.0
lassign $argv level path

set masters {}
if {[file extension $path] eq ".def"} {
  dict for {name component} [dict get [read_def $path 0] components] {
    lappend masters [lindex $component 0]
  }
} else {
  set modules [read_netlist $path]
  if {![dict exists $modules $level]} {
    puts "MISS  no module $level in $path"
    exit 1
  }
  dict for {name inst} [dict get $modules $level insts] {
    lappend masters [lindex $inst 0]
  }
}

set counts {SLVT 0 LVT 0 RVT 0}
set cells 0
foreach master $masters {
  set flavor [cell_flavor $master]
  if {$flavor eq "" || [physical_only $master {}]} continue
  dict incr counts $flavor
  incr cells
}
if {$cells == 0} {
  puts "MISS  $level: no standard cell in $path"
  exit 1
}

puts "info  $level: $cells standard cells in [file tail $path]"
foreach flavor {LVT RVT} {
  puts [format "info  %-4s %6d cells, %5.1f%%" $flavor [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / $cells}]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
set ok [expr {$share <= $slvt_limit}]
puts [format "%-5s SLVT %6d cells, %5.1f%% (limit %.0f%%)" [expr {$ok ? "ok" : "MISS"}] [dict get $counts SLVT] $share $slvt_limit]
exit [expr {!$ok}]
