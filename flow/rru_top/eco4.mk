# Kilwinning-RRU top, release 1.9 (flow variant eco4): release 1.7's changed top as it stands,
# finished by the flow's final report and GDS merge around release 1.9's bank. No earlier stage
# runs in this variant.

BANK_VIEWS ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build/views/rru_bank_eco4)
include $(dir $(lastword $(MAKEFILE_LIST)))spare.mk
export ECO4_CONFIG = $(TOP_FLOW_DIR)/eco4.mk
