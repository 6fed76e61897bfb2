# The project's own checks of the compact derivative (release 1.3, flow variant compact), on the
# derivative's databases, netlists and views as tools/compact.mk leaves them: laypnr for the placed
# designs, flat timing and budget readback, Poppy for scan shift and the four-state reset check, sta
# for the views. Target for target those of the 1 GHz grade (tools/grade_checks.mk), with the
# derivative's settings (flow/<level>/compact.mk), its bank constraints and budgets
# (constraints/rru_bank_compact*.sdc), the release's top constraints (constraints/rru_top.*.sdc)
# and its views (build/views/rru_*_compact). Include after tools/compact.mk, scripts/checks.mk and
# scripts/flat.mk.
#
# Nothing here builds a level, so a check never starts the flow. A file that is missing fails its
# check.

COMPACT_CHECKS_DIR = $(CHECKS_DIR)/$(COMPACT_VARIANT)
COMPACT_BANK_RESULTS = $(call compact_results,rru_bank)
COMPACT_TOP_RESULTS = $(call compact_results,rru_top)
compact_env = $(call compact_synth_dir,$(1))/flow.env

COMPACT_CHECKS = compact-check-place compact-floorplan-check compact-place-faults compact-scan-final \
  compact-scan-top-final compact-xprop-netlist compact-check-channels compact-check-hold-cells compact-check-slvt \
  compact-check-views compact-bank-liberty compact-flat-timing compact-tap-report compact-port-budgets \
  compact-flat-faults

