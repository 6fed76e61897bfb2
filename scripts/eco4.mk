# Releases 1.9 and 1.10: the slot request mend of the bank (eco4/rtl.patch), its trees, the
# hot-share test and the directed cases for the mutants that the locked bench leaves alive in the
# new banks' draws. Include after tools/eco3.mk. Targets: eco4-tree, eco4-plan-tree, hot-share,
# hot-share-bad and check-eco4-mutant-cases.

ECO4_DIR = $(BUILD_DIR)/eco4
ECO4_TREE = $(ECO4_DIR)/tree
ECO4_PLAN_TREE = $(ECO4_DIR)/plan-tree
ECO4_PATCH ?= $(PROJECT_DIR)/eco4/rtl.patch

# The mended trees
# Release 1.9's: release 1.7's tree (the wide-bucket line) with the mend. Release 1.10's: release
# 1.8's tree (release 1.1's RTL with the requirements' memory plan) with the same patch. The patch
# touches only the bank, and both trees must hold the same slot unit and queue after it. A file is
# replaced only when its content changes.
.PHONY: eco4-tree eco4-plan-tree
eco4-tree: eco3-tree
	ls $(ECO4_PATCH) > /dev/null
	! grep '^+++ b/' $(ECO4_PATCH) | grep -v '^+++ b/rtl/bank/'
	rm -rf $(ECO4_TREE).new && mkdir -p $(ECO4_DIR) && cp -r $(ECO3_TREE) $(ECO4_TREE).new
	cd $(ECO4_TREE).new && patch -p1 --forward --no-backup-if-mismatch --reject-file=- < $(ECO4_PATCH)
	mkdir -p $(ECO4_TREE) && rsync -rc --delete $(ECO4_TREE).new/ $(ECO4_TREE)/ && rm -rf $(ECO4_TREE).new

eco4-plan-tree: plan-tree eco4-tree
	rm -rf $(ECO4_PLAN_TREE).new && mkdir -p $(ECO4_DIR) && cp -r $(PLAN_TREE) $(ECO4_PLAN_TREE).new
	cd $(ECO4_PLAN_TREE).new && patch -p1 --forward --no-backup-if-mismatch --reject-file=- < $(ECO4_PATCH)
	for file in rru_bank_slots.sv rru_bank_queue.sv; do \
	  cmp $(ECO4_TREE)/rtl/bank/$$file $(ECO4_PLAN_TREE).new/rtl/bank/$$file || exit 1; done
	diff -r $(ECO4_TREE)/rtl/top $(ECO4_PLAN_TREE).new/rtl/top
	mkdir -p $(ECO4_PLAN_TREE) && rsync -rc --delete $(ECO4_PLAN_TREE).new/ $(ECO4_PLAN_TREE)/ && rm -rf $(ECO4_PLAN_TREE).new

# Hot-share test (tests/bench/rru_hot_share_tb.sv, in Verilator)
# Every lookup goes to bank 0 and an update is offered every cycle, a share of the updates going to
# bank 0 as inserts and deletes; each 5,000-cycle window must show at least 0.75 lookups and 0.9
# updates per cycle (Kilwinning-RRU interface, Lookup stalls), and every lookup must return after
# 12 cycles. The streams: evenly spaced at 10%, 11%, 11.5% and 12%, and at random with a
# probability of 12%, where a window whose own share came out above 12% is not judged. Each tree
# is also run with uniform traffic, whose lookups and updates taken must not fall below release
# 1.7's and 1.8's with the same stimulus (the mend must not slow the uniform workload).
HOT_SHARE_DIR = $(ECO4_DIR)/hot_share
HOT_SHARE_BENCH = $(PROJECT_DIR)/tests/bench/rru_hot_share_tb.sv
HOT_SHARE_THREADS ?= 4
HOT_SHARE_WINDOWS ?= 16
HOT_SHARE_CASES = even,100 even,110 even,115 even,120 random,120
HOT_SHARE_SEEDS ?= 1 2 3

