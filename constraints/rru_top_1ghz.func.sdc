# Kilwinning-RRU top, 1 GHz grade, functional mode (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan off
# Sign-off and the placed checks name the mode. Synthesis and layout name none and leave
# scan_en free, so that the shift paths between scan flops are timed as well and get their
# hold cells.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Lookup interface, west edge
set lookup_in [get_ports {lkup_req_valid lkup_req_lpn[*] lkup_req_tag[*]}]
set lookup_out [get_ports {lkup_req_ready lkup_rsp_valid lkup_rsp_data[*]}]
set_input_delay {*}$core -max 530 $lookup_in
set_input_delay {*}$core -min 0 $lookup_in
set_output_delay {*}$core -max 530 $lookup_out
set_output_delay {*}$core -min 0 $lookup_out

# Update, read-complete and release request interfaces, east edge
set staging_in [get_ports {upd_valid upd_data[*] rdc_valid rdc_bank[*] rdc_buf[*] rls_req_valid rls_req_buf[*]}]
set staging_ready [get_ports {upd_ready rdc_ready rls_req_ready}]
set_input_delay {*}$core -max 640 $staging_in
set_input_delay {*}$core -min 0 $staging_in
set_output_delay {*}$core -max 470 $staging_ready
set_output_delay {*}$core -min 0 $staging_ready

# Release grant, east edge
set grant [get_ports {rls_gnt_valid rls_gnt_buf[*]}]
set_output_delay {*}$core -max 470 $grant
set_output_delay {*}$core -min 0 $grant

# Configuration ring
set_input_delay {*}$ring -max 5000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out[*]}]

# Scan ports
# Even chains are clocked by clk and odd chains by ring_clk (bank b owns chains 2b and
# 2b+1, the top 16 and 17), so each scan port is timed against its own chain's clock.
set core_scan_in {scan_en}
set ring_scan_in {}
set core_scan_out {}
set ring_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  if {$chain % 2} {
    lappend ring_scan_in "scan_in\[$chain\]"
    lappend ring_scan_out "scan_out\[$chain\]"
  } else {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core -max 530 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_input_delay {*}$ring -max 530 [get_ports $ring_scan_in]
set_input_delay {*}$ring -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$core -max 530 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$ring -max 530 [get_ports $ring_scan_out]
set_output_delay {*}$ring -min 0 [get_ports $ring_scan_out]

# Layout reserves
# Flat timing counts the core inputs from the mean clock arrival of every port register, the
# banks' included, which at FF comes before the spine's own (by about 14 ps in the grade's first
# layout, run grade-1). Layout therefore holds them to a -min of -20 ps. The scan ports' wires to
# each bank also carry the bank's chain 0 budgets, and layout keeps 90 ps of the 530 ps in
# reserve on the inputs and 60 ps on the outputs, so that every placement stays within those
# budgets with margin. The inputs need more, because the bank's first chain flop takes hold
# cells that cost it about twice as much at SS as they give at FF.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core -min -20 $lookup_in
  set_input_delay {*}$core -min -20 $staging_in
  set_input_delay {*}$core -max 620 [get_ports $core_scan_in]
  set_output_delay {*}$core -max 590 [get_ports $core_scan_out]
}

# In synthesis and layout, where scan_en is left free, its own setup is not timed. It changes only while the
# clocks are stopped between shift and capture, and sign-off holds it constant in each mode.
# Timed against the core period, its path into each bank's ring_clk flops also fell under the
# crossing bound below, and repair chased a miss of 250 ps that no mode has.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -setup -from [get_ports scan_en]
}

# Resets
# rst_n and ring_rst_n are asserted asynchronously and reach only the clear pins of
# their reset synchronizers, so they carry no input delay. Each is bounded to one period
# of its own clock instead, and has no hold check because its assertion is unrelated to
# any clock edge.
set_max_delay 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Core to ring crossings
# clk and ring_clk are asynchronous, and every crossing passes a synchronizer wrapper. We
# bound each path to one core period, so that the bits of a status or counter word land
# within one core cycle of each other, well inside the two destination cycles of the
# handshake. Hold has no meaning between unrelated edges and is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core crossings
# The hash seed crosses the other way under the same handshake, so it gets the same
# bound for the same reason.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
