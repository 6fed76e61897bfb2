# Can a port register be cleared at an edge at which a requester can still take its ready as high?
# One corner of the top, in sta.
#
# rst_n may fall at any time (Kilwinning-RRU interface, Resets). Say it falls t ps before a clk edge,
# the edge being taken where the constraints take it for the port budgets (the register nearest the
# mean clock arrival). Then:
#
#   - a requester surely sees a ready low at that edge when t is at least LOW, where LOW is t at
#     which the latest fall of the ready meets the port's output delay and the setup uncertainty;
#   - a register that takes a transfer at that port may be cleared at that edge when t is more than
#     CLEAR, where CLEAR is t at which the earliest clear reaches its D pin at the end of its hold
#     window (the hold uncertainty included). A clear that passes through a register on the way
#     (core_rst_n, say) lands one edge later: its CLEAR is the period plus that register's own.
#
# For every t between CLEAR and LOW the register can be cleared at an edge at which the ready can
# still be taken as high, and the transfer that the requester counts as accepted is lost. The check
# fails where CLEAR < LOW for any register of a port, and names the span. It also fails where LOW is
# not under the period, since a clear that passes through two registers is then not bounded by the
# one-register case. Both figures are linear in t, so one timing update gives them exactly: with
# rst_n given an input delay of 0 at the reference, LOW is the period less the setup slack of the
# ready, and CLEAR is the hold slack into the D pin.
#
# The constraints are the functional ones without their bound and hold false path from rst_n, with
# preset and clear arcs enabled so that the timer follows the synchronizer's asynchronous clear.
#
# Inputs: RESET_LIBS, RESET_NETLIST, RESET_SPEF, RESET_SDC (read with SIGNOFF_MODE set),
# RESET_CORNER (a name for the report) and RESET_OUT (a folder for the constraints it reads).

set sta_preset_clear_arcs_enabled 1
foreach lib $::env(RESET_LIBS) {
  read_liberty $lib
}
read_verilog $::env(RESET_NETLIST)
link_design rru_top
set ::clock_tree_built 1

proc fail_now {message} {
  puts "MISS  $message"
  exit 1
}

# The constraints without the two rst_n exceptions, and rst_n timed from the ports' reference
set source [open $::env(RESET_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^set_(max_delay|false_path) .*-from \[get_ports rst_n\]} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != 2} {
  fail_now "expected the bound and the hold false path from rst_n in $::env(RESET_SDC), found $dropped lines"
}
lappend kept {set_input_delay {*}$core 0 [get_ports rst_n]}
set sdc [file join $::env(RESET_OUT) reset_window_$::env(RESET_CORNER).sdc]
set out [open $sdc w]
puts $out [join $kept "\n"]
close $out
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESET_SPEF)

set period [get_property [get_clocks clk] period]
set corner $::env(RESET_CORNER)

# The registers that take a transfer at each port, as the netlist names them
set ports {
  lkup_req_ready {43 {^(lkup_valid_port|lkup_lpn_port\\?\[[0-9]+\\?\]|lkup_tag_port\\?\[[0-9]+\\?\])$}}
  upd_ready      {78 {^(upd_valid_port|upd_data_port\\?\[[0-9]+\\?\])$}}
  rdc_ready      {13 {^(rdc_valid_port|rdc_bank_port\\?\[[0-9]+\\?\]|rdc_buf_port\\?\[[0-9]+\\?\])$}}
  rls_req_ready  {11 {^(release_valid|release_buf\\?\[[0-9]+\\?\]|release_busy)$}}
}
set registers [all_registers -cells]

proc path_slack {from to delay} {
  set paths [find_timing_paths -fall_from $from -to $to -path_delay $delay]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc d_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      return $pin
    }
  }
  fail_now "[get_full_name $cell] has no D pin"
}

# CLEAR of a register reached from rst_n without a register between: its hold slack
proc direct_clear {cell} {
  return [path_slack [get_ports rst_n] [d_pin $cell] min]
}

set status 0
foreach {port spec} $ports {
  lassign $spec count pattern
  set ready [get_ports -quiet $port]
  if {![llength $ready]} {
    fail_now "no port $port"
  }
  set slack [path_slack [get_ports rst_n] $ready max]
  if {$slack eq ""} {
    puts "MISS  $corner $port: no timed path from a fall of rst_n to the ready"
    set status 1
    continue
  }
  set low [expr {$period - $slack}]

  set found 0
  set worst ""
  foreach cell $registers {
    set name [get_full_name $cell]
    if {![regexp {^(.*)\$_[A-Z0-9_]+$} $name -> base] || ![regexp $pattern $base]} continue
    incr found
    # Directly, and through each register in the D pin's fan-in that rst_n reaches
    set clear [direct_clear $cell]
    set how "directly"
    foreach source [get_fanin -to [d_pin $cell] -flat -startpoints_only -only_cells] {
      if {![regexp {DFF|SDF} [get_property $source ref_name]]} continue
      set first [direct_clear $source]
      if {$first eq ""} continue
      set later [expr {$period + $first}]
      if {$clear eq "" || $later < $clear} {
        set clear $later
        set how "through [get_full_name $source]"
      }
    }
    if {$clear eq ""} {
      puts "MISS  $corner $port: nothing from rst_n clears $name"
      set status 1
      continue
    }
    if {$worst eq "" || $clear < [lindex $worst 0]} {
      set worst [list $clear $name $how]
    }
  }
  if {$found != $count} {
    puts "MISS  $corner $port: $found registers take its transfers, not $count"
    set status 1
    continue
  }
  if {$worst eq ""} continue
  lassign $worst clear name how
  puts [format "window %s %-14s ready low for t >= %7.1f ps; first register clear for t > %7.1f ps (%s, %s); margin %+7.1f ps" \
    $corner $port $low $clear $name $how [expr {$clear - $low}]]
  if {$clear < $low} {
    puts [format "MISS  %s %s: for rst_n falling %.1f to %.1f ps before an edge, %s can be cleared at the edge while the ready can still be taken as high" \
      $corner $port $clear $low $name]
    set status 1
  }
  if {$low >= $period} {
    puts [format "MISS  %s %s: the ready is not surely low one period after rst_n falls (%.1f ps)" $corner $port $low]
    set status 1
  }
}
exit $status
