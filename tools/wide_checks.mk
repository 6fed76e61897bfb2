# The wide-bucket derivative's own checks (release 1.5, flow variant wide), on its bank as
# tools/compact.mk leaves it with COMPACT_VARIANT=wide: laypnr runs the placed-design and floorplan
# checks in release 1.4's outline (CHECK_OUTLINE=wide), the macros' derate through the bank's
# constraints, and the clock insertion at the port registers against release 1.4's bank. The
# release's other checks of the derivative are the compact targets with COMPACT_VARIANT=wide.
# Include after tools/compact_checks.mk and tools/spare_checks.mk.
#
# Nothing here builds a level, so a check never starts the flow. A file that is missing fails its
# check.

WIDE_CHECKS_DIR = $(CHECKS_DIR)/wide
WIDE_THREADS ?= 4
WIDE_BANK_RESULTS = $(BUILD_DIR)/flow/rru_bank/results/asap7/rru_bank/wide
WIDE_BANK_ENV = $(BUILD_DIR)/wide/synth/rru_bank/flow.env
WIDE_BANK_SDC = $(PROJECT_DIR)/constraints/rru_bank_wide.sdc
WIDE_BANK_VIEWS = $(VIEWS_DIR)/rru_bank_wide
WIDE_SETTINGS = $(PROJECT_DIR)/flow/rru_bank/wide.mk
WIDE_EXCLUDE = spare_g*

# Release 1.4's bank, which the derivative's clock insertion is held to
WIDE_REFERENCE_RESULTS = $(BUILD_DIR)/flow/rru_bank/results/asap7/rru_bank/spare
WIDE_REFERENCE_ENV = $(BUILD_DIR)/spare/synth/rru_bank/flow.env
WIDE_REFERENCE_SDC = $(PROJECT_DIR)/constraints/rru_bank_compact.sdc
WIDE_REFERENCE_VIEWS = $(VIEWS_DIR)/rru_bank_spare

# The derivative's bank reads its own constraints, which take release 1.4's budget file, in the
# compact targets' budget derivation and readback too.
ifeq ($(COMPACT_VARIANT),wide)
COMPACT_BANK_SDC = $(WIDE_BANK_SDC)
endif

WIDE_COMPACT_CHECKS = compact-scan-final compact-scan-top-final compact-xprop-netlist compact-check-channels \
  compact-check-hold-cells compact-check-slvt compact-check-views-bank compact-bank-liberty compact-flat-timing \
  compact-tap-report compact-port-budgets wide-flat-faults
WIDE_OWN_CHECKS = wide-check-place wide-check-views-top wide-check-derate-final wide-check-insertion-cts \
  wide-check-insertion-final wide-insertion-faults wide-insertion-table

