# Kilwinning-RRU top, wide-bucket derivative (flow variant wide): release 1.4's top layout as it
# stands, around the derivative's banks. No stage runs here but the GDS merge, and the settings
# are release 1.4's with the derivative's bank views.

BANK_VIEWS ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build/views/rru_bank_wide)
include $(dir $(lastword $(MAKEFILE_LIST)))spare.mk
export WIDE_CONFIG = $(TOP_FLOW_DIR)/wide.mk
