# The spare-cell release's own checks (release 1.4, flow variant spare). laypnr runs
# flow/common/check_spares.tcl on the final layouts of both levels, on bad copies of them from
# tests/cases/spare_fault.tcl, and for CI on spare groups placed into release 1.0's placed bank.
# Include after tools/compact_checks.mk. Nothing here builds a level, and a missing database fails
# its check.

# SPARE_VARIANT=wide runs the same checks on the wide-bucket derivative (release 1.5), whose bank
# carries release 1.4's groups on its own placement and whose top is release 1.4's.
SPARE_VARIANT ?= spare
SPARE_CHECKS_DIR = $(CHECKS_DIR)/$(if $(filter spare,$(SPARE_VARIANT)),spare_groups,$(SPARE_VARIANT)_spare_groups)
SPARE_BANK_DB = $(BUILD_DIR)/flow/rru_bank/results/asap7/rru_bank/$(SPARE_VARIANT)/6_final.odb
SPARE_TOP_DB = $(BUILD_DIR)/flow/rru_top/results/asap7/rru_top/$(SPARE_VARIANT)/6_final.odb
SPARE_DB_STAGE = routed

# The check's own limits: every cell of the bank's logic within 15 um of a group, and the
# release's group count at each level.
SPARE_CHECK_REACH = 15
SPARE_BANK_GROUPS = 23
SPARE_TOP_GROUPS = 14
SPARE_BANK_SIZING = queue count chain_in chain_out
SPARE_TOP_SIZING = credit release

# The spare variant's placed-design checks hold the bank to its utilization without the spare
# groups, which are placed after the outline is sized.
COMPACT_CHECK_EXCLUDE = $(if $(filter spare wide,$(COMPACT_VARIANT)),spare_g*)

# $(1): level, $(2): database, $(3): stage (placed or routed), $(4): the expected count, as
# SPARE_GROUPS=N or SPARE_MIN_GROUPS=N, and other variables
spare_check = CHECK_DB=$(strip $(2)) SPARE_LEVEL=$(1) SPARE_STAGE=$(3) SPARE_REACH=$(SPARE_CHECK_REACH) \
  SPARE_SIZING_SETS="$(if $(filter bank,$(1)),$(SPARE_BANK_SIZING),$(SPARE_TOP_SIZING))" $(4) \
  $(LAYPNR) -exit -no_init $(PROJECT_DIR)/flow/common/check_spares.tcl

# $(1): folder, $(2): the check's command
spare_check_in = mkdir -p $(1) && cd $(1) && ( $(2) ) > check.log 2>&1; status=$$?; \
  grep "^Check\|^Spare summary\|^Spare checks" check.log || tail -3 check.log; exit $$status

.PHONY: spare-checks spare-check-groups spare-check-groups-bank spare-check-groups-top
spare-checks:
	@status=0; for check in spare-check-groups spare-check-faults spare-map; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

spare-check-groups: spare-check-groups-bank spare-check-groups-top

spare-check-groups-bank:
	@$(call spare_check_in,$(SPARE_CHECKS_DIR)/rru_bank,$(call spare_check,bank,$(SPARE_BANK_DB),$(SPARE_DB_STAGE),\
	  SPARE_GROUPS=$(SPARE_BANK_GROUPS)))

spare-check-groups-top:
	@$(call spare_check_in,$(SPARE_CHECKS_DIR)/rru_top,$(call spare_check,top,$(SPARE_TOP_DB),$(SPARE_DB_STAGE),\
	  SPARE_GROUPS=$(SPARE_TOP_GROUPS)))

# Spare map
# Each level's groups as a table, written by the check from the final layout.
SPARE_MAP_DIR = $(BUILD_DIR)/$(SPARE_VARIANT)/map

.PHONY: spare-map
spare-map:
	@mkdir -p $(SPARE_MAP_DIR)
	@status=0; \
	( $(call spare_check_in,$(SPARE_CHECKS_DIR)/map/rru_bank,$(call spare_check,bank,$(SPARE_BANK_DB),$(SPARE_DB_STAGE),\
	  SPARE_GROUPS=$(SPARE_BANK_GROUPS) SPARE_MAP=$(SPARE_MAP_DIR)/rru_bank.rst)) ) > /dev/null || status=1; \
	( $(call spare_check_in,$(SPARE_CHECKS_DIR)/map/rru_top,$(call spare_check,top,$(SPARE_TOP_DB),$(SPARE_DB_STAGE),\
	  SPARE_GROUPS=$(SPARE_TOP_GROUPS) SPARE_MAP=$(SPARE_MAP_DIR)/rru_top.rst)) ) > /dev/null || status=1; \
	for level in rru_bank rru_top; do \
	  grep "^Spare map\|^Spare checks" $(SPARE_CHECKS_DIR)/map/$$level/check.log || tail -3 $(SPARE_CHECKS_DIR)/map/$$level/check.log; \
	done; exit $$status

