# Hash bank, release 1.10 (flow variant plan4): release 1.4's bank laid out again with the slot
# request mend, by release 1.4's settings, in its outline and with its pins

include $(dir $(lastword $(MAKEFILE_LIST)))spare.mk
export PLAN4_CONFIG = $(BANK_FLOW_DIR)/plan4.mk

# Floorplan
# Release 1.4's die and core, kept as they are, where the release sized the outline from its
# netlist: the tops of releases 1.8 and 1.10 are the same layout.
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 96.120 96.120
export CORE_AREA = 1.080 1.080 95.040 95.040

# Pins
# Release 1.4's pins, copied as they stand and fixed (wide_pins.tcl)
export FOOTPRINT_TCL = $(BANK_FLOW_DIR)/wide_pins.tcl
export RELEASE_PINS_DEF = $(PROJECT_DIR)/build/flow/rru_bank/results/asap7/rru_bank/spare/6_final.def
export IO_CONSTRAINTS =

# Clock tree
# The first layout's ring_clk port registers came 36.4 ps earlier than release 1.4's at SS (clk
# 6.0 ps), against 20 ps allowed, so ring_clk gets one pad at its root, as release 1.5's bank got
# two (wide_cts_post.tcl, before release 1.4's post-tree steps).
export POST_CTS_TCL = $(BANK_FLOW_DIR)/wide_cts_post.tcl
export WIDE_POST_CTS_TCL = $(COMMON_FLOW_DIR)/spare_cts_post.tcl
export WIDE_CLOCK_PADS = ring_clk BUFx4_ASAP7_75t_L 1
export HOOK_HELPERS += $(BANK_FLOW_DIR)/wide_cts_post.tcl