.PHONY: compact-checks
compact-checks:
	status=0; for check in $(COMPACT_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# Placed-design checks
# The derivative derives its outline as the release does, from its own settings: the bank is held
# to 70% within one point, each die to the derivative's area goal, the top's channels to at most
# 10 um and its pins to release 1.0's moved with their edges (CHECK_OUTLINE=compact). The bank's
# modes read its own constraints, the top's the release's constraints of each mode.
# A later variant may leave cells out of the utilization (COMPACT_CHECK_EXCLUDE, a name pattern).
# $(1): level, $(2): database, $(3): mode, $(4): settings (the level's compact.mk unless given)
COMPACT_CHECK_EXCLUDE ?=
compact_check_place = . $(call compact_env,$(1)) && \
  sdc=$(PROJECT_DIR)/constraints/$(1)_$(COMPACT_VARIANT).$(3).sdc; [ -f $$sdc ] || sdc=$(PROJECT_DIR)/constraints/$(1).$(3).sdc; \
  [ -f $$sdc ] || sdc=$$SDC_FILE; \
  CHECK_OUTLINE=compact $(if $(COMPACT_CHECK_EXCLUDE),CHECK_EXCLUDE='$(COMPACT_CHECK_EXCLUDE)' )CHECK_FLOW_CONFIG=$(or $(strip $(4)),$(PROJECT_DIR)/flow/$(1)/$(COMPACT_VARIANT).mk) \
  SIGNOFF_MODE=$(3) SDC_FILE=$$sdc CHECK_DB=$(strip $(2)) $(LAYPNR) -exit $(PROJECT_DIR)/flow/common/check_place.tcl

# $(1): level
define compact_check_level
@mkdir -p $(COMPACT_CHECKS_DIR)/place/$(1)
@cd $(COMPACT_CHECKS_DIR)/place/$(1) && status=0; \
for mode in func shift; do \
  ( $(call compact_check_place,$(1),$(call compact_results,$(1))/3_place.odb,$$mode) ) > check_place_$$mode.log 2>&1 || status=1; \
  echo "$(1) in $$mode:"; grep "^Check" check_place_$$mode.log || tail -3 check_place_$$mode.log; \
done; \
[ $$status -eq 0 ] || { echo "Placed design checks of the derivative's $(1) failed"; exit 1; }
endef

.PHONY: compact-check-place compact-check-place-bank compact-check-place-top compact-floorplan-check
compact-check-place: compact-check-place-bank compact-check-place-top

compact-check-place-bank:
	$(call compact_check_level,rru_bank)

compact-check-place-top:
	$(call compact_check_level,rru_top)

# $(1): database, $(2): settings
compact_check_floorplan = CHECK_OUTLINE=compact $(if $(COMPACT_CHECK_EXCLUDE),CHECK_EXCLUDE='$(COMPACT_CHECK_EXCLUDE)' )CHECK_DB=$(strip $(1)) FLOW_CONFIG=$(strip $(2)) \
  $(LAYPNR) -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl

compact-floorplan-check:
	@mkdir -p $(COMPACT_CHECKS_DIR)/place/rru_bank
	@cd $(COMPACT_CHECKS_DIR)/place/rru_bank && \
	  $(call compact_check_floorplan,$(COMPACT_BANK_RESULTS)/3_3_place_gp.odb,$(PROJECT_DIR)/flow/rru_bank/$(COMPACT_VARIANT).mk) \
	  > check_floorplan.log 2>&1; status=$$?; grep "^ok\|^MISS\|^Floorplan" check_floorplan.log || tail -3 check_floorplan.log; \
	  exit $$status

# Placed-design checks on bad inputs
# The derivative's databases with the die grown at the east edge, by 1.08 um (off the outline that
# the settings give) and by enough to pass the area goal (2.16 um on the bank, 6 um on the top),
# with buffers added up to 72% of the bank's core, and the release's settings, which size the bank
# at 56% and place the top's pins by the pin script. Each check must fail on the named miss.
COMPACT_PLACE_FAULTS = $(COMPACT_CHECKS_DIR)/faults/place

# $(1): case folder, $(2): fault and its variables, $(3): database read
compact_place_fault = rm -rf $(1) && mkdir -p $(1) && cd $(1) && \
  { env FAULT=$(2) FAULT_IN=$(strip $(3)) FAULT_OUT=fault.odb $(LAYPNR) -exit $(PROJECT_DIR)/tests/cases/place_fault.tcl \
    > fault.log 2>&1 || { cat fault.log; exit 1; }; } && grep "^Fault" fault.log

.PHONY: compact-place-faults compact-place-faults-bank compact-place-faults-top
compact-place-faults: compact-place-faults-bank compact-place-faults-top
	@echo "The derivative's placed-design and floorplan checks failed on each bad input"

compact-place-faults-bank:
	@$(call compact_place_fault,$(COMPACT_PLACE_FAULTS)/bank_die,die FAULT_GROW=1.08,$(COMPACT_BANK_RESULTS)/3_place.odb)
	@$(call expect_failed_check,$(COMPACT_PLACE_FAULTS)/bank_die,$(call compact_check_place,rru_bank,fault.odb,func),outline)
	@$(call compact_place_fault,$(COMPACT_PLACE_FAULTS)/bank_die_area,die FAULT_GROW=2.16,$(COMPACT_BANK_RESULTS)/3_place.odb)
	@$(call expect_failed_check,$(COMPACT_PLACE_FAULTS)/bank_die_area,$(call compact_check_place,rru_bank,fault.odb,func),die area)
	@$(call compact_place_fault,$(COMPACT_PLACE_FAULTS)/bank_crowd,crowd FAULT_UTILIZATION=72,$(COMPACT_BANK_RESULTS)/3_place.odb)
	@$(call expect_failed_check,$(COMPACT_PLACE_FAULTS)/bank_crowd,$(call compact_check_place,rru_bank,fault.odb,func),utilization)
	@rm -rf $(COMPACT_PLACE_FAULTS)/bank_settings && mkdir -p $(COMPACT_PLACE_FAULTS)/bank_settings
	@$(call expect_failed_check,$(COMPACT_PLACE_FAULTS)/bank_settings,$(call compact_check_place,rru_bank,\
	  $(COMPACT_BANK_RESULTS)/3_place.odb,func,$(PROJECT_DIR)/flow/rru_bank/config.mk),flow utilization setting)
	@$(call compact_place_fault,$(COMPACT_PLACE_FAULTS)/floorplan_die,die FAULT_GROW=1.08,$(COMPACT_BANK_RESULTS)/3_3_place_gp.odb)
	@$(call flat_expect_miss,cd $(COMPACT_PLACE_FAULTS)/floorplan_die && $(call compact_check_floorplan,fault.odb,\
	  $(PROJECT_DIR)/flow/rru_bank/$(COMPACT_VARIANT).mk),$(COMPACT_PLACE_FAULTS)/floorplan_die/check.log,outline: die)
	@$(call compact_place_fault,$(COMPACT_PLACE_FAULTS)/floorplan_die_area,die FAULT_GROW=2.16,$(COMPACT_BANK_RESULTS)/3_3_place_gp.odb)
	@$(call flat_expect_miss,cd $(COMPACT_PLACE_FAULTS)/floorplan_die_area && $(call compact_check_floorplan,fault.odb,\
	  $(PROJECT_DIR)/flow/rru_bank/$(COMPACT_VARIANT).mk),$(COMPACT_PLACE_FAULTS)/floorplan_die_area/check.log,die area)
	@$(call compact_place_fault,$(COMPACT_PLACE_FAULTS)/floorplan_crowd,crowd FAULT_UTILIZATION=72,$(COMPACT_BANK_RESULTS)/3_3_place_gp.odb)
	@$(call flat_expect_miss,cd $(COMPACT_PLACE_FAULTS)/floorplan_crowd && $(call compact_check_floorplan,fault.odb,\
	  $(PROJECT_DIR)/flow/rru_bank/$(COMPACT_VARIANT).mk),$(COMPACT_PLACE_FAULTS)/floorplan_crowd/check.log,utilization)
	@mkdir -p $(COMPACT_PLACE_FAULTS)/floorplan_settings
	@$(call flat_expect_miss,cd $(COMPACT_PLACE_FAULTS)/floorplan_settings && $(call compact_check_floorplan,\
	  $(COMPACT_BANK_RESULTS)/3_3_place_gp.odb,$(PROJECT_DIR)/flow/rru_bank/config.mk),\
	  $(COMPACT_PLACE_FAULTS)/floorplan_settings/check.log,flow utilization setting)

compact-place-faults-top:
	@$(call compact_place_fault,$(COMPACT_PLACE_FAULTS)/top_die,die FAULT_GROW=1.08,$(COMPACT_TOP_RESULTS)/3_place.odb)
	@$(call expect_failed_check,$(COMPACT_PLACE_FAULTS)/top_die,$(call compact_check_place,rru_top,fault.odb,func),outline)
	@$(call compact_place_fault,$(COMPACT_PLACE_FAULTS)/top_die_area,die FAULT_GROW=6,$(COMPACT_TOP_RESULTS)/3_place.odb)
	@$(call expect_failed_check,$(COMPACT_PLACE_FAULTS)/top_die_area,$(call compact_check_place,rru_top,fault.odb,func),die area)
	@rm -rf $(COMPACT_PLACE_FAULTS)/top_settings && mkdir -p $(COMPACT_PLACE_FAULTS)/top_settings
	@$(call expect_failed_check,$(COMPACT_PLACE_FAULTS)/top_settings,$(call compact_check_place,rru_top,\
	  $(COMPACT_TOP_RESULTS)/3_place.odb,func,$(PROJECT_DIR)/flow/rru_top/config.mk),flow pin setting)

# Scan shift through every chain of the final netlists
.PHONY: compact-scan-final compact-scan-top-final
compact-scan-final:
	@$(call scan_shift,$(COMPACT_CHECKS_DIR)/scan-final/rru_bank,rru_bank,$(COMPACT_BANK_RESULTS)/6_final.v)

compact-scan-top-final:
	@$(call scan_shift,$(COMPACT_CHECKS_DIR)/scan-final/rru_top,rru_top,$(COMPACT_TOP_RESULTS)/6_final.v \
	  $(COMPACT_BANK_RESULTS)/6_final.v)

# Four-state reset check on the top's netlist with the bank's, at the release's stages
COMPACT_XPROP_NETLISTS = $(COMPACT_TOP_RESULTS)/$(XPROP_TOP_STAGE).v $(COMPACT_BANK_RESULTS)/$(XPROP_BANK_STAGE).v

.PHONY: compact-xprop-netlist
compact-xprop-netlist:
	@$(call layout_views,$(COMPACT_TOP_RESULTS)/$(XPROP_TOP_STAGE).def)
	@$(call layout_views,$(COMPACT_BANK_RESULTS)/$(XPROP_BANK_STAGE).def)
	@tclsh $(PROJECT_DIR)/scripts/netlist_files.tcl $(COMPACT_CHECKS_DIR)/xprop-netlist $(COMPACT_XPROP_NETLISTS)
	@$(call xprop,$(COMPACT_CHECKS_DIR)/xprop-netlist/run,-f $(COMPACT_CHECKS_DIR)/xprop-netlist/netlist.f)

# Channels, hold cells and SLVT share on the final layouts
# The derivative's flow variables name its own LEF files, SLVT's included, and its bank views.
.PHONY: compact-check-channels compact-check-hold-cells compact-check-slvt
compact-check-channels:
	@. $(call compact_env,rru_top) && tclsh $(PROJECT_DIR)/scripts/check_channels.tcl $(COMPACT_TOP_RESULTS)/6_final.def \
	  $$ADDITIONAL_LEFS

compact-check-hold-cells:
	@status=0; for level in rru_bank rru_top; do \
	  . $(COMPACT_DIR)/synth/$$level/flow.env && tclsh $(PROJECT_DIR)/scripts/check_hold_cells.tcl $$level \
	    $(BUILD_DIR)/flow/$$level/results/asap7/$$level/$(COMPACT_VARIANT)/6_final.def $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS || status=1; \
	done; exit $$status

compact-check-slvt:
	@status=0; for level in rru_bank rru_top; do \
	  tclsh $(PROJECT_DIR)/scripts/check_slvt.tcl $$level \
	    $(BUILD_DIR)/flow/$$level/results/asap7/$$level/$(COMPACT_VARIANT)/6_final.def || status=1; \
	done; exit $$status

# Views of both levels
# The release's recipe (check_level_views) with the derivative's flow variables, and at TT the top
# reads the derivative's bank view.
.PHONY: compact-check-views compact-check-views-bank compact-check-views-top
compact-check-views: compact-check-views-bank compact-check-views-top

compact-check-views-bank compact-check-views-top: private synth_dir = $(COMPACT_DIR)/synth/$(1)
compact-check-views-top: private corner_libs = case $$corner in \
  SS) libs="$$SLOW_LIB_FILES";; \
  FF) libs="$$FAST_LIB_FILES";; \
  TT) libs="$$TC_NLDM_LIB_FILES $(COMPACT_BANK_VIEWS)/rru_bank_TT.lib";; \
  esac

