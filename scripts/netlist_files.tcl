# File list for a simulation of gate-level netlists with the kit's cell models
#
#   tclsh netlist_files.tcl FOLDER NETLIST...
#
# Writes FOLDER/cell_aliases.v and FOLDER/netlist.f (models, aliases and the netlists).

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/netlist.tcl

set out_dir [file normalize [lindex $argv 0]]
set netlists [lmap path [lrange $argv 1 end] { file normalize $path }]
file mkdir $out_dir

set models [simulation_models [file dirname $script_dir]]
set missing [write_cell_aliases [read_netlist $netlists] [read_cell_pins $models] $out_dir/cell_aliases.v]
if {[llength $missing]} {
  puts "MISS  cells without a model: [join $missing {, }]"
  exit 1
}

set file [open $out_dir/netlist.f w]
puts $file [join [concat $models $out_dir/cell_aliases.v $netlists] "\n"]
close $file
