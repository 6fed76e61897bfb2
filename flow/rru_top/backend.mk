# Top clock tree, routing and finishing

export BACKEND_CONFIG = $(TOP_FLOW_DIR)/backend.mk
export REPAIR_TCL = $(COMMON_FLOW_DIR)/repair.tcl

# Clock tree
# clock_tree.tcl builds the clk H-tree down to the four column taps. The tree builder then grows
# the spine registers' local trees under the taps and an ordinary tree for ring_clk, and leaves
# the trunk above the taps as it is. The constraints are read again once the tree stands; the
# flow unsets SDC_FILE before this stage, so the path goes under a name of its own.
export CONSTRAINTS_SDC := $(SDC_FILE)
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -clk_nets {clock_tap_0 clock_tap_1 clock_tap_2 clock_tap_3 ring_clk} -max_skew 30

# Timing repair
export HOLD_SLACK_MARGIN = 10

# Global route
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW_DIR)/grt_post.tcl
export GRT_REPAIR_DESIGN = misses

# Detailed route
# Hold is checked once more on the extracted routes. The flow unsets HOLD_SLACK_MARGIN in this
# stage, so the margin goes under a name of its own.
export POST_DETAIL_ROUTE_TCL = $(COMMON_FLOW_DIR)/drt_post.tcl
export ROUTE_HOLD_MARGIN = 10

# Final report
# The platform gives M8 and M9 no resistance, and the supply analysis stops on the straps there.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_layers.tcl
