# Reports of the placed top: timing, utilization and routing estimate (laypnr) and pictures
# (openroad). Include after tools/flow.mk. Targets: top-report, top-place-picture.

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
