# Top layout after placement and its reports (laypnr), pictures (openroad). Include after
# tools/flow.mk. Targets: top-report and top-place-picture of the placed top; top-cts, top-grt,
# top-route, top-final and top-gds; the stage reports top-cts-report, top-grt-report and
# top-final-report; the clock tap report top-taps and its bad input top-taps-fault; and
# top-route-picture.

# Timing at SS in the functional mode, on the database after global placement
.PHONY: top-report
top-report: top-place
	. $(call synth_dir,rru_top)/flow.env && cd $(call flow_results,rru_top) && \
	  SIGNOFF_MODE=func CHECK_DB=3_3_place_gp.odb REPORT_DIR=$(call flow_reports,rru_top) \
	  $(LAYPNR) -exit $(PROJECT_DIR)/flow/rru_top/report_place.tcl > $(call flow_reports,rru_top)/report_place.log 2>&1
	grep -A2 "^== Setup\|^== Hold" $(call flow_reports,rru_top)/report_place.log
	grep -A1 "^== Utilization" $(call flow_reports,rru_top)/report_place.log

# The whole die without the supply straps, and the spine around the clock channel
.PHONY: top-place-picture
top-place-picture: top-place
	. $(call synth_dir,rru_top)/flow.env && cd $(call flow_results,rru_top) && QT_QPA_PLATFORM=offscreen \
	  PICTURE_DEF=3_place.def PICTURE_DIR=$(call flow_reports,rru_top) \
	  $(OPENROAD) -exit -no_init $(PROJECT_DIR)/flow/rru_top/picture.tcl > $(call flow_reports,rru_top)/picture_top.log 2>&1

# Bank views by content
# The top reads the bank's LEF and Liberty views, which the stock flow does not track. When their
# content changes, the top is laid out again from the floorplan; a copy with the same content
# changes nothing. The bank's GDS enters only the merge, which follows its date.
TOP_BANK_SUMS = $(call flow_results,rru_top)/bank_views.sha256

.PHONY: top-bank-views
top-bank-views:
	mkdir -p $(call flow_results,rru_top)
	cd $(BANK_VIEWS) && sha256sum rru_bank.lef rru_bank_SS.lib rru_bank_FF.lib > $(TOP_BANK_SUMS).new
	if cmp -s $(TOP_BANK_SUMS).new $(TOP_BANK_SUMS); then rm $(TOP_BANK_SUMS).new; else \
	  echo "Bank views changed: the top is laid out again from the floorplan"; \
	  rm -f $(call flow_results,rru_top)/2_1_floorplan.odb; mv $(TOP_BANK_SUMS).new $(TOP_BANK_SUMS); fi
top-place: top-bank-views

# Top layout after placement (laypnr on the stock stages)
# Each target runs the flow up to one stage, which leaves its database in the results folder
# and is redone only when its inputs changed. The stock GDS merge runs on every call, so the
# final stage is skipped while its GDS is newer than the routed database and the bank's GDS.
top_stage = $(call orfs,rru_top) -o $(call flow_results,rru_top)/1_2_yosys.v \
  -o $(call flow_results,rru_top)/1_2_yosys.sdc $(1)

.PHONY: top-cts top-grt top-route top-final top-gds
top-cts: top-place
	$(call top_stage,cts)
top-grt: top-cts
	$(call top_stage,grt)
top-route: top-grt
	$(call top_stage,route)
top-final: top-route
	cd $(call flow_results,rru_top) && [ 6_final.gds -nt 5_route.odb ] && [ 6_final.gds -nt $(BANK_VIEWS)/rru_bank.gds ] && \
	  [ 6_final.gds -nt $(PROJECT_DIR)/flow/rru_top/final_layers.tcl ] || $(call top_stage,finish)
top-gds: top-final
	ls -l $(call flow_results,rru_top)/6_final.gds $(call flow_results,rru_top)/6_final.def

