# Kilwinning-RRU build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := test
SIGNOFF ?= signoff
SIGNOFF_OUT := build/signoff-ci

include tools/flow.mk
include tools/top.mk
include tools/views.mk
include tools/eco.mk
include scripts/checks.mk
include scripts/flat.mk
include scripts/gatesim.mk
include scripts/mutant_cases.mk
include scripts/window.mk
include tools/eco_top.mk
include tools/grade.mk
include tools/grade_checks.mk
include tools/grade_power.mk
include tools/compact.mk
include tools/compact_checks.mk
include tools/spare_checks.mk
include tools/wide.mk
include tools/wide_checks.mk
include tools/eco2.mk
include scripts/eco2.mk
include tools/eco3.mk
include scripts/eco3.mk
include scripts/eco4.mk
include tools/eco4.mk
include scripts/kept_top.mk
include scripts/row.mk
include scripts/path_classes.mk
-include model/model.mk
-include tb/bench.mk

# Function checks by the sign-off command
# The bank is tested where it stands, by the top's bench. Coverage and mutants run once, at the
# top, whose RTL holds every bank module. The ECO bank's bench and mutants on the patched tree run
# beside them.
.PHONY: function function-top function-bank function-eco function-eco-signoff function-grade function-compact \
  function-spare function-wide function-wide-signoff function-eco2 function-eco2-signoff function-eco3 \
  function-eco3-signoff function-plan-signoff function-eco4 function-eco4-signoff function-plan4-signoff
function: eco-tree wide-tree eco2-tree eco3-tree plan-tree eco4-tree eco4-plan-tree
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(MAKE) --no-print-directory -o eco-tree function-eco-signoff > $(SIGNOFF_OUT)/function-eco.log 2>&1 & eco=$$!; \
	{ $(MAKE) --no-print-directory -o wide-tree function-wide-signoff > $(SIGNOFF_OUT)/function-wide.log 2>&1; \
	  wide=$$?; $(MAKE) --no-print-directory -o eco-tree -o wide-tree -o eco2-tree -o eco3-tree -o plan-tree \
	  function-plan-signoff > $(SIGNOFF_OUT)/function-plan.log 2>&1 || wide=1; \
	  $(MAKE) --no-print-directory -o eco-tree -o wide-tree -o eco2-tree -o eco3-tree -o plan-tree -o eco4-tree \
	  -o eco4-plan-tree function-plan4-signoff > $(SIGNOFF_OUT)/function-plan4.log 2>&1 && exit $$wide; } & wide=$$!; \
	{ $(MAKE) --no-print-directory -o wide-tree -o eco2-tree function-eco2-signoff > $(SIGNOFF_OUT)/function-eco2.log 2>&1; \
	  eco2=$$?; $(MAKE) --no-print-directory -o wide-tree -o eco2-tree -o eco3-tree function-eco3-signoff \
	  > $(SIGNOFF_OUT)/function-eco3.log 2>&1 || eco2=1; \
	  $(MAKE) --no-print-directory -o wide-tree -o eco2-tree -o eco3-tree -o eco4-tree function-eco4-signoff \
	  > $(SIGNOFF_OUT)/function-eco4.log 2>&1 && exit $$eco2; } & eco2=$$!; \
	$(MAKE) --no-print-directory -o eco-tree -o wide-tree -o eco2-tree -o eco3-tree -o plan-tree -o eco4-tree \
	  -o eco4-plan-tree function-top function-bank function-eco function-grade function-compact function-spare \
	  function-wide function-eco2 function-eco3 function-eco4 || status=1; \
	wait $$eco || status=1; wait $$wide || status=1; wait $$eco2 || status=1; \
	cat $(SIGNOFF_OUT)/function-eco.log $(SIGNOFF_OUT)/function-wide.log $(SIGNOFF_OUT)/function-plan.log \
	  $(SIGNOFF_OUT)/function-plan4.log $(SIGNOFF_OUT)/function-eco2.log $(SIGNOFF_OUT)/function-eco3.log \
	  $(SIGNOFF_OUT)/function-eco4.log; exit $$status
function-top:
	$(SIGNOFF) run signoff/rru_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/rru_top
function-bank:
	$(SIGNOFF) run signoff/rru_bank.toml --only lock,design,bench --out $(SIGNOFF_OUT)/rru_bank

# Release 1.1's ECO: the patched tree's bench and mutants in the ECO bank's configuration, beside
# the top's, and the patched bench on bad RTL (release 1.0's, and a wrong occupancy rule)
function-eco: eco-tree eco-bench-released eco-bench-fault
function-eco-signoff: eco-tree
	$(SIGNOFF) run signoff/rru_bank_eco1.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/rru_bank_eco1

# The 1 GHz grade runs release 1.1's RTL and bench, which the ECO's runs above test; its own
# configurations are checked against the sources here.
function-grade: eco-tree
	$(SIGNOFF) run signoff/rru_bank_1ghz.toml --only lock,design --out $(SIGNOFF_OUT)/rru_bank_1ghz
	$(SIGNOFF) run signoff/rru_top_1ghz.toml --only lock,design --out $(SIGNOFF_OUT)/rru_top_1ghz

# The compact derivative runs the same RTL and bench again; its configurations are checked against
# the sources here.
function-compact: eco-tree
	$(SIGNOFF) run signoff/rru_bank_compact.toml --only lock,design --out $(SIGNOFF_OUT)/rru_bank_compact
	$(SIGNOFF) run signoff/rru_top_compact.toml --only lock,design --out $(SIGNOFF_OUT)/rru_top_compact

# So does the spare-cell release.
function-spare: eco-tree
	$(SIGNOFF) run signoff/rru_bank_spare.toml --only lock,design --out $(SIGNOFF_OUT)/rru_bank_spare
	$(SIGNOFF) run signoff/rru_top_spare.toml --only lock,design --out $(SIGNOFF_OUT)/rru_top_spare

# The wide-bucket derivative (release 1.5): its bank's bench, coverage and mutants on the
# derivative's tree, beside the others, and its top's configuration checked against the sources
function-wide-signoff: wide-tree
	$(SIGNOFF) run signoff/rru_bank_wide.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/rru_bank_wide
function-wide: wide-tree
	$(SIGNOFF) run signoff/rru_top_wide.toml --only lock,design --out $(SIGNOFF_OUT)/rru_top_wide

# Release 1.6: the bench, coverage and mutants on the mended tree in the bank's configuration, which
# runs the top's RTL, beside the others, and the top's configuration checked against the sources
function-eco2-signoff: eco2-tree
	$(SIGNOFF) run signoff/rru_bank_eco2.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/rru_bank_eco2
function-eco2: eco2-tree
	$(SIGNOFF) run signoff/rru_top_eco2.toml --only lock,design --out $(SIGNOFF_OUT)/rru_top_eco2

# Releases 1.7 and 1.8: the bench, coverage and mutants on each mended tree in its bank's
# configuration, which runs the top's RTL, beside the others, and both tops' configurations checked
# against the sources
function-eco3-signoff: eco3-tree
	$(SIGNOFF) run signoff/rru_bank_eco3.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/rru_bank_eco3
function-plan-signoff: plan-tree
	$(SIGNOFF) run signoff/rru_bank_plan.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/rru_bank_plan
function-eco3: eco3-tree plan-tree
	$(SIGNOFF) run signoff/rru_top_eco3.toml --only lock,design --out $(SIGNOFF_OUT)/rru_top_eco3
	$(SIGNOFF) run signoff/rru_top_plan.toml --only lock,design --out $(SIGNOFF_OUT)/rru_top_plan

# Releases 1.9 and 1.10: the same runs on the trees with the slot request mend
function-eco4-signoff: eco4-tree
	$(SIGNOFF) run signoff/rru_bank_eco4.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/rru_bank_eco4
function-plan4-signoff: eco4-plan-tree
	$(SIGNOFF) run signoff/rru_bank_plan4.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/rru_bank_plan4
function-eco4: eco4-tree eco4-plan-tree
	$(SIGNOFF) run signoff/rru_top_eco4.toml --only lock,design --out $(SIGNOFF_OUT)/rru_top_eco4
	$(SIGNOFF) run signoff/rru_top_plan4.toml --only lock,design --out $(SIGNOFF_OUT)/rru_top_plan4

# Early constraint checks
# The bank on its placed DEF, the top on its synthesized netlist with the bank's views.
.PHONY: early early-bank early-top
early: early-bank early-top
early-bank: bank-place
	$(SIGNOFF) run signoff/rru_bank.toml --early $(call flow_results,rru_bank)/3_place.def \
	  --out $(SIGNOFF_OUT)/rru_bank.early
early-top: top-synth bank-views
	$(SIGNOFF) run signoff/rru_top.toml --early build/synth/rru_top/synth.v --out $(SIGNOFF_OUT)/rru_top.early

# Bank layout through global placement, and the project's own checks on it
.PHONY: place-checks own-checks
place-checks: bank-check bank-equiv bank-floorplan-check
own-checks: check-scan check-xprop check-slvt-bank check-faults check-views-bank check-views-fault \
  check-grade-limits check-grade-limits-fault check-compact-limits check-compact-limits-fault check-mutant-cases \
  spare-ci window-ci check-wide-mutant-cases row-ci hot-share hot-share-bad check-eco4-mutant-cases window-eco4-ci
spare-ci: bank-place

# Continuous integration
.PHONY: test
test: function place-checks own-checks early
	@echo "All CI checks passed"

# Sign-off of every level
# Runs every step even when an earlier one fails, and fails at the end if any did. Only one whole
# sign-off run at a time, since each takes most of the machine's memory at the top. After a change
# that moves the main figures, SIGNOFF_RECORD=--record writes them to runs/signoff.csv. Release
# 1.0's levels come first, then release 1.1's ECO on them, as make eco runs it alone, and then the
# 1 GHz grade, the compact derivative, the spare-cell release, the wide-bucket derivative, release
# 1.6, releases 1.7 and 1.8 and releases 1.9 and 1.10, as their own targets run them alone.
SIGNOFF_CHECKS = check-scan check-scan-top check-scan-final check-scan-top-final check-xprop check-xprop-netlist \
  check-slvt check-hold-cells check-bank-liberty \
  check-channels flat-timing tap-report top-check check-place-faults-top check-gatesim-top window-property \
  row-property
.PHONY: signoff
signoff: bank-views top-gds views
	status=0; \
	$(SIGNOFF) run signoff/rru_bank.toml --out build/signoff/rru_bank $(SIGNOFF_RECORD) || status=1; \
	$(SIGNOFF) run signoff/rru_top.toml --out build/signoff/rru_top $(SIGNOFF_RECORD) || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	$(MAKE) --no-print-directory eco || status=1; \
	$(MAKE) --no-print-directory grade || status=1; \
	$(MAKE) --no-print-directory compact || status=1; \
	$(MAKE) --no-print-directory spare || status=1; \
	$(MAKE) --no-print-directory wide || status=1; \
	$(MAKE) --no-print-directory eco2 || status=1; \
	$(MAKE) --no-print-directory eco3 || status=1; \
	$(MAKE) --no-print-directory eco4 || status=1; \
	exit $$status

# Sign-off of release 1.1's ECO
# Release 1.0's layouts first, then the patched bank on the released bank's routed database and the
# top with it, sign-off of both ECO configurations, and the project's own checks of the ECO.
ECO_CHECKS = eco-bank-scan eco-check-views eco-bank-liberty eco-bank-cells eco-flat-timing eco-tap-report \
  eco-port-budgets eco-bench-released eco-bench-fault eco-check-top-views
