# Kilwinning-RRU top, 1 GHz grade (flow variant 1ghz): release 1.1's top laid out again at 1.000 ns
# around the grade's banks

BANK_VIEWS ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build/views/rru_bank_1ghz)
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Design
GRADE_TREE ?= $(PROJECT_DIR)/build/eco/tree
export VERILOG_FILES = $(sort $(wildcard $(GRADE_TREE)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(GRADE_TREE)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(GRADE_TREE)/rtl/bank/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/rru_top_1ghz.func.sdc
export CONSTRAINTS_SDC := $(SDC_FILE)
export GRADE_CONFIG = $(TOP_FLOW_DIR)/grade.mk

# Libraries
# Synthesis maps to LVT and RVT as in the release (tools/grade.mk bars SLVT there). Layout may
# size into SLVT, where the slow corner needs it.
export ASAP7_USE_VT = LVT RVT SLVT

# Floorplan
# The grade drops into the chip floorplan of the release, so the die is the release's
# (461.646 x 237.060 um, rows from one row above the south edge to one below the north edge),
# not derived from the bank's abstract. floorplan.tcl places the banks in it as before.
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 461.646 237.060
export CORE_AREA = 0 0.270 461.646 236.790

# Pins
# Every signal pin is fixed where release 1.0 put it (flow/common/release_pins.tcl), so the grade
# keeps the pin positions and order, and the flow's pin placement leaves them.
export FOOTPRINT_TCL = $(COMMON_FLOW_DIR)/release_pins.tcl
export RELEASE_PINS_DEF ?= $(PROJECT_DIR)/build/flow/rru_top/results/asap7/rru_top/base/6_final.def
export IO_CONSTRAINTS =
