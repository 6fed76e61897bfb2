# A bank Liberty view with the clock to output of one pin made 30 ps smaller
#
#   tclsh liberty_fault.tcl VIEW PIN OUT

lassign $argv view_path pin out_path
set shift 30

set file [open $view_path]
set text [read $file]
close $file

# The pin's own block runs to the next pin or bus of the cell.
set start [string first "    pin(\"$pin\") \{\n" $text]
if {$start < 0} {
  puts "[file tail $view_path] has no pin $pin"
  exit 1
}
set end [string length $text]
foreach next {"\n    pin(" "\n    bus("} {
  set found [string first $next $text [expr {$start + 1}]]
  if {$found > 0 && $found < $end} {
    set end $found
  }
}
set block [string range $text $start [expr {$end - 1}]]

# Both rising_edge groups move, the late one and the early one with its sdf_cond. A timer takes
# the larger of the two for setup, so moving the late group alone would show less than 30 ps.
set changed 0
set result ""
foreach group [split [string map [list "timing() \{" \x01] $block] \x01] {
  if {$result ne ""} {
    set group "timing() \{$group"
  }
  if {[string match "*timing_type : rising_edge;*" $group]} {
    set tables ""
    foreach {-> head values} [regexp -all -inline -indices {(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)\);} $group] {
      lappend tables $values
    }
    foreach range [lreverse $tables] {
      lassign $range first last
      set lowered [regsub -all {[-\d.]+} [string range $group $first $last] {[format %.2f [expr {\0 - $shift}]]}]
      set group [string replace $group $first $last [subst -nobackslashes -novariables $lowered]]
      incr changed
    }
  }
  append result $group
}
if {$changed != 4} {
  puts "$pin in [file tail $view_path] has $changed clock-to-output tables, not 4"
  exit 1
}

set file [open $out_path w]
puts -nonewline $file [string replace $text $start [expr {$end - 1}] $result]
close $file
puts "Fault: clock to output of $pin made $shift ps smaller in [file tail $out_path]"