.PHONY: wide-checks
wide-checks:
	status=0; \
	for check in $(WIDE_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	for check in $(WIDE_COMPACT_CHECKS); do $(MAKE) --no-print-directory COMPACT_VARIANT=wide $$check || status=1; done; \
	exit $$status

# The checks of a placed bank, for CI: the placed design, the floorplan, the macros' derate and
# the port-register set, each also on its bad inputs
WIDE_PLACE_CHECKS = wide-check-place-bank wide-floorplan-check wide-place-faults wide-check-derate-placed \
  wide-check-port-registers

.PHONY: wide-check-place
wide-check-place:
	@status=0; for check in $(WIDE_PLACE_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Placed-design checks
# The derivative keeps release 1.4's outline, pins and grid, so its settings give the outline as
# DIE_AREA and CORE_AREA and its pins are release 1.4's routed DEF's (CHECK_OUTLINE=wide). The
# bank is held to at most 72.0% without its spare groups, shown beside release 1.4's 70.62%, and
# the rows at the SRAM's pin edge are reported.
# $(1): database, $(2): mode, $(3): settings (wide.mk unless given)
wide_check_place = . $(WIDE_BANK_ENV) && CHECK_OUTLINE=wide CHECK_EXCLUDE='$(WIDE_EXCLUDE)' \
  CHECK_FLOW_CONFIG=$(or $(strip $(3)),$(WIDE_SETTINGS)) SIGNOFF_MODE=$(2) SDC_FILE=$(WIDE_BANK_SDC) \
  CHECK_DB=$(strip $(1)) $(LAYPNR) -threads $(WIDE_THREADS) -exit $(PROJECT_DIR)/flow/common/check_place.tcl

# $(1): database, $(2): settings (wide.mk unless given)
wide_check_floorplan = CHECK_OUTLINE=wide CHECK_EXCLUDE='$(WIDE_EXCLUDE)' CHECK_DB=$(strip $(1)) \
  FLOW_CONFIG=$(or $(strip $(2)),$(WIDE_SETTINGS)) $(LAYPNR) -threads $(WIDE_THREADS) -exit \
  $(PROJECT_DIR)/scripts/check_floorplan.tcl

.PHONY: wide-check-place-bank wide-floorplan-check
wide-check-place-bank:
	@mkdir -p $(WIDE_CHECKS_DIR)/place
	@cd $(WIDE_CHECKS_DIR)/place && status=0; \
	for mode in func shift; do \
	  ( $(call wide_check_place,$(WIDE_BANK_RESULTS)/3_place.odb,$$mode) ) > check_place_$$mode.log 2>&1 || status=1; \
	  echo "rru_bank in $$mode:"; grep "^Check\|^Row density" check_place_$$mode.log || tail -3 check_place_$$mode.log; \
	done; \
	[ $$status -eq 0 ] || { echo "Placed design checks of the derivative's bank failed"; exit 1; }

wide-floorplan-check:
	@mkdir -p $(WIDE_CHECKS_DIR)/place
	@cd $(WIDE_CHECKS_DIR)/place && \
	  ( $(call wide_check_floorplan,$(WIDE_BANK_RESULTS)/3_3_place_gp.odb) ) > check_floorplan.log 2>&1; status=$$?; \
	  grep "^ok\|^MISS\|^Floorplan" check_floorplan.log || tail -3 check_floorplan.log; exit $$status

# Placed-design and floorplan checks on bad inputs
# The derivative's databases with buffers added up to 73% of the core (72.3% without the spare
# groups), with the die grown by 1.08 um at the east edge, with chain_in_valid moved across the die,
# and with the count regfile moved 3 um west into the SRAM's channel, and a copy of its settings
# with a die of 97.2 um. Each check must fail on the named miss.
WIDE_PLACE_FAULTS = $(WIDE_CHECKS_DIR)/faults/place

# $(1): case folder, $(2): fault and its variables, $(3): database read
wide_place_fault = rm -rf $(1) && mkdir -p $(1) && cd $(1) && \
  { env FAULT=$(2) FAULT_IN=$(strip $(3)) FAULT_OUT=fault.odb $(LAYPNR) -exit $(PROJECT_DIR)/tests/cases/place_fault.tcl \
    > fault.log 2>&1 || { cat fault.log; exit 1; }; } && grep "^Fault" fault.log

# $(1): case folder. The copy includes the settings before it from the project's folder.
wide_settings_fault = rm -rf $(1) && mkdir -p $(1) && \
  sed -e 's|$$(dir $$(lastword $$(MAKEFILE_LIST)))|$(PROJECT_DIR)/flow/rru_bank/|' \
    -e 's|^export DIE_AREA = .*|export DIE_AREA = 0 0 97.200 97.200|' $(WIDE_SETTINGS) > $(1)/settings.mk && \
  ! cmp -s $(WIDE_SETTINGS) $(1)/settings.mk

.PHONY: wide-place-faults
wide-place-faults:
	@$(call wide_place_fault,$(WIDE_PLACE_FAULTS)/bank_crowd,crowd FAULT_UTILIZATION=73,$(WIDE_BANK_RESULTS)/3_place.odb)
	@$(call expect_failed_check,$(WIDE_PLACE_FAULTS)/bank_crowd,$(call wide_check_place,fault.odb,func),utilization)
	@$(call wide_place_fault,$(WIDE_PLACE_FAULTS)/bank_die,die FAULT_GROW=1.08,$(WIDE_BANK_RESULTS)/3_place.odb)
	@$(call expect_failed_check,$(WIDE_PLACE_FAULTS)/bank_die,$(call wide_check_place,fault.odb,func),outline)
	@$(call wide_place_fault,$(WIDE_PLACE_FAULTS)/bank_pin,pin_edge FAULT_PIN=chain_in_valid,$(WIDE_BANK_RESULTS)/3_place.odb)
	@$(call expect_failed_check,$(WIDE_PLACE_FAULTS)/bank_pin,$(call wide_check_place,fault.odb,func),pin sides)
	@$(call wide_settings_fault,$(WIDE_PLACE_FAULTS)/bank_settings)
	@$(call expect_failed_check,$(WIDE_PLACE_FAULTS)/bank_settings,$(call wide_check_place,\
	  $(WIDE_BANK_RESULTS)/3_place.odb,func,$(WIDE_PLACE_FAULTS)/bank_settings/settings.mk),flow outline setting)
	@$(call wide_place_fault,$(WIDE_PLACE_FAULTS)/floorplan_crowd,crowd FAULT_UTILIZATION=73,$(WIDE_BANK_RESULTS)/3_3_place_gp.odb)
	@$(call flat_expect_miss,cd $(WIDE_PLACE_FAULTS)/floorplan_crowd && $(call wide_check_floorplan,fault.odb),\
	  $(WIDE_PLACE_FAULTS)/floorplan_crowd/check.log,utilization)
	@$(call wide_place_fault,$(WIDE_PLACE_FAULTS)/floorplan_die,die FAULT_GROW=1.08,$(WIDE_BANK_RESULTS)/3_3_place_gp.odb)
	@$(call flat_expect_miss,cd $(WIDE_PLACE_FAULTS)/floorplan_die && $(call wide_check_floorplan,fault.odb),\
	  $(WIDE_PLACE_FAULTS)/floorplan_die/check.log,outline: die)
	@$(call wide_place_fault,$(WIDE_PLACE_FAULTS)/floorplan_channel,macro_move FAULT_MASTER=fakeregfile_64x64 FAULT_MOVE=-3,\
	  $(WIDE_BANK_RESULTS)/3_3_place_gp.odb)
	@$(call flat_expect_miss,cd $(WIDE_PLACE_FAULTS)/floorplan_channel && $(call wide_check_floorplan,fault.odb),\
	  $(WIDE_PLACE_FAULTS)/floorplan_channel/check.log,channel shares)
	@$(call wide_settings_fault,$(WIDE_PLACE_FAULTS)/floorplan_settings)
	@$(call flat_expect_miss,cd $(WIDE_PLACE_FAULTS)/floorplan_settings && $(call wide_check_floorplan,\
	  $(WIDE_BANK_RESULTS)/3_3_place_gp.odb,$(WIDE_PLACE_FAULTS)/floorplan_settings/settings.mk),\
	  $(WIDE_PLACE_FAULTS)/floorplan_settings/check.log,flow outline setting)
	@echo "The derivative's placed-design and floorplan checks failed on each bad input"

# Macro derate
# Every block instance of the bank must be timed through its constraints with its clock-to-output
# arcs at 1.10 late and 0.90 early and its setup and hold checks at 1.10 of the library's figures,
# in both modes, on the placed bank and on the final bank with its extraction. The compact
# derivative's constraints, which derate the bucket SRAM by its old name and leave the checks as
# the library gives them, must leave the SRAM underated.
WIDE_DERATE_DIR = $(WIDE_CHECKS_DIR)/derate

# $(1): database, $(2): constraints, $(3): mode, $(4): other variables
wide_derate = . $(WIDE_BANK_ENV) && DERATE_DB=$(strip $(1)) DERATE_SDC=$(strip $(2)) DERATE_MODE=$(3) \
  DERATE_LIBS="$$LIB_FILES" $(4) $(LAYPNR) -threads $(WIDE_THREADS) -exit $(PROJECT_DIR)/scripts/check_derate.tcl

# $(1): stage name, $(2): database, $(3): other variables
define wide_derate_stage
@mkdir -p $(WIDE_DERATE_DIR)
@cd $(WIDE_DERATE_DIR) && status=0; \
for mode in func shift; do \
  ( $(call wide_derate,$(2),$(WIDE_BANK_SDC),$$mode,$(3)) ) > $(1)_$$mode.log 2>&1 || status=1; \
  echo "$(1) bank in $$mode:"; grep "^Check\|^Derate" $(1)_$$mode.log || tail -3 $(1)_$$mode.log; \
done; \
[ $$status -eq 0 ] || { echo "Macro derate checks of the derivative's $(1) bank failed"; exit 1; }
endef

.PHONY: wide-check-derate wide-check-derate-placed wide-check-derate-final
wide-check-derate: wide-check-derate-placed wide-check-derate-final

wide-check-derate-placed:
	$(call wide_derate_stage,placed,$(WIDE_BANK_RESULTS)/3_place.odb)
	@rm -rf $(WIDE_DERATE_DIR)/faults/compact && mkdir -p $(WIDE_DERATE_DIR)/faults/compact
	@$(call expect_failed_check,$(WIDE_DERATE_DIR)/faults/compact,$(call wide_derate,$(WIDE_BANK_RESULTS)/3_place.odb,\
	  $(PROJECT_DIR)/constraints/rru_bank_compact.sdc,func,DERATE_CHECK=1.00),derate of u_ram.u_macro (fakeram7_256x256))

wide-check-derate-final:
	$(call wide_derate_stage,final,$(WIDE_BANK_RESULTS)/6_final.odb,DERATE_SPEF=$(WIDE_BANK_RESULTS)/6_final.spef)

# Clock insertion at the port registers
# The top's trees were balanced against release 1.4's bank, so the mean arrival of each clock at
# the derivative's port registers must stay within 20 ps of release 1.4's at SS and at FF, after
# the tree (placement estimates) and on the final bank (the views' extraction). On the placed
# banks the clocks are ideal, and the port registers must be the same set as release 1.4's. Each
# session writes its table, and the derivative's sessions read release 1.4's.
WIDE_INSERTION_DIR = $(WIDE_CHECKS_DIR)/insertion
WIDE_INSERTION_LIMIT = 20
WIDE_INSERTION_CLOCKS = clk ring_clk

# $(1): table and log name, $(2): flow variables, $(3): database, $(4): constraints, $(5): corner,
# $(6): parasitics (ideal, placement or a SPEF), $(7): other variables
wide_insertion = . $(2) && libs=$$SLOW_LIB_FILES && { [ $(5) = SS ] || libs=$$FAST_LIB_FILES; } && \
  env LAYER_PARASITICS_FILE=$(PROJECT_DIR)/flow/common/parasitics.tcl INSERTION_DB=$(strip $(3)) \
  INSERTION_SDC=$(strip $(4)) INSERTION_LIBS="$$libs" INSERTION_CORNER=$(5) INSERTION_PARASITICS=$(strip $(6)) \
  INSERTION_OUT=$(1).tsv INSERTION_LIMIT=$(WIDE_INSERTION_LIMIT) INSERTION_CLOCKS="$(WIDE_INSERTION_CLOCKS)" $(7) \
  $(LAYPNR) -threads 2 -exit $(PROJECT_DIR)/scripts/check_insertion.tcl

# $(1): stage name, $(2): database name, $(3): parasitics (ideal, placement or views, the views'
# extraction of each bank at the corner). Both corners run side by side, release 1.4's sessions
# first.
wide_insertion_parasitics = $(if $(filter views,$(1)),$(2)/rru_bank_$$corner.spef,$(1))

define wide_insertion_stage
@mkdir -p $(WIDE_INSERTION_DIR)
@cd $(WIDE_INSERTION_DIR) && status=0; \
for corner in SS FF; do \
  ( $(call wide_insertion,reference_$(1)_$$corner,$(WIDE_REFERENCE_ENV),$(WIDE_REFERENCE_RESULTS)/$(2),\
    $(WIDE_REFERENCE_SDC),$$corner,$(call wide_insertion_parasitics,$(3),$(WIDE_REFERENCE_VIEWS))) ) \
    > reference_$(1)_$$corner.log 2>&1 & \
done; \
for job in $$(jobs -p); do wait $$job || status=1; done; \
for corner in SS FF; do \
  ( $(call wide_insertion,$(1)_$$corner,$(WIDE_BANK_ENV),$(WIDE_BANK_RESULTS)/$(2),$(WIDE_BANK_SDC),$$corner,\
    $(call wide_insertion_parasitics,$(3),$(WIDE_BANK_VIEWS)),INSERTION_REFERENCE=reference_$(1)_$$corner.tsv) ) \
    > $(1)_$$corner.log 2>&1 & \
done; \
for job in $$(jobs -p); do wait $$job || status=1; done; \
for corner in SS FF; do \
  echo "Release 1.4's $(1) bank at $$corner:"; grep "^Insertion:\|^Check" reference_$(1)_$$corner.log || \
    tail -3 reference_$(1)_$$corner.log; \
  echo "The derivative's $(1) bank at $$corner:"; grep "^Insertion:\|^Check" $(1)_$$corner.log || tail -3 $(1)_$$corner.log; \
done; \
[ $$status -eq 0 ] || { echo "Port-register insertion checks of the derivative's $(1) bank failed"; exit 1; }
endef

.PHONY: wide-check-insertion wide-check-port-registers wide-check-insertion-cts wide-check-insertion-final \
  wide-insertion-faults
wide-check-insertion:
	@status=0; for check in wide-check-port-registers wide-check-insertion-cts wide-check-insertion-final \
	  wide-insertion-faults wide-insertion-table; do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# The set of port registers on the placed banks, and a copy of release 1.4's table with one of
# them renamed, which must fail
wide-check-port-registers:
	$(call wide_insertion_stage,placed,3_place.odb,ideal)
	@rm -rf $(WIDE_INSERTION_DIR)/faults/set && mkdir -p $(WIDE_INSERTION_DIR)/faults/set
	@awk -F '\t' -v OFS='\t' '$$1 == "register" && $$2 == "clk" && !done { $$3 = $$3 "_renamed"; done = 1 } 1' \
	  $(WIDE_INSERTION_DIR)/reference_placed_SS.tsv > $(WIDE_INSERTION_DIR)/faults/set/reference.tsv
	@$(call expect_failed_check,$(WIDE_INSERTION_DIR)/faults/set,$(call wide_insertion,derivative,$(WIDE_BANK_ENV),\
	  $(WIDE_BANK_RESULTS)/3_place.odb,$(WIDE_BANK_SDC),SS,ideal,INSERTION_REFERENCE=reference.tsv),port registers on clk)

wide-check-insertion-cts:
	$(call wide_insertion_stage,cts,4_cts.odb,placement)

wide-check-insertion-final:
	$(call wide_insertion_stage,final,6_final.odb,views)

# Bad inputs: a limit of 0 ps on the final bank, and the bank after its tree with a hold buffer
# put in front of the clock pins of its clk port registers, which moves their mean by about
# 120 ps at SS. Both read the tables that the sessions above left.
wide_clk_miss = port-register insertion of clk at SS

wide-insertion-faults:
	@rm -rf $(WIDE_INSERTION_DIR)/faults/limit && mkdir -p $(WIDE_INSERTION_DIR)/faults/limit
	@$(call expect_failed_check,$(WIDE_INSERTION_DIR)/faults/limit,$(call wide_insertion,derivative,$(WIDE_BANK_ENV),\
	  $(WIDE_BANK_RESULTS)/6_final.odb,$(WIDE_BANK_SDC),SS,$(WIDE_BANK_VIEWS)/rru_bank_SS.spef,\
	  INSERTION_REFERENCE=$(WIDE_INSERTION_DIR)/reference_final_SS.tsv INSERTION_LIMIT=0),$(wide_clk_miss))
	@rm -rf $(WIDE_INSERTION_DIR)/faults/buffer && mkdir -p $(WIDE_INSERTION_DIR)/faults/buffer
	@cd $(WIDE_INSERTION_DIR)/faults/buffer && FAULT_IN=$(WIDE_BANK_RESULTS)/4_cts.odb \
	  FAULT_REGISTERS=$(WIDE_INSERTION_DIR)/cts_SS.tsv FAULT_CLOCK=clk FAULT_OUT=fault.odb \
	  $(LAYPNR) -exit $(PROJECT_DIR)/tests/cases/insertion_fault.tcl > fault.log 2>&1 || { cat fault.log; exit 1; }; \
	  grep "^Fault" fault.log
	@$(call expect_failed_check,$(WIDE_INSERTION_DIR)/faults/buffer,$(call wide_insertion,derivative,$(WIDE_BANK_ENV),\
	  fault.odb,$(WIDE_BANK_SDC),SS,placement,INSERTION_REFERENCE=$(WIDE_INSERTION_DIR)/reference_cts_SS.tsv),$(wide_clk_miss))
	@echo "The insertion check failed on a renamed port register, a limit of 0 ps and a buffered clock"

# The mean insertions of both banks, as a table for the run records, from the tables above
.PHONY: wide-insertion-table
wide-insertion-table:
	@cd $(WIDE_INSERTION_DIR) && printf '%-6s %-9s %-7s %14s %14s %10s\n' stage clock corner "release 1.4" derivative apart && \
	for stage in cts final; do for clock in $(WIDE_INSERTION_CLOCKS); do for corner in SS FF; do \
	  awk -F '\t' -v stage=$$stage -v clock=$$clock -v corner=$$corner \
	    'FNR == 1 { file++ } $$1 == "mean" && $$2 == clock { value[file] = $$4 } \
	     END { if (!(1 in value) || !(2 in value)) exit 1; \
	       printf "%-6s %-9s %-7s %11.1f ps %11.1f ps %+7.1f ps\n", stage, clock, corner, value[1], value[2], value[2] - value[1] }' \
	    reference_$${stage}_$$corner.tsv $${stage}_$$corner.tsv || { echo "no table for $$stage at $$corner"; exit 1; }; \
	done; done; done

# Views of the kept top
# The top is release 1.4's layout, which was not laid out with the derivative's bank views, so the
# compact target's sum of the views that the top was laid out with does not apply (the kept-top
# check holds the bank's abstract to release 1.4's). The release's recipe runs on the top's
# results and views with the derivative's bank view at TT.
.PHONY: wide-check-views-top
wide-check-views-top: private synth_dir = $(BUILD_DIR)/wide/synth/$(1)
wide-check-views-top: private corner_libs = case $$corner in \
  SS) libs="$$SLOW_LIB_FILES";; \
  FF) libs="$$FAST_LIB_FILES";; \
  TT) libs="$$TC_NLDM_LIB_FILES $(WIDE_BANK_VIEWS)/rru_bank_TT.lib";; \
  esac
