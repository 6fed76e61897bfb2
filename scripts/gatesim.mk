# Testbench runs on the top's netlists with the banks as their final netlist
#
# Needs scripts/checks.mk first.

include $(PROJECT_DIR)/tools/gatesim.mk

GATESIM_DIR = $(CHECKS_DIR)/gatesim
GATESIM_BANK_NETLIST ?= $(BUILD_DIR)/views/rru_bank/rru_bank.v
GATESIM_SYNTH_NETLIST ?= $(BUILD_DIR)/synth/rru_top/synth.v
GATESIM_FINAL_NETLIST ?= $(call flow_results,rru_top)/6_final.v
GATESIM_RUNS ?=

# $(1): folder, $(2): top netlist, $(3): runs, all of the design's when empty
gatesim_top = rm -rf $(1) && mkdir -p $(1) && \
  tclsh $(PROJECT_DIR)/scripts/netlist_files.tcl $(1) $(2) $(GATESIM_BANK_NETLIST) && \
  GATESIM_COMMAND="$(call gatesim_command,$(1))" \
  tclsh $(PROJECT_DIR)/scripts/gatesim_runs.tcl $(1) $(PROJECT_DIR)/designs/rru_top.json $(3)

.PHONY: check-gatesim-top check-gatesim-fault
check-gatesim-top:
	@status=0; \
	echo "Synthesized top"; $(call gatesim_top,$(GATESIM_DIR)/synth,$(GATESIM_SYNTH_NETLIST),$(GATESIM_RUNS)) || status=1; \
	echo "Final top"; $(call gatesim_top,$(GATESIM_DIR)/final,$(GATESIM_FINAL_NETLIST),$(GATESIM_RUNS)) || status=1; \
	exit $$status

# Bad netlist: the top's ring node with the inputs of ring_out[5] and ring_out[6] swapped
check-faults: check-gatesim-fault
check-gatesim-fault: top-synth bank-views
	@mkdir -p $(CHECKS_DIR)/faults/gatesim
	@tclsh $(CHECK_CASES)/ring_node_swap.tcl 5 6 $(GATESIM_SYNTH_NETLIST) $(CHECKS_DIR)/faults/gatesim/rru_top.v
	@$(call expect_miss,$(call gatesim_top,$(CHECKS_DIR)/faults/gatesim/run,$(CHECKS_DIR)/faults/gatesim/rru_top.v,test=ring),$(CHECKS_DIR)/faults/gatesim/check.log)
