# The project's own checks of targets that sign-off does not measure
#
# Needs the flow include (tools/flow.mk) first. Each check prints one line per figure and fails on
# a miss, and check-faults runs each of them on its bad input from tests/cases.

CHECKS_DIR = $(BUILD_DIR)/checks
CHECK_CASES = $(PROJECT_DIR)/tests/cases
CHECK_THREADS ?= 4

SLVT_STAGE ?= 3_place
HOLD_STAGE ?= 6_final
CHANNEL_STAGE ?= 3_place

# A check on a bad input must fail and name at least one miss.
# $(1): the command, $(2): its log
expect_miss = mkdir -p $(dir $(2)) && if ( $(1) ) > $(2) 2>&1; then cat $(2); echo "passed a bad input"; exit 1; fi; \
  grep "^MISS" $(2) || { cat $(2); echo "failed without naming a miss"; exit 1; }

# SLVT share and hold cells, per level
# $(1): short name, $(2): design, $(3): what builds the placed design in CI
define level_checks
.PHONY: check-slvt-$(1) check-hold-cells-$(1)
check-slvt-$(1): $(3)
	@$$(call layout_views,$$(call flow_results,$(2))/$$(SLVT_STAGE).def)
	@tclsh $$(PROJECT_DIR)/scripts/check_slvt.tcl $(2) $$(call flow_results,$(2))/$$(SLVT_STAGE).def

check-hold-cells-$(1): $$(BUILD_DIR)/synth/$(2)/flow.env
	@$$(call layout_views,$$(call flow_results,$(2))/$$(HOLD_STAGE).def)
	@. $$(BUILD_DIR)/synth/$(2)/flow.env && tclsh $$(PROJECT_DIR)/scripts/check_hold_cells.tcl $(2) \
	  $$(call flow_results,$(2))/$$(HOLD_STAGE).def $$$$TECH_LEF $$$$SC_LEF $$$$ADDITIONAL_LEFS
endef

$(eval $(call level_checks,bank,rru_bank,bank-place))
$(eval $(call level_checks,top,rru_top,))

.PHONY: check-slvt check-hold-cells
check-slvt: check-slvt-bank check-slvt-top
check-hold-cells: check-hold-cells-bank check-hold-cells-top

# Channels between banks, from the placed top
.PHONY: check-channels
check-channels: $(BUILD_DIR)/synth/rru_top/flow.env
	@$(call layout_views,$(call flow_results,rru_top)/$(CHANNEL_STAGE).def)
	@. $(BUILD_DIR)/synth/rru_top/flow.env && tclsh $(PROJECT_DIR)/scripts/check_channels.tcl \
	  $(call flow_results,rru_top)/$(CHANNEL_STAGE).def $$ADDITIONAL_LEFS

# Bank Liberty views against the bank's layout
# Each view is timed alone and the layout at the same corner, from the final netlist with the SPEF
# view of that corner, at a clock slew, data slew (ps) and output load (fF) per corner. The slews
# are index points of the views near what the top presents. The layout's sessions are kept for the
# bad input and run again only when their inputs change.
BANK_VIEWS = $(VIEWS_DIR)/rru_bank
BANK_LIBERTY_DIR = $(CHECKS_DIR)/bank_liberty
BANK_LIBERTY_SS = 20 40 5
BANK_LIBERTY_FF = 10 20 5
BANK_LIBERTY_TOLERANCE = 2
BANK_LIBERTY_LAYOUT = $(foreach corner,SS FF,$(foreach mode,func shift,$(BANK_LIBERTY_DIR)/layout_$(mode)_$(corner).tsv))
STA ?= sta

# One session at one corner, into a TSV with its log beside it
# $(1): corner, $(2): TSV, $(3): the side's variables
bank_liberty_session = conditions_SS="$(BANK_LIBERTY_SS)" conditions_FF="$(BANK_LIBERTY_FF)" && \
  conditions=conditions_$(1) && rm -f $(2) && \
  env LIBERTY_CORNER=$(1) LIBERTY_CONDITIONS="$${!conditions}" LIBERTY_OUT=$(2) $(3) \
  $(STA) -no_init -no_splash -threads 1 -exit $(PROJECT_DIR)/scripts/check_bank_liberty.tcl > $(basename $(2)).log 2>&1; \
  [ -s $(2) ] || { grep -h "^MISS" $(basename $(2)).log || tail -3 $(basename $(2)).log; echo "MISS  no arcs from $(2)"; }

# Views at both corners from a folder, and the comparison with the layout
# $(1): folder of rru_bank_SS.lib and rru_bank_FF.lib, $(2): output folder
bank_liberty_check = for corner in SS FF; do \
    $(call bank_liberty_session,$$corner,$(2)/view_$$corner.tsv,LIBERTY_SIDE=view LIBERTY_VIEW=$(1)/rru_bank_$$corner.lib); \
  done; \
  python3 $(PROJECT_DIR)/scripts/check_bank_liberty.py $(BANK_LIBERTY_TOLERANCE) $(BANK_LIBERTY_DIR) $(2)

