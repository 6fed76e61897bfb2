# The wide-bucket derivative's top is release 1.4's, kept as it stands (Kilwinning-RRU
# specification, The wide-bucket derivative). Its routed DEF and netlist must be release 1.4's
# bytes, its merged GDS release 1.4's outside the bank cell, and the derivative bank's abstract
# must keep release 1.4's outline and pins. Three bad copies must each fail one item. Include
# after tools/wide.mk.

KEPT_TOP_DIR = $(BUILD_DIR)/wide/kept_top
KEPT_TOP_FAULTS = gds def lef
PYTHON_EXE ?= python3
kept_top_check = $(PYTHON_EXE) $(PROJECT_DIR)/scripts/check_kept_top.py $(WIDE_TOP_START) $(1) \
  $(VIEWS_DIR)/rru_bank_spare/rru_bank.lef $(2) rru_bank

.PHONY: wide-kept-top
wide-kept-top:
	@rm -rf $(KEPT_TOP_DIR) && mkdir -p $(KEPT_TOP_DIR)
	@$(call kept_top_check,$(WIDE_TOP_RESULTS),$(VIEWS_DIR)/rru_bank_wide/rru_bank.lef) > $(KEPT_TOP_DIR)/check.log 2>&1; \
	  status=$$?; grep "^ok\|^MISS\|^Kept" $(KEPT_TOP_DIR)/check.log || tail -5 $(KEPT_TOP_DIR)/check.log; exit $$status
	@for fault in $(KEPT_TOP_FAULTS); do \
	  $(PYTHON_EXE) $(PROJECT_DIR)/tests/cases/kept_top_fault.py $$fault $(WIDE_TOP_RESULTS) $(KEPT_TOP_DIR)/$$fault \
	    $(VIEWS_DIR)/rru_bank_wide/rru_bank.lef $(KEPT_TOP_DIR)/$$fault/rru_bank.lef > $(KEPT_TOP_DIR)/$$fault.fault.log 2>&1 || \
	    { cat $(KEPT_TOP_DIR)/$$fault.fault.log; exit 1; }; \
	  lef=$(VIEWS_DIR)/rru_bank_wide/rru_bank.lef; [ $$fault != lef ] || lef=$(KEPT_TOP_DIR)/$$fault/rru_bank.lef; \
	  $(call expect_miss,$(call kept_top_check,$(KEPT_TOP_DIR)/$$fault,$$lef),$(KEPT_TOP_DIR)/$$fault.check.log) || exit 1; \
	done
	@echo "The kept-top check failed on each bad input: $(KEPT_TOP_FAULTS)"
