# The 1 GHz grade of release 1.1 (flow variant 1ghz): synthesis (gatesyn) of the patched tree at
# 1.000 ns, layout (laypnr on the stock stages) with the grade's flow settings, and the grade's
# views. Include after tools/flow.mk, tools/views.mk and tools/eco.mk. Targets: grade-bank-synth,
# grade-bank-place, grade-bank-cts, grade-bank-grt, grade-bank-route, grade-bank-final,
# grade-bank-views and their reports (grade-bank-place-report, grade-bank-cts-report,
# grade-bank-grt-report, grade-bank-final-report), and the same for the top, with grade-top-gds
# and grade-top-views.

GRADE_VARIANT := 1ghz
GRADE_DIR = $(BUILD_DIR)/grade
GRADE_THREADS ?= $(FLOW_THREADS)

grade_synth_dir = $(GRADE_DIR)/synth/$(1)
GRADE_BANK_VIEWS = $(VIEWS_DIR)/rru_bank_$(GRADE_VARIANT)
GRADE_TOP_VIEWS = $(VIEWS_DIR)/rru_top_$(GRADE_VARIANT)
grade_results = $(BUILD_DIR)/flow/$(1)/results/asap7/$(1)/$(GRADE_VARIANT)
grade_reports = $(BUILD_DIR)/flow/$(1)/reports/asap7/$(1)/$(GRADE_VARIANT)
grade_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(PROJECT_DIR)/flow/common/stages.mk \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/grade.mk FLOW_VARIANT=$(GRADE_VARIANT) GRADE_TREE=$(ECO_TREE) \
  BANK_VIEWS=$(GRADE_BANK_VIEWS) \
  WORK_HOME=$(BUILD_DIR)/flow/$(1) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(GRADE_THREADS) \
  SYNTH_NETLIST_FILES=$(call grade_synth_dir,$(1))/synth.v
grade_stage = $(call grade_orfs,$(1)) -o $(call grade_results,$(1))/1_2_yosys.v \
  -o $(call grade_results,$(1))/1_2_yosys.sdc $(2)

# Flow variables of a level in the grade, replaced only when their content changes
.PRECIOUS: $(GRADE_DIR)/synth/%/flow.env
$(GRADE_DIR)/synth/%/flow.env: flow-variables eco-tree
	mkdir -p $(@D)
	$(call grade_orfs,$*) -s $(addprefix flow-variable-,$(FLOW_VARIABLES)) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis at 1.000 ns