# Four sessions of the layout at a thread each, the shift sessions for the scan ports alone
$(BANK_LIBERTY_DIR)/layout.done: $(BUILD_DIR)/synth/rru_bank/flow.env $(PROJECT_DIR)/scripts/check_bank_liberty.tcl \
  $(PROJECT_DIR)/scripts/checks.mk \
  $(addprefix $(BANK_VIEWS)/,rru_bank.v rru_bank_SS.spef rru_bank_FF.spef rru_bank.func.sdc rru_bank.shift.sdc)
	@rm -f $@ && mkdir -p $(@D)
	@. $(BUILD_DIR)/synth/rru_bank/flow.env && libs_SS=$$SLOW_LIB_FILES && libs_FF=$$FAST_LIB_FILES && \
	for corner in SS FF; do for mode in func shift; do \
	  libs=libs_$$corner && ports='*' && { [ $$mode = func ] || ports='scan_*'; } && \
	  { $(call bank_liberty_session,$$corner,$(@D)/layout_$${mode}_$$corner.tsv,LIBERTY_SIDE=layout LIBERTY_MODE=$$mode \
	    LIBERTY_PORTS="$$ports" LIBERTY_CELL_LIBS="$${!libs}" LIBERTY_NETLIST=$(BANK_VIEWS)/rru_bank.v \
	    LIBERTY_SPEF=$(BANK_VIEWS)/rru_bank_$$corner.spef LIBERTY_SDC=$(BANK_VIEWS)/rru_bank.$$mode.sdc); } & \
	done; done; wait
	@ls $(BANK_LIBERTY_LAYOUT) > /dev/null && touch $@

.PHONY: check-bank-liberty
check-bank-liberty: views-bank $(BANK_LIBERTY_DIR)/layout.done
	@$(call bank_liberty_check,$(BANK_VIEWS),$(BANK_LIBERTY_DIR))

# Bad inputs
CASE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef)

.PHONY: check-faults check-slvt-fault check-hold-cells-fault check-channels-fault
check-faults: check-scan-faults check-xprop-fault check-slvt-fault check-hold-cells-fault check-channels-fault \
  check-place-fault-bank check-bank-liberty-fault
	@echo "Every check failed on its bad input"

check-slvt-fault:
	@$(call expect_miss,tclsh $(PROJECT_DIR)/scripts/check_slvt.tcl slvt_heavy $(CHECK_CASES)/slvt_heavy.def,$(CHECKS_DIR)/faults/slvt.log)

check-hold-cells-fault:
	@$(call expect_miss,tclsh $(PROJECT_DIR)/scripts/check_hold_cells.tcl rru_bank $(CHECK_CASES)/hold_cells.def \
	  $(CASE_LEFS),$(CHECKS_DIR)/faults/hold_cells_bank.log)
	@$(call expect_miss,tclsh $(PROJECT_DIR)/scripts/check_hold_cells.tcl rru_top $(CHECK_CASES)/top_wide.def \
	  $(CASE_LEFS) $(CHECK_CASES)/rru_bank_outline.lef,$(CHECKS_DIR)/faults/hold_cells_top.log)

check-channels-fault:
	@$(call expect_miss,tclsh $(PROJECT_DIR)/scripts/check_channels.tcl $(CHECK_CASES)/top_wide.def \
	  $(CHECK_CASES)/rru_bank_outline.lef,$(CHECKS_DIR)/faults/channels.log)

# The SS view with the clock to output of slot_req made 30 ps smaller, beside the real FF view
BANK_LIBERTY_FAULT = $(CHECKS_DIR)/faults/bank_liberty

.PHONY: check-bank-liberty-fault
check-bank-liberty-fault: views-bank $(BANK_LIBERTY_DIR)/layout.done
	@rm -rf $(BANK_LIBERTY_FAULT) && mkdir -p $(BANK_LIBERTY_FAULT) && cp $(BANK_VIEWS)/rru_bank_FF.lib $(BANK_LIBERTY_FAULT)/
	@tclsh $(CHECK_CASES)/liberty_fault.tcl $(BANK_VIEWS)/rru_bank_SS.lib slot_req $(BANK_LIBERTY_FAULT)/rru_bank_SS.lib
	@$(call expect_miss,$(call bank_liberty_check,$(BANK_LIBERTY_FAULT),$(BANK_LIBERTY_FAULT)),$(BANK_LIBERTY_FAULT)/check.log)

# Placed-design check on bad layouts and constraints
# Each case must fail on the named check. CI places the bank but not the top, so the top's cases
# run in sign-off on copies of the placed top.
PLACE_FAULTS = $(CHECKS_DIR)/faults/place
TOP_PLACE_DB = $(call flow_results,rru_top)/3_place.odb

# $(1): case folder, $(2): the check's command, $(3): the check that must fail
expect_failed_check = cd $(1) && if ( $(2) ) > check.log 2>&1; then grep "^Check" check.log; echo "passed a bad input"; exit 1; fi; \
  grep "^Check failed: $(3)" check.log || { grep "^Check\|rror" check.log; echo "failed without a miss on $(3)"; exit 1; }

