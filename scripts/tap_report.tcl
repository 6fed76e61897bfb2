# Clock arrivals at the bank taps and at every register of both levels, on clk
# Sourced by flat_timing.tcl in the functional mode, so each corner is measured in its own session.

# An arrival here is the rising edge at the pin, early and late. Their mean leaves out the
# 5% derate, which the paths count already, and is what tap spread and skew are taken from.
proc arrivals {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  list $early $late [expr {($early + $late) / 2.0}]
}

# Taps
set taps {}
foreach bank $banks {
  dict set taps $bank [arrivals [get_pins $bank/clk]]
  lassign [dict get $taps $bank] early late
  figure tap $bank [format %.2f $early] [format %.2f $late]
}

# Registers of both levels, macros included
set places {}
set latest_late {}
set latest_mean {}
set earliest_mean {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
  set name [get_full_name $pin]
  # Spare flops sit behind clock gates whose enables are tied low and carry no arrival.
  if {[regexp {(^|/)spare_g\d+_} $name]} continue
  lassign [arrivals $pin] early late mean
  set place [place_of $pin]
  if {$latest_late eq "" || $late > [lindex $latest_late 0]} {
    set latest_late [list $late $name]
  }
  if {$latest_mean eq "" || $mean > [lindex $latest_mean 0]} {
    set latest_mean [list $mean $name]
  }
  if {$earliest_mean eq "" || $mean < [lindex $earliest_mean 0]} {
    set earliest_mean [list $mean $name]
  }
  if {$place ne "spine"} {
    set mean [expr {$mean - [lindex [dict get $taps $place] 2]}]
  }
  if {![dict exists $places $place]} {
    dict set places $place [list 0 $mean $mean]
  }
  lassign [dict get $places $place] count lowest highest
  dict set places $place [list [incr count] [expr {min($lowest, $mean)}] [expr {max($highest, $mean)}]]
}
set skew [expr {[lindex $latest_mean 0] - [lindex $earliest_mean 0]}]
figure insertion [format %.2f [lindex $latest_late 0]] [lindex $latest_late 1]
figure skew [format %.2f $skew] [lindex $latest_mean 1] [lindex $earliest_mean 1]
dict for {place range} $places {
  lassign $range count lowest highest
  figure registers $place $count [format %.2f $lowest] [format %.2f $highest]
}

section "Clock taps" {
  puts "Arrivals of the rising edge of clk in ps. Bank registers count from their own tap."
  puts [format "%-10s %9s %9s %9s" tap early late mean]
  dict for {bank times} $taps {
    puts [format "%-10s %9.1f %9.1f %9.1f" $bank {*}$times]
  }
  puts ""
  puts [format "%-10s %9s %9s %9s" registers count lowest highest]
  foreach place [lsort [dict keys $places]] {
    puts [format "%-10s %9d %9.1f %9.1f" $place {*}[dict get $places $place]]
  }
  puts ""
  puts [format "insertion %.1f ps (late, at %s)" {*}$latest_late]
  puts [format "skew %.1f ps (mean, %s to %s)" $skew [lindex $latest_mean 1] [lindex $earliest_mean 1]]
}
