# Releases 1.7 and 1.8: the port registers' reset mend of the top, a metal-only change on release
# 1.6's routed top (laypnr running flow/rru_top/eco3.tcl), finished by the stock flow's final
# report and GDS merge, once around release 1.5's bank (release 1.7, flow variant eco3) and once
# around release 1.4's bank (release 1.8, flow variant plan, the requirements' memory plan); the
# mended top's synthesis (gatesyn) that sign-off compares both with, and their views. Include after
# tools/eco2.mk. Targets: eco3-tree, plan-tree, eco3-synth, eco3-top, plan-top, eco3-top-views,
# plan-top-views and the checks eco3-check-views-top, plan-check-views-top, eco3-scan-top-final,
# plan-scan-top-final, eco3-xprop-netlist and plan-xprop-netlist.

ECO3_DIR = $(BUILD_DIR)/eco3
ECO3_TREE = $(ECO3_DIR)/tree
PLAN_TREE = $(ECO3_DIR)/plan-tree
# The mend comes after release 1.6's, by name.
ECO3_PATCH ?= $(PROJECT_DIR)/eco3/rtl.patch
ECO3_SYNTH = $(ECO3_DIR)/synth/rru_top
ECO3_START = $(ECO2_RESULTS)
ECO3_RESULTS = $(BUILD_DIR)/flow/rru_top/results/asap7/rru_top/eco3
ECO3_REPORTS = $(BUILD_DIR)/flow/rru_top/reports/asap7/rru_top/eco3
ECO3_LOGS = $(BUILD_DIR)/flow/rru_top/logs/asap7/rru_top/eco3
PLAN_RESULTS = $(BUILD_DIR)/flow/rru_top/results/asap7/rru_top/plan
PLAN_REPORTS = $(BUILD_DIR)/flow/rru_top/reports/asap7/rru_top/plan
PLAN_LOGS = $(BUILD_DIR)/flow/rru_top/logs/asap7/rru_top/plan
ECO3_BANK_VIEWS = $(VIEWS_DIR)/rru_bank_wide
PLAN_BANK_VIEWS = $(VIEWS_DIR)/rru_bank_spare
ECO3_TOP_VIEWS = $(VIEWS_DIR)/rru_top_eco3
PLAN_TOP_VIEWS = $(VIEWS_DIR)/rru_top_plan
ECO3_BANK_RESULTS = $(BUILD_DIR)/flow/rru_bank/results/asap7/rru_bank/wide
PLAN_BANK_RESULTS = $(BUILD_DIR)/flow/rru_bank/results/asap7/rru_bank/spare
ECO3_THREADS ?= 8

# The mended trees
# Release 1.7's: release 1.6's tree with the mend. Release 1.8's: release 1.1's tree (releases 1.1
# to 1.4) with release 1.6's mend and this one. A file is replaced only when its content changes.
# The patches touch no file of tb/ and none of the bank, so both trees hold the same top.
.PHONY: eco3-tree plan-tree eco3-synth eco3-top plan-top eco3-top-views plan-top-views
eco3-tree: eco2-tree
	ls $(ECO3_PATCH) > /dev/null
	! grep -q '^+++ b/\(tb\|rtl/bank\|rtl/common\)/' $(ECO3_PATCH)
	rm -rf $(ECO3_TREE).new && mkdir -p $(ECO3_DIR) && cp -r $(ECO2_TREE) $(ECO3_TREE).new
	cd $(ECO3_TREE).new && patch -p1 --forward --no-backup-if-mismatch --reject-file=- < $(ECO3_PATCH)
	mkdir -p $(ECO3_TREE) && rsync -rc --delete $(ECO3_TREE).new/ $(ECO3_TREE)/ && rm -rf $(ECO3_TREE).new

