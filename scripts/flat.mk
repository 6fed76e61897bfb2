# Flat timing of the top with its eight banks, and the hand-off report of the clock taps
#
# Needs the flow include (tools/flow.mk) first. The timing sessions are in tools/flat.mk, which
# this file includes. Nothing here builds a level: each reads what the levels' own runs left.

FLAT_DIR = $(BUILD_DIR)/flat
FLAT_FAULTS = $(FLAT_DIR)/faults

# Inputs of the sessions
.PHONY: flat-inputs
flat-inputs: $(BUILD_DIR)/synth/rru_bank/flow.env $(BUILD_DIR)/synth/rru_top/flow.env
	mkdir -p $(FLAT_DIR)
	python3 $(PROJECT_DIR)/scripts/flat_timing.py inputs $(BUILD_DIR) $(FLAT_DIR) > $(FLAT_DIR)/inputs.env
	grep FLAT_SOURCES $(FLAT_DIR)/inputs.env

# Verdicts
.PHONY: flat-timing tap-report
flat-timing: flat-sessions
	python3 $(PROJECT_DIR)/scripts/flat_timing.py check $(FLAT_DIR)

tap-report: flat-sessions
	python3 $(PROJECT_DIR)/scripts/tap_report.py $(FLAT_DIR)

# A check on a bad input must fail and name the miss that was put in.
# $(1): the command, $(2): its log, $(3): a pattern of the expected miss
flat_expect_miss = mkdir -p $(dir $(2)) && if ( $(1) ) > $(2) 2>&1; then cat $(2); echo "passed a bad input"; exit 1; fi; \
  grep "^MISS.*$(3)" $(2) || { cat $(2); echo "failed without the expected miss"; exit 1; }

# Bad reports
# One report loses its boundary section, and one tap moves 40 ps late. The copies for the tap
# say that the top's tree is built, so that only the moved tap can fail the spread.
.PHONY: flat-faults flat-fault-section tap-fault-spread
flat-faults: flat-fault-input flat-fault-bank flat-fault-period flat-fault-section tap-fault-spread
	@echo "Flat timing and tap report failed on every bad input"

flat-fault-section: flat-sessions
	rm -rf $(FLAT_FAULTS)/section && mkdir -p $(FLAT_FAULTS)/section
	cp $(FLAT_DIR)/*_SS.* $(FLAT_DIR)/*_FF.* $(FLAT_FAULTS)/section/
	sed -i '/^== Boundary paths/,/^$$/d' $(FLAT_FAULTS)/section/shift_FF.rpt
	@$(call flat_expect_miss,python3 $(PROJECT_DIR)/scripts/flat_timing.py check $(FLAT_FAULTS)/section,\
	  $(FLAT_FAULTS)/section/check.log,shift FF: section 'Boundary paths')

tap-fault-spread: flat-sessions
	rm -rf $(FLAT_FAULTS)/spread && mkdir -p $(FLAT_FAULTS)/spread
	cp $(FLAT_DIR)/*.tsv $(FLAT_FAULTS)/spread/
	awk -F '\t' -v OFS='\t' '$$1 == "top_clock" { $$2 = "tree" } $$1 == "tap" && $$2 == "u_bank_5" { $$3 += 40; $$4 += 40 } 1' \
	  $(FLAT_DIR)/func_SS.tsv > $(FLAT_FAULTS)/spread/func_SS.tsv
	@$(call flat_expect_miss,python3 $(PROJECT_DIR)/scripts/tap_report.py $(FLAT_FAULTS)/spread,\
	  $(FLAT_FAULTS)/spread/check.log,tap arrival spread at SS)

include $(PROJECT_DIR)/tools/flat.mk
