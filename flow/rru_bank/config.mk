# Hash bank partition (rru_bank), hardened once and placed eight times in the top

BANK_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(BANK_FLOW_DIR)/../..)
COMMON_FLOW_DIR := $(PROJECT_DIR)/flow/common

export DESIGN_NAME = rru_bank
export DESIGN_NICKNAME = rru_bank
export PLATFORM = asap7

# Design
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/bank/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/rru_bank.sdc

# Libraries
# LVT comes first, so flops and clock buffers are LVT. Synthesis and every layout step read the
# slow corner.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Setup is repaired at SS and hold at FF, so every stage reads both corners, each with the
# macros' typical views.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(COMMON_FLOW_DIR)/parasitics.tcl

# DFFHQx4 has no scan twin, so it is barred and every flop maps to DFFHQN, which swaps to SDFH.
# The scan flops themselves stay free for sizing. The platform file assigns this list
# unconditionally, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Floorplan
# The floorplan step would otherwise resize gates by wire-load estimates before anything is
# placed. Timing-driven global placement removes the synthesis buffers and repairs on placed
# wires in any case.
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(BANK_FLOW_DIR)/outline.tcl
export BANK_UTILIZATION = 0.56
export OUTLINE_MARGIN = 1.08
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(BANK_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/macro_place.tcl
# Every macro is placed by the script, so the macro placer only adds keep-outs of this size.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(COMMON_FLOW_DIR)/tapcell.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(BANK_FLOW_DIR)/pdn.tcl

# Routing layers
# The bank stops at M5 and leaves M6 and M7 to the top.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Scan
# Chain 0 runs on clk and chain 1 on ring_clk. The chain index is the bit of scan_in and scan_out.
export SCAN_CHAINS = 0:clk 1:ring_clk
export SCAN_ENABLE = scan_en
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.60

# Clock tree, routing and finishing
# These stages depend on their own file, so a change there leaves the placement as it is.
include $(BANK_FLOW_DIR)/backend.mk