compact-check-views-bank:
	@$(call check_level_views,rru_bank,$(COMPACT_BANK_RESULTS),$(COMPACT_BANK_VIEWS))

compact-check-views-top:
	@cd $(COMPACT_BANK_VIEWS) && sha256sum rru_bank.lef rru_bank_SS.lib rru_bank_FF.lib | \
	  cmp -s - $(COMPACT_TOP_RESULTS)/bank_views.sha256 && \
	  echo "ok    the derivative's top was laid out with the derivative's present bank LEF and Liberty views" || \
	  { echo "MISS  the derivative's top was laid out with other bank views: run make compact-top-gds"; exit 1; }
	@$(call check_level_views,rru_top,$(COMPACT_TOP_RESULTS),$(COMPACT_TOP_VIEWS))

# The bank's Liberty views against its layout
# The release's sessions and comparison (scripts/checks.mk), on the derivative's views with its
# cell libraries.
COMPACT_LIBERTY_DIR = $(COMPACT_CHECKS_DIR)/bank_liberty

.PHONY: compact-bank-liberty
compact-bank-liberty: private BANK_LIBERTY_DIR = $(COMPACT_LIBERTY_DIR)
compact-bank-liberty:
	@rm -rf $(COMPACT_LIBERTY_DIR) && mkdir -p $(COMPACT_LIBERTY_DIR)
	@. $(call compact_env,rru_bank) && libs_SS=$$SLOW_LIB_FILES && libs_FF=$$FAST_LIB_FILES && \
	for corner in SS FF; do for mode in func shift; do \
	  libs=libs_$$corner && ports='*' && { [ $$mode = func ] || ports='scan_*'; } && \
	  { $(call bank_liberty_session,$$corner,$(COMPACT_LIBERTY_DIR)/layout_$${mode}_$$corner.tsv,LIBERTY_SIDE=layout \
	    LIBERTY_MODE=$$mode LIBERTY_PORTS="$$ports" LIBERTY_CELL_LIBS="$${!libs}" \
	    LIBERTY_NETLIST=$(COMPACT_BANK_VIEWS)/rru_bank.v LIBERTY_SPEF=$(COMPACT_BANK_VIEWS)/rru_bank_$$corner.spef \
	    LIBERTY_SDC=$(COMPACT_BANK_VIEWS)/rru_bank.$$mode.sdc); } & \
	done; done; wait
	@$(call bank_liberty_check,$(COMPACT_BANK_VIEWS),$(COMPACT_LIBERTY_DIR))

