# Kilwinning-RRU hash bank (rru_bank), wide-bucket derivative, modes func and shift. Times in ps, loads in
# fF. The compact derivative's constraints and release 1.4's port budgets as they stand, with the
# macros' derate found by query.

# Sign-off and the placed checks name the mode. Synthesis and layout name none and get both
# modes at once (layout): the functional clocks with scan_en and the resets left free, so that
# repair also sees the shift paths, which need hold cells of their own.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode layout
}
if {$sdc_mode ni {func shift layout}} {
  error "rru_bank_wide.sdc: unknown mode $sdc_mode"
}

# Clocks
if {$sdc_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1176
}
set ring_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM and regfile views are typical only, so their arcs and their setup and hold checks get
# 10% each way (the checks 55 ps where the views give 50). The macros are found by query, as the
# memory instances of the netlist, not by name, so that a bucket SRAM of any width takes the
# derate. The bank has four: the bucket SRAM and three regfiles.
set macro_instances [get_cells -hierarchical -quiet -filter "is_memory"]
if {[llength $macro_instances] != 4} {
  error "rru_bank_wide.sdc: expected four memory instances, found [llength $macro_instances]"
}
set macro_cells [get_lib_cells -of_objects $macro_instances]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells
set_timing_derate -cell_check -early 1.10 $macro_cells
set_timing_derate -cell_check -late 1.10 $macro_cells

# Clock crossings
# clk and ring_clk are asynchronous. Every crossing ends in a two-flop synchronizer or in a
# snapshot register enabled by one, so it keeps a bound of one core period, well inside the
# synchronizer's two destination cycles, and has no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Mode
if {$sdc_mode eq "func"} {
  # Functional mode: the scan muxes select D.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode: the scan muxes select SI.
  set_case_analysis 1 [get_ports scan_en]
  # Both resets are held off while shifting, so a shift never clears a flop.
  set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Every bank port is registered in the bank, and its other end is a register in the top's spine
# column, in the neighbour bank across an 8 um channel, or a top port. The budgets are set from
# flat timing of the assembly by make port-budgets, for each mode and interface: the largest
# outside delay of the eight placements plus a margin, and for -min the smallest less a margin,
# within sign-off's port limits. Layout takes the functional budgets.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# The flow and the views step read copies of this file from other folders, so the budgets are
# looked for beside it, in the project's constraints folder and beside the flow's own SDC.
set budget_folders [list [file dirname [info script]] constraints]
foreach name {SDC_FILE CONSTRAINTS_SDC} {
  if {[info exists ::env($name)]} {
    lappend budget_folders [file dirname $::env($name)]
  }
}
foreach folder $budget_folders {
  if {[file exists [file join $folder rru_bank_compact.budgets.sdc]]} {
    source [file join $folder rru_bank_compact.budgets.sdc]
    break
  }
}
if {![info exists port_budgets]} {
  error "rru_bank_wide.sdc: no rru_bank_compact.budgets.sdc in [join $budget_folders {, }]"
}
set budgets [dict get $port_budgets [expr {$sdc_mode eq "shift" ? "shift" : "func"}]]

# Layout times the shift paths at the functional period, but only shift mode judges their setup,
# at 10 ns. The functional budgets of chain 0 (875 and 855 ps) come from paths that func mode
# switches off, and at 1176 ps they failed every scan_en endpoint by 100 ps, which repair chased
# through the whole bank. Layout keeps 40% of the period on these ports, and their -min as given.
if {$sdc_mode eq "layout"} {
  foreach group {scan_in scan_out} {
    dict set budgets $group [list [expr {round(0.4 * $core_period)}] [lindex [dict get $budgets $group] 1]]
  }
}

proc bank_inputs {clock budget ports} {
  lassign $budget max min
  set_input_delay {*}$clock -max $max $ports
  set_input_delay {*}$clock -min $min $ports
}

proc bank_outputs {clock budget ports} {
  lassign $budget max min
  set_output_delay {*}$clock -max $max $ports
  set_output_delay {*}$clock -min $min $ports
}

# Lookup and result, spine edge
bank_inputs $core_clock [dict get $budgets lookup] [get_ports {lkup_valid lkup_bucket[*] lkup_key[*]}]
bank_outputs $core_clock [dict get $budgets result] [get_ports {rslt_kind[*] rslt_buf[*] rslt_page[*] rslt_slc[*]}]

# Update and count decrement, spine edge
bank_inputs $core_clock [dict get $budgets update] [get_ports {upd_valid upd_data[*] dec_valid dec_buf[*]}]
bank_outputs $core_clock [dict get $budgets credit] [get_ports {upd_credit dec_credit}]

# Status and core reset, spine edge
bank_inputs $core_clock [dict get $budgets reset] [get_ports core_rst_n]
bank_outputs $core_clock [dict get $budgets status] [get_ports {cnt_high slot_req init_done}]

# Release chain, in on the east edge and out on the west edge
bank_inputs $core_clock [dict get $budgets chain_in] [get_ports {chain_in_valid chain_in_buf[*]}]
bank_outputs $core_clock [dict get $budgets chain_out] [get_ports {chain_out_valid chain_out_buf[*]}]

# Configuration ring, in on the east edge and out on the west edge
bank_inputs $ring_clock [dict get $budgets ring_in] [get_ports {ring_in[*] ring_rst_n}]
bank_outputs $ring_clock [dict get $budgets ring_out] [get_ports {ring_out[*]}]

# Scan, spine edge: chain 0 runs on clk and chain 1 on ring_clk
bank_inputs $core_clock [dict get $budgets scan_in] [get_ports {scan_en scan_in[0]}]
bank_outputs $core_clock [dict get $budgets scan_out] [get_ports {scan_out[0]}]
bank_inputs $ring_clock [dict get $budgets ring_scan_in] [get_ports {scan_in[1]}]
bank_outputs $ring_clock [dict get $budgets ring_scan_out] [get_ports {scan_out[1]}]
