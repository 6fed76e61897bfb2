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
# Groups keep 3 um clear of each macro's pin edge. A group fills four rows of at most 2.7 um, so
# that one still fits in the 3.5 um left between the west SRAM's pin band and the count regfile,
# where the grid needs it.
export SPARE_PIN_CLEARANCE = 3
export SPARE_ROW_SPAN = 2.7
# Each place of clk logic gets four groups on clk within 30 um, three for the sizing case and one
# to spare. The ring node's own group serves smaller fixes on ring_clk.
export SPARE_SIZING_SETS = queue count chain_in chain_out
export SPARE_SIZING_GROUPS = 4
export SPARE_SIZING_REACH = 30
export HOOK_HELPERS += $(COMMON_FLOW_DIR)/spare_place.tcl $(SPARE_BEFORE_TCL) $(SPARE_PLACES_TCL)

# Hold on the extracted routes
# The routed hold repair pads every end that meets its 10 ps margin narrowly too. In the first two
# spare layouts a miss of 0.2 and of 1.2 ps at one end brought 666 and 662 hold cells and over
# 1,300 nets routed again, where release 1.3's bank needed no routed repair at all. Here it mends
# only the ends that miss.
export ROUTE_HOLD_MISSED_ONLY = 1

# The flops and clock gates of the groups are held once the tree stands, and then the bank's own
# post-tree steps run.
export POST_CTS_TCL = $(COMMON_FLOW_DIR)/spare_cts_post.tcl
export SPARE_POST_CTS_TCL = $(COMMON_FLOW_DIR)/cts_post.tcl
