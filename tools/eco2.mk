# Release 1.6 (flow variant eco2): release 1.5 with the core-reset mend of the top, a metal-only
# change on release 1.4's routed top (laypnr running flow/rru_top/eco2.tcl, then the stock flow's
# final report and GDS merge around release 1.5's bank), the mended top's synthesis (gatesyn) that
# sign-off compares the result with, and its views. Include after tools/flow.mk, tools/views.mk,
# tools/compact.mk and tools/wide.mk. Targets: eco2-tree, eco2-synth, eco2-top, eco2-top-views and the
# checks eco2-check-views-top, eco2-scan-top-final and eco2-xprop-netlist.

ECO2_DIR = $(BUILD_DIR)/eco2
ECO2_TREE = $(ECO2_DIR)/tree
# The mend comes after release 1.1's two patches and the wide-bucket derivative's, by name.
ECO2_PATCH ?= $(PROJECT_DIR)/eco2/rtl.patch
ECO2_SYNTH = $(ECO2_DIR)/synth/rru_top
ECO2_START = $(BUILD_DIR)/flow/rru_top/results/asap7/rru_top/spare
ECO2_RESULTS = $(BUILD_DIR)/flow/rru_top/results/asap7/rru_top/eco2
ECO2_REPORTS = $(BUILD_DIR)/flow/rru_top/reports/asap7/rru_top/eco2
ECO2_LOGS = $(BUILD_DIR)/flow/rru_top/logs/asap7/rru_top/eco2
ECO2_BANK_VIEWS = $(VIEWS_DIR)/rru_bank_wide
ECO2_TOP_VIEWS = $(VIEWS_DIR)/rru_top_eco2
ECO2_THREADS ?= 8

# The mended tree
# The wide-bucket derivative's tree with the mend applied, a file replaced only when its content
# changes. The patch touches no file of tb/ and none of the bank.
.PHONY: eco2-tree eco2-synth eco2-top eco2-top-views
eco2-tree: wide-tree
	ls $(ECO2_PATCH) > /dev/null
	! grep -q '^+++ b/\(tb\|rtl/bank\)/' $(ECO2_PATCH)
	rm -rf $(ECO2_TREE).new && mkdir -p $(ECO2_DIR) && cp -r $(WIDE_TREE) $(ECO2_TREE).new
	cd $(ECO2_TREE).new && patch -p1 --forward --no-backup-if-mismatch --reject-file=- < $(ECO2_PATCH)
	mkdir -p $(ECO2_TREE) && rsync -rc --delete $(ECO2_TREE).new/ $(ECO2_TREE)/ && rm -rf $(ECO2_TREE).new

eco2_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(PROJECT_DIR)/flow/common/stages.mk \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/rru_top/eco2.mk FLOW_VARIANT=eco2 COMPACT_TREE=$(ECO2_TREE) \
  BANK_VIEWS=$(ECO2_BANK_VIEWS) WORK_HOME=$(BUILD_DIR)/flow/rru_top OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(ECO2_THREADS) SYNTH_NETLIST_FILES=$(ECO2_SYNTH)/synth.v

# Flow variables of the variant, with the change's own setting, replaced only when their content
# changes
.PRECIOUS: $(ECO2_SYNTH)/flow.env
$(ECO2_SYNTH)/flow.env: flow-variables eco2-tree
	mkdir -p $(@D)
	$(eco2_orfs) -s $(addprefix flow-variable-,$(FLOW_VARIABLES) ECO_COPY_REACH) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis of the mended top at 1.176 ns, with the compact derivative's settings
# The layout is not made from it: it is the netlist of the mended RTL that sign-off's equiv
# compares with the changed layout.
eco2-synth: eco2-tree
	@$(MAKE) --no-print-directory $(ECO2_SYNTH)/synth.v
