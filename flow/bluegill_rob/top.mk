# bluegill_rob hierarchical flow

VIEW_BUILD := build/rob_slice_views
VIEW_CORNERS := SS TT FF

# The top is built with the views of the routed slice. Views of the clocked
# slice gave a register latency 48 ps above the routed slice's at SS and
# obstructions that stop short of its wires, which the top's clock tree and
# the sign-off comparison of the abstracts do not forgive.
SLICE_VIEW_STAGE ?= 8_final
SLICE_VIEW_DB := $(SLICE_BUILD)/$(SLICE_VIEW_STAGE).odb
SLICE_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_BUILD)/rob_slice_$(corner).lib)
SLICE_LEF := $(VIEW_BUILD)/rob_slice.lef

TOP_FLOW_LIB := $(FLOW_LIB) flow/lib/hier.tcl
TOP_SDC := $(TOP_DIR)/func.sdc
SIGNOFF ?= signoff

# Slice views, one OpenROAD session a corner; the slow one writes the LEF too
$(VIEW_BUILD)/rob_slice_%.lib: $(SLICE_VIEW_DB) $(TOP_DIR)/abstract.tcl $(TOP_DIR)/slice_views.sdc $(FLOW_LIB) $(SLICE_SETUP)
	@mkdir -p $(VIEW_BUILD)
	env BUILD_DIR=$(VIEW_BUILD) NUM_CORES=$(NUM_CORES) VIEW_SOURCE=$(SLICE_VIEW_DB) VIEW_CORNER=$* \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(TOP_DIR)/abstract.tcl > $(VIEW_BUILD)/abstract_$*.log 2>&1 \
	  || { grep -h 'Error\|ERROR' $(VIEW_BUILD)/abstract_$*.log; exit 1; }
	@grep -h '^flow:' $(VIEW_BUILD)/abstract_$*.log || true
	@python3 flow/lib/stamp.py record $@ $^

$(SLICE_LEF): $(VIEW_BUILD)/rob_slice_SS.lib
	@test -f $@ || { echo "flow: $@ was not written"; exit 1; }
	@python3 flow/lib/stamp.py record $@ $^

# Top stages
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(SLICE_LEF) $(SLICE_LIBS) $(TOP_DIR)/floorplan.tcl $(TOP_FLOW_LIB) $(TOP_SETUP)
	$(call openroad_stage,$(TOP_DIR),$(TOP_BUILD),$(TOP_DIR)/floorplan.tcl,2_floorplan)
	@python3 flow/lib/stamp.py record $@ $^

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_DIR)/pdn.tcl
	$(call openroad_stage,$(TOP_DIR),$(TOP_BUILD),$(TOP_DIR)/pdn.tcl,3_pdn)
	@python3 flow/lib/stamp.py record $@ $^

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_DIR)/place.tcl $(TOP_SDC) $(TOP_DIR)/spares.tcl $(TOP_FLOW_LIB)
	$(call openroad_stage,$(TOP_DIR),$(TOP_BUILD),$(TOP_DIR)/place.tcl,5_place)
	@python3 flow/lib/stamp.py record $@ $^

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/5_place.odb $(SLICE_LIBS) $(TOP_DIR)/cts.tcl $(TOP_SDC) $(TOP_FLOW_LIB) flow/lib/clock.tcl
	$(call openroad_stage,$(TOP_DIR),$(TOP_BUILD),$(TOP_DIR)/cts.tcl,6_cts)
	@python3 flow/lib/stamp.py record $@ $^

$(TOP_BUILD)/7_route.odb: $(TOP_BUILD)/6_cts.odb $(TOP_DIR)/route.tcl $(TOP_SDC) $(TOP_FLOW_LIB) flow/lib/clock.tcl
	$(call openroad_stage,$(TOP_DIR),$(TOP_BUILD),$(TOP_DIR)/route.tcl,7_route)
	@python3 flow/lib/stamp.py record $@ $^

