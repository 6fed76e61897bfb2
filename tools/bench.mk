# One testbench run in Poppy, four-state, from the project's root

POPPY_TEST ?= workload
POPPY_SEED ?= 1
POPPY_ARGS ?=
POPPY_THREADS ?= 4
POPPY_PERIOD_NS ?= 1.176

.PHONY: bench-poppy

# Example: make bench-poppy POPPY_TEST=random POPPY_ARGS=+seed=7
bench-poppy:
	@mkdir -p build/tb/poppy
	poppy sim -f tb/files.f --top rru_tb --seed $(POPPY_SEED) --threads $(POPPY_THREADS) \
	  +test=$(POPPY_TEST) $(POPPY_ARGS) +period_ns=$(POPPY_PERIOD_NS) 2>&1 | tee build/tb/poppy/$(POPPY_TEST).log
	@tail -1 build/tb/poppy/$(POPPY_TEST).log | grep -q '^BENCH PASS'
