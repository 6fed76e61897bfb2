# The project's own checks of the 1 GHz grade (flow variant 1ghz), on the grade's databases,
# netlists and views as tools/grade.mk leaves them: laypnr for the placed designs, flat timing and
# budget readback, Poppy for scan shift and the four-state reset check, sta for the views. Include
# after tools/grade.mk, scripts/checks.mk and scripts/flat.mk.
#
# Nothing here builds a level, so a check never starts the flow. A file that is missing fails its
# check.

GRADE_CHECKS_DIR = $(CHECKS_DIR)/$(GRADE_VARIANT)
GRADE_BANK_RESULTS = $(call grade_results,rru_bank)
GRADE_TOP_RESULTS = $(call grade_results,rru_top)
grade_env = $(call grade_synth_dir,$(1))/flow.env

GRADE_CHECKS = grade-check-place grade-floorplan-check grade-place-faults grade-scan-final grade-scan-top-final \
  grade-xprop-netlist grade-check-channels grade-check-hold-cells grade-check-slvt grade-check-views \
  grade-bank-liberty grade-flat-timing grade-tap-report grade-port-budgets grade-flat-faults

.PHONY: grade-checks
grade-checks:
	status=0; for check in $(GRADE_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# Placed-design checks
# The grade keeps the release's outline, which its settings give as DIE_AREA and CORE_AREA, and
# the bank is held under its own utilization bound (CHECK_OUTLINE=release).
# $(1): level, $(2): database, $(3): mode, $(4): settings (the level's grade.mk unless given)
grade_check_place = . $(call grade_env,$(1)) && \
  sdc=$(PROJECT_DIR)/constraints/$(1)_$(GRADE_VARIANT).$(3).sdc; [ -f $$sdc ] || sdc=$$SDC_FILE; \
  CHECK_OUTLINE=release CHECK_FLOW_CONFIG=$(or $(strip $(4)),$(PROJECT_DIR)/flow/$(1)/grade.mk) \
  SIGNOFF_MODE=$(3) SDC_FILE=$$sdc CHECK_DB=$(strip $(2)) $(LAYPNR) -exit $(PROJECT_DIR)/flow/common/check_place.tcl

# $(1): level
define grade_check_level
@mkdir -p $(GRADE_CHECKS_DIR)/place/$(1)
@cd $(GRADE_CHECKS_DIR)/place/$(1) && status=0; \
for mode in func shift; do \
  ( $(call grade_check_place,$(1),$(call grade_results,$(1))/3_place.odb,$$mode) ) > check_place_$$mode.log 2>&1 || status=1; \
  echo "$(1) in $$mode:"; grep "^Check" check_place_$$mode.log || tail -3 check_place_$$mode.log; \
done; \
[ $$status -eq 0 ] || { echo "Placed design checks of the grade's $(1) failed"; exit 1; }
endef

.PHONY: grade-check-place grade-check-place-bank grade-check-place-top grade-floorplan-check
grade-check-place: grade-check-place-bank grade-check-place-top

grade-check-place-bank:
	$(call grade_check_level,rru_bank)

grade-check-place-top:
	$(call grade_check_level,rru_top)

# $(1): database, $(2): settings
grade_check_floorplan = CHECK_OUTLINE=release CHECK_DB=$(strip $(1)) FLOW_CONFIG=$(strip $(2)) \
  $(LAYPNR) -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl

grade-floorplan-check:
	@mkdir -p $(GRADE_CHECKS_DIR)/place/rru_bank
	@cd $(GRADE_CHECKS_DIR)/place/rru_bank && \
	  $(call grade_check_floorplan,$(GRADE_BANK_RESULTS)/3_3_place_gp.odb,$(PROJECT_DIR)/flow/rru_bank/grade.mk) \
	  > check_floorplan.log 2>&1; status=$$?; grep "^ok\|^MISS\|^Floorplan" check_floorplan.log || tail -3 check_floorplan.log; \
	  exit $$status

# Placed-design checks on bad inputs
# The grade's databases with the die grown by 1.08 um at the east edge and with buffers added up
# to 62% of the core, and the release's settings, which leave the outline to the floorplan
# script. Each check must fail on the named miss.
GRADE_PLACE_FAULTS = $(GRADE_CHECKS_DIR)/faults/place

# $(1): case folder, $(2): fault and its variables, $(3): database read
grade_place_fault = rm -rf $(1) && mkdir -p $(1) && cd $(1) && \
  { env FAULT=$(2) FAULT_IN=$(strip $(3)) FAULT_OUT=fault.odb $(LAYPNR) -exit $(PROJECT_DIR)/tests/cases/place_fault.tcl \
    > fault.log 2>&1 || { cat fault.log; exit 1; }; } && grep "^Fault" fault.log

.PHONY: grade-place-faults grade-place-faults-bank grade-place-faults-top
grade-place-faults: grade-place-faults-bank grade-place-faults-top
	@echo "The grade's placed-design and floorplan checks failed on each bad input"

grade-place-faults-bank:
	@$(call grade_place_fault,$(GRADE_PLACE_FAULTS)/bank_die,die FAULT_GROW=1.08,$(GRADE_BANK_RESULTS)/3_place.odb)
	@$(call expect_failed_check,$(GRADE_PLACE_FAULTS)/bank_die,$(call grade_check_place,rru_bank,fault.odb,func),outline)
	@$(call grade_place_fault,$(GRADE_PLACE_FAULTS)/bank_crowd,crowd FAULT_UTILIZATION=62,$(GRADE_BANK_RESULTS)/3_place.odb)
	@$(call expect_failed_check,$(GRADE_PLACE_FAULTS)/bank_crowd,$(call grade_check_place,rru_bank,fault.odb,func),utilization)
	@rm -rf $(GRADE_PLACE_FAULTS)/bank_settings && mkdir -p $(GRADE_PLACE_FAULTS)/bank_settings
	@$(call expect_failed_check,$(GRADE_PLACE_FAULTS)/bank_settings,$(call grade_check_place,rru_bank,\
	  $(GRADE_BANK_RESULTS)/3_place.odb,func,$(PROJECT_DIR)/flow/rru_bank/config.mk),flow outline setting)
	@$(call grade_place_fault,$(GRADE_PLACE_FAULTS)/floorplan_die,die FAULT_GROW=1.08,$(GRADE_BANK_RESULTS)/3_3_place_gp.odb)
	@$(call flat_expect_miss,cd $(GRADE_PLACE_FAULTS)/floorplan_die && $(call grade_check_floorplan,fault.odb,\
	  $(PROJECT_DIR)/flow/rru_bank/grade.mk),$(GRADE_PLACE_FAULTS)/floorplan_die/check.log,outline: die)
	@$(call grade_place_fault,$(GRADE_PLACE_FAULTS)/floorplan_crowd,crowd FAULT_UTILIZATION=62,$(GRADE_BANK_RESULTS)/3_3_place_gp.odb)
	@$(call flat_expect_miss,cd $(GRADE_PLACE_FAULTS)/floorplan_crowd && $(call grade_check_floorplan,fault.odb,\
	  $(PROJECT_DIR)/flow/rru_bank/grade.mk),$(GRADE_PLACE_FAULTS)/floorplan_crowd/check.log,utilization)
	@mkdir -p $(GRADE_PLACE_FAULTS)/floorplan_settings
	@$(call flat_expect_miss,cd $(GRADE_PLACE_FAULTS)/floorplan_settings && $(call grade_check_floorplan,\
	  $(GRADE_BANK_RESULTS)/3_3_place_gp.odb,$(PROJECT_DIR)/flow/rru_bank/config.mk),\
	  $(GRADE_PLACE_FAULTS)/floorplan_settings/check.log,flow outline setting)

grade-place-faults-top:
	@$(call grade_place_fault,$(GRADE_PLACE_FAULTS)/top_die,die FAULT_GROW=1.08,$(GRADE_TOP_RESULTS)/3_place.odb)
	@$(call expect_failed_check,$(GRADE_PLACE_FAULTS)/top_die,$(call grade_check_place,rru_top,fault.odb,func),outline)
	@rm -rf $(GRADE_PLACE_FAULTS)/top_settings && mkdir -p $(GRADE_PLACE_FAULTS)/top_settings
	@$(call expect_failed_check,$(GRADE_PLACE_FAULTS)/top_settings,$(call grade_check_place,rru_top,\
	  $(GRADE_TOP_RESULTS)/3_place.odb,func,$(PROJECT_DIR)/flow/rru_top/config.mk),flow outline setting)

# Scan shift through every chain of the final netlists
.PHONY: grade-scan-final grade-scan-top-final
grade-scan-final:
	@$(call scan_shift,$(GRADE_CHECKS_DIR)/scan-final/rru_bank,rru_bank,$(GRADE_BANK_RESULTS)/6_final.v)

grade-scan-top-final:
	@$(call scan_shift,$(GRADE_CHECKS_DIR)/scan-final/rru_top,rru_top,$(GRADE_TOP_RESULTS)/6_final.v \
	  $(GRADE_BANK_RESULTS)/6_final.v)

# Four-state reset check on the top's netlist with the bank's, at the release's stages
GRADE_XPROP_NETLISTS = $(GRADE_TOP_RESULTS)/$(XPROP_TOP_STAGE).v $(GRADE_BANK_RESULTS)/$(XPROP_BANK_STAGE).v

.PHONY: grade-xprop-netlist
grade-xprop-netlist:
	@$(call layout_views,$(GRADE_TOP_RESULTS)/$(XPROP_TOP_STAGE).def)
	@$(call layout_views,$(GRADE_BANK_RESULTS)/$(XPROP_BANK_STAGE).def)
	@tclsh $(PROJECT_DIR)/scripts/netlist_files.tcl $(GRADE_CHECKS_DIR)/xprop-netlist $(GRADE_XPROP_NETLISTS)
	@$(call xprop,$(GRADE_CHECKS_DIR)/xprop-netlist/run,-f $(GRADE_CHECKS_DIR)/xprop-netlist/netlist.f)

# Channels, hold cells and SLVT share on the final layouts
# The grade's flow variables name its own LEF files, SLVT's included, and the grade's bank views.
.PHONY: grade-check-channels grade-check-hold-cells grade-check-slvt
grade-check-channels:
	@. $(call grade_env,rru_top) && tclsh $(PROJECT_DIR)/scripts/check_channels.tcl $(GRADE_TOP_RESULTS)/6_final.def \
	  $$ADDITIONAL_LEFS

grade-check-hold-cells:
	@status=0; for level in rru_bank rru_top; do \
	  . $(GRADE_DIR)/synth/$$level/flow.env && tclsh $(PROJECT_DIR)/scripts/check_hold_cells.tcl $$level \
	    $(BUILD_DIR)/flow/$$level/results/asap7/$$level/$(GRADE_VARIANT)/6_final.def $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS || status=1; \
	done; exit $$status

grade-check-slvt:
	@status=0; for level in rru_bank rru_top; do \
	  tclsh $(PROJECT_DIR)/scripts/check_slvt.tcl $$level \
	    $(BUILD_DIR)/flow/$$level/results/asap7/$$level/$(GRADE_VARIANT)/6_final.def || status=1; \
	done; exit $$status

# Views of both levels
# The release's recipe (check_level_views) with the grade's flow variables, and at TT the top
# reads the grade's bank view.
.PHONY: grade-check-views grade-check-views-bank grade-check-views-top
grade-check-views: grade-check-views-bank grade-check-views-top

grade-check-views-bank grade-check-views-top: private synth_dir = $(GRADE_DIR)/synth/$(1)
grade-check-views-top: private corner_libs = case $$corner in \
  SS) libs="$$SLOW_LIB_FILES";; \
  FF) libs="$$FAST_LIB_FILES";; \
  TT) libs="$$TC_NLDM_LIB_FILES $(GRADE_BANK_VIEWS)/rru_bank_TT.lib";; \
  esac

