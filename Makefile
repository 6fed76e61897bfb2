# Kilwinning-RRU build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := test
SIGNOFF ?= signoff
SIGNOFF_OUT := build/signoff-ci

include tools/flow.mk
include tools/top.mk
include scripts/checks.mk
-include model/model.mk
-include tb/bench.mk

# Function checks by the sign-off command
# The bank is tested where it stands, by the top's bench.
.PHONY: function function-top function-bank
function: function-top function-bank
function-top:
	$(SIGNOFF) run signoff/rru_top.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/rru_top
function-bank:
	$(SIGNOFF) run signoff/rru_bank.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/rru_bank
FUNCTION_CHECKS ?= lock,design,bench

# Early constraint checks
# The bank on its placed DEF, the top on its synthesized netlist, since CI places only the bank.
.PHONY: early early-bank early-top
early: early-bank early-top
early-bank: bank-place
	$(SIGNOFF) run signoff/rru_bank.toml --early $(call flow_results,rru_bank)/3_place.def \
	  --out $(SIGNOFF_OUT)/rru_bank.early
early-top: top-synth
	$(SIGNOFF) run signoff/rru_top.toml --early build/synth/rru_top/synth.v --out $(SIGNOFF_OUT)/rru_top.early

# Bank layout through global placement
.PHONY: place-checks
place-checks: bank-check bank-eqcheck bank-floorplan-check

# Continuous integration
.PHONY: test
test: function place-checks early
	@echo "All CI checks passed"
