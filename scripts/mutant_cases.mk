# Directed cases for the mutants of bank 0 that the top's bench leaves alive, in Verilator
#
# Needs the ECO include (tools/eco.mk) first, for eco-tree and ECO_TREE.

MUTANT_CASES_DIR = $(BUILD_DIR)/mutant_cases
MUTANT_CASES_BENCH = $(PROJECT_DIR)/tests/bench/rru_mutant_cases_tb.sv
MUTANT_CASES_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/tests/cases/mutant_*.patch))
MUTANT_CASES_THREADS ?= 4

# Every run starts from random flop values, because the descriptor case can only see a stale
# write buffer entry that was set at power-up. About one seed in four sets it in bank 0 with
# Verilator 5.046 (13 of seeds 1 to 60), and a run takes a quarter of a second, so the list is
# long enough that a copy with that fault is caught under another build's draws too.
MUTANT_CASES_SEEDS ?= $(shell seq 1 100)

# Bench on one RTL tree
# $(1): folder with rtl/, where the file list and the model go
mutant_cases_build = sed -e '/^tb\//d' -e "s\#^rtl/\#$(1)/rtl/\#" -e "s\#^models/\#$(PROJECT_DIR)/models/\#" \
  $(PROJECT_DIR)/tb/files.f > $(1)/files.f && echo $(MUTANT_CASES_BENCH) >> $(1)/files.f && \
  FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp verilator --binary --timing -j $(MUTANT_CASES_THREADS) -f $(1)/files.f \
  --top-module rru_mutant_cases_tb -Wno-fatal -Wno-lint -Wno-style --Mdir $(1)/obj_dir -o bench \
  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }

# One run per seed, logged as run_SEED.log
mutant_cases_run = $(1)/obj_dir/bench +verilator+rand+reset+2 +verilator+seed+$(2) > $(1)/run_$(2).log 2>&1

.PHONY: check-mutant-cases
check-mutant-cases: eco-tree
	@rm -rf $(MUTANT_CASES_DIR) && mkdir -p $(MUTANT_CASES_DIR)/tree
	@cp -r $(ECO_TREE)/rtl $(MUTANT_CASES_DIR)/tree/
	@$(call mutant_cases_build,$(MUTANT_CASES_DIR)/tree)
	@failed=""; \
	for seed in $(MUTANT_CASES_SEEDS); do \
	  $(call mutant_cases_run,$(MUTANT_CASES_DIR)/tree,$$seed) || failed="$$failed $$seed"; \
	done; \
	if [ -n "$$failed" ]; then \
	  first=$$(echo $$failed | cut -d" " -f1); \
	  grep "^MISMATCH\|^FAIL\|Fatal" $(MUTANT_CASES_DIR)/tree/run_$$first.log | head -10; \
	  echo "MISS  the patched tree fails the mutant cases with seeds$$failed"; exit 1; \
	fi; \
	echo "ok    the patched tree passes the mutant cases with $(words $(MUTANT_CASES_SEEDS)) seeds"
	@status=0; \
	for patch in $(MUTANT_CASES_PATCHES); do \
	  name=$$(basename $$patch .patch); copy=$(MUTANT_CASES_DIR)/$$name; \
	  expect=$$(sed -n 's/^case: //p' $$patch); \
	  [ -n "$$expect" ] || { echo "MISS  $$name: no case line in $$patch"; status=1; continue; }; \
	  mkdir -p $$copy && cp -r $(ECO_TREE)/rtl $$copy/ && patch -s -p1 -d $$copy < $$patch || { status=1; continue; }; \
	  ( $(call mutant_cases_build,$$copy) ) || { status=1; continue; }; \
	  caught=""; \
	  for seed in $(MUTANT_CASES_SEEDS); do \
	    if ! $(call mutant_cases_run,$$copy,$$seed) && grep -q "^FAIL $$expect " $$copy/run_$$seed.log; then \
	      caught=$$seed; break; \
	    fi; \
	  done; \
	  if [ -n "$$caught" ]; then \
	    grep -m 2 "^MISMATCH $$expect " $$copy/run_$$caught.log; \
	    echo "ok    $$name fails case $$expect (seed $$caught)"; \
	  else \
	    echo "MISS  $$name passes case $$expect with every seed"; status=1; \
	  fi; \
	done; \
	exit $$status

