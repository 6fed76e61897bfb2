# Kilwinning-RRU top (rru_top): the spine logic around eight placed banks

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
COMMON_FLOW_DIR := $(PROJECT_DIR)/flow/common

export DESIGN_NAME = rru_top
export DESIGN_NICKNAME = rru_top
export PLATFORM = asap7

# Design
# Synthesis keeps the bank as a black box, and layout places it from its abstract.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/bank/*.sv))
export SYNTH_BLACKBOXES = rru_bank
export SDC_FILE = $(PROJECT_DIR)/constraints/rru_top.func.sdc

# Libraries
# LVT comes first, so flops and clock buffers are LVT, as in the bank. Synthesis reads the slow
# corner.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC

# Bank views
# The bank enters as its LEF abstract and its Liberty views, from the bank's hand-off folder.
# Without a Liberty view the bank is an untimed black box.
BANK_VIEWS ?= $(PROJECT_DIR)/build/views/rru_bank
export BANK_LEF ?= $(BANK_VIEWS)/rru_bank.lef
export BANK_LIB ?= $(wildcard $(BANK_VIEWS)/rru_bank_SS.lib)
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_LIBS = $(BANK_LIB)
export ADDITIONAL_GDS = $(BANK_VIEWS)/rru_bank.gds
export GDS_ALLOW_EMPTY = fake.*

# Setup is repaired at SS and hold at FF, so every layout step reads both corners, each with the
# bank's view of that corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(BANK_VIEWS)/rru_bank_FF.lib)
export LAYER_PARASITICS_FILE = $(COMMON_FLOW_DIR)/parasitics.tcl

# DFFHQx4 has no scan twin, so it is barred and every flop maps to DFFHQN, which swaps to SDFH.
# The platform file assigns this list unconditionally, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Floorplan
# The die is built from the bank outline: 8 um channels between banks, a 16 um spine between
# the rows, 4 um at the west and east edges and 3 um at the south and north edges.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export BANK_CHANNEL = 8
export SPINE_HEIGHT = 16
export DIE_EDGE_X = 4
export DIE_EDGE_Y = 3
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(COMMON_FLOW_DIR)/tapcell.tcl
export TAP_DISTANCE = 25
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/clock_sites.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
# Files that the floorplan and clock tree scripts source
export HOOK_HELPERS = $(TOP_FLOW_DIR)/banks.tcl $(TOP_FLOW_DIR)/clock_points.tcl

# Routing layers
# The top routes M2 to M7, and M6 and M7 over the banks. M8 and M9 carry the supply.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# Scan
# The top's own flops form chain 16 on clk and chain 17 on ring_clk. The reset synchronizers
# keep their asynchronous flops and stay off both.
export SCAN_CHAINS = 16:clk 17:ring_clk
export SCAN_ENABLE = scan_en
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl

# Placement
# The guide groups steer global placement and are released before the detailed placer.
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/release_regions.tcl

# Clock tree, routing and finishing
# These stages depend on their own file, so a change there leaves the placement as it is.
include $(TOP_FLOW_DIR)/backend.mk
