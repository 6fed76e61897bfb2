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

# Bank port budgets
# The budgets are written into the bank's constraints, which are then read back in each mode to see
# that every port gets its budget. Nothing is written when a budget misses.
BANK_SDC = $(PROJECT_DIR)/constraints/rru_bank.sdc
BANK_BUDGETS = $(PROJECT_DIR)/constraints/rru_bank.budgets.sdc
port_budgets = cd $(PROJECT_DIR) && python3 scripts/port_budgets.py derive $(1) $(2) signoff/rru_bank.toml $(3) $(4)

.PHONY: port-budgets
port-budgets: flat-sessions
	$(call port_budgets,$(FLAT_DIR),$(BANK_SDC),$(BANK_BUDGETS),$(FLAT_DIR)/port_budgets.rst)
	$(call budget_readback,$(FLAT_DIR)/readback,$(BANK_SDC))

# A check on a bad input must fail and name the miss that was put in.
# $(1): the command, $(2): its log, $(3): a pattern of the expected miss
flat_expect_miss = mkdir -p $(dir $(2)) && if ( $(1) ) > $(2) 2>&1; then cat $(2); echo "passed a bad input"; exit 1; fi; \
  grep "^MISS.*$(3)" $(2) || { cat $(2); echo "failed without the expected miss"; exit 1; }

# Bad reports
# One report loses its boundary section, one its ring group, and in one a path into bank 6
# misses hold. One tap moves 40 ps late, and the specification loses its clock budget. The
# copies for the tap say that the top's tree is built, so that only the moved tap can fail the
# spread.
.PHONY: flat-faults flat-fault-section flat-fault-group flat-fault-placement tap-fault-spread tap-fault-limits
flat-faults: flat-fault-input flat-fault-bank flat-fault-period flat-fault-section flat-fault-group \
  flat-fault-placement tap-fault-spread tap-fault-limits budget-faults
	@echo "Flat timing, tap report and port budgets failed on every bad input"

