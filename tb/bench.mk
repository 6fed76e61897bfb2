# Testbench build and runs in Verilator

BENCH_DIR := build/tb
BENCH_BIN := $(BENCH_DIR)/obj_dir/rru_tb
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 1.176

# One run per entry, named as the sign-off bench check names them (plusargs joined by commas)
BENCH_RUNS := test=workload test=order test=allones+delete_after_drop test=stash test=counts \
  test=release+release_fence+retain_rule test=hotbank+slots test=credits test=core_reset test=ring \
  test=descriptor test=random,seed=7

BENCH_SOURCES := $(filter-out $$%,$(shell cat tb/files.f))

.PHONY: bench bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): tb/files.f $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) -f tb/files.f --top-module rru_tb \
	  -Wno-fatal -Wno-lint -Wno-style --Mdir $(BENCH_DIR)/obj_dir -o rru_tb > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -20 $(BENCH_DIR)/build.log; exit 1)

# A run passes when its last bench line is BENCH PASS
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/logs/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf '%-24s %6.2f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$${verdict:-no verdict}"; \
	  if [ "$$verdict" = "BENCH PASS" ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Bad stimulus from tests/cases: the run must exit non-zero with the reference model's error
BENCH_FAULT_CASE := tests/cases/retain_violation.args
BENCH_FAULT_MESSAGE := breaks the retain rule

.PHONY: check-bench-fault
check-faults: check-bench-fault
check-bench-fault: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/faults
	@log=$(BENCH_DIR)/faults/retain_violation.log; \
	if $(BENCH_BIN) $$(grep -v '^#' $(BENCH_FAULT_CASE)) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; then \
	  tail -5 $$log; echo "bench passed a stimulus that breaks the retain rule"; exit 1; \
	fi; \
	grep -m1 "$(BENCH_FAULT_MESSAGE)" $$log || { tail -5 $$log; echo "bench failed without flagging the retain rule"; exit 1; }

# Bad RTL from tests/cases: each patch goes into a copy of rtl/, and the run named in its header
# must end in BENCH FAIL with the message named there
BENCH_RTL_FAULTS := queued_drop_seen_stored release_ready_early

.PHONY: check-bench-rtl-faults
check-faults: check-bench-rtl-faults
check-bench-rtl-faults: $(addprefix $(BENCH_DIR)/faults/,$(addsuffix .checked,$(BENCH_RTL_FAULTS)))

$(BENCH_DIR)/faults/%.checked: tests/cases/%.patch tb/files.f $(BENCH_SOURCES)
	@rm -rf $(BENCH_DIR)/faults/$* && mkdir -p $(BENCH_DIR)/faults/$*
	@cp -r rtl $(BENCH_DIR)/faults/$*/ && patch -s -p1 -d $(BENCH_DIR)/faults/$* < $<
	@sed 's#^rtl/#$(BENCH_DIR)/faults/$*/rtl/#' tb/files.f > $(BENCH_DIR)/faults/$*/files.f
	@verilator --binary --timing -j $(BENCH_THREADS) -f $(BENCH_DIR)/faults/$*/files.f --top-module rru_tb \
	  -Wno-fatal -Wno-lint -Wno-style --Mdir $(BENCH_DIR)/faults/$*/obj_dir -o rru_tb > $(BENCH_DIR)/faults/$*/build.log 2>&1 \
	  || (tail -20 $(BENCH_DIR)/faults/$*/build.log; exit 1)
	@run=$$(sed -n 's/^run: //p' $<); expect=$$(sed -n 's/^expect: //p' $<); log=$(BENCH_DIR)/faults/$*/run.log; \
	[ -n "$$run" ] && [ -n "$$expect" ] || { echo "$<: no run or expect line"; exit 1; }; \
	$(BENCH_DIR)/faults/$*/obj_dir/rru_tb $$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	grep -q '^BENCH FAIL' $$log || { tail -5 $$log; echo "$*: the bench passed bad RTL"; exit 1; }; \
	grep -m1 "$$expect" $$log || { tail -5 $$log; echo "$*: the bench failed without \"$$expect\""; exit 1; }
	@touch $@
