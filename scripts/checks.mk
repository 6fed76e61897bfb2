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

# Bad inputs
CASE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef)

.PHONY: check-faults check-slvt-fault check-hold-cells-fault check-channels-fault
check-faults: check-scan-faults check-xprop-fault check-slvt-fault check-hold-cells-fault check-channels-fault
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

include $(PROJECT_DIR)/tools/checks.mk
