# Port sets of the bank's constraints with lkup_key left out, a bad input of the port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

bank_inputs $core_clock [dict get $budgets lookup] [get_ports {lkup_valid lkup_bucket[*]}]
bank_outputs $core_clock [dict get $budgets result] [get_ports {rslt_kind[*] rslt_buf[*] rslt_page[*] rslt_slc[*]}]
bank_inputs $core_clock [dict get $budgets update] [get_ports {upd_valid upd_data[*] dec_valid dec_buf[*]}]
bank_outputs $core_clock [dict get $budgets credit] [get_ports {upd_credit dec_credit}]
bank_inputs $core_clock [dict get $budgets reset] [get_ports core_rst_n]
bank_outputs $core_clock [dict get $budgets status] [get_ports {cnt_high slot_req init_done}]
bank_inputs $core_clock [dict get $budgets chain_in] [get_ports {chain_in_valid chain_in_buf[*]}]
bank_outputs $core_clock [dict get $budgets chain_out] [get_ports {chain_out_valid chain_out_buf[*]}]
bank_inputs $ring_clock [dict get $budgets ring_in] [get_ports {ring_in[*] ring_rst_n}]
bank_outputs $ring_clock [dict get $budgets ring_out] [get_ports {ring_out[*]}]
bank_inputs $core_clock [dict get $budgets scan_in] [get_ports {scan_en scan_in[0]}]
bank_outputs $core_clock [dict get $budgets scan_out] [get_ports {scan_out[0]}]
bank_inputs $ring_clock [dict get $budgets ring_scan_in] [get_ports {scan_in[1]}]
bank_outputs $ring_clock [dict get $budgets ring_scan_out] [get_ports {scan_out[1]}]
