# Implementation flow

NUM_CORES ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad

include flow/rob_slice/config.mk
include flow/bluegill_rob/config.mk

FLOW_LIB := flow/lib/asap7.tcl flow/lib/flow.tcl flow/lib/scan.tcl flow/lib/spares.tcl

# Run one OpenROAD stage of a block: block folder, build folder, script, log name, more variables
define openroad_stage
	@echo "flow: $(4) of $(notdir $(1))"
	env BLOCK_DIR=$(1) BUILD_DIR=$(2) NUM_CORES=$(NUM_CORES) $(5) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(3) > $(2)/$(4).log 2>&1 \
	  || { grep -h 'Error\|ERROR' $(2)/$(4).log; exit 1; }
	@grep -h '^flow:\|^eco:\|^scan:\|^spares:\|^check:\|^worst\|^tns\|^Design area' $(2)/$(4).log || true
endef

# Slice stages
$(SLICE_BUILD)/1_synth.v: $(SLICE_RTL) flow/lib/synth.tcl flow/lib/asap7.tcl $(SLICE_SETUP)
	@mkdir -p $(SLICE_BUILD)
	@echo "flow: synthesis of rob_slice"
	env BLOCK_DIR=$(SLICE_DIR) BUILD_DIR=$(SLICE_BUILD) RTL_FILES="$(SLICE_RTL)" \
	  $(YOSYS) -q -l $(SLICE_BUILD)/1_synth.log -c flow/lib/synth.tcl
	@grep 'cells$$' $(SLICE_BUILD)/synth_stat.rpt
	@python3 flow/lib/stamp.py record $@ $^

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/1_synth.v $(SLICE_DIR)/floorplan.tcl $(SLICE_SDC) $(FLOW_LIB) $(SLICE_SETUP)
	$(call openroad_stage,$(SLICE_DIR),$(SLICE_BUILD),$(SLICE_DIR)/floorplan.tcl,2_floorplan)
	@python3 flow/lib/stamp.py record $@ $^

$(SLICE_BUILD)/3_pdn.odb: $(SLICE_BUILD)/2_floorplan.odb $(SLICE_DIR)/pdn.tcl $(FLOW_LIB) $(SLICE_SETUP)
	$(call openroad_stage,$(SLICE_DIR),$(SLICE_BUILD),$(SLICE_DIR)/pdn.tcl,3_pdn)
	@python3 flow/lib/stamp.py record $@ $^

$(SLICE_BUILD)/4_global_place.odb: $(SLICE_BUILD)/3_pdn.odb $(SLICE_DIR)/global_place.tcl $(SLICE_SDC) $(FLOW_LIB) $(SLICE_SETUP)
	$(call openroad_stage,$(SLICE_DIR),$(SLICE_BUILD),$(SLICE_DIR)/global_place.tcl,4_global_place)
	@python3 flow/lib/stamp.py record $@ $^

$(SLICE_BUILD)/5_place.odb: $(SLICE_BUILD)/4_global_place.odb $(SLICE_DIR)/place.tcl $(SLICE_SDC) $(FLOW_LIB) $(SLICE_SETUP)
	$(call openroad_stage,$(SLICE_DIR),$(SLICE_BUILD),$(SLICE_DIR)/place.tcl,5_place)
	@python3 flow/lib/stamp.py record $@ $^

$(SLICE_BUILD)/6_cts.odb: $(SLICE_BUILD)/5_place.odb $(SLICE_DIR)/cts.tcl $(SLICE_SDC) $(FLOW_LIB) flow/lib/clock.tcl $(SLICE_SETUP)
	$(call openroad_stage,$(SLICE_DIR),$(SLICE_BUILD),$(SLICE_DIR)/cts.tcl,6_cts)
	@python3 flow/lib/stamp.py record $@ $^

$(SLICE_BUILD)/7_route.odb: $(SLICE_BUILD)/6_cts.odb $(SLICE_DIR)/route.tcl $(SLICE_SDC) $(FLOW_LIB) flow/lib/clock.tcl
	$(call openroad_stage,$(SLICE_DIR),$(SLICE_BUILD),$(SLICE_DIR)/route.tcl,7_route)
	@python3 flow/lib/stamp.py record $@ $^

# Extract the routed slice for its ECO, which mends what only the extracted
# wires show
$(SLICE_BUILD)/7_route.spef: $(SLICE_BUILD)/7_route.odb $(SLICE_DIR)/extract.tcl flow/lib/eco.tcl
	$(call openroad_stage,$(SLICE_DIR),$(SLICE_BUILD),$(SLICE_DIR)/extract.tcl,7_extract)
	@python3 flow/lib/stamp.py record $@ $^

