# Added to the flow's own makefile: hook scripts as inputs of their stages, and a query of the
# flow's variables

$(RESULTS_DIR)/1_synth.odb: $(DESIGN_CONFIG)
$(RESULTS_DIR)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(IO_CONSTRAINTS)
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(MACRO_PLACEMENT_TCL)
$(RESULTS_DIR)/2_3_floorplan_tapcell.odb: $(TAPCELL_TCL)
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(POST_GLOBAL_PLACE_SKIP_IO_TCL)

flow-variable-%:
	@echo "export $*='$($*)'"
