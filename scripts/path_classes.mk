# Worst slack of the bank's path classes (capture, compare, write data, ports) in release 1.4's
# bank and the wide-bucket derivative's, at SS and FF, from their views. Include after
# tools/wide.mk and tools/wide_checks.mk.

PATH_CLASSES_DIR = $(BUILD_DIR)/wide/path_classes
path_classes = . $(WIDE_BANK_ENV) && libs=$$SLOW_LIB_FILES && { [ $(3) = SS ] || libs=$$FAST_LIB_FILES; } && \
  { [ $(1) = wide ] || libs=$$(echo $$libs | sed 's/fakeram7_256x256/fakeram_256x128/'); } && \
  PATHS_LIBS="$$libs" PATHS_NETLIST=$(VIEWS_DIR)/rru_bank_$(1)/rru_bank.v PATHS_SPEF=$(VIEWS_DIR)/rru_bank_$(1)/rru_bank_$(3).spef \
  PATHS_SDC=$(2) PATHS_CORNER=$(3) sta -no_init -exit $(PROJECT_DIR)/scripts/path_classes.tcl

.PHONY: wide-path-classes
wide-path-classes:
	@mkdir -p $(PATH_CLASSES_DIR)
	@status=0; for corner in SS FF; do \
	  for variant in spare wide; do \
	    sdc=$(WIDE_BANK_SDC); [ $$variant = wide ] || sdc=$(WIDE_REFERENCE_SDC); \
	    ( $(call path_classes,$$variant,$$sdc,$$corner) ) > $(PATH_CLASSES_DIR)/$${variant}_$$corner.log 2>&1 || status=1; \
	    echo "== $$variant $$corner"; grep "^capture\|^compare\|^write\|^ports\|^MISS" $(PATH_CLASSES_DIR)/$${variant}_$$corner.log; \
	  done; done; exit $$status