# Bench on one tree: $(1) folder with rtl/, $(2) the tree's bucket SRAM model
hot_share_build = mkdir -p $(1) && sed -e '/^tb\//d' -e "s\#^rtl/\#$(1)/rtl/\#" \
  -e "s\#^models/fakeram_256x128\.sv\#models/$(2).sv\#" -e "s\#^models/\#$(PROJECT_DIR)/models/\#" \
  $(PROJECT_DIR)/tb/files.f > $(1)/files.f && echo $(HOT_SHARE_BENCH) >> $(1)/files.f && \
  FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp verilator --binary --timing -j $(HOT_SHARE_THREADS) -f $(1)/files.f \
  --top-module rru_hot_share_tb -Wno-fatal -Wno-lint -Wno-style --Mdir $(1)/obj_dir -o bench \
  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }

# Copies of the four trees with the bench built: mended (eco4, eco4-plan) and released (eco3, plan)
# $(1): name, $(2): tree, $(3): bucket SRAM model, $(4): a patch to apply to the copy, if any
hot_share_copy = rm -rf $(HOT_SHARE_DIR)/$(1) && mkdir -p $(HOT_SHARE_DIR)/$(1) && cp -r $(2)/rtl $(HOT_SHARE_DIR)/$(1)/ && \
  $(if $(4),patch -s -p1 -d $(HOT_SHARE_DIR)/$(1) < $(4) &&) $(call hot_share_build,$(HOT_SHARE_DIR)/$(1),$(3))

# Uniform traffic on trees $(1) and $(2), one run per seed: summed over the seeds, $(1) must take
# at least as many lookups and as many updates as $(2)
hot_share_uniform = lookups=0; updates=0; base_lookups=0; base_updates=0; \
  for seed in $(HOT_SHARE_SEEDS); do for tree in $(1) $(2); do \
    log=$(HOT_SHARE_DIR)/$$tree/uniform-$$seed.log; \
    $(HOT_SHARE_DIR)/$$tree/obj_dir/bench +stream=uniform +seed=$$seed +windows=4 +min_lookups=0 +min_updates=0 \
      > $$log 2>&1 || { tail -3 $$log; exit 1; }; \
    grep -q '^TOTAL [0-9]* lookups and [0-9]* updates' $$log || { echo "MISS  no TOTAL line in $$log"; exit 1; }; \
    set -- $$(sed -n 's/^TOTAL \([0-9]*\) lookups and \([0-9]*\) updates.*/\1 \2/p' $$log); \
    if [ $$tree = $(1) ]; then lookups=$$((lookups + $$1)); updates=$$((updates + $$2)); \
    else base_lookups=$$((base_lookups + $$1)); base_updates=$$((base_updates + $$2)); fi; \
  done; done; \
  if [ $$lookups -lt $$base_lookups ] || [ $$updates -lt $$base_updates ]; then \
    echo "MISS  uniform, seeds $(HOT_SHARE_SEEDS): $(1) took $$lookups lookups and $$updates updates, $(2) $$base_lookups and $$base_updates"; false; \
  else echo "ok    uniform, seeds $(HOT_SHARE_SEEDS): $(1) took $$lookups lookups and $$updates updates, $(2) $$base_lookups and $$base_updates"; fi

.PHONY: hot-share-benches hot-share hot-share-bad
hot-share-benches: eco4-tree eco4-plan-tree
	@$(call hot_share_copy,eco4,$(ECO4_TREE),fakeram7_256x256) & one=$$!; \
	$(call hot_share_copy,eco4-plan,$(ECO4_PLAN_TREE),fakeram_256x128) & two=$$!; \
	$(call hot_share_copy,eco3,$(ECO3_TREE),fakeram7_256x256) & three=$$!; \
	$(call hot_share_copy,plan,$(PLAN_TREE),fakeram_256x128) & four=$$!; \
	status=0; for job in $$one $$two $$three $$four; do wait $$job || status=1; done; exit $$status