plan-tree: eco-tree eco3-tree
	rm -rf $(PLAN_TREE).new && mkdir -p $(ECO3_DIR) && cp -r $(ECO_TREE) $(PLAN_TREE).new
	cd $(PLAN_TREE).new && for patch in $(ECO2_PATCH) $(ECO3_PATCH); do \
	  patch -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; done
	diff -r $(ECO3_TREE)/rtl/top $(PLAN_TREE).new/rtl/top
	mkdir -p $(PLAN_TREE) && rsync -rc --delete $(PLAN_TREE).new/ $(PLAN_TREE)/ && rm -rf $(PLAN_TREE).new

eco3_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(PROJECT_DIR)/flow/common/stages.mk \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/rru_top/$(1).mk FLOW_VARIANT=$(1) COMPACT_TREE=$(ECO3_TREE) \
  BANK_VIEWS=$(2) WORK_HOME=$(BUILD_DIR)/flow/rru_top OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(ECO3_THREADS) SYNTH_NETLIST_FILES=$(ECO3_SYNTH)/synth.v

# Flow variables of the variant, with the change's own setting, replaced only when their content
# changes
.PRECIOUS: $(ECO3_SYNTH)/flow.env
$(ECO3_SYNTH)/flow.env: flow-variables eco3-tree
	mkdir -p $(@D)
	$(call eco3_orfs,eco3,$(ECO3_BANK_VIEWS)) -s $(addprefix flow-variable-,$(FLOW_VARIABLES) ECO_BUFFER_FANOUT) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis of the mended top at 1.176 ns, with the compact derivative's settings
# The layout is not made from it: it is the netlist of the mended RTL that sign-off's equiv
# compares both releases' tops with.
eco3-synth: eco3-tree
	@$(MAKE) --no-print-directory $(ECO3_SYNTH)/synth.v
