# Releases 1.9 and 1.10: the bank laid out again with the slot request mend (the compact targets
# with COMPACT_VARIANT=eco4 and plan4: gatesyn synthesis of the mended tree, laypnr on the stock
# stages), and release 1.7's changed top database as it stands, finished by the stock flow's final
# report and GDS merge around each new bank (flow variants eco4 and plan4), with its views. Include
# after tools/eco3.mk and scripts/eco4.mk. Targets: eco4-bank-views, plan4-bank-views, eco4-top,
# plan4-top, eco4-top-views, plan4-top-views and the checks below.

ECO4_RESULTS = $(BUILD_DIR)/flow/rru_top/results/asap7/rru_top/eco4
ECO4_REPORTS = $(BUILD_DIR)/flow/rru_top/reports/asap7/rru_top/eco4
ECO4_LOGS = $(BUILD_DIR)/flow/rru_top/logs/asap7/rru_top/eco4
PLAN4_RESULTS = $(BUILD_DIR)/flow/rru_top/results/asap7/rru_top/plan4
PLAN4_REPORTS = $(BUILD_DIR)/flow/rru_top/reports/asap7/rru_top/plan4
PLAN4_LOGS = $(BUILD_DIR)/flow/rru_top/logs/asap7/rru_top/plan4
ECO4_BANK_VIEWS = $(VIEWS_DIR)/rru_bank_eco4
PLAN4_BANK_VIEWS = $(VIEWS_DIR)/rru_bank_plan4
ECO4_TOP_VIEWS = $(VIEWS_DIR)/rru_top_eco4
PLAN4_TOP_VIEWS = $(VIEWS_DIR)/rru_top_plan4
ECO4_BANK_RESULTS = $(BUILD_DIR)/flow/rru_bank/results/asap7/rru_bank/eco4
PLAN4_BANK_RESULTS = $(BUILD_DIR)/flow/rru_bank/results/asap7/rru_bank/plan4
ECO4_BANK_SYNTH = $(BUILD_DIR)/eco4/synth/rru_bank
PLAN4_BANK_SYNTH = $(BUILD_DIR)/plan4/synth/rru_bank

# The banks
# Release 1.9's bank is finished by the flow, its route fix runs on the result (laypnr running
# flow/rru_bank/macro_edge_route.tcl on the flow's 6_final.odb, kept as 6_final_route.odb), and
# the final report and GDS merge run again on the fixed database before the views. The fix is
# redone when the flow's database, the script or the variant's settings change.
.PHONY: eco4-bank-views plan4-bank-views eco4-bank-route-fix
eco4-bank-views: eco4-tree
	$(MAKE) --no-print-directory COMPACT_VARIANT=eco4 compact-bank-final
	$(MAKE) --no-print-directory eco4-bank-route-fix
	$(MAKE) --no-print-directory COMPACT_VARIANT=eco4 compact-bank-views

ECO4_BANK_REPORTS = $(BUILD_DIR)/flow/rru_bank/reports/asap7/rru_bank/eco4
ECO4_BANK_LOGS = $(BUILD_DIR)/flow/rru_bank/logs/asap7/rru_bank/eco4
eco4_bank_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(PROJECT_DIR)/flow/common/stages.mk \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/rru_bank/eco4.mk FLOW_VARIANT=eco4 COMPACT_TREE=$(ECO4_TREE) \
  BANK_VIEWS=$(ECO4_BANK_VIEWS) WORK_HOME=$(BUILD_DIR)/flow/rru_bank OPENROAD_EXE=$(LAYPNR) NUM_CORES=4 \
  SYNTH_NETLIST_FILES=$(ECO4_BANK_SYNTH)/synth.v