hot-share: hot-share-benches
	@status=0; \
	for tree in eco4 eco4-plan; do \
	  for case in $(HOT_SHARE_CASES); do stream=$${case%,*}; share=$${case#*,}; \
	    for seed in $(HOT_SHARE_SEEDS); do \
	      log=$(HOT_SHARE_DIR)/$$tree/$$stream-$$share-$$seed.log; \
	      judge=; [ $$stream = random ] && judge=+judge_share=$$share; \
	      $(HOT_SHARE_DIR)/$$tree/obj_dir/bench +stream=$$stream +share=$$share +seed=$$seed \
	        +windows=$(HOT_SHARE_WINDOWS) $$judge > $$log 2>&1; run=$$?; \
	      if [ $$run -eq 0 ] && grep -q "^HOT SHARE PASS" $$log; then \
	        echo "ok    $$tree $$stream $$share seed $$seed: $$(grep '^lowest' $$log)"; \
	      else grep "^LOW\|^MISMATCH\|FAIL" $$log | head -5; echo "MISS  $$tree $$stream $$share seed $$seed"; status=1; fi; \
	    done; \
	  done; \
	done; \
	for pair in eco4:eco3 eco4-plan:plan; do $(call hot_share_uniform,$${pair%:*},$${pair#*:}) || status=1; done; \
	exit $$status

# Bad inputs: releases 1.7 and 1.8 (slot requests as released) must fall below the rates on the
# evenly spaced streams at 11% and 12%, and their rows must stand in signoff/pending under the
# project's own key hot_share (sign-off takes a key that starts with a configuration's name as one
# of its own checks), while the mended banks have none; a slot unit that takes every bank as starved must fall below
# release 1.7 under uniform traffic, and a run that expects a latency of 13 cycles must report
# latency errors.
hot-share-bad: hot-share-benches
	@status=0; \
	for config in rru_bank_eco3 rru_bank_plan; do \
	  grep -q "^hot_share:$$config " $(PROJECT_DIR)/signoff/pending || \
	    { echo "MISS  signoff/pending lacks the hot_share row of $$config, which keeps the released slot requests"; status=1; }; \
	done; \
	for config in rru_bank_eco4 rru_bank_plan4; do \
	  ! grep -q "^hot_share:$$config " $(PROJECT_DIR)/signoff/pending || \
	    { echo "MISS  signoff/pending has a hot_share row for $$config, which passes"; status=1; }; \
	done; \
	for tree in eco3 plan; do for share in 110 120; do \
	  log=$(HOT_SHARE_DIR)/$$tree/bad-even-$$share.log; \
	  if $(HOT_SHARE_DIR)/$$tree/obj_dir/bench +stream=even +share=$$share +windows=8 > $$log 2>&1; then \
	    echo "MISS  $$tree even $$share passed, where the released slot requests must fall short"; status=1; \
	  elif grep -q "^HOT SHARE FAIL stream even share .*windows below the limits, 0 latency errors" $$log; then \
	    echo "ok    $$tree even $$share falls short as released: $$(grep '^lowest' $$log)"; \
	  else tail -3 $$log; echo "MISS  $$tree even $$share failed in another way"; status=1; fi; \
	done; done; \
	$(call hot_share_copy,starved-at-once,$(ECO4_TREE),fakeram7_256x256,$(PROJECT_DIR)/tests/cases/slots_starved_at_once.patch) || exit 1; \
	if ( $(call hot_share_uniform,starved-at-once,eco3) ); then \
	  echo "MISS  a slot unit that takes every bank as starved kept the uniform rates"; status=1; \
	else echo "ok    a slot unit that takes every bank as starved falls below release 1.7 under uniform traffic"; fi; \
	log=$(HOT_SHARE_DIR)/eco4/bad-latency.log; \
	if $(HOT_SHARE_DIR)/eco4/obj_dir/bench +stream=even +share=110 +windows=1 +latency=13 > $$log 2>&1; then \
	  echo "MISS  a run expecting 13 cycles of latency passed"; status=1; \
	elif grep -q "^MISMATCH cycle [0-9]*: result due in cycle" $$log; then \
	  echo "ok    a run expecting 13 cycles of latency fails: $$(grep -m1 '^MISMATCH' $$log)"; \
	else tail -3 $$log; echo "MISS  the latency bad input failed in another way"; status=1; fi; \
	exit $$status

# Directed cases for the new banks' surviving mutants
# The hot-share bench's directed streams (age: age requests of a bank that is never starved; ride:
# decrements riding along with the increments of a hot buffer) must pass on both mended trees, and
# each mutant (tests/cases/eco4_mutant_*.patch, whose case line names its stream) must fail its
# stream on both.
ECO4_MUTANT_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/tests/cases/eco4_mutant_*.patch))

.PHONY: check-eco4-mutant-cases
check-eco4-mutant-cases: hot-share-benches
	@status=0; \
	for tree in eco4 eco4-plan; do for case in age ride; do \
	  log=$(HOT_SHARE_DIR)/$$tree/$$case.log; \
	  if $(HOT_SHARE_DIR)/$$tree/obj_dir/bench +stream=$$case > $$log 2>&1 && grep -q "^HOT SHARE PASS stream $$case" $$log; then \
	    echo "ok    $$tree passes the $$case case: $$(grep "^$$case:" $$log)"; \
	  else grep "^MISMATCH\|FAIL" $$log | head -3; echo "MISS  $$tree fails the $$case case"; status=1; fi; \
	done; done; \
	for patch in $(ECO4_MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); case=$$(sed -n 's/^case: //p' $$patch); \
	  [ -n "$$case" ] || { echo "MISS  $$name: no case line"; status=1; continue; }; \
	  for pair in eco4:$(ECO4_TREE):fakeram7_256x256 eco4-plan:$(ECO4_PLAN_TREE):fakeram_256x128; do \
	    tree=$${pair%%:*}; rest=$${pair#*:}; source=$${rest%:*}; model=$${rest#*:}; copy=$$name-$$tree; \
	    ( $(call hot_share_copy,$$copy,$$source,$$model,$$patch) ) || { status=1; continue; }; \
	    log=$(HOT_SHARE_DIR)/$$copy/$$case.log; \
	    if $(HOT_SHARE_DIR)/$$copy/obj_dir/bench +stream=$$case > $$log 2>&1; then \
	      echo "MISS  $$name passes the $$case case on the $$tree tree"; status=1; \
	    elif grep -q "^HOT SHARE FAIL stream $$case" $$log; then \
	      echo "ok    $$name fails the $$case case on the $$tree tree: $$(grep -m1 '^MISMATCH' $$log)"; \
	    else tail -3 $$log; echo "MISS  $$name failed in another way on the $$tree tree"; status=1; fi; \
	  done; \
	done; \
	exit $$status

# Full-stash window of releases 1.9 and 1.10 (Kilwinning-RRU specification, The full-stash window)
# The window's properties and invariants as for releases 1.1 to 1.8 (formal/, scripts/window.mk),
# on both mended trees. The starved rule's own registers are left free in the induction, which can
# only widen what it must prove.
ECO4_WINDOW_DIR = $(ECO4_DIR)/window
eco4_window_run = rm -rf $(2) && mkdir -p $(2) && \
  sed -e "s\#@ECO4PLAN@\#$(ECO4_PLAN_TREE)/rtl\#" -e "s\#@ECO4@\#$(ECO4_TREE)/rtl\#" $(1) > $(2)/jobs && \
  python3 $(PROJECT_DIR)/scripts/window_property.py --template $(PROJECT_DIR)/formal/window.sby.in \
    --formal $(PROJECT_DIR)/formal --out $(2)/out --jobs $(WINDOW_JOBS) $(2)/jobs

.PHONY: window-eco4 window-eco4-ci
window-eco4: eco4-tree eco4-plan-tree
	@$(call eco4_window_run,$(PROJECT_DIR)/formal/window_eco4.jobs,$(ECO4_WINDOW_DIR)/property)
window-eco4-ci: eco4-tree eco4-plan-tree
	@$(call eco4_window_run,$(PROJECT_DIR)/formal/window_eco4_ci.jobs,$(ECO4_WINDOW_DIR)/ci)
