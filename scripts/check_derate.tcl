# Derate of the bank's macros as its constraints give it, in one mode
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
    puts "Derate checks: $::failures failed"
    exit 1
  }
  puts "Derate checks: all passed"
  exit 0
}

foreach name {DERATE_DB DERATE_SDC DERATE_MODE DERATE_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check "inputs" 0 "$name is not set"
    finish
  }
}
foreach file [concat $::env(DERATE_DB) $::env(DERATE_SDC) $::env(DERATE_LIBS)] {
  if {![file readable $file]} {
    check "inputs" 0 "$file is missing"
    finish
  }
}

# Expected factors
# The macros' views are typical only, so their clock-to-output arcs take 10% each way and their
# setup and hold checks 10% more, as the bank's constraints give them.
set late [expr {[info exists ::env(DERATE_LATE)] ? $::env(DERATE_LATE) : 1.10}]
set early [expr {[info exists ::env(DERATE_EARLY)] ? $::env(DERATE_EARLY) : 0.90}]
set check_factor [expr {[info exists ::env(DERATE_CHECK)] ? $::env(DERATE_CHECK) : 1.10}]
set tolerance 0.001

# Design
foreach lib $::env(DERATE_LIBS) {
  read_liberty $lib
}
read_db $::env(DERATE_DB)
set block [ord::get_db_block]
set spef [expr {[info exists ::env(DERATE_SPEF)] ? $::env(DERATE_SPEF) : ""}]
if {$spef ne ""} {
  set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) $::env(DERATE_MODE)
set read_error [catch {read_sdc $::env(DERATE_SDC)} message]
check "constraints read in mode $::env(DERATE_MODE)" [expr {!$read_error}] \
  [expr {$read_error ? $message : [file tail $::env(DERATE_SDC)]}]
if {$read_error} {
  finish
}
if {$spef ne ""} {
  read_spef $spef
  set_propagated_clock [all_clocks]
}

# Macros
# Every block master of the database is a macro, whatever its name.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} {
      check "macro [$inst getName]" 0 "not found in the timing graph"
      continue
    }
    lappend macros $cell
  }
}
check "macros" [expr {[llength $macros] > 0}] "[llength $macros] block instances in [file tail $::env(DERATE_DB)][expr \
  {$spef ne "" ? " with [file tail $spef]" : ""}]"
if {![llength $macros]} {
  finish
}

# Figures of one path
# The arc's own delay is the increment on the line of the macro's output pin, and the checks are
# the library setup and hold lines of a path that ends at a macro input. A pin that the mode
# leaves without a constrained path is read on an unconstrained one, whose arcs are derated
# alike.
proc path_text {args} {
  with_output_to_variable text {
    report_checks {*}$args -format full -digits 4
  }
  if {![regexp {Startpoint:} $text]} {
    with_output_to_variable text {
      report_checks {*}$args -unconstrained -format full -digits 4
    }
  }
  return $text
}

proc arc_delay {pin side} {
  set name [get_full_name $pin]
  foreach line [split [path_text -through $pin -path_delay $side] "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s} $line -> increment time point] && $point eq $name} {
      return $increment
    }
  }
  return ""
}

proc check_time {pin side} {
  set kind [expr {$side eq "max" ? "setup" : "hold"}]
  foreach line [split [path_text -to $pin -path_delay $side] "\n"] {
    if {[regexp "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+library $kind time" $line -> value]} {
      return [expr {abs($value)}]
    }
  }
  return ""
}

# One output and one data input of each macro that a path goes through
proc macro_pins {cell} {
  set output ""
  set input ""
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set direction [get_property $pin direction]
    if {$output eq "" && $direction eq "output"} {
      if {[arc_delay $pin max] ne ""} {
        set output $pin
      }
    } elseif {$input eq "" && $direction eq "input" && ![get_property $pin is_clock]} {
      if {[check_time $pin max] ne ""} {
        set input $pin
      }
    }
    if {$output ne "" && $input ne ""} break
  }
  list $output $input
}

proc measure {output input} {
  list [arc_delay $output max] [arc_delay $output min] [check_time $input max] [check_time $input min]
}

set pins {}
set timed {}
foreach cell $macros {
  lassign [macro_pins $cell] output input
  dict set pins $cell [list $output $input]
  if {$output ne "" && $input ne ""} {
    dict set timed $cell [measure $output $input]
  }
}

# Library values
# With the macros' derates set to 1 the same paths give the library's own figures.
set macro_cells [get_lib_cells -of_objects $macros]
foreach side {early late} {
  set_timing_derate -$side -cell_delay 1.0 $macro_cells
  set_timing_derate -$side -cell_check 1.0 $macro_cells
}
set library {}
dict for {cell figures} $timed {
  dict set library $cell [measure {*}[dict get $pins $cell]]
}

proc ratio {value base} {
  if {![string is double -strict $value] || ![string is double -strict $base] || $base == 0} {
    return ""
  }
  expr {$value / $base}
}

foreach cell $macros {
  set name "derate of [get_full_name $cell] ([get_property $cell ref_name])"
  lassign [dict get $pins $cell] output input
  if {$output eq "" || $input eq ""} {
    check $name 0 "no timed path through [expr {$output eq "" ? "any output" : "any data input"}]"
    continue
  }
  lassign [dict get $timed $cell] arc_late arc_early setup hold
  lassign [dict get $library $cell] base_late base_early base_setup base_hold
  set ratios [list [ratio $arc_late $base_late] [ratio $arc_early $base_early] [ratio $setup $base_setup] \
    [ratio $hold $base_hold]]
  set ok 1
  foreach value $ratios expected [list $late $early $check_factor $check_factor] {
    if {$value eq "" || abs($value - $expected) > $tolerance} {
      set ok 0
    }
  }
  set shown [lmap value [list {*}$ratios $arc_late $base_late $arc_early $base_early $setup $base_setup $hold $base_hold] {
    if {$value eq ""} { set value none } else { format %.3f $value }
  }]
  lassign $shown ratio_late ratio_early ratio_setup ratio_hold
  lassign [lrange $shown 4 end] arc_late base_late arc_early base_early setup base_setup hold base_hold
  check $name $ok [format "clock to %s %s of %s ps late (%s, plan %.2f), %s of %s ps early (%s, plan %.2f);\
    %s setup %s of %s ps (%s), hold %s of %s ps (%s), plan %.2f" \
    [get_full_name $output] $arc_late $base_late $ratio_late $late $arc_early $base_early $ratio_early $early \
    [get_full_name $input] $setup $base_setup $ratio_setup $hold $base_hold $ratio_hold $check_factor]
}

finish