# Extract the routed top for its ECO, which times it with the routed
# slice's views and repairs what they and the extracted wires show
$(TOP_BUILD)/7_route.spef: $(TOP_BUILD)/7_route.odb $(TOP_DIR)/extract.tcl flow/lib/eco.tcl
	$(call openroad_stage,$(TOP_DIR),$(TOP_BUILD),$(TOP_DIR)/extract.tcl,7_extract)
	@python3 flow/lib/stamp.py record $@ $^

$(TOP_BUILD)/7_eco.odb: $(TOP_BUILD)/7_route.spef $(SLICE_LEF) $(SLICE_LIBS) $(TOP_DIR)/eco.tcl $(TOP_SDC) $(TOP_FLOW_LIB) flow/lib/clock.tcl flow/lib/eco.tcl
	$(call openroad_stage,$(TOP_DIR),$(TOP_BUILD),$(TOP_DIR)/eco.tcl,7_eco)
	@python3 flow/lib/stamp.py record $@ $^

$(TOP_BUILD)/8_final.odb: $(TOP_BUILD)/7_eco.odb $(SLICE_LEF) $(SLICE_LIBS) $(TOP_DIR)/final.tcl $(TOP_SDC) $(TOP_FLOW_LIB) flow/lib/clock.tcl
	$(call openroad_stage,$(TOP_DIR),$(TOP_BUILD),$(TOP_DIR)/final.tcl,8_final)
	@python3 flow/lib/stamp.py record $@ $^

# The stream takes the routed slice's own layout for each copy
$(TOP_BUILD)/8_final.gds: $(TOP_BUILD)/8_final.odb $(SLICE_BUILD)/8_final.gds flow/lib/stream.sh
	flow/lib/stream.sh bluegill_rob $(TOP_BUILD)/8_final.def $@ "$(CELL_LEFS) $(SLICE_LEF)" "$(CELL_GDS) $(SLICE_BUILD)/8_final.gds" \
	  > $(TOP_BUILD)/8_final.stream.log 2>&1 || { tail -20 $(TOP_BUILD)/8_final.stream.log; exit 1; }
	@grep -h '^stream:\|ERROR' $(TOP_BUILD)/8_final.stream.log
	@python3 flow/lib/stamp.py record $@ $^

.PHONY: slice-abstract top-floorplan top-pdn top-place top-check top-early top-cts top-route top-eco top-final top-gds
slice-abstract: $(SLICE_LEF) $(SLICE_LIBS)
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/5_place.odb
top-cts: $(TOP_BUILD)/6_cts.odb
top-route: $(TOP_BUILD)/7_route.odb
top-eco: $(TOP_BUILD)/7_eco.odb
top-final: $(TOP_BUILD)/8_final.odb
top-gds: $(TOP_BUILD)/8_final.gds

# Hold the placed top to its floorplan targets
top-check: $(TOP_BUILD)/5_place.odb
	$(OPENROAD) -exit -no_init -python scripts/check_top_floorplan.py $(TOP_BUILD)/5_place.odb

# Constraints and taps of the placed top against the sign-off limits
top-early: $(TOP_BUILD)/5_place.odb
	$(SIGNOFF) run signoff/bluegill_rob.toml --early $(TOP_BUILD)/5_place.odb

# Hand-off timing views of the top, one OpenROAD session a corner
TOP_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TOP_BUILD)/bluegill_rob_$(corner).lib)

$(TOP_BUILD)/bluegill_rob_%.lib: $(TOP_BUILD)/8_final.odb $(TOP_DIR)/views.tcl $(TOP_DIR)/views.sdc
	env BUILD_DIR=$(TOP_BUILD) NUM_CORES=$(NUM_CORES) VIEW_CORNER=$* \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(TOP_DIR)/views.tcl > $(TOP_BUILD)/views_$*.log 2>&1 \
	  || { grep -h 'Error\|ERROR' $(TOP_BUILD)/views_$*.log; exit 1; }
	@grep -h '^flow:' $(TOP_BUILD)/views_$*.log || true
	@python3 flow/lib/stamp.py record $@ $^

.PHONY: top-views
top-views: $(TOP_LIBS)