flat-fault-section: flat-sessions
	rm -rf $(FLAT_FAULTS)/section && mkdir -p $(FLAT_FAULTS)/section
	cp $(FLAT_DIR)/*_SS.* $(FLAT_DIR)/*_FF.* $(FLAT_FAULTS)/section/
	sed -i '/^== Boundary paths/,/^$$/d' $(FLAT_FAULTS)/section/shift_FF.rpt
	@$(call flat_expect_miss,python3 $(PROJECT_DIR)/scripts/flat_timing.py check $(FLAT_FAULTS)/section,\
	  $(FLAT_FAULTS)/section/check.log,shift FF: section 'Boundary paths')

flat-fault-group: flat-sessions
	rm -rf $(FLAT_FAULTS)/group && mkdir -p $(FLAT_FAULTS)/group
	cp $(FLAT_DIR)/*_SS.* $(FLAT_DIR)/*_FF.* $(FLAT_FAULTS)/group/
	awk -F '\t' '!($$1 == "group" && $$2 == "ring")' $(FLAT_DIR)/shift_SS.tsv > $(FLAT_FAULTS)/group/shift_SS.tsv
	@$(call flat_expect_miss,python3 $(PROJECT_DIR)/scripts/flat_timing.py check $(FLAT_FAULTS)/group,\
	  $(FLAT_FAULTS)/group/check.log,shift SS: no setup path in group 'bank to bank. ring')

flat-fault-placement: flat-sessions
	rm -rf $(FLAT_FAULTS)/placement && mkdir -p $(FLAT_FAULTS)/placement
	cp $(FLAT_DIR)/*_SS.* $(FLAT_DIR)/*_FF.* $(FLAT_FAULTS)/placement/
	awk -F '\t' -v OFS='\t' '$$1 == "placement" && $$2 == "u_bank_6" && $$3 == "hold" { $$4 = -5 } 1' \
	  $(FLAT_DIR)/func_FF.tsv > $(FLAT_FAULTS)/placement/func_FF.tsv
	@$(call flat_expect_miss,python3 $(PROJECT_DIR)/scripts/flat_timing.py check $(FLAT_FAULTS)/placement,\
	  $(FLAT_FAULTS)/placement/check.log,func FF: hold -5.0 ps on a path into u_bank_6)

tap-fault-limits: flat-sessions
	rm -rf $(FLAT_FAULTS)/limits && mkdir -p $(FLAT_FAULTS)/limits
	sed 's/Clock budget for ``clk``/Clock figures for ``clk``/' $(PROJECT_DIR)/doc/spec.rst > $(FLAT_FAULTS)/limits/spec.rst
	@$(call flat_expect_miss,python3 $(PROJECT_DIR)/scripts/tap_report.py $(FLAT_DIR) $(FLAT_FAULTS)/limits/spec.rst,\
	  $(FLAT_FAULTS)/limits/check.log,no clock budget for clk)

tap-fault-spread: flat-sessions
	rm -rf $(FLAT_FAULTS)/spread && mkdir -p $(FLAT_FAULTS)/spread
	cp $(FLAT_DIR)/*.tsv $(FLAT_FAULTS)/spread/
	awk -F '\t' -v OFS='\t' '$$1 == "top_clock" { $$2 = "tree" } $$1 == "tap" && $$2 == "u_bank_5" { $$3 += 40; $$4 += 40 } 1' \
	  $(FLAT_DIR)/func_SS.tsv > $(FLAT_FAULTS)/spread/func_SS.tsv
	@$(call flat_expect_miss,python3 $(PROJECT_DIR)/scripts/tap_report.py $(FLAT_FAULTS)/spread,\
	  $(FLAT_FAULTS)/spread/check.log,tap arrival spread at SS)

# Bad budget inputs
# A set of the bank's constraints leaves out lkup_key, the bank's paths from update pin 5 leave
# it 300 ps in one placement, and bank 5's chain input loses its setup path. A copy of the bank's
# constraints that takes the functional budgets in every mode must fail its readback in shift.
.PHONY: budget-faults budget-fault-sets budget-fault-fit budget-fault-placement budget-fault-mode
budget-faults: budget-fault-sets budget-fault-fit budget-fault-placement budget-fault-mode

budget-fault-sets: flat-sessions
	rm -rf $(FLAT_FAULTS)/sets && mkdir -p $(FLAT_FAULTS)/sets
	@$(call flat_expect_miss,$(call port_budgets,$(FLAT_DIR),tests/cases/rru_bank_port_sets.sdc,\
	  $(FLAT_FAULTS)/sets/budgets.sdc,$(FLAT_FAULTS)/sets/budgets.rst),$(FLAT_FAULTS)/sets/check.log,\
	  bank port lkup_key\[0\] is in no port set)
	[ ! -e $(FLAT_FAULTS)/sets/budgets.sdc ] || { echo "budgets written from a bad input"; exit 1; }

budget-fault-fit: flat-sessions
	rm -rf $(FLAT_FAULTS)/fit && mkdir -p $(FLAT_FAULTS)/fit
	cp $(FLAT_DIR)/*.tsv $(FLAT_FAULTS)/fit/
	awk -F '\t' -v OFS='\t' '$$1 == "port" && $$2 == "u_bank_3" && $$3 == "upd_data[5]" && $$5 == "setup" { $$8 = 300 } 1' \
	  $(FLAT_DIR)/func_SS.tsv > $(FLAT_FAULTS)/fit/func_SS.tsv
	@$(call flat_expect_miss,$(call port_budgets,$(FLAT_FAULTS)/fit,$(BANK_SDC),$(FLAT_FAULTS)/fit/budgets.sdc,\
	  $(FLAT_FAULTS)/fit/budgets.rst),$(FLAT_FAULTS)/fit/check.log,func: port set update gets)

budget-fault-placement: flat-sessions
	rm -rf $(FLAT_FAULTS)/budget-placement && mkdir -p $(FLAT_FAULTS)/budget-placement
	cp $(FLAT_DIR)/*.tsv $(FLAT_FAULTS)/budget-placement/
	awk -F '\t' '!($$1 == "port" && $$2 == "u_bank_5" && $$3 == "chain_in_valid" && $$5 == "setup")' \
	  $(FLAT_DIR)/func_SS.tsv > $(FLAT_FAULTS)/budget-placement/func_SS.tsv
	@$(call flat_expect_miss,$(call port_budgets,$(FLAT_FAULTS)/budget-placement,$(BANK_SDC),\
	  $(FLAT_FAULTS)/budget-placement/budgets.sdc,$(FLAT_FAULTS)/budget-placement/budgets.rst),\
	  $(FLAT_FAULTS)/budget-placement/check.log,func SS: chain_in_valid has a setup path in .* but not in u_bank_5)

budget-fault-mode: flat-inputs
	rm -rf $(FLAT_FAULTS)/mode && mkdir -p $(FLAT_FAULTS)/mode
	cp $(BANK_BUDGETS) $(FLAT_FAULTS)/mode/
	sed 's/? "shift" : "func"/? "func" : "func"/' $(BANK_SDC) > $(FLAT_FAULTS)/mode/rru_bank.sdc
	! cmp -s $(BANK_SDC) $(FLAT_FAULTS)/mode/rru_bank.sdc
	@$(call flat_expect_miss,$(call budget_readback,$(FLAT_FAULTS)/mode/readback,$(FLAT_FAULTS)/mode/rru_bank.sdc),\
	  $(FLAT_FAULTS)/mode/check.log,rru_bank.sdc in shift: input -max delay)

include $(PROJECT_DIR)/tools/flat.mk
