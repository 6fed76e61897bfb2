# Protocol models, checked with rumur outside CI

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := $(if $(BUILD),$(BUILD),/var/cache/rru-build)/model
MODEL_THREADS := 4
MODEL_NAMES := rru_protocol rru_bank_pipeline
MODEL_LOGS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

.PHONY: model model-tool
model: $(MODEL_LOGS)

model-tool:
	@command -v rumur >/dev/null 2>&1 || { \
	  echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }

$(MODEL_BUILD):
	mkdir -p $@

# The thread count is fixed when rumur generates the verifier.
$(MODEL_NAMES:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tool $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier): %.verifier: %.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# The log is kept only for a clean run, so a failed model runs again.
$(MODEL_LOGS): %.log: %.verifier
	@echo "model: checking $(notdir $*)"
	@if $< > $@.part 2>&1; then \
	  mv $@.part $@; \
	  grep -E 'states, [0-9]+ rules fired' $@ | sed 's/^[[:space:]]*/model: $(notdir $*): /'; \
	else \
	  grep -E -A2 'error trace for|violated' $@.part | head -n 6 >&2; \
	  echo "model: $(notdir $*) failed, trace in $@.part" >&2; \
	  exit 1; \
	fi
