# Revision A2 sources, bench and layout

A2_DIR ?= build/a2
A2_JOBS ?= 3
A2_RTL_PATCHES := $(A1_RTL_PATCHES) eco/a2_rtl.patch
A2_PATCHES := $(A1_PATCHES) eco/a2_rtl.patch eco/a2_tb.patch
A2_TESTS := workload conflict wait latency protocol ecc regs ring reset_clk reset_cfg reset_both revision_a2

.PHONY: a2-rtl a2-bench

# Copy the A0 RTL and bench, then apply the A1 patches and A2's
a2-rtl:
	$(call a1_patch,$(A2_DIR),rtl tb,$(A2_PATCHES))
	@echo "a2: patched sources in $(A2_DIR)/rtl and $(A2_DIR)/tb"

# Build the bench on the patched copy and run every bench test with the A2 test
a2-bench: a2-rtl
	@echo "a2: building the bench with Verilator"
	@cd $(A2_DIR) && sources="rtl/rob_pkg.sv $$(ls rtl/*.sv | grep -v '^rtl/rob_pkg.sv$$')" && \
	  verilator --binary --timing -j $(A2_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top-module bluegill_rob_tb -Mdir obj -o bench $$sources tb/models/*.sv \
	    tb/rob_ref_pkg.sv tb/bluegill_rob_tb.sv > build.log 2>&1 || \
	  { grep -E "%Error" build.log | head -20; echo "a2: FAIL, the bench did not build (see $(A2_DIR)/build.log)"; exit 1; }
	@status=0; started=$$(date +%s); \
	for test in $(A2_TESTS); do \
	  echo "a2: running +test=$$test"; \
	  $(A2_DIR)/obj/bench +test=$$test +period_ns=1.176 > $(A2_DIR)/$$test.log 2>&1; \
	  grep -h "^FIGURE" $(A2_DIR)/$$test.log | sed 's/^/a2: /'; \
	  if grep -qx "BENCH PASS" $(A2_DIR)/$$test.log && ! grep -q "^BENCH FAIL\|^ERROR" $(A2_DIR)/$$test.log; then \
	    echo "a2: $$test PASS"; \
	  else \
	    grep -h -m 5 "^ERROR\|^BENCH FAIL" $(A2_DIR)/$$test.log; \
	    echo "a2: $$test FAIL (see $(A2_DIR)/$$test.log)"; \
	    status=1; \
	  fi; \
	done; \
	echo "a2: $(words $(A2_TESTS)) bench runs in $$(( $$(date +%s) - started )) s"; \
	if [ $$status -eq 0 ]; then echo "a2: PASS, $(words $(A2_TESTS)) bench runs"; else echo "a2: FAIL"; fi; \
	exit $$status

# Layout stage, from A1's final database. A2_SOURCE names the folder of that
# database, and A2_BUILD the folder of the A2 stage.
A2_BUILD ?= build/bluegill_rob_a2
A2_SOURCE ?= $(A1_BUILD)
A2_FLOW := eco/lib.tcl eco/a2_lib.tcl $(TOP_FLOW_LIB) $(TOP_SETUP) $(TOP_SDC) $(SLICE_LIBS)
A2_LIBS := $(foreach corner,$(VIEW_CORNERS),$(A2_BUILD)/bluegill_rob_$(corner).lib)
A2_HANDOFF := build/handoff/a2/bluegill_rob

.PHONY: a2-layout a2-xor handoff-a2 a2-pictures

# Run one A2 stage: script, log name, folder of the database that it starts
# from. A failed stage's output is set aside.
define a2_stage
	@mkdir -p $(A2_BUILD)
	@echo "flow: $(2) of bluegill_rob, revision A2"
	env BUILD_DIR=$(A2_BUILD) ECO_SOURCE_DIR=$(3) ECO_A1_DEF=$(A2_SOURCE)/8_final.def NUM_CORES=$(NUM_CORES) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(1) > $(A2_BUILD)/$(2).log 2>&1 \
	  || { mv -f $@ $@.failed 2>/dev/null; grep -h 'Error\|ERROR\|^eco: FAIL' $(A2_BUILD)/$(2).log; exit 1; }
	@grep -h '^flow:\|^eco:' $(A2_BUILD)/$(2).log || true
endef

define a2_written
	@test -f $@ || { echo "flow: $@ was not written"; exit 1; }
	@python3 flow/lib/stamp.py record $@ $^
endef

# Synthesis of the patched RTL, for the equivalence proof
$(A2_BUILD)/1_synth.v: $(addprefix $(A1_BASE)/,$(TOP_RTL) $(A2_RTL_PATCHES)) flow/lib/synth.tcl flow/lib/asap7.tcl $(TOP_SETUP)
	$(call a1_patch,$(A2_BUILD)/src,rtl,$(A2_RTL_PATCHES))
	@echo "flow: synthesis of bluegill_rob, revision A2"
	env BLOCK_DIR=$(TOP_DIR) BUILD_DIR=$(A2_BUILD) RTL_FILES="$(addprefix $(A2_BUILD)/src/,$(TOP_RTL))" \
	  $(YOSYS) -q -l $(A2_BUILD)/1_synth.log -c flow/lib/synth.tcl
	@grep 'cells$$' $(A2_BUILD)/synth_stat.rpt
	@python3 flow/lib/stamp.py record $@ $^

# The stall disable, on A1's final database
$(A2_BUILD)/a2_disable.odb: $(A2_SOURCE)/8_final.odb $(A2_SOURCE)/8_final.spef eco/a2_disable.tcl $(A2_FLOW)
	$(call a2_stage,eco/a2_disable.tcl,a2_disable,$(A2_SOURCE))
	@python3 flow/lib/stamp.py record $@ $^

# The nets that the first stage left touching another net, routed again in
# a session of their own
$(A2_BUILD)/a2_repair.odb: $(A2_BUILD)/a2_disable.odb $(A2_SOURCE)/8_final.def eco/a2_repair.tcl eco/a2_repair_lib.tcl $(A2_FLOW)
	$(call a2_stage,eco/a2_repair.tcl,a2_repair,$(A2_BUILD))
	@python3 flow/lib/stamp.py record $@ $^

# Final database, netlist, DEF and extracted wires
$(A2_BUILD)/8_final.odb: $(A2_BUILD)/a2_repair.odb eco/a2_final.tcl $(A2_FLOW) flow/lib/clock.tcl
	$(call a2_stage,eco/a2_final.tcl,8_final,$(A2_BUILD))
	@python3 flow/lib/stamp.py record $@ $^

$(A2_BUILD)/8_final.spef $(A2_BUILD)/8_final.def $(A2_BUILD)/8_final.v: $(A2_BUILD)/8_final.odb
	$(a2_written)

# Stream, with the routed slice's own layout for each copy
$(A2_BUILD)/8_final.gds: $(A2_BUILD)/8_final.def $(SLICE_BUILD)/8_final.gds flow/lib/stream.sh
	flow/lib/stream.sh bluegill_rob $(A2_BUILD)/8_final.def $@ "$(CELL_LEFS) $(SLICE_LEF)" "$(CELL_GDS) $(SLICE_BUILD)/8_final.gds" \
	  > $(A2_BUILD)/8_final.stream.log 2>&1 || { tail -20 $(A2_BUILD)/8_final.stream.log; exit 1; }
	@grep -h '^stream:\|ERROR' $(A2_BUILD)/8_final.stream.log
	@python3 flow/lib/stamp.py record $@ $^

# Hand-off timing views, one OpenROAD session a corner; the slow one writes
# the LEF too
$(A2_BUILD)/bluegill_rob_%.lib: $(A2_BUILD)/8_final.odb $(A2_BUILD)/8_final.spef $(TOP_DIR)/views.tcl $(TOP_DIR)/views.sdc
	env BUILD_DIR=$(A2_BUILD) NUM_CORES=$(NUM_CORES) VIEW_CORNER=$* \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(TOP_DIR)/views.tcl > $(A2_BUILD)/views_$*.log 2>&1 \
	  || { grep -h 'Error\|ERROR' $(A2_BUILD)/views_$*.log; exit 1; }
	@grep -h '^flow:' $(A2_BUILD)/views_$*.log || true
	@python3 flow/lib/stamp.py record $@ $^

$(A2_BUILD)/bluegill_rob.lef: $(A2_BUILD)/bluegill_rob_SS.lib
	$(a2_written)

# Spares that A1's changes and A2's used, by change, from A0's map
$(A2_BUILD)/bluegill_rob_a2_spares.csv: $(A1_SOURCE)/8_final.odb $(A1_BUILD)/a1_stall.odb $(A1_BUILD)/a1_ras.odb \
    $(A2_BUILD)/a2_disable.odb scripts/spare_map.py
	$(OPENROAD) -exit -no_init -python scripts/spare_map.py $(A1_SOURCE)/8_final.odb \
	  --change stall=$(A1_BUILD)/a1_stall.odb --change ras=$(A1_BUILD)/a1_ras.odb \
	  --change disable=$(A2_BUILD)/a2_disable.odb --used $@
	@python3 flow/lib/stamp.py record $@ $^

a2-layout: restamp .WAIT $(A2_BUILD)/8_final.gds $(A2_BUILD)/8_final.v $(A2_LIBS) $(A2_BUILD)/bluegill_rob.lef

# Base layers of A0 and A2, every layer below V1 equal; layers from V4 up
# of A1 and A2, the masks that A2 reuses
$(A2_BUILD)/8_final.xor.rpt: $(A1_SOURCE)/8_final.gds $(A2_BUILD)/8_final.gds scripts/gds_xor.py
	$${PYTHON_EXE:-python3} scripts/gds_xor.py $(A1_SOURCE)/8_final.gds $(A2_BUILD)/8_final.gds --top bluegill_rob \
	  --threads $(NUM_CORES) --report $@.part
	@mv $@.part $@
	@python3 flow/lib/stamp.py record $@ $^

$(A2_BUILD)/8_final.upper.rpt: $(A2_SOURCE)/8_final.gds $(A2_BUILD)/8_final.gds scripts/gds_xor.py
	$${PYTHON_EXE:-python3} scripts/gds_xor.py $(A2_SOURCE)/8_final.gds $(A2_BUILD)/8_final.gds --top bluegill_rob \
	  --layers upper --threads $(NUM_CORES) --report $@.part; \
	  status=$$?; mv $@.part $@; python3 flow/lib/stamp.py record $@ $^; exit $$status

a2-xor: $(A2_BUILD)/8_final.xor.rpt $(A2_BUILD)/8_final.upper.rpt

# Hand-off views of revision A2, with the spares that it used
handoff-a2: a2-layout $(A2_BUILD)/8_final.xor.rpt $(A2_BUILD)/bluegill_rob_a2_spares.csv
	@mkdir -p $(A2_HANDOFF)
	rm -f $(A2_HANDOFF)/*.sdc
	cp $(A2_BUILD)/8_final.gds $(A2_HANDOFF)/bluegill_rob.gds
	cp $(A2_BUILD)/8_final.v $(A2_HANDOFF)/bluegill_rob.v
	cp $(A2_BUILD)/8_final.spef $(A2_HANDOFF)/bluegill_rob.spef
	cp $(A2_BUILD)/bluegill_rob.lef $(A2_LIBS) $(A2_HANDOFF)/
	cp $(A2_BUILD)/bluegill_rob_a2_spares.csv $(A2_HANDOFF)/
	@OPENROAD=$(OPENROAD) python3 scripts/handoff_sta.py --level bluegill_rob --views $(A2_HANDOFF) \
	  --slice-views $(VIEW_BUILD) --database $(A2_BUILD)/8_final.odb --signoff build/signoff/bluegill_rob_a2 \
	  --name bluegill_rob_a2 --out $(A2_HANDOFF) --work build/handoff_sta/bluegill_rob_a2 --jobs 3; \
	code=$$?; \
	case $$code in \
	  0) echo "handoff: revision A2 views and SDCs in $(A2_HANDOFF), timing within 1 ps of sign-off or explained";; \
	  2) echo "handoff: revision A2 views and SDCs in $(A2_HANDOFF), timing NOT COMPARED with sign-off (run make handoff-a2 after make signoff-a2)";; \
	  *) echo "handoff: FAIL, revision A2 SDCs in $(A2_HANDOFF)"; exit 1;; \
	esac

# Band pictures of A1 and A2, A2's nets over the held ones
a2-pictures: restamp .WAIT $(A2_SOURCE)/8_final.def $(A2_BUILD)/8_final.def $(SLICE_LEF) scripts/eco_picture.py
	@mkdir -p runs/pictures
	$${PYTHON_EXE:-python3} scripts/eco_picture.py $(A2_SOURCE)/8_final.def $(A2_BUILD)/8_final.def \
	  runs/pictures/a2_band_before.png runs/pictures/a2_band_after.png --lef $(SLICE_LEF) --names A1 A2 \
	  --routed $(A2_BUILD)/a2_disable.routed_nets --routed $(A2_BUILD)/a2_repair.routed_nets
