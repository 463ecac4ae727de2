# read by the stock flow's make after its own rules: the first step of each stage also follows the stamp of
# that stage's inputs, which tools/flow.mk rewrites only when their content changes
$(RESULTS_DIR)/1_synth.odb: $(STAGE_STAMPS)/floorplan
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(STAGE_STAMPS)/place
$(RESULTS_DIR)/4_1_cts.odb: $(STAGE_STAMPS)/cts
$(RESULTS_DIR)/5_1_grt.odb: $(STAGE_STAMPS)/grt
$(RESULTS_DIR)/5_2_route.odb: $(STAGE_STAMPS)/route
$(RESULTS_DIR)/6_1_fill.odb: $(STAGE_STAMPS)/final
