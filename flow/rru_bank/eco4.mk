# Hash bank, release 1.9 (flow variant eco4): release 1.5's bank laid out again with the slot request
# mend, by release 1.5's settings, in its outline and with its pins and spare count

include $(dir $(lastword $(MAKEFILE_LIST)))wide.mk
export ECO4_CONFIG = $(BANK_FLOW_DIR)/eco4.mk

