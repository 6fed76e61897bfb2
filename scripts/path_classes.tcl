# Worst setup and hold slack of the bank's path classes at one corner, from its final netlist and
# extracted parasitics: capture (bucket SRAM outputs into registers), compare (bucket word
# registers to the descriptor read address), write data (into the bucket SRAM's write data) and
# ports (from the inputs and to the outputs). Prints one line a class, and fails on a class that
# finds no path.

foreach name {PATHS_LIBS PATHS_NETLIST PATHS_SPEF PATHS_SDC PATHS_CORNER} {
  if {![info exists ::env($name)]} {
    puts "MISS  $name is not set"
    exit 1
  }
}
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design rru_bank
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)
set_propagated_clock [all_clocks]

set bucket [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set descriptors [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
if {[llength $bucket] < 1 || [llength $descriptors] != 2} {
  puts "MISS  macros: [llength $bucket] bucket SRAMs and [llength $descriptors] descriptor regfiles"
  exit 1
}
set read_pins [get_pins -of_objects $bucket -filter "direction == output"]
set write_pins [get_pins -of_objects $bucket -filter "name =~ wd_in*"]
set word_registers [get_cells -hierarchical -quiet bucket_word*]
set address_pins [get_pins -of_objects $descriptors -filter "name =~ raddr_in*"]
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_name $port }] {^(clk|ring_clk|scan_en)$}]

proc worst {label args} {
  foreach {delay field} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1]
    if {![llength $paths]} {
      puts "MISS  $label: no $field path"
      set ::failed 1
      continue
    }
    set path [lindex $paths 0]
    puts [format "%-10s %-5s %s %+8.1f ps  %s to %s" $label $field $::env(PATHS_CORNER) [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
set failed 0
worst capture -through $read_pins
worst compare -from $word_registers -to $address_pins
worst write -to $write_pins
worst ports_in -from [get_ports $data_inputs]
worst ports_out -to [all_outputs]
exit $failed
