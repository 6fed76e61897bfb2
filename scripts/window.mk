# Full-stash window property of rru_bank (Kilwinning-RRU specification, The full-stash
# window). Include after tools/eco.mk, for eco-tree and ECO_TREE; the recipes also take
# wide-tree and WIDE_TREE from tools/wide.mk. Each job runs one solver on one core.

WINDOW_DIR = $(BUILD_DIR)/window
WINDOW_JOBS ?= 8

# Jobs of list $(1) into folder $(2), with the bad trees beside them
window_bad_tree = mkdir -p $(2)/trees/$(1) && cp -r $(ECO_TREE)/rtl $(2)/trees/$(1)/ && \
  (cd $(2)/trees/$(1) && patch -s -p1 --forward --no-backup-if-mismatch --reject-file=- \
    < $(PROJECT_DIR)/tests/cases/window_$(1).patch)
window_run = rm -rf $(2) && $(call window_bad_tree,hold_off,$(2)) && $(call window_bad_tree,stash_order,$(2)) && \
  sed -e "s\#@RELEASE14@\#$(ECO_TREE)/rtl\#" -e "s\#@RELEASE10@\#$(PROJECT_DIR)/rtl\#" \
    -e "s\#@HOLDOFF@\#$(2)/trees/hold_off/rtl\#" -e "s\#@STASHORDER@\#$(2)/trees/stash_order/rtl\#" \
    -e "s\#@WIDE@\#$(WIDE_TREE)/rtl\#" $(1) > $(2)/jobs && \
  python3 $(PROJECT_DIR)/scripts/window_property.py --template $(PROJECT_DIR)/formal/window.sby.in \
    --formal $(PROJECT_DIR)/formal --out $(2) --jobs $(WINDOW_JOBS) $(2)/jobs

.PHONY: window-property window-ci
window-property: eco-tree wide-tree
	@$(call window_run,$(PROJECT_DIR)/formal/window.jobs,$(WINDOW_DIR)/property)
window-ci: eco-tree wide-tree
	@$(call window_run,$(PROJECT_DIR)/formal/window_ci.jobs,$(WINDOW_DIR)/ci)
