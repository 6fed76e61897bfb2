# Hash bank, wide-bucket derivative (flow variant wide): release 1.4's bank with one 256x256 bucket
# SRAM a bank, in release 1.4's outline and with its pins and spare groups

include $(dir $(lastword $(MAKEFILE_LIST)))spare.mk
export WIDE_CONFIG = $(BANK_FLOW_DIR)/wide.mk

# Design
export SDC_FILE = $(PROJECT_DIR)/constraints/rru_bank_wide.sdc
export CONSTRAINTS_SDC := $(SDC_FILE)

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Floorplan
# Release 1.4's die and core, kept as they are: utilization is an outcome here, held to at most
# 72.0% at global placement without spares by the placed-design check.
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 96.120 96.120
export CORE_AREA = 1.080 1.080 95.040 95.040

# Pins
# Release 1.4's pins, copied as they stand and fixed (wide_pins.tcl).
export FOOTPRINT_TCL = $(BANK_FLOW_DIR)/wide_pins.tcl
export RELEASE_PINS_DEF ?= $(PROJECT_DIR)/build/flow/rru_bank/results/asap7/rru_bank/spare/6_final.def
export IO_CONSTRAINTS =

# Macro placement
export MACRO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/wide_macros.tcl
export HOOK_HELPERS = $(COMMON_FLOW_DIR)/spare_place.tcl $(SPARE_BEFORE_TCL) $(SPARE_PLACES_TCL)
export WIDE_WRITE_STRIP = 12

# Spare groups
# Release 1.4's mix and count: 23 groups. On the derivative's placement the queue's registers
# gather 9 um west of where release 1.4's did, so its group no longer stands within a third of the
# pitch of the grid point beside it, and the grid placed a 24th group there (capping the count at
# 23 then left the north-east corner 27 um from a group). A grid square whose row sites all lie
# within reach of the groups already placed is left out instead, which covers the bank with 20
# groups, and the other three go to the row sites farthest from a group.
export SPARE_GRID_SKIP_SERVED = 1
export SPARE_GROUP_COUNT = 23

# Clock tree
# The top keeps release 1.4's trees and budgets, so the bank's insertion at its port registers
# must stay within 20 ps of release 1.4's at SS and FF (make wide-check-insertion). In the second
# wide layout the tree builder made clusters of about 31 sinks where release 1.4's had 13, and clk
# came 51 ps late at SS. Clusters of at most 20 sinks bring it within 4 ps (13, 10 and 16 gave
# +16, +43 and +29 ps). The ring_clk registers now stand near their port, and its tree came 57 ps
# early at SS, so it gets two buffers at its root.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -sink_clustering_size 20
export POST_CTS_TCL = $(BANK_FLOW_DIR)/wide_cts_post.tcl
export WIDE_POST_CTS_TCL = $(COMMON_FLOW_DIR)/spare_cts_post.tcl
export WIDE_CLOCK_PADS = ring_clk BUFx4_ASAP7_75t_L 2
export HOOK_HELPERS += $(BANK_FLOW_DIR)/wide_cts_post.tcl
