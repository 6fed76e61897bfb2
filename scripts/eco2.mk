# Release 1.6's own checks and pictures. Include after tools/eco2.mk and scripts/checks.mk. Targets:
# eco2-reset-paths and eco2-pictures.

# Delay from rst_n to each ready output, at SS and FF, in sta (scripts/reset_paths.tcl)
# Release 1.6's top must have a path to each ready within the constraints' bound; release 1.4's
# top, whose readies come straight from registers, is the bad input and must miss.
ECO2_RESET_DIR = $(ECO2_DIR)/reset_paths
reset_paths = . $(1) && case $(strip $(4)) in SS) libs="$$SLOW_LIB_FILES";; FF) libs="$$FAST_LIB_FILES";; esac; \
  RESET_LIBS="$$libs" RESET_NETLIST=$(strip $(2))/6_final.v RESET_SPEF=$(strip $(3))/rru_top_$(strip $(4)).spef \
  RESET_SDC=$(PROJECT_DIR)/constraints/rru_top.func.sdc SIGNOFF_MODE=func RESET_CORNER=$(strip $(4)) \
  $(STA) -no_init -exit $(PROJECT_DIR)/scripts/reset_paths.tcl

.PHONY: eco2-reset-paths
eco2-reset-paths: eco2-top-views
	@mkdir -p $(ECO2_RESET_DIR)
	@for corner in SS FF; do \
	  ( $(call reset_paths,$(ECO2_SYNTH)/flow.env,$(ECO2_RESULTS),$(ECO2_TOP_VIEWS),$$corner) ) \
	    > $(ECO2_RESET_DIR)/$$corner.log 2>&1; status=$$?; \
	  grep "^reset path\|^MISS" $(ECO2_RESET_DIR)/$$corner.log; \
	  [ $$status -eq 0 ] || { tail -5 $(ECO2_RESET_DIR)/$$corner.log; echo "Reset paths failed at $$corner"; exit 1; }; \
	done
	@$(call expect_miss,$(call reset_paths,$(BUILD_DIR)/spare/synth/rru_top/flow.env,$(ECO2_START),\
	  $(VIEWS_DIR)/rru_top_spare,SS),$(ECO2_RESET_DIR)/release-1.4.log)
	@echo "The reset-path check missed on release 1.4's top, whose readies come from registers"

# Pictures of the changed top's west and east edges, with the spares that the change took
PYTHON_EXE ?= python3
.PHONY: eco2-pictures
eco2-pictures:
	mkdir -p $(ECO2_DIR)/pictures
	. $(ECO2_SYNTH)/flow.env && QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) $(PROJECT_DIR)/scripts/picture_eco2.py \
	  $(ECO2_RESULTS)/6_final.def $(ECO2_REPORTS)/eco2_changes.txt $(ECO2_DIR)/pictures/release-1.6 \
	  $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS
