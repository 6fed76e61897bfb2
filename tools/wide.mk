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
