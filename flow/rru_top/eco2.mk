# Kilwinning-RRU top, release 1.6 (flow variant eco2): release 1.4's routed top with the core-reset
# mend made on its spare cells (eco2.tcl), finished by the flow's final report and GDS merge around
# release 1.5's bank. No earlier stage runs in this variant.

BANK_VIEWS ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build/views/rru_bank_wide)
include $(dir $(lastword $(MAKEFILE_LIST)))spare.mk
export ECO2_CONFIG = $(TOP_FLOW_DIR)/eco2.mk

# The change takes the copy of the synchronizer's output with the fewest buffers before it among
# those driven within this many um of its NAND2 (eco2.tcl).
export ECO_COPY_REACH = 60
