# Hash bank, 1 GHz grade (flow variant 1ghz): release 1.1's RTL laid out again at 1.000 ns

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Design
# Release 1.1's RTL is the frozen RTL with the ECO's patch, in the patched tree beside the
# project (make eco-tree).
GRADE_TREE ?= $(PROJECT_DIR)/build/eco/tree
export VERILOG_FILES = $(sort $(wildcard $(GRADE_TREE)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(GRADE_TREE)/rtl/bank/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/rru_bank_1ghz.sdc
export CONSTRAINTS_SDC := $(SDC_FILE)
export GRADE_CONFIG = $(BANK_FLOW_DIR)/grade.mk

# Libraries
# Synthesis maps to LVT and RVT as in the release (tools/grade.mk bars SLVT there). Layout may
# size into SLVT, where the slow corner needs it.
export ASAP7_USE_VT = LVT RVT SLVT

# Floorplan
# The grade drops into the chip floorplan of the release, so the outline is the release's
# (107.406 x 107.460 um with a 1.08 um margin), not derived from the netlist.
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 107.406 107.460
export CORE_AREA = 1.080 1.080 106.326 106.380

# Pins
# Every signal pin is fixed where release 1.0 put it (flow/common/release_pins.tcl), so the grade
# keeps the pin positions and order, and the flow's pin placement leaves them.
export FOOTPRINT_TCL = $(COMMON_FLOW_DIR)/release_pins.tcl
export RELEASE_PINS_DEF ?= $(PROJECT_DIR)/build/flow/rru_bank/results/asap7/rru_bank/base/6_final.def
export IO_CONSTRAINTS =
