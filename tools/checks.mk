# Scan shift and four-state simulations in Poppy, and the layout views that the project's own
# checks read (scripts/checks.mk)

POPPY ?= poppy
POPPY_OPTIONS = --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps --seed 1

# DEF and netlist of a saved stage, written by the flow's own view step when the database is
# newer. $(1) is the path of the DEF.
layout_views = cd $(dir $(1)) && { [ $(notdir $(1)) -nt $(notdir $(basename $(1))).odb ] || \
  STAGE=$(notdir $(basename $(1))) $(LAYPNR) -exit $(PROJECT_DIR)/flow/common/write_views.tcl \
  > $(basename $(1))_views.log 2>&1 || { echo "no views of $(basename $(1)).odb"; exit 1; }; }

# Scan shift
# Verilator does not keep the kit's flops (UDP tables) apart within one edge: a two-flop chain
# moved a bit through both flops on one clock. Poppy runs the kit models as written.
# $(1): work folder, $(2): top module, $(3): netlists
scan_shift = rm -rf $(1) && mkdir -p $(1) && \
  { SCAN_TOP=$(2) SCAN_NETLISTS="$(3)" SCAN_OUT=$(1) FLOW_HOME=$(FLOW_HOME) \
    tclsh $(PROJECT_DIR)/scripts/scan_shift.tcl > $(1)/chains.log; status=$$?; cat $(1)/chains.log; [ $$status -eq 0 ]; } && \
  cd $(1) && { $(POPPY) sim -f files.f --top scan_shift_tb -nospecify $(POPPY_OPTIONS) > sim.log 2>&1; status=$$?; \
    grep -E "^(ok|MISS|Scan)" sim.log; [ $$status -eq 0 ] || { grep -m5 -E "error|FATAL" sim.log; exit 1; }; }

SCAN_STAGE ?= 3_place
SCAN_TOP_STAGE ?= 3_place
SCAN_BANK_NETLIST = $(call flow_results,rru_bank)/$(SCAN_STAGE).v
SCAN_TOP_NETLIST = $(call flow_results,rru_top)/$(SCAN_TOP_STAGE).v

.PHONY: check-scan check-scan-top check-scan-faults
check-scan: bank-place
	@$(call layout_views,$(basename $(SCAN_BANK_NETLIST)).def)
	@$(call scan_shift,$(CHECKS_DIR)/scan/rru_bank,rru_bank,$(SCAN_BANK_NETLIST))

check-scan-top:
	@$(call layout_views,$(basename $(SCAN_TOP_NETLIST)).def)
	@$(call layout_views,$(basename $(SCAN_BANK_NETLIST)).def)
	@$(call scan_shift,$(CHECKS_DIR)/scan/rru_top,rru_top,$(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST))

# Scan shift on the final netlists, with the clock tree, hold cells and repair that the tester and
# integration see. Sign-off runs these; CI keeps the placed runs above.
SCAN_FINAL_BANK_NETLIST = $(call flow_results,rru_bank)/6_final.v
SCAN_FINAL_TOP_NETLIST = $(call flow_results,rru_top)/6_final.v

.PHONY: check-scan-final check-scan-top-final
check-scan-final:
	@$(call scan_shift,$(CHECKS_DIR)/scan-final/rru_bank,rru_bank,$(SCAN_FINAL_BANK_NETLIST))

check-scan-top-final:
	@$(call scan_shift,$(CHECKS_DIR)/scan-final/rru_top,rru_top,$(SCAN_FINAL_TOP_NETLIST) $(SCAN_FINAL_BANK_NETLIST))

# Bad chains from the bank's netlist: one SI pin left open, one or two flops bypassed, one flop
# on the other clock
SCAN_FAULTS = open bypass-1 bypass-2 clock
check-scan-faults: bank-place
	@$(call layout_views,$(basename $(SCAN_BANK_NETLIST)).def)
	@for fault in $(SCAN_FAULTS); do \
	  folder=$(CHECKS_DIR)/faults/scan-$$fault; rm -rf $$folder && mkdir -p $$folder && \
	  tclsh $(CHECK_CASES)/scan_fault.tcl $$(echo $$fault | tr - ' ') $(SCAN_BANK_NETLIST) $$folder/rru_bank.v || exit 1; \
	  $(call expect_miss,$(call scan_shift,$$folder/run,rru_bank,$$folder/rru_bank.v),$$folder/check.log); \
	done

# Four-state reset check
# The RTL of the top with the macro models, which drive X on a read without ce.
XPROP_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(wildcard $(PROJECT_DIR)/models/*.sv)
XPROP_RTL = $(wildcard $(PROJECT_DIR)/rtl/common/*.sv $(PROJECT_DIR)/rtl/bank/*.sv $(PROJECT_DIR)/rtl/top/*.sv)
xprop_rtl = $(patsubst $(PROJECT_DIR)/%,$(1)/%,$(XPROP_RTL))

# $(1): work folder, $(2): sources
xprop = rm -rf $(1) && mkdir -p $(1) && cd $(1) && \
  { $(POPPY) sim $(2) $(PROJECT_DIR)/scripts/xprop_tb.sv --top xprop_tb -nospecify $(POPPY_OPTIONS) > sim.log 2>&1; \
    status=$$?; grep -E "^(ok|MISS|info|unknown|Four)" sim.log; \
    [ $$status -eq 0 ] || { grep -m5 -E "error|FATAL" sim.log; exit 1; }; }

.PHONY: check-xprop check-xprop-netlist check-xprop-fault
check-xprop:
	@$(call xprop,$(CHECKS_DIR)/xprop,$(XPROP_MODELS) $(call xprop_rtl,$(PROJECT_DIR)))

# The same run on the top's netlist with the bank's, from X
XPROP_TOP_STAGE ?= 3_place
XPROP_BANK_STAGE ?= 6_final
XPROP_NETLISTS = $(call flow_results,rru_top)/$(XPROP_TOP_STAGE).v $(call flow_results,rru_bank)/$(XPROP_BANK_STAGE).v
check-xprop-netlist:
	@$(call layout_views,$(call flow_results,rru_top)/$(XPROP_TOP_STAGE).def)
	@$(call layout_views,$(call flow_results,rru_bank)/$(XPROP_BANK_STAGE).def)
	@tclsh $(PROJECT_DIR)/scripts/netlist_files.tcl $(CHECKS_DIR)/xprop-netlist $(XPROP_NETLISTS)
	@$(call xprop,$(CHECKS_DIR)/xprop-netlist/run,-f $(CHECKS_DIR)/xprop-netlist/netlist.f)

# Bad RTL: one flop without its reset, patched into a copy
check-xprop-fault:
	rm -rf $(CHECKS_DIR)/faults/xprop && mkdir -p $(CHECKS_DIR)/faults/xprop
	cp -r $(PROJECT_DIR)/rtl $(CHECKS_DIR)/faults/xprop/
	patch -s -p1 -d $(CHECKS_DIR)/faults/xprop < $(CHECK_CASES)/xprop_release_busy.patch
	@$(call expect_miss,$(call xprop,$(CHECKS_DIR)/faults/xprop/run,$(XPROP_MODELS) \
	  $(call xprop_rtl,$(CHECKS_DIR)/faults/xprop)),$(CHECKS_DIR)/faults/xprop/check.log)
