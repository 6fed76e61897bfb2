# The compact derivative of release 1.1 (flow variant compact): synthesis (gatesyn) of the patched
# tree at 1.176 ns, layout (laypnr on the stock stages) in the derivative's smaller outline, and the
# derivative's views. Include after tools/flow.mk, tools/views.mk and tools/eco.mk. Targets:
# compact-bank-synth, compact-bank-place, compact-bank-cts, compact-bank-grt, compact-bank-route, compact-bank-final,
# compact-bank-views and their reports (compact-bank-place-report, compact-bank-cts-report,
# compact-bank-grt-report, compact-bank-final-report), and the same for the top, with compact-top-gds
# and compact-top-views.

# A later release that lays the derivative out again (release 1.4, flow variant spare) runs these
# targets with COMPACT_VARIANT set to its variant: its layouts, views, flow variables and checks go
# under its own name, from flow/<level>/<variant>.mk, and its synthesis folder holds a copy of the
# derivative's netlist, which is not synthesized again.
COMPACT_VARIANT ?= compact
COMPACT_DIR = $(BUILD_DIR)/$(COMPACT_VARIANT)

# The wide-bucket derivative (release 1.5, flow variant wide) synthesizes its own tree, the
# derivative's (tools/wide.mk), and so do the banks of releases 1.9 and 1.10 (flow variants eco4
# and plan4, scripts/eco4.mk); every other variant reads release 1.1's.
ifeq ($(COMPACT_VARIANT),wide)
COMPACT_SOURCE_TREE = $(BUILD_DIR)/wide/tree
COMPACT_TREE_TARGET = wide-tree
else ifeq ($(COMPACT_VARIANT),eco4)
COMPACT_SOURCE_TREE = $(BUILD_DIR)/eco4/tree
COMPACT_TREE_TARGET = eco4-tree
else ifeq ($(COMPACT_VARIANT),plan4)
COMPACT_SOURCE_TREE = $(BUILD_DIR)/eco4/plan-tree
COMPACT_TREE_TARGET = eco4-plan-tree
else
COMPACT_SOURCE_TREE = $(ECO_TREE)
COMPACT_TREE_TARGET = eco-tree
endif
COMPACT_THREADS ?= $(FLOW_THREADS)

compact_synth_dir = $(COMPACT_DIR)/synth/$(1)
COMPACT_BANK_VIEWS = $(VIEWS_DIR)/rru_bank_$(COMPACT_VARIANT)
COMPACT_TOP_VIEWS = $(VIEWS_DIR)/rru_top_$(COMPACT_VARIANT)
compact_results = $(BUILD_DIR)/flow/$(1)/results/asap7/$(1)/$(COMPACT_VARIANT)
compact_reports = $(BUILD_DIR)/flow/$(1)/reports/asap7/$(1)/$(COMPACT_VARIANT)
compact_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(PROJECT_DIR)/flow/common/stages.mk \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/$(COMPACT_VARIANT).mk FLOW_VARIANT=$(COMPACT_VARIANT) COMPACT_TREE=$(COMPACT_SOURCE_TREE) \
  BANK_VIEWS=$(COMPACT_BANK_VIEWS) \
  WORK_HOME=$(BUILD_DIR)/flow/$(1) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(COMPACT_THREADS) \
  SYNTH_NETLIST_FILES=$(call compact_synth_dir,$(1))/synth.v
compact_stage = $(call compact_orfs,$(1)) -o $(call compact_results,$(1))/1_2_yosys.v \
  -o $(call compact_results,$(1))/1_2_yosys.sdc $(2)

# Flow variables of a level in the derivative, replaced only when their content changes
.PRECIOUS: $(COMPACT_DIR)/synth/%/flow.env
$(COMPACT_DIR)/synth/%/flow.env: flow-variables $(COMPACT_TREE_TARGET)
	mkdir -p $(@D)
	$(call compact_orfs,$*) -s $(addprefix flow-variable-,$(FLOW_VARIABLES)) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis at 1.176 ns