# The wide-bucket derivative
# Needs the derivative's include (tools/wide.mk) for wide-tree and WIDE_TREE. Its draw leaves the
# same three mutants of bank 0 (7, 22 and 107 there), so the same patches and cases apply. The
# 256-bit bucket SRAM's model takes the place of the 128-bit one in the file list.
WIDE_MUTANT_CASES_DIR = $(BUILD_DIR)/wide/mutant_cases

wide_mutant_cases_build = sed -e '/^tb\//d' -e "s\#^rtl/\#$(1)/rtl/\#" \
  -e "s\#^models/fakeram_256x128\.sv\#models/fakeram7_256x256.sv\#" -e "s\#^models/\#$(PROJECT_DIR)/models/\#" \
  $(PROJECT_DIR)/tb/files.f > $(1)/files.f && echo $(MUTANT_CASES_BENCH) >> $(1)/files.f && \
  FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp verilator --binary --timing -j $(MUTANT_CASES_THREADS) -f $(1)/files.f \
  --top-module rru_mutant_cases_tb -Wno-fatal -Wno-lint -Wno-style --Mdir $(1)/obj_dir -o bench \
  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }

.PHONY: check-wide-mutant-cases
check-wide-mutant-cases: wide-tree
	@rm -rf $(WIDE_MUTANT_CASES_DIR) && mkdir -p $(WIDE_MUTANT_CASES_DIR)/tree
	@cp -r $(WIDE_TREE)/rtl $(WIDE_MUTANT_CASES_DIR)/tree/
	@$(call wide_mutant_cases_build,$(WIDE_MUTANT_CASES_DIR)/tree)
	@failed=""; \
	for seed in $(MUTANT_CASES_SEEDS); do \
	  $(call mutant_cases_run,$(WIDE_MUTANT_CASES_DIR)/tree,$$seed) || failed="$$failed $$seed"; \
	done; \
	if [ -n "$$failed" ]; then \
	  first=$$(echo $$failed | cut -d" " -f1); \
	  grep "^MISMATCH\|^FAIL\|Fatal" $(WIDE_MUTANT_CASES_DIR)/tree/run_$$first.log | head -10; \
	  echo "MISS  the derivative's tree fails the mutant cases with seeds$$failed"; exit 1; \
	fi; \
	echo "ok    the derivative's tree passes the mutant cases with $(words $(MUTANT_CASES_SEEDS)) seeds"
	@status=0; \
	for patch in $(MUTANT_CASES_PATCHES); do \
	  name=$$(basename $$patch .patch); copy=$(WIDE_MUTANT_CASES_DIR)/$$name; \
	  expect=$$(sed -n 's/^case: //p' $$patch); \
	  [ -n "$$expect" ] || { echo "MISS  $$name: no case line in $$patch"; status=1; continue; }; \
	  mkdir -p $$copy && cp -r $(WIDE_TREE)/rtl $$copy/ && patch -s -p1 -d $$copy < $$patch || { status=1; continue; }; \
	  ( $(call wide_mutant_cases_build,$$copy) ) || { status=1; continue; }; \
	  caught=""; \
	  for seed in $(MUTANT_CASES_SEEDS); do \
	    if ! $(call mutant_cases_run,$$copy,$$seed) && grep -q "^FAIL $$expect " $$copy/run_$$seed.log; then \
	      caught=$$seed; break; \
	    fi; \
	  done; \
	  if [ -n "$$caught" ]; then \
	    grep -m 2 "^MISMATCH $$expect " $$copy/run_$$caught.log; \
	    echo "ok    $$name fails case $$expect on the derivative's tree (seed $$caught)"; \
	  else \
	    echo "MISS  $$name passes case $$expect with every seed on the derivative's tree"; status=1; \
	  fi; \
	done; \
	exit $$status
