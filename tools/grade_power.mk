# Leakage that SLVT costs in the 1 GHz grade, at SS and at TT (the power check's corner), in
# laypnr on each level's final database. Include after tools/grade.mk and scripts/flat.mk.
# Nothing here builds a level, and a missing database or library fails the target.

GRADE_POWER_DIR = $(GRADE_DIR)/power
GRADE_POWER_THREADS ?= 4

# $(1): database, $(2): flow variables, $(3): corner (SS or TT), $(4): log
# TT takes the standard cells from TC_NLDM_LIB_FILES, which lists no macro, and the macros'
# views from ADDITIONAL_LIBS with the bank's SS view swapped for its TT view.
grade_leakage = ( . $(2) && if [ $(3) = SS ]; then libs="$$SLOW_LIB_FILES"; \
  else libs="$$TC_NLDM_LIB_FILES $${ADDITIONAL_LIBS//_SS.lib/_TT.lib}"; fi; \
  LEAKAGE_DB=$(1) LEAKAGE_LIBS="$$libs" LEAKAGE_CORNER=$(3) \
  $(LAYPNR) -no_splash -threads $(GRADE_POWER_THREADS) -exit $(PROJECT_DIR)/scripts/slvt_leakage.tcl ) > $(4) 2>&1

.PHONY: grade-slvt-leakage
grade-slvt-leakage:
	@mkdir -p $(GRADE_POWER_DIR)
	@status=0; for level in rru_bank rru_top; do for corner in SS TT; do \
	  log=$(GRADE_POWER_DIR)/$${level}_$$corner.log; \
	  $(call grade_leakage,$(call grade_results,$$level)/6_final.odb,$(call grade_synth_dir,$$level)/flow.env,$$corner,$$log) \
	    && grep "^info  \|^ok  " $$log || { status=1; grep "^MISS" $$log || tail -5 $$log; }; \
	done; done; exit $$status

# Bad inputs
# Release 1.0's bank has no SLVT cell, so its cost must come out as exactly zero. A corner with a
# library missing must stop the script.
.PHONY: grade-slvt-leakage-faults
grade-slvt-leakage-faults:
	@mkdir -p $(GRADE_POWER_DIR)/faults
	@$(call grade_leakage,$(call flow_results,rru_bank)/6_final.odb,$(call grade_synth_dir,rru_bank)/flow.env,SS,\
	  $(GRADE_POWER_DIR)/faults/no_slvt.log) || { cat $(GRADE_POWER_DIR)/faults/no_slvt.log; exit 1; }
	@grep "^ok .*no SLVT cell, SLVT costs 0.000 uW" $(GRADE_POWER_DIR)/faults/no_slvt.log || \
	  { cat $(GRADE_POWER_DIR)/faults/no_slvt.log; echo "a level without SLVT gave a cost"; exit 1; }
	@mkdir -p $(GRADE_POWER_DIR)/faults/library
	@sed 's/_SIMPLE_SLVT_SS_nldm_211120/_SIMPLE_SLVT_SS_nldm_missing/' $(call grade_synth_dir,rru_bank)/flow.env \
	  > $(GRADE_POWER_DIR)/faults/library/flow.env
	@$(call flat_expect_miss,$(call grade_leakage,$(call grade_results,rru_bank)/6_final.odb,\
	  $(GRADE_POWER_DIR)/faults/library/flow.env,SS,$(GRADE_POWER_DIR)/faults/library/leakage.log); \
	  status=$$?; cat $(GRADE_POWER_DIR)/faults/library/leakage.log; exit $$status,\
	  $(GRADE_POWER_DIR)/faults/library/check.log,library .*missing)
