# Kilwinning-RRU top, spare-cell release (flow variant spare): release 1.3's top laid out again
# with spare groups around the spare-cell release's banks, in the same outline and with the same pins

BANK_VIEWS ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build/views/rru_bank_spare)
include $(dir $(lastword $(MAKEFILE_LIST)))compact.mk
export SPARE_CONFIG = $(TOP_FLOW_DIR)/spare.mk

# Spare groups
# One group at each named place (west and east port registers, credit and release logic, the ring
# node on ring_clk, each spine column), where global placement put that logic. The top has no
# distance grid: its cells lie along the spine and up the trunk's channel (Kilwinning-RRU
# specification, Spare cells).
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/spare_place.tcl
export SPARE_BEFORE_TCL = $(TOP_FLOW_DIR)/release_regions.tcl
export SPARE_PLACES_TCL = $(TOP_FLOW_DIR)/spare_places.tcl
export SPARE_GRID = 0
export SPARE_REACH = 15
export SPARE_GRID_CLOCK = clk
export SPARE_TIE_FANOUT = 16
# The banks' pins lie along every edge, and the top's groups stand at named places, so the top
# keeps no band at the bank pins.
export SPARE_PIN_CLEARANCE = 0
export SPARE_ROW_SPAN = 2.7
# The credit and release logic, where a counter is the likeliest fix at the top, get four groups
# on clk within 30 um, three for the sizing case and one to spare.
export SPARE_SIZING_SETS = credit release
export SPARE_SIZING_GROUPS = 4
export SPARE_SIZING_REACH = 30
export HOOK_HELPERS += $(COMMON_FLOW_DIR)/spare_place.tcl $(SPARE_BEFORE_TCL) $(SPARE_PLACES_TCL)

# Hold on the extracted routes
# The top keeps release 1.3's routed repair, which pads the ends near its margin as well. It adds
# a few dozen cells here (37 in run spare-1, 50 in release 1.3), and without it the top's hold
# fell to +7.3 ps in sign-off (ring_in[7] into the ring node) against +15.2 ps in release 1.3.

# The groups' flops and clock gates are held once the tree stands; then the top's column balance
# and post-tree steps run.
export POST_CTS_TCL = $(COMMON_FLOW_DIR)/spare_cts_post.tcl
export SPARE_POST_CTS_TCL = $(TOP_FLOW_DIR)/clock_balance.tcl
