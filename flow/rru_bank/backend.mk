# Bank clock tree, routing and finishing

export BACKEND_CONFIG = $(BANK_FLOW_DIR)/backend.mk
export REPAIR_TCL = $(COMMON_FLOW_DIR)/repair.tcl

# Clock tree
# The constraints are read again once the tree stands (cts_post.tcl). The flow unsets SDC_FILE
# before this stage, so the path goes under a name of its own.
export CONSTRAINTS_SDC := $(SDC_FILE)
export PRE_CTS_TCL = $(COMMON_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(COMMON_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30

# Timing repair
export HOLD_SLACK_MARGIN = 10

# Global route
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW_DIR)/grt_post.tcl

# Detailed route
# Hold is checked once more on the extracted routes (drt_post.tcl). The flow unsets
# HOLD_SLACK_MARGIN in this stage, so the margin goes under a name of its own.
export POST_DETAIL_ROUTE_TCL = $(COMMON_FLOW_DIR)/drt_post.tcl
export ROUTE_HOLD_MARGIN = 10