eco4-bank-route-fix:
	@cd $(ECO4_BANK_RESULTS) && sha256sum 6_final.odb $(PROJECT_DIR)/flow/rru_bank/macro_edge_route.tcl \
	  $(PROJECT_DIR)/flow/rru_bank/eco4.mk > route_fix.sha256.new && \
	if cmp -s route_fix.sha256.new route_fix.sha256; then rm route_fix.sha256.new; \
	  echo "eco4: the bank's route fix is up to date"; else \
	  { [ -f route_fix.sha256 ] && [ "$$(head -1 route_fix.sha256)" = "$$(head -1 route_fix.sha256.new)" ] || \
	    cp 6_final.odb 6_final_route.odb; } && \
	  . $(ECO4_BANK_SYNTH)/flow.env && eval "$$($(eco4_bank_orfs) -s flow-variable-ROUTE_FIX_NETS)" && \
	  ROUTE_FIX_IN=6_final_route.odb ROUTE_FIX_OUT=6_1_fill.odb \
	    ROUTE_FIX_REPORT=$(ECO4_BANK_REPORTS)/route_fix_drc.rpt ROUTE_FIX_THREADS=4 \
	    $(LAYPNR) -exit $(PROJECT_DIR)/flow/rru_bank/macro_edge_route.tcl > $(ECO4_BANK_LOGS)/route_fix.log 2>&1 || \
	    { tail -20 $(ECO4_BANK_LOGS)/route_fix.log; exit 1; }; \
	  grep "^macro_edge_route" $(ECO4_BANK_LOGS)/route_fix.log; \
	  $(eco4_bank_orfs) do-6_report > $(ECO4_BANK_LOGS)/route_fix_report.log 2>&1 || \
	    { tail -20 $(ECO4_BANK_LOGS)/route_fix_report.log; exit 1; }; \
	  $(eco4_bank_orfs) do-gds > $(ECO4_BANK_LOGS)/route_fix_gds.log 2>&1 || \
	    { tail -20 $(ECO4_BANK_LOGS)/route_fix_gds.log; exit 1; }; \
	  sha256sum 6_final.odb $(PROJECT_DIR)/flow/rru_bank/macro_edge_route.tcl \
	    $(PROJECT_DIR)/flow/rru_bank/eco4.mk > route_fix.sha256; rm -f route_fix.sha256.new; fi
plan4-bank-views: eco4-plan-tree
	$(MAKE) --no-print-directory COMPACT_VARIANT=plan4 compact-bank-views

# The tops
# Release 1.7's changed database (6_1_fill) is copied as it stands, and the final report and the
# GDS merge run around the new bank. Redone when the digest of the inputs changes. Release 1.7's
# top must be built first (make eco4 does).
# $(1): variant, $(2): its results, $(3): reports, $(4): logs, $(5): bank views
define eco4_finish_top
@mkdir -p $(2)
@sha256sum $(ECO3_RESULTS)/6_1_fill.odb $(ECO3_RESULTS)/6_1_fill.sdc $(PROJECT_DIR)/flow/rru_top/$(1).mk \
  $(PROJECT_DIR)/flow/rru_top/final_layers.tcl $(ECO3_SYNTH)/flow.env $(5)/rru_bank.gds $(5)/rru_bank.lef \
  $(5)/rru_bank_SS.lib $(5)/rru_bank_FF.lib > $(2)/$(1)_inputs.sha256.new
@if cmp -s $(2)/$(1)_inputs.sha256.new $(2)/$(1)_inputs.sha256 && [ -s $(2)/6_final.gds ]; then \
  rm $(2)/$(1)_inputs.sha256.new; echo "$(1): the top is up to date"; else \
  rm -rf $(2) $(3) $(4) && mkdir -p $(2) $(3) $(4) && \
  sha256sum $(ECO3_RESULTS)/6_1_fill.odb $(ECO3_RESULTS)/6_1_fill.sdc $(PROJECT_DIR)/flow/rru_top/$(1).mk \
    $(PROJECT_DIR)/flow/rru_top/final_layers.tcl $(ECO3_SYNTH)/flow.env $(5)/rru_bank.gds $(5)/rru_bank.lef \
    $(5)/rru_bank_SS.lib $(5)/rru_bank_FF.lib > $(2)/$(1)_inputs.sha256.new && \
  cp $(ECO3_RESULTS)/6_1_fill.odb $(ECO3_RESULTS)/6_1_fill.sdc $(2)/ && cp $(ECO3_RESULTS)/6_1_fill.sdc $(2)/6_final.sdc && \
  $(call eco3_orfs,$(1),$(5)) do-6_report > $(4)/$(1)_report.log 2>&1 || { tail -20 $(4)/$(1)_report.log; exit 1; }; \
  $(call eco3_orfs,$(1),$(5)) NUM_CORES=4 do-gds > $(4)/$(1)_gds.log 2>&1 || { tail -20 $(4)/$(1)_gds.log; exit 1; }; \
  mv $(2)/$(1)_inputs.sha256.new $(2)/$(1)_inputs.sha256; fi
@ls -l $(2)/6_final.def $(2)/6_final.gds
endef

.PHONY: eco4-top plan4-top eco4-top-views plan4-top-views
eco4-top: eco3-top eco4-tree
	$(call eco4_finish_top,eco4,$(ECO4_RESULTS),$(ECO4_REPORTS),$(ECO4_LOGS),$(ECO4_BANK_VIEWS))