# SLVT stays out of synthesis, as in the release, so that layout brings it in only where the slow
# corner needs it.
ifneq ($(filter compact wide eco4 plan4,$(COMPACT_VARIANT)),)
$(COMPACT_DIR)/synth/%/synth.v: SYNTH_EXTRA_DONT_USE = *_SL
$(COMPACT_DIR)/synth/%/synth.v: $(PROJECT_DIR)/tools/synth.tcl $(COMPACT_DIR)/synth/%/flow.env \
    $(wildcard $(COMPACT_SOURCE_TREE)/rtl/*/*.sv) $(wildcard $(PROJECT_DIR)/constraints/*_compact*.sdc) \
    $(wildcard $(PROJECT_DIR)/constraints/*_$(COMPACT_VARIANT).sdc) $(wildcard $(PROJECT_DIR)/constraints/*_wide.sdc) \
    $(PROJECT_DIR)/constraints/rru_top.func.sdc
	$(call synthesize,$*,$(@D),$$VERILOG_FILES,$(@D)/flow.env)
else
# A later variant takes the derivative's netlist as it is; a missing netlist stops here (make compact
# builds it).
$(COMPACT_DIR)/synth/%/synth.v: $(BUILD_DIR)/compact/synth/%/synth.v $(COMPACT_DIR)/synth/%/flow.env
	cmp -s $< $@ || cp $< $@
endif

# Bank layout
.PHONY: compact-bank-synth compact-bank-place compact-bank-cts compact-bank-grt compact-bank-route compact-bank-final
compact-bank-synth: $(COMPACT_TREE_TARGET)
	@$(MAKE) --no-print-directory $(call compact_synth_dir,rru_bank)/synth.v
compact-bank-place: compact-bank-synth
	$(call place_level_in,rru_bank,$(call compact_synth_dir,rru_bank),$(call compact_results,rru_bank),\
	  $(call compact_reports,rru_bank),$(call compact_orfs,rru_bank),$(PROJECT_DIR)/constraints/rru_bank_compact.budgets.sdc)
compact-bank-cts: compact-bank-place
	$(call compact_stage,rru_bank,cts)
compact-bank-grt: compact-bank-cts
	$(call compact_stage,rru_bank,grt)
compact-bank-route: compact-bank-grt
	$(call compact_stage,rru_bank,route)
compact-bank-final: compact-bank-route
	$(call compact_stage,rru_bank,finish)

# Stage reports: timing at SS and FF, clocks, hold and SLVT cells
compact_bank_report = $(call stage_report_in,$(call compact_synth_dir,rru_bank),$(call compact_results,rru_bank),\
  $(call compact_reports,rru_bank),$(1),$(2))

.PHONY: compact-bank-place-report compact-bank-cts-report compact-bank-grt-report compact-bank-final-report
compact-bank-place-report: compact-bank-place
	. $(call compact_synth_dir,rru_bank)/flow.env && cd $(call compact_results,rru_bank) && CHECK_DB=3_3_place_gp.odb \
	  REPORT_DIR=$(call compact_reports,rru_bank) $(LAYPNR) -exit $(PROJECT_DIR)/flow/rru_bank/report_place.tcl \
	  > $(call compact_reports,rru_bank)/report_place.log 2>&1
compact-bank-cts-report: compact-bank-cts
	$(call compact_bank_report,4_cts.odb,placement)
compact-bank-grt-report: compact-bank-grt
	$(call compact_bank_report,5_1_grt.odb,global_routing)
compact-bank-final-report: compact-bank-final
	$(call compact_bank_report,6_final.odb,6_final.spef)

# Hand-off views of the derivative's bank, by the release's recipe

.PHONY: compact-bank-views
compact-bank-views: compact-bank-final $(COMPACT_DIR)/synth/rru_bank/flow.env
	$(call write_bank_views,$(call compact_results,rru_bank),$(COMPACT_BANK_VIEWS),$(call compact_synth_dir,rru_bank)/flow.env)
	ls $(COMPACT_BANK_VIEWS)

# Top layout
# The top follows the derivative's bank views by content, as the release's does (tools/top.mk).
COMPACT_TOP_BANK_SUMS = $(call compact_results,rru_top)/bank_views.sha256

.PHONY: compact-top-synth compact-top-bank-views compact-top-place compact-top-cts compact-top-grt compact-top-route \
  compact-top-final compact-top-gds
compact-top-synth: $(COMPACT_TREE_TARGET) compact-bank-views
	@$(MAKE) --no-print-directory $(call compact_synth_dir,rru_top)/synth.v
compact-top-bank-views: compact-bank-views
	mkdir -p $(call compact_results,rru_top)
	cd $(COMPACT_BANK_VIEWS) && sha256sum rru_bank.lef rru_bank_SS.lib rru_bank_FF.lib > $(COMPACT_TOP_BANK_SUMS).new
	if cmp -s $(COMPACT_TOP_BANK_SUMS).new $(COMPACT_TOP_BANK_SUMS); then rm $(COMPACT_TOP_BANK_SUMS).new; else \
	  echo "Bank views changed: the top is laid out again from the floorplan"; \
	  rm -f $(call compact_results,rru_top)/2_1_floorplan.odb; mv $(COMPACT_TOP_BANK_SUMS).new $(COMPACT_TOP_BANK_SUMS); fi
compact-top-place: compact-top-synth compact-top-bank-views
	$(call place_level_in,rru_top,$(call compact_synth_dir,rru_top),$(call compact_results,rru_top),\
	  $(call compact_reports,rru_top),$(call compact_orfs,rru_top),/dev/null)
compact-top-cts: compact-top-place
	$(call compact_stage,rru_top,cts)
compact-top-grt: compact-top-cts
	$(call compact_stage,rru_top,grt)
compact-top-route: compact-top-grt
	$(call compact_stage,rru_top,route)
compact-top-final: compact-top-route
	cd $(call compact_results,rru_top) && [ 6_final.gds -nt 5_route.odb ] && [ 6_final.gds -nt $(COMPACT_BANK_VIEWS)/rru_bank.gds ] && \
	  [ 6_final.gds -nt $(PROJECT_DIR)/flow/rru_top/final_layers.tcl ] || $(call compact_stage,rru_top,finish)
compact-top-gds: compact-top-final
	ls -l $(call compact_results,rru_top)/6_final.gds $(call compact_results,rru_top)/6_final.def

compact_top_report = $(call stage_report_in,$(call compact_synth_dir,rru_top),$(call compact_results,rru_top),\
  $(call compact_reports,rru_top),$(1),$(2))

.PHONY: compact-top-place-report compact-top-cts-report compact-top-grt-report compact-top-final-report
compact-top-place-report: compact-top-place
	. $(call compact_synth_dir,rru_top)/flow.env && cd $(call compact_results,rru_top) && \
	  SIGNOFF_MODE=func CHECK_DB=3_3_place_gp.odb REPORT_DIR=$(call compact_reports,rru_top) \
	  $(LAYPNR) -exit $(PROJECT_DIR)/flow/rru_top/report_place.tcl > $(call compact_reports,rru_top)/report_place.log 2>&1
	grep -A2 "^== Setup\|^== Hold" $(call compact_reports,rru_top)/report_place.log
compact-top-cts-report: compact-top-cts
	$(call compact_top_report,4_cts.odb,placement)
compact-top-grt-report: compact-top-grt
	$(call compact_top_report,5_1_grt.odb,global_routing)
compact-top-final-report: compact-top-final
	$(call compact_top_report,6_final.odb,6_final.spef)

# Hand-off views of the derivative's top, with its bank views
.PHONY: compact-top-views
compact-top-views: compact-top-gds $(COMPACT_DIR)/synth/rru_top/flow.env
	$(call write_views,rru_top,$(call compact_results,rru_top),$(COMPACT_TOP_VIEWS),$(COMPACT_TOP_VIEWS)/rru_top_$$corner.spef,\
	  $(call compact_synth_dir,rru_top)/flow.env,rru_top,$(COMPACT_BANK_VIEWS))

# Pictures of the derivative's routed top and its clock tree (openroad)
.PHONY: compact-top-route-picture
compact-top-route-picture: compact-top-gds
	. $(call compact_synth_dir,rru_top)/flow.env && cd $(call compact_results,rru_top) && QT_QPA_PLATFORM=offscreen \
	  PICTURE_DEF=6_final.def PICTURE_DIR=$(call compact_reports,rru_top) \
	  $(OPENROAD) -exit -no_init $(PROJECT_DIR)/flow/rru_top/picture_route.tcl > $(call compact_reports,rru_top)/picture_route.log 2>&1
