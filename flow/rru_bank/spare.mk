# Hash bank, spare-cell release (flow variant spare): release 1.3's bank laid out again with spare
# groups for later metal-only changes, in the same outline and with the same pins

include $(dir $(lastword $(MAKEFILE_LIST)))compact.mk
export SPARE_CONFIG = $(BANK_FLOW_DIR)/spare.mk

# Spare groups
# After global placement the derivative's guide regions are released as before, and then the
# groups are placed: one at each named place (queue, count logic, each end of the release chain),
# and a distance grid over the rows that remain. A pitch of 19 um puts every row site within
# 15 um of a group; where it does not, a group of its own is added. Each clock gate is on clk.
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/spare_place.tcl
export SPARE_BEFORE_TCL = $(PROJECT_DIR)/flow/rru_top/release_regions.tcl
export SPARE_PLACES_TCL = $(BANK_FLOW_DIR)/spare_places.tcl
export SPARE_GRID = 19
export SPARE_REACH = 15
export SPARE_GRID_CLOCK = clk
# The limits set no fanout bar and the constraints none either; 16 inputs a tie cell keep each tie
# net within one group.
export SPARE_TIE_FANOUT = 16
export HOOK_HELPERS += $(COMMON_FLOW_DIR)/spare_place.tcl $(SPARE_BEFORE_TCL) $(SPARE_PLACES_TCL)

# The flops and clock gates of the groups are held once the tree stands, and then the bank's own
# post-tree steps run.
export POST_CTS_TCL = $(COMMON_FLOW_DIR)/spare_cts_post.tcl
export SPARE_POST_CTS_TCL = $(COMMON_FLOW_DIR)/cts_post.tcl
