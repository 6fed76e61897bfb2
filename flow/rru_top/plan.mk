# Kilwinning-RRU top, release 1.8 (flow variant plan): release 1.7's changed top, finished by the
# flow's final report and GDS merge around release 1.4's bank (the requirements' memory plan). No
# earlier stage runs in this variant.

BANK_VIEWS ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build/views/rru_bank_spare)
include $(dir $(lastword $(MAKEFILE_LIST)))spare.mk
export PLAN_CONFIG = $(TOP_FLOW_DIR)/plan.mk