$(ECO3_SYNTH)/synth.v: SYNTH_EXTRA_DONT_USE = *_SL
$(ECO3_SYNTH)/synth.v: $(PROJECT_DIR)/tools/synth.tcl $(ECO3_SYNTH)/flow.env $(wildcard $(ECO3_TREE)/rtl/*/*.sv) \
    $(PROJECT_DIR)/constraints/rru_top.func.sdc
	$(call synthesize,rru_top,$(@D),$$VERILOG_FILES,$(@D)/flow.env)

# The change on release 1.6's routed top
# Redone when the digest of its inputs changes: release 1.6's routed top, the change's script, the
# variant's settings and release 1.5's bank GDS, which the merge takes. Release 1.6's top and the
# banks' views must be built first (make mend does).
ECO3_INPUTS = $(ECO3_START)/6_final.odb $(ECO3_START)/6_final.sdc $(PROJECT_DIR)/flow/rru_top/eco3.tcl \
  $(PROJECT_DIR)/flow/rru_top/eco3.mk $(PROJECT_DIR)/flow/rru_top/final_layers.tcl $(ECO3_SYNTH)/flow.env \
  $(ECO3_BANK_VIEWS)/rru_bank.gds $(ECO3_BANK_VIEWS)/rru_bank.lef
eco3-top: $(ECO3_SYNTH)/flow.env
	@mkdir -p $(ECO3_RESULTS)
	@sha256sum $(ECO3_INPUTS) > $(ECO3_RESULTS)/eco3_inputs.sha256.new
	@if cmp -s $(ECO3_RESULTS)/eco3_inputs.sha256.new $(ECO3_RESULTS)/eco3_inputs.sha256 && \
	    [ -s $(ECO3_RESULTS)/6_final.gds ]; then rm $(ECO3_RESULTS)/eco3_inputs.sha256.new; \
	    echo "eco3: release 1.7's top is up to date"; else \
	  rm -rf $(ECO3_RESULTS) $(ECO3_REPORTS) $(ECO3_LOGS) && mkdir -p $(ECO3_RESULTS) $(ECO3_REPORTS) $(ECO3_LOGS) && \
	  sha256sum $(ECO3_INPUTS) > $(ECO3_RESULTS)/eco3_inputs.sha256.new && \
	  cp $(ECO3_START)/6_final.sdc $(ECO3_RESULTS)/6_1_fill.sdc && cp $(ECO3_START)/6_final.sdc $(ECO3_RESULTS)/6_final.sdc && \
	  . $(ECO3_SYNTH)/flow.env && ECO_START_DB=$(ECO3_START)/6_final.odb ECO_OUT_DB=$(ECO3_RESULTS)/6_1_fill.odb \
	    ECO_REPORTS=$(ECO3_REPORTS) ECO_THREADS=$(ECO3_THREADS) \
	    $(LAYPNR) -exit $(PROJECT_DIR)/flow/rru_top/eco3.tcl > $(ECO3_LOGS)/eco3.log 2>&1 || \
	    { tail -20 $(ECO3_LOGS)/eco3.log; exit 1; }; \
	  grep "^ECO" $(ECO3_LOGS)/eco3.log; grep -v "^moved" $(ECO3_REPORTS)/eco3_changes.txt; \
	  $(call eco3_orfs,eco3,$(ECO3_BANK_VIEWS)) do-6_report > $(ECO3_LOGS)/eco3_report.log 2>&1 || \
	    { tail -20 $(ECO3_LOGS)/eco3_report.log; exit 1; }; \
	  $(call eco3_orfs,eco3,$(ECO3_BANK_VIEWS)) NUM_CORES=4 do-gds > $(ECO3_LOGS)/eco3_gds.log 2>&1 || \
	    { tail -20 $(ECO3_LOGS)/eco3_gds.log; exit 1; }; \
	  mv $(ECO3_RESULTS)/eco3_inputs.sha256.new $(ECO3_RESULTS)/eco3_inputs.sha256; fi
	@ls -l $(ECO3_RESULTS)/6_final.def $(ECO3_RESULTS)/6_final.gds

# Release 1.8's top: the same changed database, finished around release 1.4's bank
PLAN_INPUTS = $(ECO3_RESULTS)/6_1_fill.odb $(ECO3_RESULTS)/6_1_fill.sdc $(PROJECT_DIR)/flow/rru_top/plan.mk \
  $(PROJECT_DIR)/flow/rru_top/final_layers.tcl $(ECO3_SYNTH)/flow.env \
  $(PLAN_BANK_VIEWS)/rru_bank.gds $(PLAN_BANK_VIEWS)/rru_bank.lef
plan-top: eco3-top plan-tree
	@mkdir -p $(PLAN_RESULTS)
	@sha256sum $(PLAN_INPUTS) > $(PLAN_RESULTS)/plan_inputs.sha256.new
	@if cmp -s $(PLAN_RESULTS)/plan_inputs.sha256.new $(PLAN_RESULTS)/plan_inputs.sha256 && \
	    [ -s $(PLAN_RESULTS)/6_final.gds ]; then rm $(PLAN_RESULTS)/plan_inputs.sha256.new; \
	    echo "plan: release 1.8's top is up to date"; else \
	  rm -rf $(PLAN_RESULTS) $(PLAN_REPORTS) $(PLAN_LOGS) && mkdir -p $(PLAN_RESULTS) $(PLAN_REPORTS) $(PLAN_LOGS) && \
	  sha256sum $(PLAN_INPUTS) > $(PLAN_RESULTS)/plan_inputs.sha256.new && \
	  cp $(ECO3_RESULTS)/6_1_fill.odb $(ECO3_RESULTS)/6_1_fill.sdc $(PLAN_RESULTS)/ && \
	  cp $(ECO3_RESULTS)/6_1_fill.sdc $(PLAN_RESULTS)/6_final.sdc && \
	  $(call eco3_orfs,plan,$(PLAN_BANK_VIEWS)) do-6_report > $(PLAN_LOGS)/plan_report.log 2>&1 || \
	    { tail -20 $(PLAN_LOGS)/plan_report.log; exit 1; }; \
	  $(call eco3_orfs,plan,$(PLAN_BANK_VIEWS)) NUM_CORES=4 do-gds > $(PLAN_LOGS)/plan_gds.log 2>&1 || \
	    { tail -20 $(PLAN_LOGS)/plan_gds.log; exit 1; }; \
	  mv $(PLAN_RESULTS)/plan_inputs.sha256.new $(PLAN_RESULTS)/plan_inputs.sha256; fi
	@ls -l $(PLAN_RESULTS)/6_final.def $(PLAN_RESULTS)/6_final.gds

eco3-top-views: eco3-top eco3-synth
	$(call write_views,rru_top,$(ECO3_RESULTS),$(ECO3_TOP_VIEWS),$(ECO3_TOP_VIEWS)/rru_top_$$corner.spef,\
	  $(ECO3_SYNTH)/flow.env,rru_top,$(ECO3_BANK_VIEWS))
plan-top-views: plan-top eco3-synth
	$(call write_views,rru_top,$(PLAN_RESULTS),$(PLAN_TOP_VIEWS),$(PLAN_TOP_VIEWS)/rru_top_$$corner.spef,\
	  $(ECO3_SYNTH)/flow.env,rru_top,$(PLAN_BANK_VIEWS))

# Own checks on the changed top
# Its views by the release's recipe, with the release's bank view at TT; scan shift on its final
# netlist with the release's bank netlist; and the four-state reset check on the same netlists.
ECO3_CHECKS_DIR = $(ECO3_DIR)/checks
PLAN_CHECKS_DIR = $(ECO3_DIR)/plan-checks

.PHONY: eco3-check-views-top plan-check-views-top eco3-scan-top-final plan-scan-top-final eco3-xprop-netlist \
  plan-xprop-netlist
eco3-check-views-top plan-check-views-top: private synth_dir = $(ECO3_DIR)/synth/$(1)
eco3-check-views-top: private corner_libs = case $$corner in \
  SS) libs="$$SLOW_LIB_FILES";; \
  FF) libs="$$FAST_LIB_FILES";; \
  TT) libs="$$TC_NLDM_LIB_FILES $(ECO3_BANK_VIEWS)/rru_bank_TT.lib";; \
  esac
plan-check-views-top: private corner_libs = case $$corner in \
  SS) libs="$$SLOW_LIB_FILES";; \
  FF) libs="$$FAST_LIB_FILES";; \
  TT) libs="$$TC_NLDM_LIB_FILES $(PLAN_BANK_VIEWS)/rru_bank_TT.lib";; \
  esac
eco3-check-views-top:
	@$(call check_level_views,rru_top,$(ECO3_RESULTS),$(ECO3_TOP_VIEWS))
plan-check-views-top:
	@$(call check_level_views,rru_top,$(PLAN_RESULTS),$(PLAN_TOP_VIEWS))
eco3-scan-top-final:
	@$(call scan_shift,$(ECO3_CHECKS_DIR)/scan-final,rru_top,$(ECO3_RESULTS)/6_final.v $(ECO3_BANK_RESULTS)/6_final.v)
plan-scan-top-final:
	@$(call scan_shift,$(PLAN_CHECKS_DIR)/scan-final,rru_top,$(PLAN_RESULTS)/6_final.v $(PLAN_BANK_RESULTS)/6_final.v)
eco3-xprop-netlist:
	@tclsh $(PROJECT_DIR)/scripts/netlist_files.tcl $(ECO3_CHECKS_DIR)/xprop-netlist $(ECO3_RESULTS)/6_final.v \
	  $(ECO3_BANK_RESULTS)/6_final.v
	@$(call xprop,$(ECO3_CHECKS_DIR)/xprop-netlist/run,-f $(ECO3_CHECKS_DIR)/xprop-netlist/netlist.f)
plan-xprop-netlist:
	@tclsh $(PROJECT_DIR)/scripts/netlist_files.tcl $(PLAN_CHECKS_DIR)/xprop-netlist $(PLAN_RESULTS)/6_final.v \
	  $(PLAN_BANK_RESULTS)/6_final.v
	@$(call xprop,$(PLAN_CHECKS_DIR)/xprop-netlist/run,-f $(PLAN_CHECKS_DIR)/xprop-netlist/netlist.f)

# Flat timing of each release's top with its eight banks, and the tap report
# Both levels are read from the release's sign-off runs once they are finished and newer than the
# flow's final layout (scripts/flat_timing.py), so run them after sign-off. The sessions read the
# top constraints at 1.176 ns, in laypnr (tools/flat.mk).
ECO3_FLAT_DIR = $(ECO3_DIR)/flat
PLAN_FLAT_DIR = $(ECO3_DIR)/plan-flat
ECO3_FLAT_INPUTS = FLAT_BANK_RUN=rru_bank_eco3 FLAT_BANK_VARIANT=wide FLAT_TOP_RUN=rru_top_eco3 \
  FLAT_TOP_VARIANT=eco3 FLAT_SYNTH=wide/synth
PLAN_FLAT_INPUTS = FLAT_BANK_RUN=rru_bank_plan FLAT_BANK_VARIANT=spare FLAT_TOP_RUN=rru_top_plan \
  FLAT_TOP_VARIANT=plan FLAT_SYNTH=spare/synth

# $(1): folder, $(2): the inputs' variables
eco3_flat_sessions = rm -rf $(1) && mkdir -p $(1) && \
  $(2) python3 $(PROJECT_DIR)/scripts/flat_timing.py inputs $(BUILD_DIR) $(1) > $(1)/inputs.env && \
  grep FLAT_SOURCES $(1)/inputs.env && \
  { . $(1)/inputs.env && [ -z "$$FLAT_TOP_DB" ] || { echo "MISS  the top is not routed"; exit 1; }; } && \
  for mode in func shift; do for corner in SS FF; do \
    ( $(call flat_session,$(1),$${mode},$${corner},$(PROJECT_DIR)/constraints/rru_top.$${mode}.sdc) ) || \
      { grep -h "^MISS\|Error" $(1)/$${mode}_$$corner.log; exit 1; }; \
    echo "$$mode $$corner: $$(cat $(1)/$${mode}_$$corner.time)"; \
  done; done

.PHONY: eco3-flat-timing plan-flat-timing eco3-tap-report plan-tap-report
eco3-flat-timing: private FLAT_DIR = $(ECO3_FLAT_DIR)
eco3-flat-timing:
	@$(call eco3_flat_sessions,$(ECO3_FLAT_DIR),$(ECO3_FLAT_INPUTS))
	python3 $(PROJECT_DIR)/scripts/flat_timing.py check $(ECO3_FLAT_DIR)
plan-flat-timing: private FLAT_DIR = $(PLAN_FLAT_DIR)
plan-flat-timing:
	@$(call eco3_flat_sessions,$(PLAN_FLAT_DIR),$(PLAN_FLAT_INPUTS))
	python3 $(PROJECT_DIR)/scripts/flat_timing.py check $(PLAN_FLAT_DIR)

# The tap report reads the sessions that the flat timing left, and runs them where there are none.
eco3-tap-report: private FLAT_DIR = $(ECO3_FLAT_DIR)
eco3-tap-report:
	@[ -s $(ECO3_FLAT_DIR)/func_SS.tsv ] || $(call eco3_flat_sessions,$(ECO3_FLAT_DIR),$(ECO3_FLAT_INPUTS))
	python3 $(PROJECT_DIR)/scripts/tap_report.py $(ECO3_FLAT_DIR)
plan-tap-report: private FLAT_DIR = $(PLAN_FLAT_DIR)
plan-tap-report:
	@[ -s $(PLAN_FLAT_DIR)/func_SS.tsv ] || $(call eco3_flat_sessions,$(PLAN_FLAT_DIR),$(PLAN_FLAT_INPUTS))
	python3 $(PROJECT_DIR)/scripts/tap_report.py $(PLAN_FLAT_DIR)
