# Clock tree, routing and final views of one level
#
# make cts LEVEL=name     build/name/4_cts.odb and its timing reports
# make grt LEVEL=name     build/name/5_1_grt.odb, routed globally and repaired
# make route LEVEL=name   build/name/5_2_route.odb, routed in detail
# make eco LEVEL=name     build/name/5_3_eco.odb, repaired on the routed level's extraction
# make final LEVEL=name   build/name/6_final.odb, .def, .v, .spef and 6_final.gds
#
# Level files: flow/name/clock.tcl, and flow/name/eco.tcl for make eco
# LEVEL, BUILD_DIR and THREADS come from flow/flow.mk

CLOCK_LEVEL_FILES = $(FLOW_LEVEL)/setup.tcl $(FLOW_LEVEL)/clock.tcl $(FLOW_SDC)
CORNER_SCRIPTS = flow/lib/views.tcl flow/lib/checks.tcl flow/lib/corners.tcl flow/lib/fill.tcl

# stage inputs
CTS_INPUTS = $(BUILD_DIR)/3_place.odb flow/lib/cts.tcl flow/lib/cts_repair.tcl flow/lib/cts_repair_session.tcl $(CORNER_SCRIPTS) $(CLOCK_LEVEL_FILES) $(MACRO_VIEWS) \
  $(MACRO_CLOCK) $(wildcard $(FLOW_LEVEL)/clock_structure.tcl $(FLOW_LEVEL)/scan_order.tcl \
  $(FLOW_LEVEL)/scan_hold.tcl)
GRT_INPUTS = $(BUILD_DIR)/4_cts.odb flow/lib/route.tcl $(wildcard $(FLOW_LEVEL)/route.tcl) $(CORNER_SCRIPTS) $(CLOCK_LEVEL_FILES) \
  $(MACRO_VIEWS)
ROUTE_INPUTS = $(BUILD_DIR)/5_1_grt.odb flow/lib/detail_route.tcl $(CORNER_SCRIPTS) $(CLOCK_LEVEL_FILES) $(MACRO_VIEWS)
ECO_INPUTS = $(BUILD_DIR)/5_2_route.odb flow/lib/extract.tcl flow/lib/eco.tcl flow/lib/eco_repair.tcl flow/lib/wires.tcl \
  $(FLOW_LEVEL)/eco.tcl $(CORNER_SCRIPTS) $(CLOCK_LEVEL_FILES) $(MACRO_VIEWS) $(MACRO_EARLY_VIEWS) $(MACRO_INSERTION)
FINAL_INPUTS = $(BUILD_DIR)/5_3_eco.odb flow/lib/final.tcl flow/lib/gds.tcl $(CORNER_SCRIPTS) \
  $(CLOCK_LEVEL_FILES) $(MACRO_VIEWS)

.PHONY: cts grt route final eco

cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_2_route.odb
final: $(BUILD_DIR)/6_final.gds
eco: $(BUILD_DIR)/5_3_eco.odb

$(BUILD_DIR)/4_cts.inputs: $(BUILD_DIR)/3_place.odb flow-force
	$(call flow_stamp,$(CTS_INPUTS))

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.inputs
	@rm -f $(BUILD_DIR)/4_1_tree.odb
	$(call flow_run,4_cts,$(OPENROAD) flow/lib/cts.tcl)
	$(call flow_run,4_cts_repair,$(OPENROAD) flow/lib/cts_repair_session.tcl)

$(BUILD_DIR)/5_1_grt.inputs: $(BUILD_DIR)/4_cts.odb flow-force
	$(call flow_stamp,$(GRT_INPUTS))

# Route globally and repair with the global route's parasitics
$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/5_1_grt.inputs
	$(call flow_run,5_1_grt,$(OPENROAD) flow/lib/route.tcl)

$(BUILD_DIR)/5_2_route.inputs: $(BUILD_DIR)/5_1_grt.odb flow-force
	$(call flow_stamp,$(ROUTE_INPUTS))

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_2_route.inputs
	$(call flow_run,5_2_route,$(OPENROAD) flow/lib/detail_route.tcl)

$(BUILD_DIR)/5_3_eco.inputs: $(BUILD_DIR)/5_2_route.odb flow-force
	$(call flow_stamp,$(ECO_INPUTS))

# Repair the last misses on the routed level and route the touched nets
$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/5_3_eco.inputs
	$(call flow_run,5_3_extract,EXTRACT_DB=$(BUILD_DIR)/5_2_route.odb EXTRACT_SPEF=$(BUILD_DIR)/5_3_eco_before.spef $(OPENROAD) flow/lib/extract.tcl)
	$(call flow_run,5_3_eco,$(OPENROAD) flow/lib/eco.tcl)

$(BUILD_DIR)/6_final.inputs: $(BUILD_DIR)/5_3_eco.odb flow-force
	$(call flow_stamp,$(FINAL_INPUTS))

# Write and extract the final database, then merge the GDS
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.inputs
	$(call flow_run,6_final,$(OPENROAD) flow/lib/final.tcl)
	$(call flow_run,6_gds,tclsh flow/lib/gds.tcl)
