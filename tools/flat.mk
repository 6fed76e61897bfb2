# Flat timing sessions in laypnr, for scripts/flat.mk: the estimate of an unrouted top, one
# session for each mode and corner, the bad inputs of the sessions, and the readback of the bank's
# port budgets. Each session's time and peak memory go to a .time file beside its log.

FLAT_THREADS ?= 4

# One session
# $(1): output folder, $(2): mode, $(3): corner, $(4): constraints, $(5): other variables. The
# inputs come from the inputs.env of $(FLAT_DIR), with the corner's files picked by name.
flat_session = set -a && . $(FLAT_DIR)/inputs.env && set +a && \
  libs=FLAT_LIBS_$(3) top_spef=FLAT_TOP_SPEF_$(3) bank_spef=FLAT_BANK_SPEF_$(3) && \
  FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(1)/$(2)_$(3) FLAT_SDC=$(4) FLAT_LIBS="$${!libs}" \
  FLAT_TOP_SPEF="$${!top_spef}" FLAT_BANK_SPEF="$${!bank_spef}" $(5) \
  command time -o $(1)/$(2)_$(3).time -f "%e s, %M kB" \
  $(LAYPNR) -threads $(FLAT_THREADS) -exit $(PROJECT_DIR)/scripts/flat_timing.tcl > $(1)/$(2)_$(3).log 2>&1

# Sessions of both modes at SS and FF
# A top without routes is written out again from its database with estimated parasitics first.
.PHONY: flat-sessions
flat-sessions: flat-inputs
	rm -f $(FLAT_DIR)/*.rpt $(FLAT_DIR)/*.tsv $(FLAT_DIR)/*.log $(FLAT_DIR)/*.time
	set -a && . $(FLAT_DIR)/inputs.env && set +a && [ -z "$$FLAT_TOP_DB" ] || { mkdir -p $(FLAT_DIR)/top && \
	  $(LAYPNR) -threads $(FLAT_THREADS) -exit $(PROJECT_DIR)/scripts/flat_timing.estimate.tcl \
	  > $(FLAT_DIR)/top/estimate.log 2>&1 || { tail -5 $(FLAT_DIR)/top/estimate.log; exit 1; }; }
	for mode in func shift; do for corner in SS FF; do \
	  ( $(call flat_session,$(FLAT_DIR),$${mode},$${corner},$(PROJECT_DIR)/constraints/rru_top.$${mode}.sdc) ) || \
	    { grep -h "^MISS\|Error" $(FLAT_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  echo "$$mode $$corner: $$(cat $(FLAT_DIR)/$${mode}_$$corner.time)"; \
	done; done

# Bad inputs of the sessions
# The bank's parasitics are missing, the top netlist loses bank 5, and the shift clocks run at
# 1 GHz against their 5 ns port budgets.
.PHONY: flat-fault-input flat-fault-bank flat-fault-period
flat-fault-input: flat-inputs
	rm -rf $(FLAT_FAULTS)/input && mkdir -p $(FLAT_FAULTS)/input
	@$(call flat_expect_miss,$(call flat_session,$(FLAT_FAULTS)/input,func,SS,$(PROJECT_DIR)/constraints/rru_top.func.sdc,\
	  FLAT_BANK_SPEF=$(FLAT_FAULTS)/input/rru_bank.spef); status=$$?; cat $(FLAT_FAULTS)/input/func_SS.log; exit $$status,\
	  $(FLAT_FAULTS)/input/check.log,input $(FLAT_FAULTS)/input/rru_bank.spef is missing)

flat-fault-bank: flat-inputs
	rm -rf $(FLAT_FAULTS)/bank && mkdir -p $(FLAT_FAULTS)/bank
	. $(FLAT_DIR)/inputs.env && awk '/ rru_bank u_bank_5 / { skip = 1 } !skip { print } skip && /;$$/ { skip = 0 }' \
	  $$FLAT_TOP_NETLIST > $(FLAT_FAULTS)/bank/rru_top.v
	@$(call flat_expect_miss,$(call flat_session,$(FLAT_FAULTS)/bank,func,SS,$(PROJECT_DIR)/constraints/rru_top.func.sdc,\
	  FLAT_TOP_NETLIST=$(FLAT_FAULTS)/bank/rru_top.v); status=$$?; cat $(FLAT_FAULTS)/bank/func_SS.log; exit $$status,\
	  $(FLAT_FAULTS)/bank/check.log,bank u_bank_5)

flat-fault-period: flat-sessions
	rm -rf $(FLAT_FAULTS)/period && mkdir -p $(FLAT_FAULTS)/period
	sed 's/-period 10000/-period 1000/' $(PROJECT_DIR)/constraints/rru_top.shift.sdc > $(FLAT_FAULTS)/period/rru_top.shift.sdc
	( $(call flat_session,$(FLAT_FAULTS)/period,shift,SS,$(FLAT_FAULTS)/period/rru_top.shift.sdc) )
	cp $(FLAT_DIR)/func_*.* $(FLAT_DIR)/shift_FF.* $(FLAT_FAULTS)/period/
	@$(call flat_expect_miss,python3 $(PROJECT_DIR)/scripts/flat_timing.py check $(FLAT_FAULTS)/period,\
	  $(FLAT_FAULTS)/period/check.log,shift SS: setup WNS)

# Readback of the bank's port budgets
# $(1): output folder, $(2): the bank's constraints, with rru_bank.budgets.sdc beside them. One
# session for each mode reads the routed bank's netlist with the slow libraries and writes the
# constraints as read.
budget_readback = set -a && . $(FLAT_DIR)/inputs.env && set +a && mkdir -p $(1) && \
  for mode in func shift layout; do \
    BUDGET_MODE=$$mode BUDGET_SDC=$(2) BUDGET_WRITTEN=$(1)/$$mode.sdc BUDGET_NETLIST=$$FLAT_BANK_NETLIST \
    BUDGET_LIBS="$$FLAT_LIBS_SS" $(LAYPNR) -threads $(FLAT_THREADS) -exit $(PROJECT_DIR)/scripts/port_budgets.tcl \
      > $(1)/$$mode.log 2>&1 || { tail -5 $(1)/$$mode.log; exit 1; }; \
    python3 $(PROJECT_DIR)/scripts/port_budgets.py readback $(dir $(2))rru_bank.budgets.sdc $(2) $$mode \
      $(1)/$$mode.sdc || exit 1; \
  done