.PHONY: eco
eco: bank-views top-gds eco-top-gds
	status=0; \
	$(SIGNOFF) run signoff/rru_bank_eco1.toml --out build/signoff/rru_bank_eco1 $(SIGNOFF_RECORD) || status=1; \
	$(SIGNOFF) run signoff/rru_top_eco1.toml --out build/signoff/rru_top_eco1 $(SIGNOFF_RECORD) || status=1; \
	for check in $(ECO_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Sign-off of the 1 GHz grade
# Release 1.0's layouts come first, since the grade keeps their pins and its frozen check starts
# from them. Then both levels of the grade from synthesis, their views, sign-off of both grade
# configurations, and the project's own checks of the grade.
.PHONY: grade
grade: bank-views top-gds grade-bank-views grade-top-views
	status=0; \
	$(SIGNOFF) run signoff/rru_bank_1ghz.toml --out build/signoff/rru_bank_1ghz $(SIGNOFF_RECORD) || status=1; \
	$(SIGNOFF) run signoff/rru_top_1ghz.toml --out build/signoff/rru_top_1ghz $(SIGNOFF_RECORD) || status=1; \
	for check in $(GRADE_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Sign-off of the compact derivative
# Release 1.0's layouts come first, since the derivative takes the top's pins from them and its
# frozen check starts from them. Then both levels of the derivative from synthesis, their views,
# sign-off of both configurations, and the project's own checks of the derivative.
.PHONY: compact
compact: bank-views top-gds compact-bank-views compact-top-views
	status=0; \
	$(SIGNOFF) run signoff/rru_bank_compact.toml --out build/signoff/rru_bank_compact $(SIGNOFF_RECORD) || status=1; \
	$(SIGNOFF) run signoff/rru_top_compact.toml --out build/signoff/rru_top_compact $(SIGNOFF_RECORD) || status=1; \
	for check in $(COMPACT_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Sign-off of the spare-cell release (release 1.4)
# Release 1.0's and release 1.3's layouts come first: the spare-cell release takes release 1.3's
# netlists, and its frozen check starts from release 1.3's routed DEF. Then both levels laid out
# again with spare groups (the derivative's targets with COMPACT_VARIANT=spare), their views,
# sign-off of both configurations, the derivative's own checks on the new layouts, and the spare
# checks.
.PHONY: spare
spare: bank-views top-gds compact-bank-views compact-top-views
	status=0; \
	$(MAKE) --no-print-directory COMPACT_VARIANT=spare compact-bank-views compact-top-views || exit 1; \
	$(SIGNOFF) run signoff/rru_bank_spare.toml --out build/signoff/rru_bank_spare $(SIGNOFF_RECORD) || status=1; \
	$(SIGNOFF) run signoff/rru_top_spare.toml --out build/signoff/rru_top_spare $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) --no-print-directory COMPACT_VARIANT=spare compact-checks || status=1; \
	$(MAKE) --no-print-directory spare-checks || status=1; \
	$(MAKE) --no-print-directory spare-clock-report spare-pictures || status=1; \
	exit $$status

# Sign-off of the wide-bucket derivative (release 1.5)
# Release 1.4 comes first: the derivative keeps its pins, budgets, insertion and top, and its
# frozen checks start from release 1.4's routed DEFs. Then the derivative's bank from synthesis,
# its views, release 1.4's top with the GDS merged again, sign-off of both configurations, the
# derivative's own checks, a trial route of its placed bank and a picture.
WIDE_CHECKS = wide-checks wide-kept-top wide-spare-checks wide-route-placed wide-pictures
.PHONY: wide wide-spare-checks
wide: bank-views top-gds compact-bank-views compact-top-views
	status=0; \
	$(MAKE) --no-print-directory COMPACT_VARIANT=spare compact-bank-views compact-top-views || exit 1; \
	$(MAKE) --no-print-directory wide-top-views || exit 1; \
	$(SIGNOFF) run signoff/rru_bank_wide.toml --out build/signoff/rru_bank_wide $(SIGNOFF_RECORD) || status=1; \
	$(SIGNOFF) run signoff/rru_top_wide.toml --out build/signoff/rru_top_wide $(SIGNOFF_RECORD) || status=1; \
	for check in $(WIDE_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status
wide-spare-checks:
	$(MAKE) --no-print-directory SPARE_VARIANT=wide COMPACT_VARIANT=wide spare-checks spare-clock-report

# Sign-off of release 1.6
# Release 1.5 comes first, built once: release 1.6 is its bank as it stands and release 1.4's routed
# top with the core-reset mend made on its spare cells. Then the change, the top's views, sign-off
# of both configurations, the bank's before the top's, whose levels check reads it, and release
# 1.6's own checks.
ECO2_CHECKS = eco2-reset-paths eco2-check-views-top eco2-scan-top-final eco2-xprop-netlist eco2-pictures
.PHONY: eco2
eco2: bank-views top-gds compact-bank-views compact-top-views
	status=0; \
	$(MAKE) --no-print-directory COMPACT_VARIANT=spare compact-bank-views compact-top-views || exit 1; \
	$(MAKE) --no-print-directory wide-top-views || exit 1; \
	$(MAKE) --no-print-directory eco2-top-views || exit 1; \
	$(SIGNOFF) run signoff/rru_bank_eco2.toml --out build/signoff/rru_bank_eco2 $(SIGNOFF_RECORD) || status=1; \
	$(SIGNOFF) run signoff/rru_top_eco2.toml --out build/signoff/rru_top_eco2 $(SIGNOFF_RECORD) || status=1; \
	for check in $(ECO2_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Sign-off of releases 1.7 and 1.8
# Release 1.6 comes first, built once: both releases take its routed top with the port registers'
# reset mend made on its spare cells, release 1.7 around release 1.5's bank and release 1.8 around
# release 1.4's. Then the change, both tops' views, sign-off of the four configurations, each bank's
# before its top, whose levels check reads it, and the releases' own checks: the reset window (with
# release 1.6's top as its bad input), views, scan shift, the four-state check, flat timing and the
# tap report of each, and pictures.
ECO3_CHECKS = reset-window eco3-check-views-top plan-check-views-top eco3-scan-top-final plan-scan-top-final \
  eco3-xprop-netlist plan-xprop-netlist eco3-flat-timing eco3-tap-report plan-flat-timing plan-tap-report eco3-pictures
.PHONY: eco3
eco3: bank-views top-gds compact-bank-views compact-top-views
	status=0; \
	$(MAKE) --no-print-directory COMPACT_VARIANT=spare compact-bank-views compact-top-views || exit 1; \
	$(MAKE) --no-print-directory wide-top-views || exit 1; \
	$(MAKE) --no-print-directory eco2-top-views || exit 1; \
	$(MAKE) --no-print-directory eco3-top-views plan-top-views || exit 1; \
	$(SIGNOFF) run signoff/rru_bank_eco3.toml --out build/signoff/rru_bank_eco3 $(SIGNOFF_RECORD) || status=1; \
	$(SIGNOFF) run signoff/rru_top_eco3.toml --out build/signoff/rru_top_eco3 $(SIGNOFF_RECORD) || status=1; \
	$(SIGNOFF) run signoff/rru_bank_plan.toml --out build/signoff/rru_bank_plan $(SIGNOFF_RECORD) || status=1; \
	$(SIGNOFF) run signoff/rru_top_plan.toml --out build/signoff/rru_top_plan $(SIGNOFF_RECORD) || status=1; \
	for check in $(ECO3_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Sign-off of releases 1.9 and 1.10
# Releases 1.7 and 1.8 come first, built once: both new releases keep release 1.7's changed top
# database as it stands. Then each bank laid out again with the slot request mend, its views, the
# top finished around it and the top's views, sign-off of the four configurations, each bank's
# before its top, and the releases' own checks: the hot-share test and its bad inputs, the banks'
# checks, views, scan shift and the four-state check of the tops, flat timing and the tap report.
ECO4_CHECKS = hot-share hot-share-bad check-eco4-mutant-cases window-eco4 eco4-bank-checks plan4-bank-checks eco4-check-views-top plan4-check-views-top \
  eco4-scan-top-final plan4-scan-top-final eco4-xprop-netlist plan4-xprop-netlist eco4-flat-timing eco4-tap-report \
  plan4-flat-timing plan4-tap-report
.PHONY: eco4
eco4: bank-views top-gds compact-bank-views compact-top-views
	status=0; \
	$(MAKE) --no-print-directory COMPACT_VARIANT=spare compact-bank-views compact-top-views || exit 1; \
	$(MAKE) --no-print-directory wide-top-views || exit 1; \
	$(MAKE) --no-print-directory eco2-top-views || exit 1; \
	$(MAKE) --no-print-directory eco3-top-views plan-top-views || exit 1; \
	$(MAKE) --no-print-directory eco4-bank-views plan4-bank-views || exit 1; \
	$(MAKE) --no-print-directory eco4-top-views plan4-top-views || exit 1; \
	$(SIGNOFF) run signoff/rru_bank_eco4.toml --out build/signoff/rru_bank_eco4 $(SIGNOFF_RECORD) || status=1; \
	$(SIGNOFF) run signoff/rru_top_eco4.toml --out build/signoff/rru_top_eco4 $(SIGNOFF_RECORD) || status=1; \
	$(SIGNOFF) run signoff/rru_bank_plan4.toml --out build/signoff/rru_bank_plan4 $(SIGNOFF_RECORD) || status=1; \
	$(SIGNOFF) run signoff/rru_top_plan4.toml --out build/signoff/rru_top_plan4 $(SIGNOFF_RECORD) || status=1; \
	for check in $(ECO4_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Picture of the derivative's bank with its SRAM, the SRAM's channel and the regfiles marked
.PHONY: wide-pictures
wide-pictures:
	mkdir -p $(BUILD_DIR)/wide/pictures
	. $(BUILD_DIR)/wide/synth/rru_bank/flow.env && $(PYTHON_EXE) scripts/picture_wide.py \
	  $(VIEWS_DIR)/rru_bank_wide/rru_bank.def $(BUILD_DIR)/wide/pictures/rru_bank.png 700 $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS

# Pictures of both levels of the spare-cell release with the groups marked
# PYTHON_EXE names a Python that has the klayout module.
PYTHON_EXE ?= python3
SPARE_PICTURES = $(BUILD_DIR)/spare/pictures
.PHONY: spare-pictures
spare-pictures:
	mkdir -p $(SPARE_PICTURES)
	. $(BUILD_DIR)/spare/synth/rru_bank/flow.env && $(PYTHON_EXE) scripts/picture_spares.py \
	  $(VIEWS_DIR)/rru_bank_spare/rru_bank.def $(SPARE_PICTURES)/rru_bank.png 480 $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS
	. $(BUILD_DIR)/spare/synth/rru_top/flow.env && $(PYTHON_EXE) scripts/picture_spares.py \
	  $(BUILD_DIR)/flow/rru_top/results/asap7/rru_top/spare/6_final.def $(SPARE_PICTURES)/rru_top.png 900 \
	  $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS
