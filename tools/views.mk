# Hand-off views of both levels, written by laypnr from each level's final layout, and their
# checks in sta. Include after tools/flow.mk and tools/top.mk. Targets: views, views-bank,
# views-top, check-views (check-views-bank, check-views-top) and check-views-fault.

VIEWS_DIR ?= $(BUILD_DIR)/views
VIEW_THREADS ?= 4
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
STA ?= sta
VIEW_SCRIPTS = $(PROJECT_DIR)/flow/common
VIEW_FINAL_FILES = 6_final.odb 6_final.v 6_final.spef 6_final.gds

# Every constraints file counts as an input of the Liberty and SDC views, since a level's
# constraints source other files.
VIEW_CONSTRAINTS = $(wildcard $(PROJECT_DIR)/constraints/*.sdc) /opt/signoff/sdc.tcl

# Final layout of a level, which VIEW_RESULTS_<level> can point elsewhere
view_results = $(or $(VIEW_RESULTS_$(1)),$(call flow_results,$(1)))

# Layout of a level, run only where its final files are missing
# A layout that is there is taken as it stands, since the stock flow judges its stages by date and
# would lay out both levels again after every fresh checkout. After a change to the RTL or the
# layout scripts, run bank-final or top-gds first.
missing_layout = $(if $(filter-out $(wildcard $(addprefix $(call view_results,$(1))/,$(VIEW_FINAL_FILES))), \
  $(addprefix $(call view_results,$(1))/,$(VIEW_FINAL_FILES))),$(MAKE) --no-print-directory $(2))

# Shell helpers for the view recipes
# view FILE "INPUTS" COMMAND... runs the command, which writes FILE.new, when the digest of the
# inputs and of the command line differs from the one kept in logs/. The file is replaced only
# when the new one differs, so a view that comes out the same keeps its date, and the top's
# layout, which follows the bank's views by content, is not redone.
# copy_view FROM TO copies a file whose content changed.
define view_helpers
view() { \
  file=$$1 inputs=$$2; shift 2; \
  log=$$(dirname $$file)/logs/$$(basename $$file); \
  sums=$$(sha256sum $$inputs) || { echo "MISS  inputs of $$(basename $$file) missing"; return 1; }; \
  sum=$$( { echo "$$*"; echo "$$sums"; } | sha256sum | cut -c1-64); \
  if [ -s $$file ] && [ "$$sum" = "$$(cat $$log.sha256 2>/dev/null)" ]; then return 0; fi; \
  rm -f $$file.new; \
  if ! "$$@" > $$log.log 2>&1 || [ ! -s $$file.new ]; then \
    tail -5 $$log.log; echo "MISS  $$(basename $$file) not written, see $$log.log"; return 1; fi; \
  if cmp -s $$file.new $$file; then rm $$file.new; echo "same  $$(basename $$file)"; \
  else mv $$file.new $$file; echo "new   $$(basename $$file)"; fi; \
  echo $$sum > $$log.sha256; \
}; \
copy_view() { \
  [ -s $$1 ] || { echo "MISS  $$1 missing"; return 1; }; \
  cmp -s $$1 $$2 || { cp $$1 $$2 && echo "new   $$(basename $$2)"; }; \
}
endef

# Cell libraries of a level at one corner, into libs, from the level's flow variables
# The bank's typical corner takes the macros' views, the top's the bank's own (from $(2), else
# the release's bank views).
corner_libs = case $$corner in \
  SS) libs="$$SLOW_LIB_FILES";; \
  FF) libs="$$FAST_LIB_FILES";; \
  TT) libs="$$TC_NLDM_LIB_FILES $(if $(filter rru_top,$(1)),$(or $(2),$(VIEWS_DIR)/rru_bank)/rru_bank_TT.lib,$$ADDITIONAL_LIBS)";; \
  esac

# Views of a level
# $(1): level, $(2): final layout folder, $(3): views folder, $(4): SPEF of the Liberty views,
# with $$corner for the corner, and for another configuration of the level, $(5): its flow
# variables, $(6): the name of its constraints files, $(7): the bank views that a top reads
# A SPEF, Liberty and SDC file for each corner and mode, each in a session of its own. The GDS
# and netlist are the flow's own.
define write_views
mkdir -p $(3)/logs
@. $(or $(5),$(call synth_dir,$(1))/flow.env) && cd $(2) && $(view_helpers) && \
status=0; \
copy_view 6_final.gds $(3)/$(1).gds || status=1; \
copy_view 6_final.v $(3)/$(1).v || status=1; \
view $(3)/$(1).lef "6_final.odb $(VIEW_SCRIPTS)/abstract_lef.tcl" \
  env VIEW_DB=6_final.odb VIEW_FILE=$(3)/$(1).lef.new \
  $(LAYPNR) -threads $(VIEW_THREADS) -exit $(VIEW_SCRIPTS)/abstract_lef.tcl || status=1; \
for corner in $(VIEW_CORNERS); do \
  $(call corner_libs,$(1),$(7)); \
  view $(3)/$(1)_$$corner.spef "6_final.odb $$libs $$PLATFORM_DIR/rcx_patterns.rules $(VIEW_SCRIPTS)/extract_view.tcl" \
    env VIEW_DB=6_final.odb VIEW_LIB_FILES="$$libs" VIEW_RC_MODEL=0 VIEW_RCX_RULES=$$PLATFORM_DIR/rcx_patterns.rules \
    VIEW_FILE=$(3)/$(1)_$$corner.spef.new \
    $(LAYPNR) -threads $(VIEW_THREADS) -exit $(VIEW_SCRIPTS)/extract_view.tcl || status=1; \
  view $(3)/$(1)_$$corner.lib "6_final.odb $$libs $(4) $(VIEW_CONSTRAINTS) $(VIEW_SCRIPTS)/timing_view.tcl" \
    env VIEW_DB=6_final.odb VIEW_LIB_FILES="$$libs" VIEW_CORNER=$$corner VIEW_SPEF=$(4) \
    VIEW_FILE=$(3)/$(1)_$$corner.lib.new \
    $(LAYPNR) -threads $(VIEW_THREADS) -exit $(VIEW_SCRIPTS)/timing_view.tcl || status=1; \
done; \
for mode in $(VIEW_MODES); do \
  sdc=$(PROJECT_DIR)/constraints/$(or $(6),$(1)).$$mode.sdc; [ -f $$sdc ] || sdc=$$CONSTRAINTS_SDC; \
  view $(3)/$(1).$$mode.sdc "6_final.odb $$SLOW_LIB_FILES $(3)/$(1)_SS.spef $(VIEW_CONSTRAINTS) $(VIEW_SCRIPTS)/constraints_view.tcl" \
    env SIGNOFF_MODE=$$mode VIEW_DB=6_final.odb VIEW_LIB_FILES="$$SLOW_LIB_FILES" VIEW_SPEF=$(3)/$(1)_SS.spef \
    VIEW_SDC=$$sdc VIEW_FILE=$(3)/$(1).$$mode.sdc.new \
    $(LAYPNR) -threads $(VIEW_THREADS) -exit $(VIEW_SCRIPTS)/constraints_view.tcl || status=1; \
done; \
[ $$status -eq 0 ] || { echo "Views of $(1) incomplete"; exit 1; }
endef

# The bank keeps the flow's DEF, SPEF and constraints beside its views, as sign-off, the tap report
# and flat timing read them. Its Liberty views stay on the flow's own extraction, which the top
# was laid out with; on ASAP7 the corner files carry the same single model.
# $(1): final layout folder, $(2): views folder, $(3): flow variables (the release's unless given)
define write_bank_views
$(call write_views,rru_bank,$(1),$(2),6_final.spef,$(3))
@. $(or $(3),$(call synth_dir,rru_bank)/flow.env) && cd $(1) && $(view_helpers) && \
copy_view 6_final.def $(2)/rru_bank.def && copy_view 6_final.spef $(2)/rru_bank.spef && \
copy_view $$CONSTRAINTS_SDC $(2)/rru_bank.sdc
@rm -f $(addprefix $(2)/rru_bank_,lef.log SS.log TT.log FF.log)
endef

.PHONY: views views-bank views-top
views: check-views
views: check-bank-liberty

views-bank: $(BUILD_DIR)/synth/rru_bank/flow.env
	$(call missing_layout,rru_bank,bank-final)
	$(call write_bank_views,$(call view_results,rru_bank),$(VIEWS_DIR)/rru_bank)

views-top: views-bank $(BUILD_DIR)/synth/rru_top/flow.env
	$(call missing_layout,rru_top,top-gds)
	$(call write_views,rru_top,$(call view_results,rru_top),$(VIEWS_DIR)/rru_top,$(VIEWS_DIR)/rru_top/rru_top_$$corner.spef)

# Checks of a level's views
# $(1): level, $(2): views folder, $(3): threads
view_check = CHECK_DESIGN=$(1) CHECK_VIEWS=$(2) CHECK_WORK=$(2)/logs $(STA) -no_init -no_splash \
  -threads $(or $(3),$(VIEW_THREADS)) -exit $(VIEW_SCRIPTS)/check_views.tcl

# $(1): level, $(2): final layout folder, $(3): views folder
# The baseline of unannotated nets comes first. The sessions that read the netlist then run four
# at a time on a thread each, since reading the cell libraries takes most of their time. Every
# step runs, and the check fails at the end if any step missed or could not run.
define check_level_views
@mkdir -p $(3)/logs
@. $(call synth_dir,$(1))/flow.env && cd $(3) && rm -f logs/check_* logs/clock_to_output_*; \
run_step() { name=$$1; shift; "$$@" > logs/check_$$name.log 2>&1; echo $$? > logs/check_$$name.status; }; \
steps="lef"; \
run_step lef env CHECK_STEP=lef $(call view_check,$(1),$(3)); \
for corner in $(VIEW_CORNERS); do \
  steps="$$steps liberty_$$corner"; \
  run_step liberty_$$corner env CHECK_STEP=liberty CHECK_CORNER=$$corner $(call view_check,$(1),$(3)); \
done; \
steps="$$steps corners unannotated"; \
run_step corners env CHECK_STEP=corners CHECK_CORNERS="SS FF" $(call view_check,$(1),$(3)); \
corner=SS; $(call corner_libs,$(1)); \
run_step unannotated env CHECK_STEP=parasitics CHECK_LIB_FILES="$$libs" CHECK_SPEF=$(2)/6_final.spef \
  CHECK_BASELINE_OUT=logs/unannotated.txt $(call view_check,$(1),$(3)); \
for corner in $(VIEW_CORNERS); do \
  $(call corner_libs,$(1)); steps="$$steps parasitics_$$corner"; \
  run_step parasitics_$$corner env CHECK_STEP=parasitics CHECK_LIB_FILES="$$libs" CHECK_SPEF=$(1)_$$corner.spef \
    CHECK_BASELINE=logs/unannotated.txt $(call view_check,$(1),$(3),1) & \
  while [ $$(jobs -rp | wc -l) -ge 4 ]; do wait -n; done; \
done; \
for mode in $(VIEW_MODES); do \
  steps="$$steps constraints_$$mode"; \
  run_step constraints_$$mode env CHECK_STEP=constraints CHECK_MODE=$$mode CHECK_LIB_FILES="$$SLOW_LIB_FILES" \
    $(call view_check,$(1),$(3),1) & \
  while [ $$(jobs -rp | wc -l) -ge 4 ]; do wait -n; done; \
done; \
wait; status=0; \
for name in $$steps; do \
  grep -E "^(ok|MISS| {6})" logs/check_$$name.log || { tail -3 logs/check_$$name.log; status=1; }; \
  [ "$$(cat logs/check_$$name.status 2>/dev/null)" = 0 ] || status=1; \
done; \
if [ $$status -eq 0 ]; then echo "Views of $(1) passed their checks"; else echo "Views of $(1) failed their checks"; exit 1; fi
endef

.PHONY: check-views check-views-bank check-views-top
check-views: check-views-bank check-views-top

check-views-bank: views-bank
	@$(call check_level_views,rru_bank,$(call view_results,rru_bank),$(VIEWS_DIR)/rru_bank)

# The top's views hold only while its layout was made with the bank's views of today.
check-views-top: views-top
	@cd $(VIEWS_DIR)/rru_bank && sha256sum rru_bank.lef rru_bank_SS.lib rru_bank_FF.lib | \
	  cmp -s - $(call view_results,rru_top)/bank_views.sha256 && \
	  echo "ok    the top was laid out with the bank's present LEF and Liberty views" || \
	  { echo "MISS  the top was laid out with other bank views: run make top-gds"; exit 1; }
	@$(call check_level_views,rru_top,$(call view_results,rru_top),$(VIEWS_DIR)/rru_top)

# The view checks on bad copies of the bank's views, which must fail: the FF view cut off
# halfway, the SS view passed off as the FF view, and a LEF with a supply pin shape on M1
VIEW_FAULTS = truncate corner
VIEW_FAULTS_DIR = $(BUILD_DIR)/checks/faults/views

.PHONY: check-views-fault
check-views-fault: views-bank
	@for fault in $(VIEW_FAULTS); do \
	  folder=$(VIEW_FAULTS_DIR)/$$fault; rm -rf $$folder && mkdir -p $$folder/logs && \
	  cp $(addprefix $(VIEWS_DIR)/rru_bank/,rru_bank.v rru_bank.func.sdc rru_bank_SS.lib) $$folder/ && \
	  tclsh $(CHECK_CASES)/view_fault.tcl $$fault $(VIEWS_DIR)/rru_bank $$folder/rru_bank_FF.lib || exit 1; \
	  $(call expect_miss,for corner in SS FF; do env CHECK_STEP=liberty CHECK_CORNER=$$corner \
	    $(call view_check,rru_bank,$$folder) || exit 1; done; \
	    env CHECK_STEP=corners CHECK_CORNERS="SS FF" $(call view_check,rru_bank,$$folder),$$folder/check.log); \
	done
	@folder=$(VIEW_FAULTS_DIR)/supply; rm -rf $$folder && mkdir -p $$folder/logs && \
	  cp $(VIEWS_DIR)/rru_bank/rru_bank.v $$folder/ && \
	  tclsh $(CHECK_CASES)/view_fault.tcl supply $(VIEWS_DIR)/rru_bank $$folder/rru_bank.lef || exit 1; \
	  $(call expect_miss,env CHECK_STEP=lef $(call view_check,rru_bank,$$folder),$$folder/check.log)
	@echo "The view checks failed on each bad Liberty view and on a supply pin off the supply layer"
