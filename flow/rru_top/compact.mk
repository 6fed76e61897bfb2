# Kilwinning-RRU top, compact derivative (flow variant compact): release 1.1's top laid out again
# around the derivative's smaller banks

BANK_VIEWS ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build/views/rru_bank_compact)
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Design
COMPACT_TREE ?= $(PROJECT_DIR)/build/eco/tree
export VERILOG_FILES = $(sort $(wildcard $(COMPACT_TREE)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(COMPACT_TREE)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(COMPACT_TREE)/rtl/bank/*.sv))
export COMPACT_CONFIG = $(TOP_FLOW_DIR)/compact.mk

# Libraries
# Synthesis maps to LVT and RVT as in the release (tools/compact.mk bars SLVT there). Layout may
# size into SLVT, where the slow corner needs it.
export ASAP7_USE_VT = LVT RVT SLVT

# Pins
# The die follows the smaller bank (outline.tcl), and release 1.0's pins move with the edges
# they stand on (compact_pins.tcl), so the chip sees the same pins in the same order. The pins
# are fixed, so the flow's pin placement leaves them.
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/compact_pins.tcl
export RELEASE_PINS_DEF ?= $(PROJECT_DIR)/build/flow/rru_top/results/asap7/rru_top/base/6_final.def
export IO_CONSTRAINTS =