$(ECO2_SYNTH)/synth.v: SYNTH_EXTRA_DONT_USE = *_SL
$(ECO2_SYNTH)/synth.v: $(PROJECT_DIR)/tools/synth.tcl $(ECO2_SYNTH)/flow.env $(wildcard $(ECO2_TREE)/rtl/*/*.sv) \
    $(PROJECT_DIR)/constraints/rru_top.func.sdc
	$(call synthesize,rru_top,$(@D),$$VERILOG_FILES,$(@D)/flow.env)

# The change on the routed top
# Redone when the digest of its inputs changes: release 1.4's routed top, the change's script, the
# variant's settings and release 1.5's bank GDS, which the merge takes. Release 1.4's top and
# release 1.5's bank views must be built first (make eco2 does): a rebuild of the bank's views
# here would write its GDS again, and the bank's own sign-off would then judge other bytes than the
# top's.
ECO2_INPUTS = $(ECO2_START)/6_final.odb $(ECO2_START)/6_final.sdc $(PROJECT_DIR)/flow/rru_top/eco2.tcl \
  $(PROJECT_DIR)/flow/rru_top/eco2.mk $(PROJECT_DIR)/flow/rru_top/final_layers.tcl $(ECO2_SYNTH)/flow.env \
  $(ECO2_BANK_VIEWS)/rru_bank.gds $(ECO2_BANK_VIEWS)/rru_bank.lef
eco2-top: $(ECO2_SYNTH)/flow.env
	@mkdir -p $(ECO2_RESULTS)
	@sha256sum $(ECO2_INPUTS) > $(ECO2_RESULTS)/eco2_inputs.sha256.new
	@if cmp -s $(ECO2_RESULTS)/eco2_inputs.sha256.new $(ECO2_RESULTS)/eco2_inputs.sha256 && \
	    [ -s $(ECO2_RESULTS)/6_final.gds ]; then rm $(ECO2_RESULTS)/eco2_inputs.sha256.new; \
	    echo "eco2: release 1.6's top is up to date"; else \
	  rm -rf $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS) && mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS) && \
	  sha256sum $(ECO2_INPUTS) > $(ECO2_RESULTS)/eco2_inputs.sha256.new && \
	  cp $(ECO2_START)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc && cp $(ECO2_START)/6_final.sdc $(ECO2_RESULTS)/6_final.sdc && \
	  . $(ECO2_SYNTH)/flow.env && ECO_START_DB=$(ECO2_START)/6_final.odb ECO_OUT_DB=$(ECO2_RESULTS)/6_1_fill.odb \
	    ECO_REPORTS=$(ECO2_REPORTS) ECO_THREADS=$(ECO2_THREADS) \
	    $(LAYPNR) -exit $(PROJECT_DIR)/flow/rru_top/eco2.tcl > $(ECO2_LOGS)/eco2.log 2>&1 || \
	    { tail -20 $(ECO2_LOGS)/eco2.log; exit 1; }; \
	  grep "^ECO" $(ECO2_LOGS)/eco2.log; cat $(ECO2_REPORTS)/eco2_changes.txt; \
	  $(eco2_orfs) do-6_report > $(ECO2_LOGS)/eco2_report.log 2>&1 || { tail -20 $(ECO2_LOGS)/eco2_report.log; exit 1; }; \
	  $(eco2_orfs) NUM_CORES=4 do-gds > $(ECO2_LOGS)/eco2_gds.log 2>&1 || { tail -20 $(ECO2_LOGS)/eco2_gds.log; exit 1; }; \
	  mv $(ECO2_RESULTS)/eco2_inputs.sha256.new $(ECO2_RESULTS)/eco2_inputs.sha256; fi
	@ls -l $(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final.gds

eco2-top-views: eco2-top eco2-synth
	$(call write_views,rru_top,$(ECO2_RESULTS),$(ECO2_TOP_VIEWS),$(ECO2_TOP_VIEWS)/rru_top_$$corner.spef,\
	  $(ECO2_SYNTH)/flow.env,rru_top,$(ECO2_BANK_VIEWS))

# Release 1.6's own checks on the changed top
# Its views by the release's recipe, with release 1.5's bank view at TT; scan shift on its final
# netlist with release 1.5's bank netlist; and the four-state reset check on the same netlists.
ECO2_BANK_RESULTS = $(BUILD_DIR)/flow/rru_bank/results/asap7/rru_bank/wide
ECO2_CHECKS_DIR = $(ECO2_DIR)/checks

.PHONY: eco2-check-views-top eco2-scan-top-final eco2-xprop-netlist
eco2-check-views-top: private synth_dir = $(ECO2_DIR)/synth/$(1)
eco2-check-views-top: private corner_libs = case $$corner in \
  SS) libs="$$SLOW_LIB_FILES";; \
  FF) libs="$$FAST_LIB_FILES";; \
  TT) libs="$$TC_NLDM_LIB_FILES $(ECO2_BANK_VIEWS)/rru_bank_TT.lib";; \
  esac
eco2-check-views-top:
	@$(call check_level_views,rru_top,$(ECO2_RESULTS),$(ECO2_TOP_VIEWS))
eco2-scan-top-final:
	@$(call scan_shift,$(ECO2_CHECKS_DIR)/scan-final,rru_top,$(ECO2_RESULTS)/6_final.v $(ECO2_BANK_RESULTS)/6_final.v)
eco2-xprop-netlist:
	@tclsh $(PROJECT_DIR)/scripts/netlist_files.tcl $(ECO2_CHECKS_DIR)/xprop-netlist $(ECO2_RESULTS)/6_final.v \
	  $(ECO2_BANK_RESULTS)/6_final.v
	@$(call xprop,$(ECO2_CHECKS_DIR)/xprop-netlist/run,-f $(ECO2_CHECKS_DIR)/xprop-netlist/netlist.f)
