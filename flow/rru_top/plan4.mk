# Kilwinning-RRU top, release 1.10 (flow variant plan4): release 1.8's changed top as it stands,
# finished by the flow's final report and GDS merge around release 1.10's bank. No earlier stage
# runs in this variant.

BANK_VIEWS ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build/views/rru_bank_plan4)
include $(dir $(lastword $(MAKEFILE_LIST)))spare.mk
export PLAN4_CONFIG = $(TOP_FLOW_DIR)/plan4.mk
