# Own checks and pictures of releases 1.7 and 1.8. Include after tools/eco3.mk, scripts/eco2.mk and
# scripts/checks.mk. Targets: reset-window, reset-window-bad and eco3-pictures.

# Can a port register be cleared at an edge at which its ready can still be taken as high?
# (scripts/reset_window.tcl, in sta, at SS and FF.) The changed top of releases 1.7 and 1.8 must
# pass with no row in signoff/pending. Release 1.6's top is the bad input: it must miss, and its
# row must stand in signoff/pending, since release 1.6 keeps its fault. The row's key,
# reset_window:rru_top_eco2, is the project's own: sign-off takes a key that starts with a
# configuration's name as one of its own checks.
RESET_WINDOW_DIR = $(ECO3_DIR)/reset_window
reset_window = . $(1) && case $(strip $(4)) in SS) libs="$$SLOW_LIB_FILES";; FF) libs="$$FAST_LIB_FILES";; esac; \
  mkdir -p $(strip $(5)) && RESET_LIBS="$$libs" RESET_NETLIST=$(strip $(2))/6_final.v \
  RESET_SPEF=$(strip $(3))/rru_top_$(strip $(4)).spef RESET_SDC=$(PROJECT_DIR)/constraints/rru_top.func.sdc \
  SIGNOFF_MODE=func RESET_CORNER=$(strip $(4)) RESET_OUT=$(strip $(5)) $(STA) -no_init -exit $(PROJECT_DIR)/scripts/reset_window.tcl
# A pending row for a configuration: $(1) the configuration
reset_window_row = grep -q '^reset_window:$(1) ' $(PROJECT_DIR)/signoff/pending

.PHONY: reset-window reset-window-bad
reset-window:
	@for release in eco3 plan; do for corner in SS FF; do \
	  case $$release in eco3) results=$(ECO3_RESULTS); views=$(ECO3_TOP_VIEWS);; \
	    plan) results=$(PLAN_RESULTS); views=$(PLAN_TOP_VIEWS);; esac; \
	  log=$(RESET_WINDOW_DIR)/$$release/$$corner.log; mkdir -p $(RESET_WINDOW_DIR)/$$release; \
	  ( $(call reset_window,$(ECO3_SYNTH)/flow.env,$$results,$$views,$$corner,$(RESET_WINDOW_DIR)/$$release) ) \
	    > $$log 2>&1; status=$$?; grep "^window\|^MISS" $$log; \
	  [ $$status -eq 0 ] || { tail -5 $$log; echo "Reset window failed on rru_top_$$release at $$corner"; exit 1; }; \
	  ! $(call reset_window_row,rru_top_$$release) || { echo "signoff/pending has a reset_window row for rru_top_$$release, which passes"; exit 1; }; \
	done; done
	@$(MAKE) --no-print-directory reset-window-bad

reset-window-bad:
	@$(call reset_window_row,rru_top_eco2) || { echo "signoff/pending lacks the reset_window row of release 1.6"; exit 1; }
	@$(call expect_miss,$(call reset_window,$(ECO2_SYNTH)/flow.env,$(ECO2_RESULTS),$(ECO2_TOP_VIEWS),SS,\
	  $(RESET_WINDOW_DIR)/eco2),$(RESET_WINDOW_DIR)/eco2/SS.log)
	@for port in lkup_req_ready upd_ready rdc_ready rls_req_ready; do \
	  grep -q "^MISS  SS $$port: for rst_n falling .* can be cleared at the edge while the ready can still be taken as high" \
	    $(RESET_WINDOW_DIR)/eco2/SS.log || { echo "release 1.6's top did not miss the window at $$port"; exit 1; }; done
	@echo "The reset window missed on release 1.6's top, whose port registers are cleared at the first edge"

# Pictures of the changed top's west and east edges, with the spares that the change took and the
# gates whose reset input moved
.PHONY: eco3-pictures
eco3-pictures:
	mkdir -p $(ECO3_DIR)/pictures
	. $(ECO3_SYNTH)/flow.env && QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) $(PROJECT_DIR)/scripts/picture_eco3.py \
	  $(ECO3_RESULTS)/6_final.def $(ECO3_REPORTS)/eco3_changes.txt $(ECO3_DIR)/pictures/release-1.7 \
	  $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS
