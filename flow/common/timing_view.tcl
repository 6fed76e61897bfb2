# Liberty view of the finished block at one corner
#
# Each corner is written in a session of its own. With several corners loaded, every view would
# get the slow corner's clock to output and hide hold misses at the top.

set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set design [[ord::get_db_block] getName]
if {[info exists ::env(VIEW_FILE)]} {
  set lib_file $::env(VIEW_FILE)
} else {
  set lib_file $::env(VIEW_DIR)/${design}_$corner.lib
}

# Constraints without driving cells
# OpenSTA's write_timing_model counts the input driver into every arc, the clock port's too, which
# makes hold at the top look about 25 ps better than flat timing gives. Our layout tool wrote the
# same views with and without these lines, and they are left out so that this does not matter.
set sdc_source [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : $::env(CONSTRAINTS_SDC)}]
set sdc_in [open $sdc_source]
set sdc_lines [split [read $sdc_in] "\n"]
close $sdc_in
set sdc_copy $lib_file.sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell\s}] "\n"]
close $sdc_out
set ::clock_tree_built 1
read_sdc $sdc_copy
file delete $sdc_copy
set_propagated_clock [all_clocks]

# The 5% derates stay in. The model folds them into the setup and hold arcs of the inputs (the
# bank's hold of lkup_valid at FF: 82.7 ps with them, 73.0 ps without), while its clock-to-output
# arcs come out the same either way and are derated by the level above as its own cells. Clock
# uncertainty reaches only the model's minimum period (678 ps at FF in the bank).

read_spef $::env(VIEW_SPEF)
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file
