# Synthesis (gatesyn), layout (laypnr running the stock flow) and equivalence (eqcheck) for
# each level. Targets: bank-synth, bank-place, bank-check, bank-equiv (also bank-eqcheck),
# bank-picture and the same for the top; bank-floorplan-check and bank-report; and for the bank
# after placement bank-cts, bank-grt, bank-route, bank-final, bank-gds, bank-views, the stage
# reports bank-cts-report, bank-grt-report and bank-final-report, and bank-route-picture.

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_DIR := $(shell readlink -f $(PROJECT_DIR)/build)
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR := $(shell command -v laypnr)
EQCHECK ?= eqcheck
OPENROAD ?= openroad

RTL_SOURCES = $(wildcard $(PROJECT_DIR)/rtl/*/*.sv $(PROJECT_DIR)/rtl/*/*.svh)
FLOW_VARIABLES := VERILOG_FILES LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS DONT_USE_CELLS \
                  SDC_FILE SYNTH_BLACKBOXES RESULTS_DIR REPORTS_DIR LOG_DIR PLATFORM_DIR PLACE_SITE \
                  FASTROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
                  SLOW_LIB_FILES FAST_LIB_FILES TC_NLDM_LIB_FILES ADDITIONAL_LIBS LAYER_PARASITICS_FILE \
                  CONSTRAINTS_SDC

synth_dir = $(BUILD_DIR)/synth/$(1)
flow_results = $(BUILD_DIR)/flow/$(1)/results/asap7/$(1)/base
flow_reports = $(BUILD_DIR)/flow/$(1)/reports/asap7/$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(PROJECT_DIR)/flow/common/stages.mk \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD_DIR)/flow/$(1) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(call synth_dir,$(1))/synth.v

# Flow variables of a level, for the steps outside the stock flow
# They are read on every run, since the source list follows the files in rtl/, and the file is
# replaced only when its content changes.
.PRECIOUS: $(BUILD_DIR)/synth/%/flow.env
.PHONY: flow-variables
$(BUILD_DIR)/synth/%/flow.env: flow-variables
	mkdir -p $(@D)
	$(call orfs,$*) -s $(addprefix flow-variable-,$(FLOW_VARIABLES)) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
# The reference for eqcheck is written beside the netlist, without the scan outputs, which the
# RTL ties low and the stitched netlist drives.
# $(1): design, $(2): output folder, $(3): RTL files, as a shell word list, $(4): the flow
# variables (the level's own unless given). SYNTH_EXTRA_DONT_USE bars more cells in synthesis only.
define synthesize
mkdir -p $(2)/ref
. $(or $(4),$(call synth_dir,$(1))/flow.env) && \
SYNTH_DESIGN=$(1) SYNTH_OUT=$(2) SYNTH_THREADS=$(FLOW_THREADS) \
SYNTH_LIBS="$$LIB_FILES" SYNTH_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" \
SYNTH_DONT_USE="$$DONT_USE_CELLS $(SYNTH_EXTRA_DONT_USE)" SYNTH_BLACKBOXES="$$SYNTH_BLACKBOXES" \
SYNTH_RTL="$(3)" SYNTH_SDC="$$SDC_FILE" SYNTH_SDC_DIR=/opt/signoff \
$(GATESYN) $(PROJECT_DIR)/tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
grep -h "FLOW-040\|PROOF-001" $(2)/synth.log
. $(or $(4),$(call synth_dir,$(1))/flow.env) && \
$(GATESYN) ref --top $(1) --threads $(FLOW_THREADS) --lib "$$LIB_FILES" \
  $$(for box in $$SYNTH_BLACKBOXES; do echo --blackbox $$box; done) \
  --remove-port scan_out --findings $(2)/ref/findings.txt -o $(2)/ref/reference.v \
  $(3) > $(2)/ref/reference.log 2>&1 || { tail -20 $(2)/ref/reference.log; exit 1; }
endef

