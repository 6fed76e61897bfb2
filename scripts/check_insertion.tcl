# Clock insertion at the bank's port registers, at one corner, against a reference layout's
# Each check prints a line that starts with "Check", and any miss makes the exit status 1.

set failures 0

proc check {name ok detail} {
  if {$ok} {
    puts "Check ok: $name ($detail)"
  } else {
    puts "Check failed: $name ($detail)"
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "Insertion checks: $::failures failed"
    exit 1
  }
  puts "Insertion checks: all passed"
  exit 0
}

foreach name {INSERTION_DB INSERTION_SDC INSERTION_LIBS INSERTION_CORNER INSERTION_PARASITICS INSERTION_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check "inputs" 0 "$name is not set"
    finish
  }
}
set parasitics $::env(INSERTION_PARASITICS)
set files [concat $::env(INSERTION_DB) $::env(INSERTION_SDC) $::env(INSERTION_LIBS)]
if {$parasitics ni {ideal placement}} {
  lappend files $parasitics
}
if {[info exists ::env(INSERTION_REFERENCE)]} {
  lappend files $::env(INSERTION_REFERENCE)
}
foreach file $files {
  if {![file readable $file]} {
    check "inputs" 0 "$file is missing"
    finish
  }
}
set corner $::env(INSERTION_CORNER)
set limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 20}]

# Design
foreach lib $::env(INSERTION_LIBS) {
  read_liberty $lib
}
read_db $::env(INSERTION_DB)
if {$parasitics ne "ideal"} {
  set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) func
read_sdc $::env(INSERTION_SDC)
if {$parasitics eq "placement"} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
} elseif {$parasitics ne "ideal"} {
  read_spef $parasitics
}
if {$parasitics ne "ideal"} {
  set_propagated_clock [all_clocks]
}

# Port registers
# The registers that end the timing paths from the bank's input ports and those that start the
# paths to its output ports. The clock ports, the resets and scan_en reach the registers through
# their own trees and are left out, and so are scan_in and scan_out, whose registers are the
# chain ends that each layout's scan stitching picks. Macros and spare flops are no port
# registers.
set tree_ports {clk ring_clk core_rst_n ring_rst_n scan_*}

proc data_port {port} {
  foreach pattern $::tree_ports {
    if {[string match $pattern [get_name $port]]} {
      return 0
    }
  }
  return 1
}

set inputs [lmap port [all_inputs] { if {[data_port $port]} { set port } else continue }]
set outputs [lmap port [all_outputs] { if {[data_port $port]} { set port } else continue }]
set registers {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -trace_arcs timing] \
    [get_fanin -to $outputs -startpoints_only -only_cells -trace_arcs timing]] {
  set name [get_full_name $cell]
  if {[get_property $cell is_memory] || [string match spare_g* $name]} continue
  dict set registers $name $cell
}

# Arrival of each clock's rising edge at its port registers' clock pins, midway between early
# and late, as the constraints' mean arrival takes it. The arrival is read from report_arrival,
# because the pin's arrival properties also hold the clock's paths as data and read several ns
# before the tree.
set clocks [expr {[info exists ::env(INSERTION_CLOCKS)] ? $::env(INSERTION_CLOCKS) : "clk ring_clk"}]
set arrivals [dict create {*}[concat {*}[lmap clock $clocks { list $clock {} }]]]
dict for {name cell} $registers {
  set pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
  if {[llength $pin] != 1} {
    check "clock pin of $name" 0 "[llength $pin] clock pins"
    continue
  }
  with_output_to_variable text {
    report_arrival -digits 3 $pin
  }
  foreach clock [lmap item [get_property $pin clocks] { get_name $item }] {
    if {$clock ni $clocks} continue
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      check "clock arrival at $name" 0 "no rising edge of $clock: [string trim $text]"
      continue
    }
    dict set arrivals $clock $name [expr {($early + $late) / 2.0}]
  }
}

set out [open $::env(INSERTION_OUT) w]
set means {}
foreach clock $clocks {
  set times [dict values [dict get $arrivals $clock]]
  if {![llength $times]} {
    check "port registers on $clock" 0 "none found in [file tail $::env(INSERTION_DB)]"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  puts [format "Insertion: %s of %s at %s (%s): mean %.1f ps, %.1f to %.1f ps, at %d port registers" $clock \
    [file tail $::env(INSERTION_DB)] $corner [expr {$parasitics in {ideal placement} ? $parasitics : [file tail $parasitics]}] \
    $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  puts $out [join [list mean $clock $corner [format %.3f $mean] [llength $times]] \t]
  dict for {name time} [dict get $arrivals $clock] {
    puts $out [join [list register $clock $name [format %.3f $time]] \t]
  }
}
close $out

# Against the reference
# The port registers must be the same set by name. Before the tree every clock pin sees the edge
# at zero, so a placed bank is held to the set alone, and a bank with its tree also to the mean.
if {![info exists ::env(INSERTION_REFERENCE)]} {
  finish
}
set reference_file [open $::env(INSERTION_REFERENCE)]
set reference {}
set reference_means {}
foreach line [split [string trim [read $reference_file]] "\n"] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    mean { dict set reference_means [lindex $fields 1] [lrange $fields 2 3] }
    register { dict set reference [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] }
  }
}
close $reference_file
foreach clock $clocks {
  if {![dict exists $means $clock]} continue
  set here [dict get $arrivals $clock]
  set there [expr {[dict exists $reference $clock] ? [dict get $reference $clock] : {}}]
  set missing [lmap name [dict keys $there] { if {[dict exists $here $name]} continue; set name }]
  set added [lmap name [dict keys $here] { if {[dict exists $there $name]} continue; set name }]
  check "port registers on $clock" [expr {[dict size $there] && ![llength $missing] && ![llength $added]}] \
    [format "%d here, %d in %s, %d missing%s, %d added%s" [dict size $here] [dict size $there] \
      [file tail $::env(INSERTION_REFERENCE)] [llength $missing] \
      [expr {[llength $missing] ? " such as [lrange $missing 0 2]" : ""}] [llength $added] \
      [expr {[llength $added] ? " such as [lrange $added 0 2]" : ""}]]
  if {$parasitics eq "ideal"} continue
  set mean [dict get $means $clock]
  lassign [expr {[dict exists $reference_means $clock] ? [dict get $reference_means $clock] : {}}] reference_corner reference_mean
  set known [expr {$reference_corner eq $corner && [string is double -strict $reference_mean]}]
  check "port-register insertion of $clock at $corner" [expr {$known && abs($mean - $reference_mean) <= $limit}] \
    [format "mean %.1f ps, reference %s ps, %s ps apart, at most %s ps" $mean \
      [expr {$known ? [format %.1f $reference_mean] : "none at $corner"}] \
      [expr {$known ? [format %+.1f [expr {$mean - $reference_mean}]] : "?"}] $limit]
}
finish