# Bad inputs
# Copies of the final layouts, each made bad in one way, must fail the named check. The ring
# node's group is group 04, the fifth of the top's named places. The spare groups add 0.67 points
# to the bank's utilization (70.62% without them and 71.29% with them in the first full build), so
# the placed-design check of the spare bank must fail when they are counted. Scan shift leaves
# out only flops named as spares, so the final bank netlist with one spare flop renamed must fail
# it on chain 0.
SPARE_FAULTS = $(SPARE_CHECKS_DIR)/faults
SPARE_RING_GROUPS = 00 04
SPARE_BANK_PLACED = $(BUILD_DIR)/flow/rru_bank/results/asap7/rru_bank/$(SPARE_VARIANT)/3_place.odb

# $(1): case folder, $(2): fault and its variables, $(3): database read
spare_fault = rm -rf $(1) && mkdir -p $(1) && cd $(1) && \
  { env FAULT=$(2) FAULT_IN=$(strip $(3)) FAULT_OUT=fault.odb $(LAYPNR) -exit -no_init \
    $(PROJECT_DIR)/tests/cases/spare_fault.tcl > fault.log 2>&1 || { cat fault.log; exit 1; }; } && grep "^Fault" fault.log

# $(1): case, $(2): fault and its variables, $(3): the check that must fail, $(4): level,
# $(5): database, $(6): stage, $(7): the expected count
spare_fault_case = $(call spare_fault,$(SPARE_FAULTS)/$(1),$(2),$(5)) && \
  $(call expect_failed_check,$(SPARE_FAULTS)/$(1),$(call spare_check,$(4),fault.odb,$(6),$(7)),$(3))

spare_bank_case = $(call spare_fault_case,$(1),$(2),$(3),bank,$(SPARE_BANK_DB),$(SPARE_DB_STAGE),\
  SPARE_GROUPS=$(SPARE_BANK_GROUPS))

.PHONY: spare-check-faults
spare-check-faults: COMPACT_VARIANT = $(SPARE_VARIANT)
spare-check-faults: COMPACT_CHECK_EXCLUDE =
spare-check-faults:
	@$(call spare_bank_case,missing,missing FAULT_CELL=spare_g00_nand23,count and mix)
	@$(call spare_bank_case,extra,extra,names)
	@$(call spare_bank_case,renamed,renamed,count and mix)
	@$(call spare_bank_case,output_load,output_load,open outputs)
	@$(call spare_bank_case,untied,untied,ties)
	@$(call spare_bank_case,clock_tie,clock_tie,clock pins)
	@$(call spare_bank_case,placed,placed,FIRM and dont_touch)
	@$(call spare_bank_case,grid_hole,grid_hole,distance grid)
	@$(call spare_bank_case,queue_hole,set_hole FAULT_SET='u_queue.*',named set queue)
	@$(call spare_fault_case,ring_clock,clock_swap FAULT_GROUPS="$(SPARE_RING_GROUPS)",clock pins,top,\
	  $(SPARE_TOP_DB),$(SPARE_DB_STAGE),SPARE_GROUPS=$(SPARE_TOP_GROUPS))
	@rm -rf $(SPARE_FAULTS)/with_spares && mkdir -p $(SPARE_FAULTS)/with_spares
	@$(call expect_failed_check,$(SPARE_FAULTS)/with_spares,$(call compact_check_place,rru_bank,\
	  $(SPARE_BANK_PLACED),func),utilization)
	@mkdir -p $(SPARE_FAULTS)/scan && sed 's/\<spare_g00_dff0\>/held_g00_dff0/g' \
	  $(BUILD_DIR)/flow/rru_bank/results/asap7/rru_bank/$(SPARE_VARIANT)/6_final.v > $(SPARE_FAULTS)/scan/rru_bank.v
	@$(call flat_expect_miss,$(call scan_shift,$(SPARE_FAULTS)/scan/run,rru_bank,$(SPARE_FAULTS)/scan/rru_bank.v),\
	  $(SPARE_FAULTS)/scan/check.log,chain 0 on clk)
	@echo "The spare check failed on each bad input, the spare bank's utilization with its groups counted, and scan shift with a spare flop renamed"

