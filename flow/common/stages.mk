# Added to the flow's own makefile: hook scripts as inputs of their stages, and a query of the
# flow's variables. HOOK_HELPERS lists files that the hooks source; a change there redoes the
# whole layout.

$(RESULTS_DIR)/1_synth.odb: $(DESIGN_CONFIG)
$(RESULTS_DIR)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(IO_CONSTRAINTS) $(LAYER_PARASITICS_FILE) \
  $(FOOTPRINT_TCL) $(RELEASE_PINS_DEF) \
  $(HOOK_HELPERS)
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(MACRO_PLACEMENT_TCL)
$(RESULTS_DIR)/2_3_floorplan_tapcell.odb: $(TAPCELL_TCL) $(POST_TAPCELL_TCL)
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(POST_GLOBAL_PLACE_SKIP_IO_TCL)
$(RESULTS_DIR)/4_1_cts.odb: $(BACKEND_CONFIG) $(PRE_CTS_TCL) $(POST_CTS_TCL) $(REPAIR_TCL)
$(RESULTS_DIR)/5_1_grt.odb: $(BACKEND_CONFIG) $(POST_GLOBAL_ROUTE_TCL) $(REPAIR_TCL)
$(RESULTS_DIR)/5_2_route.odb: $(POST_DETAIL_ROUTE_TCL) $(REPAIR_TCL)
$(LOG_DIR)/6_report.log: $(PRE_FINAL_REPORT_TCL)

flow-variable-%:
	@echo "export $*='$($*)'"