wide-check-views-top:
	@$(call check_level_views,rru_top,$(BUILD_DIR)/flow/rru_top/results/asap7/rru_top/wide,$(VIEWS_DIR)/rru_top_wide)

# Bad budgets for the derivative's flat timing
# The compact targets' cover fault sets the lookup budget to 300 ps, under which the derivative's
# largest lookup outside delay can stay (269.4 ps on its second layout), so here it is 200 ps. The
# chain_in budget at release 1.0's 540 ps must fail its floor as before. Run with
# COMPACT_VARIANT=wide, after compact-flat-timing.
WIDE_FLAT_FAULTS = $(COMPACT_FLAT_DIR)/faults/wide

.PHONY: wide-flat-faults
wide-flat-faults:
	@$(compact_flat_sessions)
	@rm -rf $(WIDE_FLAT_FAULTS) && mkdir -p $(WIDE_FLAT_FAULTS)
	@sed 's/^dict set port_budgets func lookup {[0-9]*/dict set port_budgets func lookup {200/' $(COMPACT_BANK_BUDGETS) \
	  > $(WIDE_FLAT_FAULTS)/lookup.sdc
	@$(call flat_expect_miss,$(compact_port_budgets) cover $(COMPACT_FLAT_DIR) $(COMPACT_BANK_SDC) \
	  $(WIDE_FLAT_FAULTS)/lookup.sdc,$(WIDE_FLAT_FAULTS)/lookup.log,func lookup: outside delay .* exceeds -max 200 ps)
	@sed 's/^dict set port_budgets func chain_in {[0-9]*/dict set port_budgets func chain_in {540/' $(COMPACT_BANK_BUDGETS) \
	  > $(WIDE_FLAT_FAULTS)/chain_floor.sdc
	@$(call flat_expect_miss,$(compact_port_budgets) cover $(COMPACT_FLAT_DIR) $(COMPACT_BANK_SDC) \
	  $(WIDE_FLAT_FAULTS)/chain_floor.sdc,$(WIDE_FLAT_FAULTS)/chain_floor.log,func chain_in: -max 540 ps is below its floor of 701 ps)
	@echo "Budget cover failed on each bad budget of the derivative"

