# Kilwinning-RRU top, release 1.7 (flow variant eco3): release 1.6's routed top with the port
# registers' reset mend made on its spare cells (eco3.tcl), finished by the flow's final report and
# GDS merge around release 1.5's bank. No earlier stage runs in this variant.

BANK_VIEWS ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build/views/rru_bank_wide)
include $(dir $(lastword $(MAKEFILE_LIST)))spare.mk
export ECO3_CONFIG = $(TOP_FLOW_DIR)/eco3.mk

# Each spare BUF that carries core_rst_n to the moved gate inputs drives at most this many of them
# (eco3.tcl): 43 inputs at the west edge and 102 at the east take 2 and 5 BUFs.
export ECO_BUFFER_FANOUT = 24
