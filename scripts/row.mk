# Whole-row bucket writes of the wide-bucket derivative (Kilwinning-RRU specification, The
# wide-bucket derivative), on the full-stash window's model. Include after tools/wide.mk,
# for wide-tree, WIDE_DIR and WIDE_TREE, and after scripts/window.mk, for WINDOW_JOBS.

ROW_DIR = $(WIDE_DIR)/row

# Jobs of list $(1) into folder $(2), with the bad tree beside them
row_run = rm -rf $(2) && mkdir -p $(2)/trees/stale_half && cp -r $(WIDE_TREE)/rtl $(2)/trees/stale_half/ && \
  (cd $(2)/trees/stale_half && patch -s -p1 --forward --no-backup-if-mismatch --reject-file=- \
    < $(PROJECT_DIR)/tests/cases/wide_stale_half.patch) && \
  sed -e "s\#@WIDE@\#$(WIDE_TREE)/rtl\#" -e "s\#@STALEHALF@\#$(2)/trees/stale_half/rtl\#" $(1) > $(2)/jobs && \
  python3 $(PROJECT_DIR)/scripts/window_property.py --template $(PROJECT_DIR)/formal/row.sby.in \
    --formal $(PROJECT_DIR)/formal --out $(2) --jobs $(WINDOW_JOBS) --property row $(2)/jobs

.PHONY: row-property row-ci
row-property: wide-tree
	@$(call row_run,$(PROJECT_DIR)/formal/row.jobs,$(ROW_DIR)/property)
row-ci: wide-tree
	@$(call row_run,$(PROJECT_DIR)/formal/row_ci.jobs,$(ROW_DIR)/ci)