$(BUILD_DIR)/synth/%/synth.v: $(PROJECT_DIR)/tools/synth.tcl $(BUILD_DIR)/synth/%/flow.env $(RTL_SOURCES) \
    $(wildcard $(PROJECT_DIR)/constraints/*.sdc)
	$(call synthesize,$*,$(@D),$$VERILOG_FILES)

# Layout through placement
# The netlist and constraints (with the port budgets) enter the stock flow only when their content
# changed; -o keeps the flow from rebuilding them, so a change removes 1_synth.odb and every later
# stage follows.
# $(1): design, $(2): synthesis folder, $(3): results, $(4): reports, $(5): flow command,
# $(6): port budgets
define place_level_in
mkdir -p $(3) $(4)
. $(2)/flow.env && cd $(3) && \
budgets=$(6); [ -f $$budgets ] || budgets=/dev/null; \
if ! cmp -s $(2)/synth.v 1_2_yosys.v || ! cmp -s "$$SDC_FILE" 1_2_yosys.sdc || \
    ! cmp -s $$budgets 1_2_budgets.sdc; then \
  cp $(2)/synth.v 1_2_yosys.v && cp "$$SDC_FILE" 1_2_yosys.sdc && \
  cp $$budgets 1_2_budgets.sdc && rm -f 1_synth.odb; fi
$(5) -o $(3)/1_2_yosys.v -o $(3)/1_2_yosys.sdc place
cd $(3) && for stage in 3_3_place_gp 3_place; do \
  [ $$stage.def -nt $$stage.odb ] || STAGE=$$stage $(LAYPNR) -exit $(PROJECT_DIR)/flow/common/write_views.tcl \
    > $(4)/views_$$stage.log || exit 1; done
endef
place_level = $(call place_level_in,$(1),$(call synth_dir,$(1)),$(call flow_results,$(1)),$(call flow_reports,$(1)),$(call orfs,$(1)),$(PROJECT_DIR)/constraints/$(1).budgets.sdc)

# Checks of the placed design
# Unconstrained endpoints, names that match nothing, macro placement and supply connections,
# once for each mode, from constraints/<design>.<mode>.sdc where a level has one file per mode,
# else from the flow's constraints with the mode as a variable.
define check_level
. $(call synth_dir,$(1))/flow.env && cd $(call flow_results,$(1)) && \
for mode in func shift; do \
  sdc=$(PROJECT_DIR)/constraints/$(1).$$mode.sdc; [ -f $$sdc ] || sdc=$$SDC_FILE; \
  SIGNOFF_MODE=$$mode SDC_FILE=$$sdc CHECK_DB=3_place.odb $(LAYPNR) -exit $(PROJECT_DIR)/flow/common/check_place.tcl \
    > $(call flow_reports,$(1))/check_place_$$mode.log 2>&1; status=$$?; \
  grep "^Check" $(call flow_reports,$(1))/check_place_$$mode.log; \
  [ $$status -eq 0 ] || { echo "Placed design checks failed in mode $$mode"; exit 1; }; \
done
endef

# The same check on one database in one mode, in the current folder, with the level's constraints
# for that mode unless a file is given
# $(1): design, $(2): database, $(3): mode, $(4): constraints (optional)
check_place = . $(call synth_dir,$(1))/flow.env && \
  sdc=$(or $(strip $(4)),$(PROJECT_DIR)/constraints/$(1).$(3).sdc); [ -f $$sdc ] || sdc=$$SDC_FILE; \
  SIGNOFF_MODE=$(3) SDC_FILE=$$sdc CHECK_DB=$(2) $(LAYPNR) -exit $(PROJECT_DIR)/flow/common/check_place.tcl

# A bad copy of a placed database, made by tests/cases/place_fault.tcl
# $(1): fault, $(2): pin, $(3): database read, $(4): database written
place_fault = FAULT=$(1) FAULT_PIN=$(2) FAULT_IN=$(3) FAULT_OUT=$(4) $(LAYPNR) -exit $(PROJECT_DIR)/tests/cases/place_fault.tcl

# Equivalence of the placed netlist with the RTL
# eqcheck refuses links and inputs in its own folder, so it runs in the real build folder with
# its inputs one level down. Scan is held off by scan_en = 0.
define eqcheck_level
rm -rf $(BUILD_DIR)/eqcheck/$(1) && mkdir -p $(BUILD_DIR)/eqcheck/$(1)/golden $(BUILD_DIR)/eqcheck/$(1)/revised
cp $(call synth_dir,$(1))/ref/reference.v* $(BUILD_DIR)/eqcheck/$(1)/golden/
cp -r $(call synth_dir,$(1))/stages $(BUILD_DIR)/eqcheck/$(1)/stages
cd $(call flow_results,$(1)) && CHECK_DB=3_place.odb EQ_NETLIST=$(BUILD_DIR)/eqcheck/$(1)/revised/netlist.v \
  $(LAYPNR) -exit $(PROJECT_DIR)/tools/eqcheck_netlist.tcl > $(BUILD_DIR)/eqcheck/$(1)/netlist.log 2>&1
. $(call synth_dir,$(1))/flow.env && EQ_DESIGN=$(1) EQ_LIBS="$$LIB_FILES" \
  tclsh $(PROJECT_DIR)/tools/eqcheck_job.tcl > $(BUILD_DIR)/eqcheck/$(1)/job.yaml
cd $(BUILD_DIR)/eqcheck/$(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
  tail -5 eqcheck.log; [ $$status -eq 0 ] || { echo "eqcheck exit $$status"; exit 1; }
endef

define level_targets
.PHONY: $(1)-synth $(1)-place $(1)-check $(1)-equiv $(1)-eqcheck $(1)-picture
$(1)-synth: $(BUILD_DIR)/synth/$(2)/synth.v $(BUILD_DIR)/synth/$(2)/flow.env
$(1)-place: $(1)-synth
	$$(call place_level,$(2))
$(1)-check: $(1)-place
	$$(call check_level,$(2))
$(1)-equiv: $(1)-place
	$$(call eqcheck_level,$(2))
$(1)-eqcheck: $(1)-equiv
$(1)-picture: $(1)-place
	. $(call synth_dir,$(2))/flow.env && cd $(call flow_results,$(2)) && QT_QPA_PLATFORM=offscreen \
	  PICTURE_DEF=3_place.def PICTURE_DIR=$(call flow_reports,$(2)) \
	  $(OPENROAD) -exit -no_init $(PROJECT_DIR)/flow/common/picture.tcl > $(call flow_reports,$(2))/picture.log 2>&1
endef

$(eval $(call level_targets,bank,rru_bank))
$(eval $(call level_targets,top,rru_top))

# Bank layout after placement
# Each target runs the stock flow up to one stage; the flow redoes a stage only when its inputs
# changed, and each stage leaves its database in the results folder.
bank_stage = $(call orfs,rru_bank) -o $(call flow_results,rru_bank)/1_2_yosys.v \
  -o $(call flow_results,rru_bank)/1_2_yosys.sdc $(1)

.PHONY: bank-cts bank-grt bank-route bank-final
bank-cts: bank-place
	$(call bank_stage,cts)
bank-grt: bank-cts
	$(call bank_stage,grt)
bank-route: bank-grt
	$(call bank_stage,route)
bank-final: bank-route
	$(call bank_stage,finish)

# Timing at SS and FF, clocks, hold cells and SLVT cells of a saved stage
# Each report reads the parasitics that its stage has: placement estimates after the tree,
# global routes, and the extracted SPEF of the finished layout.
# $(1): synthesis folder, $(2): results, $(3): reports, $(4): database, $(5): parasitics
define stage_report_in
. $(1)/flow.env && cd $(2) && \
STAGE_DB=$(4) STAGE_PARASITICS=$(5) $(LAYPNR) -exit $(PROJECT_DIR)/flow/common/report_stage.tcl \
  > $(3)/report_$(basename $(4)).log 2>&1 && \
grep -A2 "^== Slack" $(3)/report_$(basename $(4)).log && \
grep "^cells \|^hold cells\|^SLVT cells" $(3)/report_$(basename $(4)).log
endef
bank_stage_report = $(call stage_report_in,$(call synth_dir,rru_bank),$(call flow_results,rru_bank),$(call flow_reports,rru_bank),$(1),$(2))

.PHONY: bank-cts-report bank-grt-report bank-final-report
bank-cts-report: bank-cts
	$(call bank_stage_report,4_cts.odb,placement)
bank-grt-report: bank-grt
	$(call bank_stage_report,5_1_grt.odb,global_routing)
bank-final-report: bank-final
	$(call bank_stage_report,6_final.odb,6_final.spef)

# Hand-off views of the bank
# build/views/rru_bank/ gets the GDS, the LEF abstract, a SPEF and a Liberty view for each corner,
# each written in a session with that corner alone, the constraints of each mode, and the netlist,
# DEF, SPEF and constraints of the finished layout. The recipe is in tools/views.mk, which writes
# a view again only when the content of its inputs changes.
BANK_VIEWS = $(BUILD_DIR)/views/rru_bank

.PHONY: bank-gds bank-views
bank-gds: bank-final
	mkdir -p $(BANK_VIEWS)
	[ $(BANK_VIEWS)/rru_bank.gds -nt $(call flow_results,rru_bank)/6_final.gds ] || \
	  cp $(call flow_results,rru_bank)/6_final.gds $(BANK_VIEWS)/rru_bank.gds
bank-views: bank-gds
	$(call write_bank_views,$(call flow_results,rru_bank),$(BANK_VIEWS))
	ls $(BANK_VIEWS)

# Picture of the routed bank
.PHONY: bank-route-picture
bank-route-picture: bank-final
	. $(call synth_dir,rru_bank)/flow.env && cd $(call flow_results,rru_bank) && QT_QPA_PLATFORM=offscreen \
	  PICTURE_DEF=6_final.def PICTURE_DIR=$(call flow_reports,rru_bank) PICTURE_ROUTED=1 \
	  $(OPENROAD) -exit -no_init $(PROJECT_DIR)/flow/common/picture.tcl > $(call flow_reports,rru_bank)/picture_route.log 2>&1

# Timing, utilization and routing estimate of the bank after global placement
.PHONY: bank-report
bank-report: bank-place
	. $(call synth_dir,rru_bank)/flow.env && cd $(call flow_results,rru_bank) && CHECK_DB=3_3_place_gp.odb \
	  REPORT_DIR=$(call flow_reports,rru_bank) $(LAYPNR) -exit $(PROJECT_DIR)/flow/rru_bank/report_place.tcl \
	  > $(call flow_reports,rru_bank)/report_place.log 2>&1

# Floorplan and scan targets of the bank, on the database after global placement
.PHONY: bank-floorplan-check
bank-floorplan-check: bank-place
	cd $(call flow_results,rru_bank) && CHECK_DB=3_3_place_gp.odb FLOW_CONFIG=$(PROJECT_DIR)/flow/rru_bank/config.mk \
	  $(LAYPNR) -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl > $(call flow_reports,rru_bank)/check_floorplan.log 2>&1; \
	  status=$$?; grep "^ok\|^MISS\|^Floorplan" $(call flow_reports,rru_bank)/check_floorplan.log; exit $$status