# Trial route of the placed bank
# Global and detailed routing (laypnr) of the bank as placed, before the clock tree, read at the
# SRAM's pin edge (flow/rru_bank/route_placed.tcl): overflow and router violations in all, in the
# SRAM's channel and in the 12 um strip along the pin edge above the regfiles. A figure for the run
# records, not a check; the flow's own route of the finished bank is unchanged by it.
WIDE_ROUTE_THREADS ?= 8
# The strip of the placed-design check's row density (flow/common/check_place.tcl)
WIDE_ROUTE_STRIP = 12
.PHONY: wide-route-placed
wide-route-placed:
	rm -rf $(WIDE_CHECKS_DIR)/route_placed && mkdir -p $(WIDE_CHECKS_DIR)/route_placed
	. $(WIDE_BANK_ENV) && TRIAL_DB=$(WIDE_BANK_RESULTS)/3_place.odb TRIAL_DIR=$(WIDE_CHECKS_DIR)/route_placed \
	  TRIAL_STRIP=$(WIDE_ROUTE_STRIP) \
	  $(LAYPNR) -threads $(WIDE_ROUTE_THREADS) -exit $(PROJECT_DIR)/flow/rru_bank/route_placed.tcl \
	  > $(WIDE_CHECKS_DIR)/route_placed/route_placed.log 2>&1 || { tail -20 $(WIDE_CHECKS_DIR)/route_placed/route_placed.log; exit 1; }
	grep "GRT-9010\|GRT-9011" $(WIDE_CHECKS_DIR)/route_placed/route_placed.log
	cat $(WIDE_CHECKS_DIR)/route_placed/route_placed.txt
