# Whole-row bucket writes of the wide-bucket derivative (Kilwinning-RRU specification, The
# wide-bucket derivative), on the full-stash window's model. Include after tools/wide.mk,
# for wide-tree, WIDE_DIR and WIDE_TREE, and after scripts/window.mk, for WINDOW_JOBS.

ROW_DIR = $(WIDE_DIR)/row

# Bad trees, each the derivative's RTL with tests/cases/wide_<name>.patch
ROW_BAD = stale_half lost_held

# Jobs of list $(1) into folder $(2), with the bad trees beside them
row_run = rm -rf $(2) && for bad in $(ROW_BAD); do mkdir -p $(2)/trees/$$bad && cp -r $(WIDE_TREE)/rtl $(2)/trees/$$bad/ && \
  (cd $(2)/trees/$$bad && patch -s -p1 --forward --no-backup-if-mismatch --reject-file=- \
    < $(PROJECT_DIR)/tests/cases/wide_$$bad.patch) || exit 1; done && \
  sed -e "s\#@WIDE@\#$(WIDE_TREE)/rtl\#" -e "s\#@STALEHALF@\#$(2)/trees/stale_half/rtl\#" \
    -e "s\#@LOSTHELD@\#$(2)/trees/lost_held/rtl\#" $(1) > $(2)/jobs && \
  python3 $(PROJECT_DIR)/scripts/window_property.py --template $(PROJECT_DIR)/formal/row.sby.in \
    --formal $(PROJECT_DIR)/formal --out $(2) --jobs $(WINDOW_JOBS) --property row $(2)/jobs

.PHONY: row-property row-ci
row-property: wide-tree
	@$(call row_run,$(PROJECT_DIR)/formal/row.jobs,$(ROW_DIR)/property)
row-ci: wide-tree
	@$(call row_run,$(PROJECT_DIR)/formal/row_ci.jobs,$(ROW_DIR)/ci)
