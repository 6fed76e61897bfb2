# Repair on the global routes
#
# The flow's own repair in this stage is skipped (SKIP_INCREMENTAL_REPAIR), because it bars the
# HB delay cells from hold repair. The same steps run here with them freed. Each repair runs
# inside an incremental session of the router, so that the nets it changes are routed again.

source $::env(REPAIR_TCL)
estimate_parasitics -global_routing
report_repair "global route"

# Slew, capacitance and fanout
# At the top, the repair also buffers nets into and beside the banks against crosstalk, which no
# limit asks for: about 2,900 buffers in the spine with no limit broken, for 15 ps of setup slack.
# Where GRT_REPAIR_DESIGN is "misses", it runs only when the global routes break a limit.
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "slew, capacitance and fanout misses on the global routes: $limit_misses"
if {[env_var_equals GRT_REPAIR_DESIGN misses] && $limit_misses == 0} {
  puts "repair_design skipped"
} else {
  global_route -start_incremental
  repair_design_helper
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
}

# Setup and hold
estimate_parasitics -global_routing
global_route -start_incremental
repair_setup_and_hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_repair "global route after repair"
