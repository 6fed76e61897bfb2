# The wide-bucket derivative (release 1.5, flow variant wide): release 1.1's RTL with whole-row
# writes into one 256x256 bucket SRAM a bank, its synthesis (gatesyn) at 1.176 ns, the bank's
# layout (laypnr on the stock stages) in release 1.4's outline and pins, and the top of release
# 1.4 signed off again with the derivative's bank. Include after tools/flow.mk, tools/views.mk,
# tools/eco.mk and tools/compact.mk. Targets: wide-tree, and the layout targets below.

WIDE_DIR = $(BUILD_DIR)/wide
WIDE_TREE = $(WIDE_DIR)/tree
# The derivative's patch comes after release 1.1's two, by name.
WIDE_PATCH ?= $(PROJECT_DIR)/wide/rtl.patch

# The derivative's tree
# rtl/, tb/ and designs/ copied, release 1.1's patches and then the derivative's applied, and a
# file replaced only when its content changes. The patch touches no file of tb/.
.PHONY: wide-tree
wide-tree:
	ls $(ECO_PATCH) $(WIDE_PATCH) > /dev/null
	! grep -q '^+++ b/tb/' $(WIDE_PATCH)
	rm -rf $(WIDE_TREE).new && mkdir -p $(WIDE_TREE).new
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/designs $(WIDE_TREE).new/
	cd $(WIDE_TREE).new && for patch in $(ECO_PATCH) $(WIDE_PATCH); do \
	  patch -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; done
	mkdir -p $(WIDE_TREE) && rsync -rc --delete $(WIDE_TREE).new/ $(WIDE_TREE)/ && rm -rf $(WIDE_TREE).new

# Bank layout and views
# The compact derivative's targets with COMPACT_VARIANT=wide (tools/compact.mk): synthesis of the
# derivative's tree, layout by flow/rru_bank/wide.mk, and the views by the release's recipe.
WIDE_MAKE = $(MAKE) --no-print-directory COMPACT_VARIANT=wide

.PHONY: wide-bank-place wide-bank-views
wide-bank-place:
	$(WIDE_MAKE) compact-bank-place
wide-bank-views:
	$(WIDE_MAKE) compact-bank-views

# Top
# Release 1.4's routed top is copied as it stands into the derivative's results, and only the GDS
# merge runs again, with the derivative's bank GDS in place of release 1.4's. A file is copied only
# when its content changed, so that the merge follows the start and the bank.
WIDE_TOP_START = $(BUILD_DIR)/flow/rru_top/results/asap7/rru_top/spare
WIDE_TOP_RESULTS = $(BUILD_DIR)/flow/rru_top/results/asap7/rru_top/wide
WIDE_TOP_FILES = 3_place.odb 3_place.def 3_place.v 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef

.PHONY: wide-top-gds wide-top-merge wide-top-views
wide-top-gds: wide-bank-views
	mkdir -p $(WIDE_TOP_RESULTS)
	for file in $(WIDE_TOP_FILES); do \
	  cmp -s $(WIDE_TOP_START)/$$file $(WIDE_TOP_RESULTS)/$$file || cp $(WIDE_TOP_START)/$$file $(WIDE_TOP_RESULTS)/$$file || exit 1; \
	done
	cd $(WIDE_TOP_RESULTS) && sha256sum $(WIDE_TOP_FILES) $(BUILD_DIR)/views/rru_bank_wide/rru_bank.gds > merge_inputs.sha256.new
	cd $(WIDE_TOP_RESULTS) && if cmp -s merge_inputs.sha256.new merge_inputs.sha256 && [ -f 6_final.gds ]; then \
	  rm merge_inputs.sha256.new; else rm -f 6_final.gds 6_1_merged.gds && \
	  $(WIDE_MAKE) -C $(PROJECT_DIR) wide-top-merge && mv merge_inputs.sha256.new merge_inputs.sha256; fi
	ls -l $(WIDE_TOP_RESULTS)/6_final.gds
wide-top-merge:
	mkdir -p $(BUILD_DIR)/flow/rru_top/logs/asap7/rru_top/wide $(BUILD_DIR)/flow/rru_top/reports/asap7/rru_top/wide
	$(call compact_orfs,rru_top) NUM_CORES=4 do-gds
wide-top-views: wide-top-gds
	$(WIDE_MAKE) $(BUILD_DIR)/wide/synth/rru_top/flow.env
	$(call write_views,rru_top,$(WIDE_TOP_RESULTS),$(VIEWS_DIR)/rru_top_wide,$(VIEWS_DIR)/rru_top_wide/rru_top_$$corner.spef,\
	  $(BUILD_DIR)/wide/synth/rru_top/flow.env,rru_top,$(BUILD_DIR)/views/rru_bank_wide)
