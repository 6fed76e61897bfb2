# Column balance of the spine's local trees, then the shared post-tree steps
#
# The tree builder balances each local tree against the bank pins on its tap, but its four
# trees came out up to 60 ps apart at SS, each tight within itself. Buffers are added at the
# root of every earlier tree until its registers are clocked with those of the latest one.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell BUFx4_ASAP7_75t_L

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Register clock pins under a tap, found down through the local tree's buffers
proc tap_registers {tap_net} {
  set found {}
  set nets [list $tap_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend nets [get_full_name [get_nets -of_objects \
          [get_pins -of_objects $cell -filter "direction == output"]]]
      } elseif {[get_property $pin is_register_clock]} {
        lappend found $pin
      }
    }
  }
  return $found
}

proc tap_arrival {tap_net} {
  mean [lmap pin [tap_registers $tap_net] {get_property $pin arrival_max_rise}]
}

# Cells of the local tree that hang on the tap itself
proc tree_roots {tap_net} {
  lmap pin [get_pins -of_objects [get_nets $tap_net] -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "rru_bank"} continue
    get_full_name $pin
  }
}

set taps {clock_tap_0 clock_tap_1 clock_tap_2 clock_tap_3}
estimate_parasitics -placement
set arrivals [lmap tap $taps {tap_arrival $tap}]
set target [tcl::mathfunc::max {*}$arrivals]
puts [format "Column balance: local trees at %s ps, aim %.1f ps" \
  [join [lmap value $arrivals {format %.1f $value}] ", "] $target]

# Each tree gets buffers beside the tap's own buffer, ahead of its roots, as long as the gap to
# the aim is over half the delay that the last one added (8 ps before the first).
foreach tap $taps arrival $arrivals {
  set driver [[[$block findNet $tap] getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set added 0
  set step 16.0
  while {$target - $arrival > $step / 2} {
    set name [format "%s_delay_%d" $tap $added]
    insert_buffer -buffer_cell $buffer_cell -load_pins [tree_roots $tap] -location $location \
      -buffer_name $name -net_name $name
    estimate_parasitics -placement
    set later [tap_arrival $tap]
    set step [expr {$later - $arrival}]
    set arrival $later
    incr added
  }
  puts [format "Column balance: %s, %d buffers, %.1f ps" $tap $added $arrival]
}
foreach inst [$block getInsts] {
  if {[string match *_delay_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}

source [file join [file dirname [info script]] .. common cts_post.tcl]
