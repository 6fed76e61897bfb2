# The top with the bank of the ECO: its merged GDS from the release's top layout and the ECO
# bank's GDS (the stock merge in laypnr's flow, as a flow variant of the top), and flat timing,
# the tap report and the port budgets of the assembly. Include after tools/eco.mk and
# scripts/flat.mk. Targets: eco-top-gds, eco-flat-timing, eco-tap-report, eco-port-budgets.

ECO_TOP_RESULTS = $(BUILD_DIR)/flow/rru_top/results/asap7/rru_top/$(ECO_VARIANT)
ECO_TOP_GDS = $(ECO_DIR)/top/rru_top.gds
ECO_FLAT_DIR = $(ECO_DIR)/flat

# Merged GDS
# The top's own layout is the release's, so its final DEF is copied into the variant and only the
# merge runs, with the ECO bank's views in place of the release's.
.PHONY: eco-top-gds
eco-top-gds: eco-bank-views
	$(call missing_layout,rru_top,top-gds)
	mkdir -p $(ECO_TOP_RESULTS) $(dir $(ECO_TOP_GDS))
	cmp -s $(call flow_results,rru_top)/6_final.def $(ECO_TOP_RESULTS)/6_final.def || \
	  cp $(call flow_results,rru_top)/6_final.def $(ECO_TOP_RESULTS)/6_final.def
	$(call orfs,rru_top) FLOW_VARIANT=$(ECO_VARIANT) BANK_VIEWS=$(ECO_VIEWS) do-gds
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_GDS)
	ls -l $(ECO_TOP_GDS)

# Flat timing, tap report and port budgets of the assembly
# The sessions read the ECO bank's sign-off run, or its flow variant before that run exists, and
# the top's run of the ECO configuration, or the top's own extraction.
ECO_FLAT = $(MAKE) --no-print-directory FLAT_DIR=$(ECO_FLAT_DIR) FLAT_BANK_RUN=rru_bank_$(ECO_VARIANT) \
  FLAT_BANK_VARIANT=$(ECO_VARIANT) FLAT_TOP_RUN=rru_top_$(ECO_VARIANT)
export FLAT_BANK_RUN FLAT_BANK_VARIANT FLAT_TOP_RUN

.PHONY: eco-flat-timing eco-tap-report eco-port-budgets
eco-flat-timing:
	$(ECO_FLAT) flat-timing

eco-tap-report:
	$(ECO_FLAT) -o flat-sessions tap-report

# The budgets derived from the assembly with the ECO bank are written beside its reports and
# compared with the release's. The release's stay in the bank's constraints while flat timing
# meets every boundary path with them.
eco-port-budgets:
	$(call port_budgets,$(ECO_FLAT_DIR),$(BANK_SDC),$(ECO_FLAT_DIR)/budgets.sdc,$(ECO_FLAT_DIR)/port_budgets.rst)
	@grep -v "^#" $(BANK_BUDGETS) > $(ECO_FLAT_DIR)/budgets.release && \
	grep -v "^#" $(ECO_FLAT_DIR)/budgets.sdc > $(ECO_FLAT_DIR)/budgets.eco && \
	if diff $(ECO_FLAT_DIR)/budgets.release $(ECO_FLAT_DIR)/budgets.eco; then \
	  echo "The budgets derived with the ECO bank equal the release's"; \
	else echo "The budgets derived with the ECO bank differ from the release's (lines above)"; fi