# Flat timing of the derivative's top with its eight banks
# Both levels are read from the derivative's sign-off runs once they are finished and newer than
# the flow's final layout, else from its bank views and the top's own extraction. The sessions
# read the release's top constraints at 1.176 ns.
COMPACT_FLAT_DIR = $(COMPACT_DIR)/flat
COMPACT_FLAT_INPUTS = FLAT_BANK_RUN=rru_bank_$(COMPACT_VARIANT) FLAT_BANK_VARIANT=$(COMPACT_VARIANT) \
  FLAT_TOP_RUN=rru_top_$(COMPACT_VARIANT) FLAT_TOP_VARIANT=$(COMPACT_VARIANT) FLAT_SYNTH=$(COMPACT_VARIANT)/synth

.PHONY: compact-flat-sessions compact-flat-timing compact-tap-report
compact-flat-sessions: private FLAT_DIR = $(COMPACT_FLAT_DIR)
compact-flat-sessions:
	rm -rf $(COMPACT_FLAT_DIR) && mkdir -p $(COMPACT_FLAT_DIR)
	$(COMPACT_FLAT_INPUTS) python3 $(PROJECT_DIR)/scripts/flat_timing.py inputs $(BUILD_DIR) $(COMPACT_FLAT_DIR) \
	  > $(COMPACT_FLAT_DIR)/inputs.env
	grep FLAT_SOURCES $(COMPACT_FLAT_DIR)/inputs.env
	. $(COMPACT_FLAT_DIR)/inputs.env && [ -z "$$FLAT_TOP_DB" ] || { echo "MISS  the derivative's top is not routed"; exit 1; }
	for mode in func shift; do for corner in SS FF; do \
	  sdc=$(PROJECT_DIR)/constraints/rru_top.$$mode.sdc; \
	  ( $(call flat_session,$(COMPACT_FLAT_DIR),$${mode},$${corner},$$sdc) ) || \
	    { grep -h "^MISS\|Error" $(COMPACT_FLAT_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  echo "$$mode $$corner: $$(cat $(COMPACT_FLAT_DIR)/$${mode}_$$corner.time)"; \
	done; done

compact-flat-timing: compact-flat-sessions
	python3 $(PROJECT_DIR)/scripts/flat_timing.py check $(COMPACT_FLAT_DIR)

# The tap report and the port budgets read the sessions that compact-flat-timing left, and run
# them where there are none.
compact_flat_sessions = [ -s $(COMPACT_FLAT_DIR)/func_SS.tsv ] || $(MAKE) --no-print-directory compact-flat-sessions

compact-tap-report:
	@$(compact_flat_sessions)
	python3 $(PROJECT_DIR)/scripts/tap_report.py $(COMPACT_FLAT_DIR)

# Bank port budgets
# The budgets derived from the derivative's flat timing at 1.176 ns go beside the sessions, and the
# bank's committed budgets (constraints/rru_bank_compact.budgets.sdc) are judged against the same
# outside delays: each set's largest must be within -max and its smallest at or above -min, in all
# eight placements, and every path through its pins must meet flat timing. The committed budgets
# are then read back through the derivative's constraints in each mode, where layout keeps 40% of
# the period on COMPACT_LAYOUT_SETS (names separated by commas), chain 0's scan ports as in the
# release.
COMPACT_PERIOD = 1176
COMPACT_LAYOUT_SETS ?= scan_in,scan_out
# A later variant of the derivative keeps the derivative's bank constraints and budgets.
COMPACT_BANK_SDC = $(PROJECT_DIR)/constraints/rru_bank_compact.sdc
COMPACT_BANK_BUDGETS = $(PROJECT_DIR)/constraints/rru_bank_compact.budgets.sdc
# chain_in must hold for a neighbour that uses its whole chain_out budget: 1176 - 35 - 470 = 671 ps
# inside that bank and about 30 ps across the channel (Kilwinning-RRU specification, The compact
# derivative), so cover fails on a committed chain_in below 701 ps.
COMPACT_CHAIN_FLOOR = 701
compact_port_budgets = cd $(PROJECT_DIR) && python3 scripts/port_budgets.py --period $(COMPACT_PERIOD) \
  --layout-sets $(COMPACT_LAYOUT_SETS) --floor chain_in=$(COMPACT_CHAIN_FLOOR)

.PHONY: compact-port-budgets
compact-port-budgets:
	@$(compact_flat_sessions)
	@rm -f $(COMPACT_FLAT_DIR)/budgets.sdc $(COMPACT_FLAT_DIR)/port_budgets.rst
	@status=0; \
	$(compact_port_budgets) derive $(COMPACT_FLAT_DIR) $(COMPACT_BANK_SDC) signoff/rru_bank_$(COMPACT_VARIANT).toml \
	  $(COMPACT_FLAT_DIR)/budgets.sdc $(COMPACT_FLAT_DIR)/port_budgets.rst || status=1; \
	derived=$(COMPACT_FLAT_DIR)/budgets.sdc; [ -f $$derived ] || derived=; \
	$(compact_port_budgets) cover $(COMPACT_FLAT_DIR) $(COMPACT_BANK_SDC) $(COMPACT_BANK_BUDGETS) $$derived \
	  | tee $(COMPACT_FLAT_DIR)/cover.txt; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	( $(call compact_budget_readback,$(COMPACT_FLAT_DIR)/readback,func shift layout,$(compact_port_budgets)) ) || status=1; \
	exit $$status

# Readback of the committed budgets through the derivative's bank constraints, one session a mode
# $(1): output folder, $(2): modes, $(3): the budget script with its options
compact_budget_readback = set -a && . $(COMPACT_FLAT_DIR)/inputs.env && set +a && mkdir -p $(1) && \
  for mode in $(2); do \
    BUDGET_MODE=$$mode BUDGET_SDC=$(COMPACT_BANK_SDC) BUDGET_WRITTEN=$(1)/$$mode.sdc BUDGET_NETLIST=$$FLAT_BANK_NETLIST \
    BUDGET_LIBS="$$FLAT_LIBS_SS" $(LAYPNR) -threads $(FLAT_THREADS) -exit $(PROJECT_DIR)/scripts/port_budgets.tcl \
      > $(1)/$$mode.log 2>&1 || { tail -5 $(1)/$$mode.log; exit 1; }; \
    ( $(3) readback $(COMPACT_BANK_BUDGETS) $(COMPACT_BANK_SDC) $$mode $(1)/$$mode.sdc ) || exit 1; \
  done

# Bad inputs of the changed scripts
# The inputs of a derivative whose top has neither a layout in the derivative's variant nor a
# sign-off run (which would give its extraction), budgets derived and read back at the grade's
# period (1000 ps) in place of the derivative's 1176, committed budgets with the lookup set at
# 300 ps, and committed budgets with chain_in at the release's 540 ps, below its floor.
COMPACT_FLAT_FAULTS = $(COMPACT_FLAT_DIR)/faults
COMPACT_WRONG_PERIOD = 1000

.PHONY: compact-flat-faults
compact-flat-faults:
	@$(compact_flat_sessions)
	@rm -rf $(COMPACT_FLAT_FAULTS) && mkdir -p $(COMPACT_FLAT_FAULTS)/input $(COMPACT_FLAT_FAULTS)/period \
	  $(COMPACT_FLAT_FAULTS)/cover
	@$(call flat_expect_miss,$(COMPACT_FLAT_INPUTS) FLAT_TOP_VARIANT=none FLAT_TOP_RUN=rru_top_none python3 \
	  $(PROJECT_DIR)/scripts/flat_timing.py inputs $(BUILD_DIR) $(COMPACT_FLAT_FAULTS)/input,\
	  $(COMPACT_FLAT_FAULTS)/input/check.log,no placed top)
	@$(call flat_expect_miss,cd $(PROJECT_DIR) && python3 scripts/port_budgets.py --period $(COMPACT_WRONG_PERIOD) \
	  derive $(COMPACT_FLAT_DIR) $(COMPACT_BANK_SDC) signoff/rru_bank_$(COMPACT_VARIANT).toml \
	  $(COMPACT_FLAT_FAULTS)/period/budgets.sdc $(COMPACT_FLAT_FAULTS)/period/budgets.rst,\
	  $(COMPACT_FLAT_FAULTS)/period/derive.log,the core period is $(COMPACT_WRONG_PERIOD) ps)
	@[ ! -e $(COMPACT_FLAT_FAULTS)/period/budgets.sdc ] || { echo "budgets written at the wrong period"; exit 1; }
	@$(call flat_expect_miss,$(call compact_budget_readback,$(COMPACT_FLAT_FAULTS)/period,layout,\
	  cd $(PROJECT_DIR) && python3 scripts/port_budgets.py --period $(COMPACT_WRONG_PERIOD) \
	  --layout-sets $(COMPACT_LAYOUT_SETS)),$(COMPACT_FLAT_FAULTS)/period/readback.log,in layout: input -max delay)
	@sed 's/^dict set port_budgets func lookup {[0-9]*/dict set port_budgets func lookup {300/' $(COMPACT_BANK_BUDGETS) \
	  > $(COMPACT_FLAT_FAULTS)/cover/budgets.sdc
	@$(call flat_expect_miss,$(compact_port_budgets) cover $(COMPACT_FLAT_DIR) $(COMPACT_BANK_SDC) \
	  $(COMPACT_FLAT_FAULTS)/cover/budgets.sdc,$(COMPACT_FLAT_FAULTS)/cover/check.log,func lookup: outside delay .* exceeds -max 300 ps)
	@sed 's/^dict set port_budgets func chain_in {[0-9]*/dict set port_budgets func chain_in {540/' $(COMPACT_BANK_BUDGETS) \
	  > $(COMPACT_FLAT_FAULTS)/cover/chain_floor.sdc
	@$(call flat_expect_miss,$(compact_port_budgets) cover $(COMPACT_FLAT_DIR) $(COMPACT_BANK_SDC) \
	  $(COMPACT_FLAT_FAULTS)/cover/chain_floor.sdc,$(COMPACT_FLAT_FAULTS)/cover/chain_floor.log,func chain_in: -max 540 ps is below its floor of 701 ps)
	@echo "Flat timing inputs, budget derivation, readback and cover failed on each bad input"
