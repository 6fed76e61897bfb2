# Placed timing, utilization and routing estimate of the bank, for the run records

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# Timing at the slow corner
puts "== Setup"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3

# Bucket read to descriptor read address
# The bucket word is registered after the SRAMs, and the eight-way compare then picks the buffer
# that addresses both descriptor regfiles, so the path is reported in its two cycles: SRAM to the
# word registers, and from those registers through the compare to the read address.
puts "== Bucket SRAM to word registers"
set buckets [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set bucket_outputs [get_pins -of_objects $buckets -filter "direction == output"]
report_checks -path_delay max -through $bucket_outputs -digits 3
puts "== Word registers to descriptor read address"
set word_registers [lmap cell [get_fanout -from $bucket_outputs -endpoints_only -only_cells] {
  if {[get_full_name $cell] eq "" || [get_property $cell is_macro]} { continue } else { set cell }
}]
set descriptors [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set address [get_pins -of_objects $descriptors -filter "name =~ raddr_in*"]
report_checks -path_delay max -from $word_registers -to $address -fields {fanout cap} -digits 3
puts "== Any path to descriptor read address"
report_checks -path_delay max -to $address -format end

# Utilization
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts "== Utilization"
puts [format "instances %d, cells, taps and macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cells $used [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] [expr {100 * $used / $core_area}]]

# Routing estimate
puts "== Global route"
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORT_DIR)/congestion_place.rpt -allow_congestion
