# Kilwinning-RRU top, 1 GHz grade, scan shift mode (times in ps, loads in fF)

# Clocks
# Both clocks shift at 100 MHz and stay asynchronous to each other.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift with both resets held off
# The reset synchronizers are off the chains and clear asynchronously, so both reset
# ports are held deasserted while the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Ports on clk
# Every port is budgeted at half the shift period. Even chains are clocked by clk and
# odd chains by ring_clk (bank b owns chains 2b and 2b+1, the top 16 and 17).
set core_in {rst_n scan_en lkup_req_valid lkup_req_lpn[*] lkup_req_tag[*] upd_valid upd_data[*] rdc_valid rdc_bank[*] rdc_buf[*] rls_req_valid rls_req_buf[*]}
set core_out {lkup_req_ready lkup_rsp_valid lkup_rsp_data[*] upd_ready rdc_ready rls_req_ready rls_gnt_valid rls_gnt_buf[*]}
set ring_in {ring_rst_n ring_in[*]}
set ring_out {ring_out[*]}
for {set chain 0} {$chain < 18} {incr chain} {
  if {$chain % 2} {
    lappend ring_in "scan_in\[$chain\]"
    lappend ring_out "scan_out\[$chain\]"
  } else {
    lappend core_in "scan_in\[$chain\]"
    lappend core_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core -max 5000 [get_ports $core_in]
set_input_delay {*}$core -min 0 [get_ports $core_in]
set_output_delay {*}$core -max 5000 [get_ports $core_out]
set_output_delay {*}$core -min 0 [get_ports $core_out]

# Ports on ring_clk
set_input_delay {*}$ring -max 5000 [get_ports $ring_in]
set_input_delay {*}$ring -min 0 [get_ports $ring_in]
set_output_delay {*}$ring -max 5000 [get_ports $ring_out]
set_output_delay {*}$ring -min 0 [get_ports $ring_out]

# Core to ring crossings
# Chains never mix clocks, so only functional paths cross here. They keep the bound of
# the functional mode (one core period) because it is a property of the wiring, and
# hold is dropped between the unrelated edges.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core crossings
# Same bound and reason in the other direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