plan4-top: eco3-top eco4-plan-tree
	$(call eco4_finish_top,plan4,$(PLAN4_RESULTS),$(PLAN4_REPORTS),$(PLAN4_LOGS),$(PLAN4_BANK_VIEWS))

eco4-top-views: eco4-top eco3-synth
	$(call write_views,rru_top,$(ECO4_RESULTS),$(ECO4_TOP_VIEWS),$(ECO4_TOP_VIEWS)/rru_top_$$corner.spef,\
	  $(ECO3_SYNTH)/flow.env,rru_top,$(ECO4_BANK_VIEWS))
plan4-top-views: plan4-top eco3-synth
	$(call write_views,rru_top,$(PLAN4_RESULTS),$(PLAN4_TOP_VIEWS),$(PLAN4_TOP_VIEWS)/rru_top_$$corner.spef,\
	  $(ECO3_SYNTH)/flow.env,rru_top,$(PLAN4_BANK_VIEWS))

# Own checks of both releases
# The banks: scan shift through every chain of the final netlist, the views by the release's
# recipe, the Liberty views against the layout, hold cells and SLVT share, and the clock insertion
# at the port registers against release 1.4's bank, which the kept tops' trees were balanced
# against (the wide-bucket derivative's check, tools/wide_checks.mk, with the new bank in place of
# release 1.5's).
ECO4_CHECKS_DIR = $(CHECKS_DIR)/eco4
eco4_bank_sdc = $(if $(filter eco4,$(1)),$(PROJECT_DIR)/constraints/rru_bank_wide.sdc,$(PROJECT_DIR)/constraints/rru_bank_compact.sdc)

.PHONY: eco4-bank-checks plan4-bank-checks
eco4-bank-checks plan4-bank-checks: %-bank-checks:
	@status=0; \
	$(MAKE) --no-print-directory COMPACT_VARIANT=$* compact-scan-final compact-check-views-bank compact-bank-liberty || status=1; \
	. $(BUILD_DIR)/$*/synth/rru_bank/flow.env && tclsh $(PROJECT_DIR)/scripts/check_hold_cells.tcl rru_bank \
	  $(BUILD_DIR)/flow/rru_bank/results/asap7/rru_bank/$*/6_final.def $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS || status=1; \
	tclsh $(PROJECT_DIR)/scripts/check_slvt.tcl rru_bank $(BUILD_DIR)/flow/rru_bank/results/asap7/rru_bank/$*/6_final.def || status=1; \
	for stage in cts final; do \
	  $(MAKE) --no-print-directory wide-check-insertion-$$stage WIDE_BANK_RESULTS=$(BUILD_DIR)/flow/rru_bank/results/asap7/rru_bank/$* \
	    WIDE_BANK_ENV=$(BUILD_DIR)/$*/synth/rru_bank/flow.env WIDE_BANK_SDC=$(call eco4_bank_sdc,$*) \
	    WIDE_BANK_VIEWS=$(VIEWS_DIR)/rru_bank_$* WIDE_INSERTION_DIR=$(ECO4_CHECKS_DIR)/$*/insertion || status=1; \
	done; \
	$(MAKE) --no-print-directory wide-insertion-table WIDE_INSERTION_DIR=$(ECO4_CHECKS_DIR)/$*/insertion || status=1; \
	exit $$status

# The tops: views with the release's bank view at TT, scan shift and the four-state reset check on
# the final netlists with the release's bank netlist
.PHONY: eco4-check-views-top plan4-check-views-top eco4-scan-top-final plan4-scan-top-final eco4-xprop-netlist \
  plan4-xprop-netlist
eco4-check-views-top plan4-check-views-top: private synth_dir = $(ECO3_DIR)/synth/$(1)
eco4-check-views-top: private corner_libs = case $$corner in \
  SS) libs="$$SLOW_LIB_FILES";; \
  FF) libs="$$FAST_LIB_FILES";; \
  TT) libs="$$TC_NLDM_LIB_FILES $(ECO4_BANK_VIEWS)/rru_bank_TT.lib";; \
  esac
plan4-check-views-top: private corner_libs = case $$corner in \
  SS) libs="$$SLOW_LIB_FILES";; \
  FF) libs="$$FAST_LIB_FILES";; \
  TT) libs="$$TC_NLDM_LIB_FILES $(PLAN4_BANK_VIEWS)/rru_bank_TT.lib";; \
  esac
