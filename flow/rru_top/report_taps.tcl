# clk tap arrivals, insertion and skew of the routed top with its eight routed banks, at one corner
#
# Arrivals are those of the rising edge with the constraints' 5% derates. The mean of the early
# and the late arrival is the arrival without derates, and the spread and the skew are taken
# from it. Insertion is the latest late arrival at any register of either level.

set corner $::env(TAPS_CORNER)
set views $::env(TAPS_BANK_VIEWS)
set top_netlist [expr {[info exists ::env(TAPS_NETLIST)] ? $::env(TAPS_NETLIST) : "6_final.v"}]
set top_spef [expr {[info exists ::env(TAPS_SPEF)] ? $::env(TAPS_SPEF) : "6_final.spef"}]

set spread_limit 25.0
set insertion_limit 595.0
set skew_limit 100.0

# Libraries
# The bank comes in as its routed netlist, so its Liberty view stays out and its SRAMs take the
# platform's views.
set libs [lsearch -all -inline -not $::env(TAPS_LIBS) *rru_bank*]
lappend libs {*}[glob $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib]
foreach lib $libs {
  read_liberty $lib
}

# Flat design
read_verilog $top_netlist
read_verilog $views/rru_bank.v
link_design rru_top
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
read_spef $top_spef
set banks [lsort [lmap cell [get_cells -filter "ref_name == rru_bank" *] {get_full_name $cell}]]
foreach bank $banks {
  read_spef -path $bank $views/rru_bank.spef
}

proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  list $early $late [expr {($early + $late) / 2.0}]
}

proc verdict {name value limit} {
  set word [expr {$value <= $limit ? "ok" : "MISS"}]
  puts [format "%-4s  %s %.1f ps (limit %.0f ps)" $word $name $value $limit]
  if {$word ne "ok"} {
    incr ::misses
  }
}

# Taps
puts "== Taps at $corner (early, late, mean in ps)"
set taps {}
foreach bank $banks {
  lassign [arrival [get_pins $bank/clk]] early late mean
  dict set taps $bank $mean
  puts [format "tap %-9s %7.1f %7.1f %7.1f" $bank $early $late $mean]
}
set tap_means [dict values $taps]
set spread [expr {[tcl::mathfunc::max {*}$tap_means] - [tcl::mathfunc::min {*}$tap_means]}]

# Tap net above a spine register's clock pin, found through the local tree's buffers
proc tap_net_of {pin} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[regexp {^clock_tap_\d+$} $name]} {
      return $name
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $pin] != 1} {
      return ""
    }
  }
  return ""
}

# Registers of both levels
# Each register is counted with its level: the bank it lies in, or the local tree of a spine
# column. A bank register's arrival less its tap's is that bank's own insertion.
set latest {0 ""}
set mean_low {}
set mean_high {}
set ranges {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
  lassign [arrival $pin] early late mean
  set name [get_full_name $pin]
  if {[regexp {^(u_bank_\d+)/} $name -> bank]} {
    set level $bank
  } else {
    set level "spine [tap_net_of $pin]"
  }
  if {$late > [lindex $latest 0]} {
    set latest [list $late $name]
  }
  if {$mean_low eq "" || $mean < [lindex $mean_low 0]} {
    set mean_low [list $mean $name]
  }
  if {$mean_high eq "" || $mean > [lindex $mean_high 0]} {
    set mean_high [list $mean $name]
  }
  if {![dict exists $ranges $level]} {
    dict set ranges $level [list 0 $mean $mean]
  }
  lassign [dict get $ranges $level] count low high
  dict set ranges $level [list [incr count] [expr {min($low, $mean)}] [expr {max($high, $mean)}]]
}

puts "== Register arrivals at $corner (mean, ps)"
dict for {level range} $ranges {
  lassign $range count low high
  if {[string match spine* $level]} {
    puts [format "%-21s %5d registers %7.1f to %7.1f" $level $count $low $high]
  } else {
    set tap [dict get $taps $level]
    puts [format "%-21s %5d registers %7.1f to %7.1f, %5.1f to %5.1f after its tap" $level $count \
      $low $high [expr {$low - $tap}] [expr {$high - $tap}]]
  }
}
set skew [expr {[lindex $mean_high 0] - [lindex $mean_low 0]}]

puts "== Skew between connected registers at $corner (derates and CRPR included)"
report_clock_skew -setup -clocks clk -digits 1
report_clock_skew -hold -clocks clk -digits 1

# Targets
set misses 0
puts "== Targets at $corner"
puts "spread: taps [format %.1f [tcl::mathfunc::min {*}$tap_means]] to [format %.1f [tcl::mathfunc::max {*}$tap_means]] ps"
puts "insertion: latest register [lindex $latest 1]"
puts "skew: earliest [lindex $mean_low 1], latest [lindex $mean_high 1]"
verdict "tap arrival spread" $spread $spread_limit
verdict "insertion" [lindex $latest 0] $insertion_limit
verdict "skew across both levels" $skew $skew_limit
exit [expr {$misses ? 1 : 0}]