# Timing at SS and FF, clocks, hold-cell and SLVT figures of a saved stage (laypnr)
define top_stage_report
. $(call synth_dir,rru_top)/flow.env && cd $(call flow_results,rru_top) && \
STAGE_DB=$(1) STAGE_PARASITICS=$(2) $(LAYPNR) -exit $(PROJECT_DIR)/flow/common/report_stage.tcl \
  > $(call flow_reports,rru_top)/report_$(basename $(1)).log 2>&1; status=$$?; \
grep -A2 "^== Slack" $(call flow_reports,rru_top)/report_$(basename $(1)).log; \
grep "^cells \|^hold cells\|^SLVT" $(call flow_reports,rru_top)/report_$(basename $(1)).log; exit $$status
endef

.PHONY: top-cts-report top-grt-report top-final-report
top-cts-report: top-cts
	$(call top_stage_report,4_cts.odb,placement)
top-grt-report: top-grt
	$(call top_stage_report,5_1_grt.odb,global_routing)
top-final-report: top-final
	$(call top_stage_report,6_final.odb,6_final.spef)

# Clock tap report of the routed top with the routed banks, one corner a session (laypnr)
.PHONY: top-taps
top-taps: top-final
	. $(call synth_dir,rru_top)/flow.env && cd $(call flow_results,rru_top) && \
	for corner in SS FF; do \
	  case $$corner in SS) libs="$$SLOW_LIB_FILES";; FF) libs="$$FAST_LIB_FILES";; esac; \
	  TAPS_CORNER=$$corner TAPS_LIBS="$$libs" TAPS_BANK_VIEWS=$(BANK_VIEWS) \
	    $(LAYPNR) -exit $(PROJECT_DIR)/flow/rru_top/report_taps.tcl \
	    > $(call flow_reports,rru_top)/taps_$$corner.log 2>&1; status=$$?; \
	  grep "^tap\|^spread\|^insertion\|^skew\|^ok\|^MISS" $(call flow_reports,rru_top)/taps_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# The tap report on a bad input: the branch to column 2 fifty times as resistive, which must
# fail on the tap spread
TOP_TAPS_FAULT = $(BUILD_DIR)/checks/faults/top-taps

.PHONY: top-taps-fault
top-taps-fault: top-final
	rm -rf $(TOP_TAPS_FAULT) && mkdir -p $(TOP_TAPS_FAULT)
	tclsh $(PROJECT_DIR)/flow/rru_top/slow_branch.tcl $(call flow_results,rru_top)/6_final.spef \
	  clock_column_2 50 $(TOP_TAPS_FAULT)/6_final.spef
	. $(call synth_dir,rru_top)/flow.env && cd $(call flow_results,rru_top) && \
	TAPS_CORNER=SS TAPS_LIBS="$$SLOW_LIB_FILES" TAPS_BANK_VIEWS=$(BANK_VIEWS) TAPS_SPEF=$(TOP_TAPS_FAULT)/6_final.spef \
	  $(LAYPNR) -exit $(PROJECT_DIR)/flow/rru_top/report_taps.tcl > $(TOP_TAPS_FAULT)/taps_SS.log 2>&1; status=$$?; \
	grep "^ok\|^MISS" $(TOP_TAPS_FAULT)/taps_SS.log; \
	if [ $$status -eq 0 ]; then echo "The tap report passed a bad input"; exit 1; fi; \
	grep -q "^MISS  tap arrival spread" $(TOP_TAPS_FAULT)/taps_SS.log && echo "The tap report failed on its bad input, as it must"

# Pictures of the routed top and of its clock tree (openroad)
.PHONY: top-route-picture
top-route-picture: top-final
	. $(call synth_dir,rru_top)/flow.env && cd $(call flow_results,rru_top) && QT_QPA_PLATFORM=offscreen \
	  PICTURE_DEF=6_final.def PICTURE_DIR=$(call flow_reports,rru_top) \
	  $(OPENROAD) -exit -no_init $(PROJECT_DIR)/flow/rru_top/picture_route.tcl > $(call flow_reports,rru_top)/picture_route.log 2>&1