eco4-check-views-top:
	@$(call check_level_views,rru_top,$(ECO4_RESULTS),$(ECO4_TOP_VIEWS))
plan4-check-views-top:
	@$(call check_level_views,rru_top,$(PLAN4_RESULTS),$(PLAN4_TOP_VIEWS))
eco4-scan-top-final:
	@$(call scan_shift,$(ECO4_CHECKS_DIR)/eco4/scan-final,rru_top,$(ECO4_RESULTS)/6_final.v $(ECO4_BANK_RESULTS)/6_final.v)
plan4-scan-top-final:
	@$(call scan_shift,$(ECO4_CHECKS_DIR)/plan4/scan-final,rru_top,$(PLAN4_RESULTS)/6_final.v $(PLAN4_BANK_RESULTS)/6_final.v)
eco4-xprop-netlist:
	@tclsh $(PROJECT_DIR)/scripts/netlist_files.tcl $(ECO4_CHECKS_DIR)/eco4/xprop-netlist $(ECO4_RESULTS)/6_final.v \
	  $(ECO4_BANK_RESULTS)/6_final.v
	@$(call xprop,$(ECO4_CHECKS_DIR)/eco4/xprop-netlist/run,-f $(ECO4_CHECKS_DIR)/eco4/xprop-netlist/netlist.f)
plan4-xprop-netlist:
	@tclsh $(PROJECT_DIR)/scripts/netlist_files.tcl $(ECO4_CHECKS_DIR)/plan4/xprop-netlist $(PLAN4_RESULTS)/6_final.v \
	  $(PLAN4_BANK_RESULTS)/6_final.v
	@$(call xprop,$(ECO4_CHECKS_DIR)/plan4/xprop-netlist/run,-f $(ECO4_CHECKS_DIR)/plan4/xprop-netlist/netlist.f)

# Flat timing of each release's top with its eight banks, and the tap report, read from the
# releases' sign-off runs (run them after sign-off), as for releases 1.7 and 1.8
ECO4_FLAT_DIR = $(ECO4_DIR)/flat
PLAN4_FLAT_DIR = $(ECO4_DIR)/plan4-flat
ECO4_FLAT_INPUTS = FLAT_BANK_RUN=rru_bank_eco4 FLAT_BANK_VARIANT=eco4 FLAT_TOP_RUN=rru_top_eco4 \
  FLAT_TOP_VARIANT=eco4 FLAT_SYNTH=wide/synth
PLAN4_FLAT_INPUTS = FLAT_BANK_RUN=rru_bank_plan4 FLAT_BANK_VARIANT=plan4 FLAT_TOP_RUN=rru_top_plan4 \
  FLAT_TOP_VARIANT=plan4 FLAT_SYNTH=spare/synth

.PHONY: eco4-flat-timing plan4-flat-timing eco4-tap-report plan4-tap-report
eco4-flat-timing: private FLAT_DIR = $(ECO4_FLAT_DIR)
eco4-flat-timing:
	@$(call eco3_flat_sessions,$(ECO4_FLAT_DIR),$(ECO4_FLAT_INPUTS))
	python3 $(PROJECT_DIR)/scripts/flat_timing.py check $(ECO4_FLAT_DIR)
plan4-flat-timing: private FLAT_DIR = $(PLAN4_FLAT_DIR)
plan4-flat-timing:
	@$(call eco3_flat_sessions,$(PLAN4_FLAT_DIR),$(PLAN4_FLAT_INPUTS))
	python3 $(PROJECT_DIR)/scripts/flat_timing.py check $(PLAN4_FLAT_DIR)
eco4-tap-report: private FLAT_DIR = $(ECO4_FLAT_DIR)
eco4-tap-report:
	@[ -s $(ECO4_FLAT_DIR)/func_SS.tsv ] || $(call eco3_flat_sessions,$(ECO4_FLAT_DIR),$(ECO4_FLAT_INPUTS))
	python3 $(PROJECT_DIR)/scripts/tap_report.py $(ECO4_FLAT_DIR)
plan4-tap-report: private FLAT_DIR = $(PLAN4_FLAT_DIR)
plan4-tap-report:
	@[ -s $(PLAN4_FLAT_DIR)/func_SS.tsv ] || $(call eco3_flat_sessions,$(PLAN4_FLAT_DIR),$(PLAN4_FLAT_INPUTS))
	python3 $(PROJECT_DIR)/scripts/tap_report.py $(PLAN4_FLAT_DIR)