# $(1): case folder, $(2): fault, $(3): pin, $(4): database
make_place_fault = rm -rf $(1) && mkdir -p $(1) && cd $(1) && \
  { $(call place_fault,$(2),$(3),$(4),fault.odb) > fault.log 2>&1 || { cat fault.log; exit 1; }; } && grep "^Fault" fault.log

.PHONY: check-place-fault-bank check-place-faults-top
check-place-fault-bank: bank-place
	@$(call make_place_fault,$(PLACE_FAULTS)/bank_pin_edge,pin_edge,lkup_valid,$(call flow_results,rru_bank)/3_place.odb)
	@$(call expect_failed_check,$(PLACE_FAULTS)/bank_pin_edge,$(call check_place,rru_bank,fault.odb,func),pin sides)

check-place-faults-top: $(BUILD_DIR)/synth/rru_top/flow.env
	@$(call make_place_fault,$(PLACE_FAULTS)/north_r0,north_r0,,$(TOP_PLACE_DB))
	@$(call expect_failed_check,$(PLACE_FAULTS)/north_r0,$(call check_place,rru_top,fault.odb,func),bank u_bank_4 placement)
	@$(call make_place_fault,$(PLACE_FAULTS)/pin_edge,pin_edge,scan_en,$(TOP_PLACE_DB))
	@$(call expect_failed_check,$(PLACE_FAULTS)/pin_edge,$(call check_place,rru_top,fault.odb,func),pin sides)
	@rm -rf $(PLACE_FAULTS)/reset_unbounded && mkdir -p $(PLACE_FAULTS)/reset_unbounded/constraints
	@cp $(PROJECT_DIR)/constraints/rru_top.func.sdc $(PLACE_FAULTS)/reset_unbounded/constraints/
	@patch -s -p1 -d $(PLACE_FAULTS)/reset_unbounded < $(CHECK_CASES)/reset_unbounded.patch
	@$(call expect_failed_check,$(PLACE_FAULTS)/reset_unbounded,$(call check_place,rru_top,$(TOP_PLACE_DB),func,\
	  $(PLACE_FAULTS)/reset_unbounded/constraints/rru_top.func.sdc),unconstrained endpoints)
	@echo "The placed-design check failed on each bad top"

# Limits of the 1 GHz grade against each level's locked limits
# The grade may change only the core period, the SRAM powers and the drop share; the bad input
# widens the bank's outline goal, which must fail.
.PHONY: check-grade-limits check-grade-limits-fault
check-grade-limits:
	python3 $(PROJECT_DIR)/scripts/check_grade_limits.py $(PROJECT_DIR)/signoff/rru_bank.limits.toml \
	  $(PROJECT_DIR)/signoff/rru_bank_1ghz.limits.toml
	python3 $(PROJECT_DIR)/scripts/check_grade_limits.py $(PROJECT_DIR)/signoff/rru_top.limits.toml \
	  $(PROJECT_DIR)/signoff/rru_top_1ghz.limits.toml
check-grade-limits-fault:
	@if python3 $(PROJECT_DIR)/scripts/check_grade_limits.py $(PROJECT_DIR)/signoff/rru_bank.limits.toml \
	    $(CHECK_CASES)/rru_bank_1ghz_outline.limits.toml | grep "^MISS"; then \
	  echo "The grade limits check failed on its bad input, as it must"; \
	else echo "The grade limits check passed a bad input"; exit 1; fi

# Limits of the compact derivative (release 1.3) against each level's locked limits
# The derivative may change only the drop share, and the die area goal only downwards. The bad
# inputs raise the bank's die goal above the release's and lower the top's setup uncertainty;
# each must name a miss and fail.
.PHONY: check-compact-limits check-compact-limits-fault
check-compact-limits:
	python3 $(PROJECT_DIR)/scripts/check_grade_limits.py --compact $(PROJECT_DIR)/signoff/rru_bank.limits.toml \
	  $(PROJECT_DIR)/signoff/rru_bank_compact.limits.toml
	python3 $(PROJECT_DIR)/scripts/check_grade_limits.py --compact $(PROJECT_DIR)/signoff/rru_top.limits.toml \
	  $(PROJECT_DIR)/signoff/rru_top_compact.limits.toml
check-compact-limits-fault:
	@$(call expect_miss,python3 $(PROJECT_DIR)/scripts/check_grade_limits.py --compact \
	  $(PROJECT_DIR)/signoff/rru_bank.limits.toml $(CHECK_CASES)/rru_bank_compact_die.limits.toml,\
	  $(CHECKS_DIR)/faults/compact_limits_die.log)
	@$(call expect_miss,python3 $(PROJECT_DIR)/scripts/check_grade_limits.py --compact \
	  $(PROJECT_DIR)/signoff/rru_top.limits.toml $(CHECK_CASES)/rru_top_compact_uncertainty.limits.toml,\
	  $(CHECKS_DIR)/faults/compact_limits_uncertainty.log)
	@echo "The compact limits check failed on each bad input, as it must"

include $(PROJECT_DIR)/tools/checks.mk
