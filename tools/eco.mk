# Functional ECO of the released bank: the patched RTL tree, its synthesis with the release's
# script and settings, the ECO stage on the routed database, and the bank's views of the result.
# Include after tools/flow.mk and tools/views.mk. Targets: eco-tree, eco-synth, eco-bank and
# eco-bank-views.

ECO_VARIANT ?= eco1
ECO_DIR = $(BUILD_DIR)/eco
ECO_TREE = $(ECO_DIR)/tree
ECO_SYNTH = $(ECO_DIR)/synth/rru_bank
# Release 1.1's two patches, by name: a patch kept elsewhere (the wide-bucket derivative's in
# wide/) never reaches the tree of releases 1.1 to 1.4.
ECO_PATCH ?= $(PROJECT_DIR)/eco/rtl.patch $(PROJECT_DIR)/eco/bench.patch

# The routed release that the ECO starts from, with its 6_final.odb, .spef and .sdc
ECO_START ?= $(call flow_results,rru_bank)
ECO_RESULTS = $(BUILD_DIR)/flow/rru_bank/results/asap7/rru_bank/$(ECO_VARIANT)
ECO_REPORTS = $(BUILD_DIR)/flow/rru_bank/reports/asap7/rru_bank/$(ECO_VARIANT)
ECO_VIEWS = $(VIEWS_DIR)/rru_bank_$(ECO_VARIANT)

# Patched tree
# rtl/, tb/ and designs/ are copied and patched beside the project, and a file of the tree is
# replaced only when its content changes, so that synthesis follows the patch and nothing else.
.PHONY: eco-tree eco-synth eco-bank eco-bank-views
eco-tree:
	@[ -n "$(ECO_PATCH)" ] && ls $(ECO_PATCH) > /dev/null
	rm -rf $(ECO_TREE).new && mkdir -p $(ECO_TREE).new
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/designs $(ECO_TREE).new/
	cd $(ECO_TREE).new && for patch in $(ECO_PATCH); do \
	  patch -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; done
	mkdir -p $(ECO_TREE) && rsync -rc --delete $(ECO_TREE).new/ $(ECO_TREE)/ && rm -rf $(ECO_TREE).new

# Synthesis of the patched bank, with the release's script, libraries and constraints
# The file list follows the bank's flow configuration, taken from the tree.
ECO_RTL = $(sort $(wildcard $(ECO_TREE)/rtl/common/*.sv)) $(sort $(wildcard $(ECO_TREE)/rtl/bank/*.sv))

eco-synth: eco-tree
	@$(MAKE) --no-print-directory $(ECO_SYNTH)/synth.v

$(ECO_SYNTH)/synth.v: $(PROJECT_DIR)/tools/synth.tcl $(BUILD_DIR)/synth/rru_bank/flow.env $(ECO_RTL) \
    $(wildcard $(PROJECT_DIR)/constraints/*.sdc)
	$(call synthesize,rru_bank,$(@D),$(ECO_RTL))

# ECO stage
# The cones of the changed registers go into a copy of the released layout as the 6_1_fill stage
# of the ECO's flow variant, and the flow's own final report and GDS merge finish it. The
# release's netlist is read as it stands, since its rule would synthesize it again after a
# fresh checkout.
ECO_BASE_SYNTH ?= $(call synth_dir,rru_bank)/synth.v
ECO_THREADS ?= 8

eco-bank: eco-synth
	@$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_SYNTH)/synth.v $(ECO_START)/6_final.odb $(PROJECT_DIR)/scripts/eco_cones.py \
    $(PROJECT_DIR)/flow/rru_bank/eco.tcl $(PROJECT_DIR)/flow/common/repair.tcl
	rm -rf $(ECO_RESULTS) $(ECO_DIR)/cones && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_DIR)/cones
	. $(call synth_dir,rru_bank)/flow.env && python3 $(PROJECT_DIR)/scripts/eco_cones.py \
	  --base $(ECO_BASE_SYNTH) --patched $(ECO_SYNTH)/synth.v --final $(ECO_START)/6_final.v \
	  --lef $$SC_LEF $$ADDITIONAL_LEFS --liberty $$(for lib in $$SLOW_LIB_FILES; do \
	    case $$lib in *fake*|*SEQ*) ;; *) echo $$lib;; esac; done) \
	  --prefix $(ECO_VARIANT) --work $(ECO_DIR)/cones --tcl $(ECO_DIR)/cones/patch.tcl --report $(ECO_REPORTS)/cones.txt
	. $(call synth_dir,rru_bank)/flow.env && \
	  eval "$$($(call orfs,rru_bank) -s flow-variable-REPAIR_TCL flow-variable-ROUTE_HOLD_MARGIN flow-variable-RCX_RULES)" && \
	  cd $(ECO_RESULTS) && ECO_NAME=$(ECO_VARIANT) ECO_START=$(ECO_START)/6_final.odb ECO_SPEF=$(ECO_START)/6_final.spef ECO_PATCH_TCL=$(ECO_DIR)/cones/patch.tcl \
	  ECO_RESULTS_DIR=$(ECO_RESULTS) ECO_REPORTS_DIR=$(ECO_REPORTS) ECO_REPORT=$(ECO_REPORTS)/eco.txt \
	  $(LAYPNR) -threads $(ECO_THREADS) -exit $(PROJECT_DIR)/flow/rru_bank/eco.tcl > $(ECO_REPORTS)/eco.log 2>&1 || \
	  { tail -20 $(ECO_REPORTS)/eco.log; exit 1; }
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(call orfs,rru_bank) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=4 do-6_report do-gds
	cat $(ECO_REPORTS)/eco.txt

# Hand-off views of the patched bank, by the release's recipe
eco-bank-views: eco-bank
	$(call write_bank_views,$(ECO_RESULTS),$(ECO_VIEWS))
	ls $(ECO_VIEWS)

# Scan shift through the chains of the patched bank, new flops included
.PHONY: eco-bank-scan
eco-bank-scan: eco-bank
	@$(call scan_shift,$(CHECKS_DIR)/scan/rru_bank_$(ECO_VARIANT),rru_bank,$(ECO_RESULTS)/6_final.v)