grade-check-views-bank:
	@$(call check_level_views,rru_bank,$(GRADE_BANK_RESULTS),$(GRADE_BANK_VIEWS))

grade-check-views-top:
	@cd $(GRADE_BANK_VIEWS) && sha256sum rru_bank.lef rru_bank_SS.lib rru_bank_FF.lib | \
	  cmp -s - $(GRADE_TOP_RESULTS)/bank_views.sha256 && \
	  echo "ok    the grade's top was laid out with the grade's present bank LEF and Liberty views" || \
	  { echo "MISS  the grade's top was laid out with other bank views: run make grade-top-gds"; exit 1; }
	@$(call check_level_views,rru_top,$(GRADE_TOP_RESULTS),$(GRADE_TOP_VIEWS))

# The bank's Liberty views against its layout
# The release's sessions and comparison (scripts/checks.mk), on the grade's views with the grade's
# cell libraries. The view side keeps the release's clock periods, which move no arc, since each
# arc counts from its own clock edge.
GRADE_LIBERTY_DIR = $(GRADE_CHECKS_DIR)/bank_liberty

.PHONY: grade-bank-liberty
grade-bank-liberty: private BANK_LIBERTY_DIR = $(GRADE_LIBERTY_DIR)
grade-bank-liberty:
	@rm -rf $(GRADE_LIBERTY_DIR) && mkdir -p $(GRADE_LIBERTY_DIR)
	@. $(call grade_env,rru_bank) && libs_SS=$$SLOW_LIB_FILES && libs_FF=$$FAST_LIB_FILES && \
	for corner in SS FF; do for mode in func shift; do \
	  libs=libs_$$corner && ports='*' && { [ $$mode = func ] || ports='scan_*'; } && \
	  { $(call bank_liberty_session,$$corner,$(GRADE_LIBERTY_DIR)/layout_$${mode}_$$corner.tsv,LIBERTY_SIDE=layout \
	    LIBERTY_MODE=$$mode LIBERTY_PORTS="$$ports" LIBERTY_CELL_LIBS="$${!libs}" \
	    LIBERTY_NETLIST=$(GRADE_BANK_VIEWS)/rru_bank.v LIBERTY_SPEF=$(GRADE_BANK_VIEWS)/rru_bank_$$corner.spef \
	    LIBERTY_SDC=$(GRADE_BANK_VIEWS)/rru_bank.$$mode.sdc); } & \
	done; done; wait
	@$(call bank_liberty_check,$(GRADE_BANK_VIEWS),$(GRADE_LIBERTY_DIR))

