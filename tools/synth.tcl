# Synthesis of one level with gatesyn; tools/flow.mk sets the SYNTH_* variables.

set design $::env(SYNTH_DESIGN)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

# Libraries
# The first file sets the units, so the flow's list keeps the standard cells first and the
# macros last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
# LEF files only improve the wire estimate. The top's bank abstract exists only once the bank
# is laid out, and until then the bank is a black box without one.
foreach lef $::env(SYNTH_LEFS) {
  if {[file exists $lef]} {
    read_lef $lef
  } else {
    flow_warning "no LEF $lef yet, left out of the wire estimate"
  }
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Sources
set rtl_options [list -top $design]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# Register and polarity rules
# Registers keep their names and are never merged or dropped as constant, so that sign-off's
# register-by-register check of the RTL can pair them. Flops store the true value, never its
# complement, for the same reason.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design

# Instantiated clock gates stay as written, also those whose enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt

# Netlist
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