$(SLICE_BUILD)/7_eco.odb: $(SLICE_BUILD)/7_route.spef $(SLICE_DIR)/eco.tcl $(SLICE_SDC) $(FLOW_LIB) flow/lib/clock.tcl flow/lib/eco.tcl
	$(call openroad_stage,$(SLICE_DIR),$(SLICE_BUILD),$(SLICE_DIR)/eco.tcl,7_eco)
	@python3 flow/lib/stamp.py record $@ $^

$(SLICE_BUILD)/8_final.odb: $(SLICE_BUILD)/7_eco.odb $(SLICE_DIR)/final.tcl $(SLICE_SDC) $(FLOW_LIB) flow/lib/clock.tcl
	$(call openroad_stage,$(SLICE_DIR),$(SLICE_BUILD),$(SLICE_DIR)/final.tcl,8_final)
	@python3 flow/lib/stamp.py record $@ $^

# Cell and macro abstracts, and the cell layouts, of every threshold voltage
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_BUILD)/8_final.gds: $(SLICE_BUILD)/8_final.odb flow/lib/stream.sh
	flow/lib/stream.sh rob_slice $(SLICE_BUILD)/8_final.def $@ "$(CELL_LEFS) $(MACRO_LEFS)" "$(CELL_GDS)" \
	  > $(SLICE_BUILD)/8_final.stream.log 2>&1 || { tail -20 $(SLICE_BUILD)/8_final.stream.log; exit 1; }
	@grep -h '^stream:\|ERROR' $(SLICE_BUILD)/8_final.stream.log
	@python3 flow/lib/stamp.py record $@ $^

.PHONY: slice-synth slice-floorplan slice-pdn slice-global-place slice-place slice-check slice-cts slice-route slice-eco slice-final slice-gds
slice-synth: $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-pdn: $(SLICE_BUILD)/3_pdn.odb
slice-global-place: $(SLICE_BUILD)/4_global_place.odb
slice-place: $(SLICE_BUILD)/5_place.odb
slice-cts: $(SLICE_BUILD)/6_cts.odb
slice-route: $(SLICE_BUILD)/7_route.odb
slice-eco: $(SLICE_BUILD)/7_eco.odb
slice-final: $(SLICE_BUILD)/8_final.odb
slice-gds: $(SLICE_BUILD)/8_final.gds

# Date every stage whose key still matches its inputs
.PHONY: restamp
restamp:
	python3 flow/lib/stamp.py restamp

# Hold the placed slice to its floorplan and scan targets
slice-check: $(SLICE_BUILD)/5_place.odb
	$(OPENROAD) -exit -no_init -python scripts/check_floorplan.py $(SLICE_DIR) $(SLICE_BUILD)/5_place.odb

# Top stages
$(TOP_BUILD)/1_synth.v: $(TOP_RTL) flow/lib/synth.tcl flow/lib/asap7.tcl $(TOP_SETUP)
	@mkdir -p $(TOP_BUILD)
	@echo "flow: synthesis of bluegill_rob"
	env BLOCK_DIR=$(TOP_DIR) BUILD_DIR=$(TOP_BUILD) RTL_FILES="$(TOP_RTL)" \
	  $(YOSYS) -q -l $(TOP_BUILD)/1_synth.log -c flow/lib/synth.tcl
	@grep 'cells$$' $(TOP_BUILD)/synth_stat.rpt
	@python3 flow/lib/stamp.py record $@ $^

.PHONY: top-synth
top-synth: $(TOP_BUILD)/1_synth.v

# Continuous integration: the slice through global placement and its checks
.PHONY: ci-flow
ci-flow: $(SLICE_BUILD)/4_global_place.odb
	$(call openroad_stage,$(SLICE_DIR),$(SLICE_BUILD),flow/lib/ci_checks.tcl,ci_func,CI_STAGE=4_global_place CI_SDC=$(SLICE_DIR)/func.sdc CI_GATED_EXCUSED=0)
	$(call openroad_stage,$(SLICE_DIR),$(SLICE_BUILD),flow/lib/ci_checks.tcl,ci_shift,CI_STAGE=4_global_place CI_SDC=$(SLICE_DIR)/shift.sdc CI_GATED_EXCUSED=1)
	$(OPENROAD) -exit -no_init -python scripts/check_floorplan.py $(SLICE_DIR) $(SLICE_BUILD)/4_global_place.odb