# Flat timing of the grade's top with its eight banks
# Both levels are read from the grade's sign-off runs once they are finished and newer than the
# flow's final layout, else from the grade's bank views and the top's own extraction. The sessions
# read the grade's constraints at 1.000 ns.
GRADE_FLAT_DIR = $(GRADE_DIR)/flat
GRADE_FLAT_INPUTS = FLAT_BANK_RUN=rru_bank_$(GRADE_VARIANT) FLAT_BANK_VARIANT=$(GRADE_VARIANT) \
  FLAT_TOP_RUN=rru_top_$(GRADE_VARIANT) FLAT_TOP_VARIANT=$(GRADE_VARIANT) FLAT_SYNTH=grade/synth

.PHONY: grade-flat-sessions grade-flat-timing grade-tap-report
grade-flat-sessions: private FLAT_DIR = $(GRADE_FLAT_DIR)
grade-flat-sessions:
	rm -rf $(GRADE_FLAT_DIR) && mkdir -p $(GRADE_FLAT_DIR)
	$(GRADE_FLAT_INPUTS) python3 $(PROJECT_DIR)/scripts/flat_timing.py inputs $(BUILD_DIR) $(GRADE_FLAT_DIR) \
	  > $(GRADE_FLAT_DIR)/inputs.env
	grep FLAT_SOURCES $(GRADE_FLAT_DIR)/inputs.env
	. $(GRADE_FLAT_DIR)/inputs.env && [ -z "$$FLAT_TOP_DB" ] || { echo "MISS  the grade's top is not routed"; exit 1; }
	for mode in func shift; do for corner in SS FF; do \
	  sdc=$(PROJECT_DIR)/constraints/rru_top_$(GRADE_VARIANT).$$mode.sdc; \
	  ( $(call flat_session,$(GRADE_FLAT_DIR),$${mode},$${corner},$$sdc) ) || \
	    { grep -h "^MISS\|Error" $(GRADE_FLAT_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  echo "$$mode $$corner: $$(cat $(GRADE_FLAT_DIR)/$${mode}_$$corner.time)"; \
	done; done

grade-flat-timing: grade-flat-sessions
	python3 $(PROJECT_DIR)/scripts/flat_timing.py check $(GRADE_FLAT_DIR)

# The tap report and the port budgets read the sessions that grade-flat-timing left, and run them
# where there are none.
grade_flat_sessions = [ -s $(GRADE_FLAT_DIR)/func_SS.tsv ] || $(MAKE) --no-print-directory grade-flat-sessions

grade-tap-report:
	@$(grade_flat_sessions)
	python3 $(PROJECT_DIR)/scripts/tap_report.py $(GRADE_FLAT_DIR)

# Bank port budgets
# The budgets derived from the grade's flat timing at 1.000 ns go beside the sessions, and the
# bank's committed budgets are judged against the same outside delays: each set's largest must be
# within -max and its smallest at or above -min, in all eight placements, and every path through
# its pins must meet flat timing. The committed budgets are then read back through the grade's
# constraints in each mode, where layout keeps 40% of the period on GRADE_LAYOUT_SETS (names
# separated by commas).
GRADE_PERIOD = 1000
GRADE_LAYOUT_SETS ?= scan_enable
GRADE_BANK_SDC = $(PROJECT_DIR)/constraints/rru_bank_$(GRADE_VARIANT).sdc
GRADE_BANK_BUDGETS = $(PROJECT_DIR)/constraints/rru_bank_$(GRADE_VARIANT).budgets.sdc
grade_port_budgets = cd $(PROJECT_DIR) && python3 scripts/port_budgets.py --period $(GRADE_PERIOD) \
  --layout-sets $(GRADE_LAYOUT_SETS)

.PHONY: grade-port-budgets
grade-port-budgets:
	@$(grade_flat_sessions)
	@rm -f $(GRADE_FLAT_DIR)/budgets.sdc $(GRADE_FLAT_DIR)/port_budgets.rst
	@status=0; \
	$(grade_port_budgets) derive $(GRADE_FLAT_DIR) $(GRADE_BANK_SDC) signoff/rru_bank_$(GRADE_VARIANT).toml \
	  $(GRADE_FLAT_DIR)/budgets.sdc $(GRADE_FLAT_DIR)/port_budgets.rst || status=1; \
	derived=$(GRADE_FLAT_DIR)/budgets.sdc; [ -f $$derived ] || derived=; \
	$(grade_port_budgets) cover $(GRADE_FLAT_DIR) $(GRADE_BANK_SDC) $(GRADE_BANK_BUDGETS) $$derived \
	  | tee $(GRADE_FLAT_DIR)/cover.txt; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	( $(call grade_budget_readback,$(GRADE_FLAT_DIR)/readback,func shift layout,$(grade_port_budgets)) ) || status=1; \
	exit $$status

# Readback of the committed budgets through the grade's bank constraints, one session a mode
# $(1): output folder, $(2): modes, $(3): the budget script with its options
grade_budget_readback = set -a && . $(GRADE_FLAT_DIR)/inputs.env && set +a && mkdir -p $(1) && \
  for mode in $(2); do \
    BUDGET_MODE=$$mode BUDGET_SDC=$(GRADE_BANK_SDC) BUDGET_WRITTEN=$(1)/$$mode.sdc BUDGET_NETLIST=$$FLAT_BANK_NETLIST \
    BUDGET_LIBS="$$FLAT_LIBS_SS" $(LAYPNR) -threads $(FLAT_THREADS) -exit $(PROJECT_DIR)/scripts/port_budgets.tcl \
      > $(1)/$$mode.log 2>&1 || { tail -5 $(1)/$$mode.log; exit 1; }; \
    ( $(3) readback $(GRADE_BANK_BUDGETS) $(GRADE_BANK_SDC) $$mode $(1)/$$mode.sdc ) || exit 1; \
  done

# Bad inputs of the changed scripts
# The inputs of a grade whose top has neither a layout in the grade's variant nor a sign-off run
# (which would give its extraction), budgets derived and read
# back at the release's period, and committed budgets with the lookup set at 300 ps.
GRADE_FLAT_FAULTS = $(GRADE_FLAT_DIR)/faults

.PHONY: grade-flat-faults
grade-flat-faults:
	@$(grade_flat_sessions)
	@rm -rf $(GRADE_FLAT_FAULTS) && mkdir -p $(GRADE_FLAT_FAULTS)/input $(GRADE_FLAT_FAULTS)/period \
	  $(GRADE_FLAT_FAULTS)/cover
	@$(call flat_expect_miss,$(GRADE_FLAT_INPUTS) FLAT_TOP_VARIANT=none FLAT_TOP_RUN=rru_top_none python3 $(PROJECT_DIR)/scripts/flat_timing.py \
	  inputs $(BUILD_DIR) $(GRADE_FLAT_FAULTS)/input,$(GRADE_FLAT_FAULTS)/input/check.log,no placed top)
	@$(call flat_expect_miss,cd $(PROJECT_DIR) && python3 scripts/port_budgets.py derive $(GRADE_FLAT_DIR) $(GRADE_BANK_SDC) \
	  signoff/rru_bank_$(GRADE_VARIANT).toml $(GRADE_FLAT_FAULTS)/period/budgets.sdc $(GRADE_FLAT_FAULTS)/period/budgets.rst,\
	  $(GRADE_FLAT_FAULTS)/period/derive.log,the core period is 1176 ps)
	@[ ! -e $(GRADE_FLAT_FAULTS)/period/budgets.sdc ] || { echo "budgets written at the wrong period"; exit 1; }
	@$(call flat_expect_miss,$(call grade_budget_readback,$(GRADE_FLAT_FAULTS)/period,layout,\
	  cd $(PROJECT_DIR) && python3 scripts/port_budgets.py --layout-sets $(GRADE_LAYOUT_SETS)),\
	  $(GRADE_FLAT_FAULTS)/period/readback.log,in layout: input -max delay)
	@sed 's/^dict set port_budgets func lookup {[0-9]*/dict set port_budgets func lookup {300/' $(GRADE_BANK_BUDGETS) \
	  > $(GRADE_FLAT_FAULTS)/cover/budgets.sdc
	@$(call flat_expect_miss,$(grade_port_budgets) cover $(GRADE_FLAT_DIR) $(GRADE_BANK_SDC) \
	  $(GRADE_FLAT_FAULTS)/cover/budgets.sdc,$(GRADE_FLAT_FAULTS)/cover/check.log,func lookup: outside delay .* exceeds -max 300 ps)
	@echo "Flat timing inputs, budget derivation, readback and cover failed on each bad input"
