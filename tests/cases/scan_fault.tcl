# Bad scan netlists for the scan shift test, made from a built netlist
#
#   tclsh scan_fault.tcl open IN OUT       the SI pin of one chain flop is left open
#   tclsh scan_fault.tcl bypass N IN OUT   one SI pin takes the chain from N flops earlier
#   tclsh scan_fault.tcl clock IN OUT      one flop of the clk chain is clocked by ring_clk
#
# Bypassing one flop leaves the chain one shorter and inverting, two flops two shorter and
# still passing its input through. The flop is the 500th in the file whose SI comes from a flop.

set mode [lindex $argv 0]
set count [expr {$mode eq "bypass" ? [lindex $argv 1] : 0}]
lassign [lrange $argv [expr {$mode eq "bypass" ? 2 : 1}] end] in_path out_path

set file [open $in_path]
set text [read $file]
close $file

# SI net and QN net of every scan flop
# Escaped names end in a blank, which the text keeps and the lookups drop.
set statement_of {}
set si_of {}
set flop_driving {}
set written {}
foreach {statement name} [regexp -all -inline {SDFH\w+\s+(\\\S+|\S+)\s*\([^;]*;} $text] {
  regexp {\.SI\(([^()]*)\)} $statement -> si
  regexp {\.QN\(([^()]*)\)} $statement -> qn
  dict set statement_of $name $statement
  dict set si_of $name [string trim $si]
  dict set flop_driving [string trim $qn] $name
  dict set written [string trim $si] $si
}

set chosen ""
set seen 0
dict for {name si} $si_of {
  if {[dict exists $flop_driving $si] && [incr seen] == 500} {
    set chosen $name
    break
  }
}
if {$chosen eq ""} {
  error "fewer than 500 chain flops in $in_path"
}

if {$mode eq "clock"} {
  set statement [dict get $statement_of $chosen]
  regexp {\.CLK\([^()]*\)} $statement clock_pin
  set new_text [string map [list $statement [string map [list $clock_pin ".CLK(ring_clk)"] $statement]] $text]
  set file [open $out_path w]
  puts -nonewline $file $new_text
  close $file
  puts "$chosen: $clock_pin to ring_clk"
  exit
}

set net [dict get $si_of $chosen]
if {$mode eq "open"} {
  set new ""
} else {
  set new $net
  for {set step 0} {$step < $count} {incr step} {
    set new [dict get $si_of [dict get $flop_driving $new]]
  }
}
set old_text ".SI([dict get $written $net])"
if {[string first $old_text $text] != [string last $old_text $text]} {
  error "$old_text is not unique"
}
set file [open $out_path w]
puts -nonewline $file [string map [list $old_text ".SI([expr {$new eq "" ? "" : "$new "}])"] $text]
close $file
puts "$chosen: SI from $net to [expr {$new eq "" ? "nothing" : $new}]"
