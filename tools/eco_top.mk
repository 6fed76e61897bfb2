# The top with the bank of the ECO: its merged GDS from the release's top layout and the ECO
# bank's GDS (the stock merge in laypnr's flow, as a flow variant of the top), and flat timing,
# the tap report and the port budgets of the assembly, and the top's views with the ECO bank.
# Include after tools/eco.mk and scripts/flat.mk. Targets: eco-top-gds, eco-flat-timing,
# eco-tap-report, eco-port-budgets, eco-top-views, eco-check-top-views, eco-compare-top-views.

ECO_TOP_RESULTS = $(BUILD_DIR)/flow/rru_top/results/asap7/rru_top/$(ECO_VARIANT)
ECO_TOP_GDS = $(ECO_DIR)/top/rru_top.gds
ECO_FLAT_DIR = $(ECO_DIR)/flat

# Merged GDS
# The top's own layout is the release's, so its final DEF is copied into the variant and only the
# merge runs, with the ECO bank's views in place of the release's.
.PHONY: eco-top-gds
eco-top-gds: eco-bank-views
	$(call missing_layout,rru_top,top-gds)
	mkdir -p $(ECO_TOP_RESULTS) $(dir $(ECO_TOP_GDS)) $(subst /results/,/logs/,$(ECO_TOP_RESULTS)) \
	  $(subst /results/,/reports/,$(ECO_TOP_RESULTS)) $(subst /results/,/objects/,$(ECO_TOP_RESULTS))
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

# Own checks of the ECO bank: its views (LEF, Liberty, parasitics, constraints), its Liberty
# views against its layout, and hold-cell area and SLVT share
.PHONY: eco-check-views eco-bank-liberty eco-bank-cells
eco-check-views: eco-bank-views
	@$(call check_level_views,rru_bank,$(ECO_RESULTS),$(ECO_VIEWS))

eco-bank-liberty: eco-bank-views
	$(MAKE) --no-print-directory -o views-bank check-bank-liberty BANK_VIEWS=$(ECO_VIEWS) \
	  BANK_LIBERTY_DIR=$(ECO_DIR)/checks/bank_liberty

eco-bank-cells: eco-bank
	@. $(BUILD_DIR)/synth/rru_bank/flow.env && tclsh $(PROJECT_DIR)/scripts/check_hold_cells.tcl rru_bank \
	  $(ECO_RESULTS)/6_final.def $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS
	@tclsh $(PROJECT_DIR)/scripts/check_slvt.tcl rru_bank $(ECO_RESULTS)/6_final.def

# The patched bench on bad RTL
# On release 1.0's RTL its hot-bank streams must fail the 0.9 updates per cycle bound, which shows
# that the streams see the fault that the ECO mends. On release 1.1's RTL with occupancy requests
# also at five or more with one leaving, the burst of the slots run must fail.
# $(1): folder, $(2): patches after eco/bench.patch, $(3): run, $(4): message of the expected miss
define eco_bench_case
rm -rf $(1) && mkdir -p $(1)
cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(1)/ && \
  for patch in $(PROJECT_DIR)/eco/bench.patch $(2); do patch -s -p1 -d $(1) < $$patch || exit 1; done
sed 's#^\(rtl\|tb\)/#$(1)/\1/#' $(PROJECT_DIR)/tb/files.f > $(1)/files.f
FLOW_HOME=$(FLOW_HOME) verilator --binary --timing -j 4 -f $(1)/files.f --top-module rru_tb -Wno-fatal -Wno-lint -Wno-style \
  --Mdir $(1)/obj_dir -o rru_tb > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
$(1)/obj_dir/rru_tb $(3) +period_ns=1.176 > $(1)/run.log 2>&1; \
grep "$(4)" $(1)/run.log | head -20; \
grep -q '^BENCH FAIL' $(1)/run.log || { tail -5 $(1)/run.log; echo "MISS  the patched bench passed $(notdir $(1))"; exit 1; }; \
grep -q "$(4)" $(1)/run.log || { tail -5 $(1)/run.log; echo "MISS  the patched bench failed $(notdir $(1)) without \"$(4)\""; exit 1; }; \
echo "ok    the patched bench fails $(notdir $(1)) with \"$(4)\""
endef

.PHONY: eco-bench-released eco-bench-fault
eco-bench-released:
	@$(call eco_bench_case,$(ECO_DIR)/released,,+test=hotbank+slots,below 0.9 per cycle)

eco-bench-fault:
	@$(call eco_bench_case,$(ECO_DIR)/occupancy_five_leaving,$(PROJECT_DIR)/eco/rtl.patch \
	  $(PROJECT_DIR)/tests/cases/occupancy_five_leaving.patch,+test=slots,lookup ready low at edges 13 15 16 18)

# Hand-off views of the top with the ECO bank
# The top's own layout is the release's, so the final folder links its database, netlist and
# SPEF beside the merged GDS of the ECO. The flow variables of the variant give every corner's
# session the ECO bank's Liberty view, not only the TT one.
ECO_TOP_VIEWS = $(VIEWS_DIR)/rru_top_$(ECO_VARIANT)
ECO_TOP_FINAL = $(ECO_DIR)/top/final
ECO_TOP_ENV = $(ECO_DIR)/top/flow.env

$(ECO_TOP_ENV): flow-variables
	mkdir -p $(@D)
	$(call orfs,rru_top) FLOW_VARIANT=$(ECO_VARIANT) BANK_VIEWS=$(ECO_VIEWS) \
	  -s $(addprefix flow-variable-,$(FLOW_VARIABLES)) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: eco-top-views
eco-top-views: eco-top-gds $(ECO_TOP_ENV)
	mkdir -p $(ECO_TOP_FINAL)
	cd $(ECO_TOP_FINAL) && for file in 6_final.odb 6_final.v 6_final.spef; do \
	  ln -sfn $(call flow_results,rru_top)/$$file $$file; done && ln -sfn $(ECO_TOP_GDS) 6_final.gds
	$(call write_views,rru_top,$(ECO_TOP_FINAL),$(ECO_TOP_VIEWS),$(ECO_TOP_VIEWS)/rru_top_$$corner.spef,\
	  $(ECO_TOP_ENV),,$(ECO_VIEWS))

# Checks of the ECO top's views
# The level's checks take the flow variables from the level's synthesis folder and the bank's TT
# view from the release's views. They run in a make of their own with both pointed at the ECO,
# because variables set for a target also apply to all of its prerequisites. The release's top
# layout holds for the ECO only while the ECO bank's LEF is the one that it was laid out with.
.PHONY: eco-check-top-views eco-check-top-views-only
eco-check-top-views: eco-top-views
	@$(MAKE) --no-print-directory eco-check-top-views-only

eco-check-top-views-only: synth_dir = $(if $(filter rru_top,$(1)),$(ECO_DIR)/top,$(BUILD_DIR)/synth/$(1))
eco-check-top-views-only: corner_libs = case $$corner in SS) libs="$$SLOW_LIB_FILES";; \
  FF) libs="$$FAST_LIB_FILES";; TT) libs="$$TC_NLDM_LIB_FILES $(ECO_VIEWS)/rru_bank_TT.lib";; esac
eco-check-top-views-only:
	@cd $(ECO_VIEWS) && grep " rru_bank.lef$$" $(call flow_results,rru_top)/bank_views.sha256 | sha256sum --check --status && \
	  echo "ok    the ECO bank's LEF is the one that the top was laid out with" || \
	  { echo "MISS  the ECO bank's LEF is not the one that the top was laid out with"; exit 1; }
	@$(call check_level_views,rru_top,$(ECO_TOP_FINAL),$(ECO_TOP_VIEWS))

# The ECO top's views against the release's, byte for byte, and the Liberty views arc by arc
ECO_TOP_COMPARE = $(ECO_DIR)/checks/top_views
ECO_TOP_VIEW_FILES = rru_top.gds rru_top.v rru_top.lef $(foreach corner,$(VIEW_CORNERS),rru_top_$(corner).spef) \
  $(foreach corner,$(VIEW_CORNERS),rru_top_$(corner).lib) $(foreach mode,$(VIEW_MODES),rru_top.$(mode).sdc)

.PHONY: eco-compare-top-views
eco-compare-top-views: eco-top-views views-top
	@mkdir -p $(ECO_TOP_COMPARE)
	@status=0; \
	for file in $(ECO_TOP_VIEW_FILES); do \
	  if [ ! -s $(ECO_TOP_VIEWS)/$$file ] || [ ! -s $(VIEWS_DIR)/rru_top/$$file ]; then echo "MISS  $$file missing"; status=1; \
	  elif cmp -s $(ECO_TOP_VIEWS)/$$file $(VIEWS_DIR)/rru_top/$$file; then echo "equal $$file"; \
	  else echo "other $$file"; fi; \
	done; \
	for corner in $(VIEW_CORNERS); do \
	  python3 $(PROJECT_DIR)/scripts/compare_liberty.py $(VIEWS_DIR)/rru_top/rru_top_$$corner.lib \
	    $(ECO_TOP_VIEWS)/rru_top_$$corner.lib > $(ECO_TOP_COMPARE)/liberty_$$corner.txt || status=1; \
	  cat $(ECO_TOP_COMPARE)/liberty_$$corner.txt; \
	done; \
	exit $$status