# SLVT stays out of synthesis, so that layout brings it in only where the slow corner needs it.
$(GRADE_DIR)/synth/%/synth.v: SYNTH_EXTRA_DONT_USE = *_SL
$(GRADE_DIR)/synth/%/synth.v: $(PROJECT_DIR)/tools/synth.tcl $(GRADE_DIR)/synth/%/flow.env \
    $(wildcard $(ECO_TREE)/rtl/*/*.sv) $(wildcard $(PROJECT_DIR)/constraints/*_1ghz*.sdc)
	$(call synthesize,$*,$(@D),$$VERILOG_FILES,$(@D)/flow.env)

# Bank layout
.PHONY: grade-bank-synth grade-bank-place grade-bank-cts grade-bank-grt grade-bank-route grade-bank-final
grade-bank-synth: eco-tree
	@$(MAKE) --no-print-directory $(call grade_synth_dir,rru_bank)/synth.v
grade-bank-place: grade-bank-synth
	$(call place_level_in,rru_bank,$(call grade_synth_dir,rru_bank),$(call grade_results,rru_bank),\
	  $(call grade_reports,rru_bank),$(call grade_orfs,rru_bank),$(PROJECT_DIR)/constraints/rru_bank_1ghz.budgets.sdc)
grade-bank-cts: grade-bank-place
	$(call grade_stage,rru_bank,cts)
grade-bank-grt: grade-bank-cts
	$(call grade_stage,rru_bank,grt)
grade-bank-route: grade-bank-grt
	$(call grade_stage,rru_bank,route)
grade-bank-final: grade-bank-route
	$(call grade_stage,rru_bank,finish)

# Stage reports: timing at SS and FF, clocks, hold and SLVT cells
grade_bank_report = $(call stage_report_in,$(call grade_synth_dir,rru_bank),$(call grade_results,rru_bank),\
  $(call grade_reports,rru_bank),$(1),$(2))

.PHONY: grade-bank-place-report grade-bank-cts-report grade-bank-grt-report grade-bank-final-report
grade-bank-place-report: grade-bank-place
	. $(call grade_synth_dir,rru_bank)/flow.env && cd $(call grade_results,rru_bank) && CHECK_DB=3_3_place_gp.odb \
	  REPORT_DIR=$(call grade_reports,rru_bank) $(LAYPNR) -exit $(PROJECT_DIR)/flow/rru_bank/report_place.tcl \
	  > $(call grade_reports,rru_bank)/report_place.log 2>&1
grade-bank-cts-report: grade-bank-cts
	$(call grade_bank_report,4_cts.odb,placement)
grade-bank-grt-report: grade-bank-grt
	$(call grade_bank_report,5_1_grt.odb,global_routing)
grade-bank-final-report: grade-bank-final
	$(call grade_bank_report,6_final.odb,6_final.spef)

# Hand-off views of the grade's bank, by the release's recipe

.PHONY: grade-bank-views
grade-bank-views: grade-bank-final $(GRADE_DIR)/synth/rru_bank/flow.env
	$(call write_bank_views,$(call grade_results,rru_bank),$(GRADE_BANK_VIEWS),$(call grade_synth_dir,rru_bank)/flow.env)
	ls $(GRADE_BANK_VIEWS)

# Top layout
# The top follows the grade's bank views by content, as the release's does (tools/top.mk).
GRADE_TOP_BANK_SUMS = $(call grade_results,rru_top)/bank_views.sha256

.PHONY: grade-top-synth grade-top-bank-views grade-top-place grade-top-cts grade-top-grt grade-top-route \
  grade-top-final grade-top-gds
grade-top-synth: eco-tree grade-bank-views
	@$(MAKE) --no-print-directory $(call grade_synth_dir,rru_top)/synth.v
grade-top-bank-views: grade-bank-views
	mkdir -p $(call grade_results,rru_top)
	cd $(GRADE_BANK_VIEWS) && sha256sum rru_bank.lef rru_bank_SS.lib rru_bank_FF.lib > $(GRADE_TOP_BANK_SUMS).new
	if cmp -s $(GRADE_TOP_BANK_SUMS).new $(GRADE_TOP_BANK_SUMS); then rm $(GRADE_TOP_BANK_SUMS).new; else \
	  echo "Bank views changed: the top is laid out again from the floorplan"; \
	  rm -f $(call grade_results,rru_top)/2_1_floorplan.odb; mv $(GRADE_TOP_BANK_SUMS).new $(GRADE_TOP_BANK_SUMS); fi
grade-top-place: grade-top-synth grade-top-bank-views
	$(call place_level_in,rru_top,$(call grade_synth_dir,rru_top),$(call grade_results,rru_top),\
	  $(call grade_reports,rru_top),$(call grade_orfs,rru_top),/dev/null)
grade-top-cts: grade-top-place
	$(call grade_stage,rru_top,cts)
grade-top-grt: grade-top-cts
	$(call grade_stage,rru_top,grt)
grade-top-route: grade-top-grt
	$(call grade_stage,rru_top,route)
grade-top-final: grade-top-route
	cd $(call grade_results,rru_top) && [ 6_final.gds -nt 5_route.odb ] && [ 6_final.gds -nt $(GRADE_BANK_VIEWS)/rru_bank.gds ] && \
	  [ 6_final.gds -nt $(PROJECT_DIR)/flow/rru_top/final_layers.tcl ] || $(call grade_stage,rru_top,finish)
grade-top-gds: grade-top-final
	ls -l $(call grade_results,rru_top)/6_final.gds $(call grade_results,rru_top)/6_final.def

grade_top_report = $(call stage_report_in,$(call grade_synth_dir,rru_top),$(call grade_results,rru_top),\
  $(call grade_reports,rru_top),$(1),$(2))

.PHONY: grade-top-place-report grade-top-cts-report grade-top-grt-report grade-top-final-report
grade-top-place-report: grade-top-place
	. $(call grade_synth_dir,rru_top)/flow.env && cd $(call grade_results,rru_top) && \
	  SIGNOFF_MODE=func CHECK_DB=3_3_place_gp.odb REPORT_DIR=$(call grade_reports,rru_top) \
	  $(LAYPNR) -exit $(PROJECT_DIR)/flow/rru_top/report_place.tcl > $(call grade_reports,rru_top)/report_place.log 2>&1
	grep -A2 "^== Setup\|^== Hold" $(call grade_reports,rru_top)/report_place.log
grade-top-cts-report: grade-top-cts
	$(call grade_top_report,4_cts.odb,placement)
grade-top-grt-report: grade-top-grt
	$(call grade_top_report,5_1_grt.odb,global_routing)
grade-top-final-report: grade-top-final
	$(call grade_top_report,6_final.odb,6_final.spef)

# Hand-off views of the grade's top, with the grade's bank views
.PHONY: grade-top-views
grade-top-views: grade-top-gds $(GRADE_DIR)/synth/rru_top/flow.env
	$(call write_views,rru_top,$(call grade_results,rru_top),$(GRADE_TOP_VIEWS),$(GRADE_TOP_VIEWS)/rru_top_$$corner.spef,\
	  $(call grade_synth_dir,rru_top)/flow.env,rru_top_1ghz,$(GRADE_BANK_VIEWS))

# Pictures of the grade's routed top and its clock tree (openroad)
.PHONY: grade-top-route-picture
grade-top-route-picture: grade-top-gds
	. $(call grade_synth_dir,rru_top)/flow.env && cd $(call grade_results,rru_top) && QT_QPA_PLATFORM=offscreen \
	  PICTURE_DEF=6_final.def PICTURE_DIR=$(call grade_reports,rru_top) \
	  $(OPENROAD) -exit -no_init $(PROJECT_DIR)/flow/rru_top/picture_route.tcl > $(call grade_reports,rru_top)/picture_route.log 2>&1
