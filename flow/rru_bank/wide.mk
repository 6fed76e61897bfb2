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
