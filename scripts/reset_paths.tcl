# Delay from rst_n to each ready output of the top, at one corner, in sta
#
# From release 1.6 each ready output is its flag gated by the core reset synchronizer's output, so
# rst_n reaches the four ready pins through the synchronizer's asynchronous clear. The timer follows
# a clear arc to the register's output only with preset and clear arcs enabled, and sign-off's
# timing leaves them off. Each ready must have such a path: a missing one is a MISS, as it is in
# releases 1.0 to 1.5, whose readies come straight from registers. The bound is the constraints'
# own, set_max_delay 1176 from rst_n less the ready's output delay and the clock uncertainty. The
# registers that take the transfers must be there and reached from rst_n as well.
#
# Inputs: RESET_LIBS, RESET_NETLIST, RESET_SPEF, RESET_SDC (read with SIGNOFF_MODE set) and
# RESET_CORNER (a name for the report).

set sta_preset_clear_arcs_enabled 1
foreach lib $::env(RESET_LIBS) {
  read_liberty $lib
}
read_verilog $::env(RESET_NETLIST)
link_design rru_top
set ::clock_tree_built 1
read_sdc $::env(RESET_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESET_SPEF)

set status 0
foreach port {lkup_req_ready upd_ready rdc_ready rls_req_ready} {
  set paths [find_timing_paths -from [get_ports rst_n] -to [get_ports $port] -path_delay max]
  if {![llength $paths]} {
    puts "MISS  no timed path from rst_n to $port"
    set status 1
    continue
  }
  set path [lindex $paths 0]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set slack [get_property $path slack]
  puts [format "reset path %s %-14s %6.1f ps from rst_n to the pin, slack %6.1f ps against the bound" \
    $::env(RESET_CORNER) $port $arrival $slack]
  if {$slack < 0} {
    puts "MISS  $port misses the bound from rst_n"
    set status 1
  }
}

# The registers that take each transfer are cleared by the same synchronizer's output. Their
# delays from rst_n are reported beside the readies' (the window in which a requester can still
# take a ready as high while the register is cleared lies between the two), and judged by nothing.
foreach register {lkup_valid_port upd_valid_port rdc_valid_port release_valid} {
  set pins [get_pins -quiet "${register}\$_SDFF_PP0_/D"]
  if {![llength $pins]} {
    puts "MISS  no register ${register}\$_SDFF_PP0_"
    set status 1
    continue
  }
  set paths [find_timing_paths -from [get_ports rst_n] -to $pins -path_delay max]
  if {![llength $paths]} {
    puts "MISS  no timed path from rst_n to $register"
    set status 1
    continue
  }
  set arrival [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
  puts [format "reset path %s %-14s %6.1f ps from rst_n to the port register's D" $::env(RESET_CORNER) $register $arrival]
}
exit $status
