# Boundary arcs of the bank at one corner, timed on its layout or on its Liberty view

set side $::env(LIBERTY_SIDE)
set corner $::env(LIBERTY_CORNER)
lassign $::env(LIBERTY_CONDITIONS) clock_slew data_slew load
set clocks {clk ring_clk}
set periods {clk 1176 ring_clk 10000}

proc fail {text} {
  puts "MISS  $text"
  exit 1
}

proc require {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$::side $::corner: $path is missing or empty"
  }
  return $path
}

proc read_or_fail {what script} {
  if {[catch {uplevel 1 $script} message]} {
    fail "$::side $::corner: $what does not read: [lindex [split $message \n] 0]"
  }
}

# Layout
# The bank's own constraints of the mode, less the port delays, drivers, loads and clock
# uncertainty. The view leaves out the uncertainty and its tables stand for an ideal ramp at each
# port, so we time the layout the same way.
if {$side eq "layout"} {
  set mode $::env(LIBERTY_MODE)
  foreach lib $::env(LIBERTY_CELL_LIBS) {
    read_or_fail [file tail $lib] { read_liberty [require $lib] }
  }
  read_or_fail "the bank netlist" { read_verilog [require $::env(LIBERTY_NETLIST)] }
  if {![link_design -no_black_boxes rru_bank]} {
    fail "layout $corner: the bank netlist does not link"
  }
  read_or_fail [file tail $::env(LIBERTY_SPEF)] { read_spef [require $::env(LIBERTY_SPEF)] }

  set file [open [require $::env(LIBERTY_SDC)]]
  set lines [split [string map [list "\\\n" " "] [read $file]] \n]
  close $file
  set kept [lsearch -all -inline -not -regexp $lines \
    {^\s*(set_input_delay|set_output_delay|set_driving_cell|set_load|set_clock_uncertainty)\s}]
  set sdc_copy $::env(LIBERTY_OUT).sdc
  set file [open $sdc_copy w]
  puts $file [join $kept \n]
  close $file
  read_or_fail [file tail $::env(LIBERTY_SDC)] { read_sdc $sdc_copy }

  # The view was written with scan_en free, and only then has scan_en any arcs.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
}

# View
# A small wrapper holds one instance of the view's cell, with a port for each of its pins.
if {$side eq "view"} {
  set mode all
  set view $::env(LIBERTY_VIEW)
  read_or_fail [file tail $view] { read_liberty [require $view] }
  set cell [get_lib_cells -quiet */rru_bank]
  if {[llength $cell] != 1} {
    fail "view $corner: [file tail $view] has no single cell rru_bank"
  }

  set buses {}
  foreach pin [get_lib_pins [get_full_name $cell]/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    if {[$pin is_bus]} {
      set bits {}
      set members [$pin member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
        lappend bits $bit
      }
      $members finish
      dict set buses $name [list $direction [tcl::mathfunc::min {*}$bits] [tcl::mathfunc::max {*}$bits]]
    } elseif {![regexp {\[\d+\]$} $name]} {
      dict set buses $name [list $direction "" ""]
    }
  }
  set declarations {}
  set connections {}
  dict for {name bus} $buses {
    lassign $bus direction low high
    lappend declarations "  $direction [expr {$low eq "" ? "" : "\[$high:$low\] "}]$name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper $::env(LIBERTY_OUT).v
  set file [open $wrapper w]
  puts $file "module bank_view ([join [dict keys $buses] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  rru_bank u_view ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  if {![link_design -no_black_boxes bank_view]} {
    fail "view $corner: the wrapper of [file tail $view] does not link"
  }
  foreach clock $clocks {
    create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
}

# Conditions at the ports
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "$side $corner: no clock $clock"
  }
}
set data_inputs [lmap port [all_inputs] {
  if {[get_name $port] in $clocks} continue
  set port
}]
set_input_transition $clock_slew [get_ports $clocks]
set_input_transition $data_slew $data_inputs
set_load $load [all_outputs]

# Ports to measure, all by default
set patterns [expr {[info exists ::env(LIBERTY_PORTS)] ? $::env(LIBERTY_PORTS) : "*"}]
proc measured {ports} {
  set kept {}
  foreach port $ports {
    foreach pattern $::patterns {
      if {[string match $pattern [get_name $port]]} {
        lappend kept $port
        break
      }
    }
  }
  return $kept
}
set measured_inputs [measured $data_inputs]
set measured_outputs [measured [all_outputs]]

set out [open $::env(LIBERTY_OUT).part w]
puts $out "side\t$side"
puts $out "corner\t$corner"
puts $out "mode\t$mode"
puts $out "conditions\t$clock_slew\t$data_slew\t$load"

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# Setup and hold of each input against each clock
# The port's data leaves at the clock's ideal edge at time 0 and is captured one period later for
# setup and at time 0 for hold. The required time less the capture edge is then what the view's
# constraint gives: setup is the arrival less that, and hold that less the arrival.
foreach clock $clocks {
  set_input_delay 0 -clock $clock $data_inputs
  set period [[get_clocks $clock] period]
  foreach port $measured_inputs {
    set name [get_name $port]
    foreach {path_delay check edge} [list max setup $period min hold 0] {
      set worst ""
      foreach end [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $path_delay \
          -group_path_count 4 -endpoint_path_count 1] {
        set margin [expr {[$end data_required_time] - $edge - [$end data_arrival_time]}]
        set value [expr {$check eq "setup" ? -$margin : $margin}]
        if {$worst eq "" || $value > $worst} {
          set worst $value
        }
      }
      if {$worst ne ""} {
        puts $out "arc\t$name\t$clock\t$check\t[ps $worst]"
      }
    }
  }
  unset_input_delay -clock [get_clocks $clock] $data_inputs
}

# Clock to output, from each clock's ideal edge at its port, which is at time 0
# The view leaves the derates out of these arcs, as the level above derates them as its own
# cells, so the layout is timed without them here.
unset_timing_derate
foreach clock $clocks {
  set_output_delay 0 -clock $clock [all_outputs]
  foreach port $measured_outputs {
    set name [get_name $port]
    foreach {path_delay check} {max late min early} {
      set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $path_delay]
      if {[llength $ends]} {
        puts $out "arc\t$name\t$clock\t$check\t[ps [[lindex $ends 0] data_arrival_time]]"
      }
    }
  }
  unset_output_delay -clock [get_clocks $clock] [all_outputs]
}

puts $out "end"
close $out
file rename -force $::env(LIBERTY_OUT).part $::env(LIBERTY_OUT)