# CI
# Spare groups are placed with the bank's spare settings into a copy of release 1.0's placed bank,
# which CI builds (make bank-place), and checked as placed, with three bad inputs. That bank is
# larger than the derivative's, so its count is not the release's. It must be at least 20, which
# a placement that stopped early (SPARE_GROUP_LIMIT) does not reach, and the distance grid and
# named sets are checked in full.
SPARE_CI_DIR = $(BUILD_DIR)/spare/ci
SPARE_CI_MIN_GROUPS = 20
SPARE_SETTINGS = SPARE_BEFORE_TCL SPARE_PLACES_TCL SPARE_GRID SPARE_REACH SPARE_GRID_CLOCK SPARE_TIE_FANOUT \
  SPARE_PIN_CLEARANCE SPARE_ROW_SPAN SPARE_SIZING_SETS SPARE_SIZING_GROUPS SPARE_SIZING_REACH

spare_ci_case = $(call spare_fault_case,$(1),$(2),$(3),bank,$(SPARE_CI_DIR)/placed.odb,placed,\
  SPARE_MIN_GROUPS=$(SPARE_CI_MIN_GROUPS))

.PHONY: spare-ci
spare-ci: SPARE_FAULTS = $(SPARE_CI_DIR)/faults
spare-ci:
	@rm -rf $(SPARE_CI_DIR) && mkdir -p $(SPARE_CI_DIR)
	@$(MAKE) --no-print-directory -s -f $(PROJECT_DIR)/flow/rru_bank/spare.mk -f $(PROJECT_DIR)/flow/common/stages.mk \
	  $(addprefix flow-variable-,$(SPARE_SETTINGS)) > $(SPARE_CI_DIR)/settings.env
	@printf 'read_db %s\nsource %s\nwrite_db %s\n' $(call flow_results,rru_bank)/3_3_place_gp.odb \
	  $(PROJECT_DIR)/flow/common/spare_place.tcl $(SPARE_CI_DIR)/placed.odb > $(SPARE_CI_DIR)/place.tcl
	@cd $(SPARE_CI_DIR) && . ./settings.env && $(LAYPNR) -exit -no_init place.tcl > place.log 2>&1 || \
	  { tail -5 place.log; exit 1; }
	@grep "^Spare grid\|^Spare groups" $(SPARE_CI_DIR)/place.log
	@$(call spare_check_in,$(SPARE_CI_DIR)/check,$(call spare_check,bank,$(SPARE_CI_DIR)/placed.odb,placed,\
	  SPARE_MIN_GROUPS=$(SPARE_CI_MIN_GROUPS)))
	@$(call spare_ci_case,missing,missing FAULT_CELL=spare_g00_nand23,count and mix)
	@$(call spare_ci_case,untied,untied,ties)
	@$(call spare_ci_case,grid_hole,grid_hole,distance grid)
	@echo "The spare check failed on each bad input"

# Clock arrival at the spare flops
# A report, not a check: laypnr times each level's final layout at SS and FF with its views'
# extraction, with the spare gates' enables moved off their ties in the session only, and prints
# the spare flops' clock arrival beside the registers' of the same clock.
SPARE_CLOCK_DIR = $(SPARE_CHECKS_DIR)/clock
SPARE_BANK_SDC = $(PROJECT_DIR)/constraints/rru_bank_$(if $(filter spare,$(SPARE_VARIANT)),compact,$(SPARE_VARIANT)).sdc

.PHONY: spare-clock-report
spare-clock-report:
	@mkdir -p $(SPARE_CLOCK_DIR)
	@status=0; for level in rru_bank rru_top; do for corner in SS FF; do \
	  . $(BUILD_DIR)/$(SPARE_VARIANT)/synth/$$level/flow.env; \
	  sdc=$(SPARE_BANK_SDC); [ $$level = rru_bank ] || sdc=$(PROJECT_DIR)/constraints/rru_top.func.sdc; \
	  libs=$$SLOW_LIB_FILES; [ $$corner = SS ] || libs=$$FAST_LIB_FILES; \
	  CORNER_LIB_FILES="$$libs" CHECK_DB=$(BUILD_DIR)/flow/$$level/results/asap7/$$level/$(SPARE_VARIANT)/6_final.odb \
	    CHECK_SDC=$$sdc CHECK_SPEF=$(VIEWS_DIR)/$${level}_$(SPARE_VARIANT)/$${level}_$$corner.spef CHECK_CORNER=$$corner \
	    $(LAYPNR) -exit -no_init $(PROJECT_DIR)/flow/common/spare_clock_arrival.tcl \
	    > $(SPARE_CLOCK_DIR)/$${level}_$$corner.log 2>&1 || status=1; \
	  echo "$$level: $$(grep '^Clock' $(SPARE_CLOCK_DIR)/$${level}_$$corner.log || tail -2 $(SPARE_CLOCK_DIR)/$${level}_$$corner.log)"; \
	done; done; exit $$status
