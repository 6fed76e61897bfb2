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
.PHONY: eco4-bank-views plan4-bank-views
eco4-bank-views: eco4-tree
	$(MAKE) --no-print-directory COMPACT_VARIANT=eco4 compact-bank-views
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
