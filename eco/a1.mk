# Revision A1 sources, bench and layout

A1_DIR ?= build/a1
A1_BASE ?= .
A1_JOBS ?= 3
A1_RTL_PATCHES := eco/a1_revision_rtl.patch eco/a1_stall_rtl.patch eco/a1_ras_rtl.patch
A1_PATCHES := eco/a1_revision_rtl.patch eco/a1_revision_tb.patch \
  eco/a1_stall_rtl.patch eco/a1_stall_tb.patch \
  eco/a1_ras_rtl.patch eco/a1_ras_tb.patch
A1_TESTS := workload conflict wait latency protocol ecc regs ring reset_clk reset_cfg reset_both revision_a1

.PHONY: a1-rtl a1-bench a1-layout a1-xor handoff-a1

# Copy folders of the A0 sources to a destination and apply patches in order.
# A patch that needs fuzz or leaves a reject stops the recipe; an offset is
# reported, since it means that the A0 file has moved since the patch was made.
#   $(call a1_patch,DESTINATION,FOLDERS,PATCHES)
define a1_patch
	@echo "eco: copying $(2) to $(1)"
	@rm -rf $(addprefix $(1)/,$(2))
	@mkdir -p $(1)
	@cp -r $(addprefix $(A1_BASE)/,$(2)) $(1)/
	@for patch in $(addprefix $(A1_BASE)/,$(3)); do \
	  echo "eco: applying $$patch"; \
	  if ! patch -p1 -d $(1) --dry-run --batch --forward --fuzz=0 < $$patch > $(1)/patch.log 2>&1 || \
	     ! patch -p1 -d $(1) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch >> $(1)/patch.log 2>&1; then \
	    cat $(1)/patch.log; \
	    echo "eco: FAIL, $$patch does not apply cleanly to the A0 sources"; \
	    exit 1; \
	  fi; \
	  grep -h "offset" $(1)/patch.log | sed 's/^/eco: note: /' || true; \
	done
endef

# Copy the A0 RTL and bench, then apply the A1 patches
a1-rtl:
	$(call a1_patch,$(A1_DIR),rtl tb,$(A1_PATCHES))
	@echo "a1: patched sources in $(A1_DIR)/rtl and $(A1_DIR)/tb"

# Build the bench on the patched copy and run every bench test with the A1 test
a1-bench: a1-rtl
	@echo "a1: building the bench with Verilator"
	@cd $(A1_DIR) && sources="rtl/rob_pkg.sv $$(ls rtl/*.sv | grep -v '^rtl/rob_pkg.sv$$')" && \
	  verilator --binary --timing -j $(A1_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top-module bluegill_rob_tb -Mdir obj -o bench $$sources tb/models/*.sv \
	    tb/rob_ref_pkg.sv tb/bluegill_rob_tb.sv > build.log 2>&1 || \
	  { grep -E "%Error" build.log | head -20; echo "a1: FAIL, the bench did not build (see $(A1_DIR)/build.log)"; exit 1; }
	@status=0; \
	for test in $(A1_TESTS); do \
	  echo "a1: running +test=$$test"; \
	  $(A1_DIR)/obj/bench +test=$$test +period_ns=1.176 > $(A1_DIR)/$$test.log 2>&1; \
	  grep -h "^FIGURE" $(A1_DIR)/$$test.log | sed 's/^/a1: /'; \
	  if grep -qx "BENCH PASS" $(A1_DIR)/$$test.log && ! grep -q "^BENCH FAIL\|^ERROR" $(A1_DIR)/$$test.log; then \
	    echo "a1: $$test PASS"; \
	  else \
	    grep -h -m 5 "^ERROR\|^BENCH FAIL" $(A1_DIR)/$$test.log; \
	    echo "a1: $$test FAIL (see $(A1_DIR)/$$test.log)"; \
	    status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "a1: PASS, $(words $(A1_TESTS)) bench runs"; else echo "a1: FAIL"; fi; \
	exit $$status

# Layout stages, from the A0 top's final database. A1_SOURCE names the
# folder of that database, and A1_BUILD the folder of the A1 stages.
A1_BUILD ?= build/bluegill_rob_a1
A1_SOURCE ?= $(TOP_BUILD)
A1_FLOW := eco/lib.tcl $(TOP_FLOW_LIB) $(TOP_SETUP) $(TOP_SDC) $(SLICE_LIBS)
A1_LIBS := $(foreach corner,$(VIEW_CORNERS),$(A1_BUILD)/bluegill_rob_$(corner).lib)
A1_HANDOFF := build/handoff/a1/bluegill_rob

# Run one A1 stage: script, log name, folder of the database that it starts
# from. A failed stage's output is set aside, since a database written before
# a failed check must never count as current.
define a1_stage
	@mkdir -p $(A1_BUILD)
	@echo "flow: $(2) of bluegill_rob, revision A1"
	env BUILD_DIR=$(A1_BUILD) ECO_SOURCE_DIR=$(3) NUM_CORES=$(NUM_CORES) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(1) > $(A1_BUILD)/$(2).log 2>&1 \
	  || { mv -f $@ $@.failed 2>/dev/null; grep -h 'Error\|ERROR\|^eco: FAIL' $(A1_BUILD)/$(2).log; exit 1; }
	@grep -h '^flow:\|^eco:' $(A1_BUILD)/$(2).log || true
endef

# Check that a stage wrote a file beside its database
define a1_written
	@test -f $@ || { echo "flow: $@ was not written"; exit 1; }
	@python3 flow/lib/stamp.py record $@ $^
endef

# Synthesis of the patched RTL, for the equivalence proofs
$(A1_BUILD)/1_synth.v: $(addprefix $(A1_BASE)/,$(TOP_RTL) $(A1_RTL_PATCHES)) flow/lib/synth.tcl flow/lib/asap7.tcl $(TOP_SETUP)
	$(call a1_patch,$(A1_BUILD)/src,rtl,$(A1_RTL_PATCHES))
	@echo "flow: synthesis of bluegill_rob, revision A1"
	env BLOCK_DIR=$(TOP_DIR) BUILD_DIR=$(A1_BUILD) RTL_FILES="$(addprefix $(A1_BUILD)/src/,$(TOP_RTL))" \
	  $(YOSYS) -q -l $(A1_BUILD)/1_synth.log -c flow/lib/synth.tcl
	@grep 'cells$$' $(A1_BUILD)/synth_stat.rpt
	@python3 flow/lib/stamp.py record $@ $^

# Trial connection of the stall path on A0, which must keep 50 ps at SS
$(A1_BUILD)/a1_trial.rpt: $(A1_SOURCE)/8_final.odb eco/a1_trial.tcl $(A1_FLOW)
	$(call a1_stage,eco/a1_trial.tcl,a1_trial,$(A1_SOURCE))
	@python3 flow/lib/stamp.py record $@ $^

# Change 1, the stall of the release pick
$(A1_BUILD)/a1_stall.odb: $(A1_SOURCE)/8_final.odb $(A1_BUILD)/a1_trial.rpt eco/a1_stall.tcl $(A1_FLOW)
	$(call a1_stage,eco/a1_stall.tcl,a1_stall,$(A1_SOURCE))
	@python3 flow/lib/stamp.py record $@ $^

$(A1_BUILD)/a1_stall.spef: $(A1_BUILD)/a1_stall.odb
	$(a1_written)

# Change 2, the sticky uncorrectable flag, and the identifier
$(A1_BUILD)/a1_ras.odb: $(A1_BUILD)/a1_stall.odb $(A1_BUILD)/a1_stall.spef eco/a1_ras.tcl $(A1_FLOW)
	$(call a1_stage,eco/a1_ras.tcl,a1_ras,$(A1_BUILD))
	@python3 flow/lib/stamp.py record $@ $^

# Repair of the markers that the change stages' routers left, judged on
# every net's wires
$(A1_BUILD)/a1_repair.odb: $(A1_BUILD)/a1_ras.odb eco/a1_repair.tcl eco/a1_check.tcl eco/a2_lib.tcl eco/a2_repair_lib.tcl $(A1_FLOW)
	$(call a1_stage,eco/a1_repair.tcl,a1_repair,$(A1_BUILD))
	@python3 flow/lib/stamp.py record $@ $^

# Final database, netlist, DEF and extracted wires
$(A1_BUILD)/8_final.odb: $(A1_BUILD)/a1_repair.odb eco/a1_final.tcl $(A1_FLOW) flow/lib/clock.tcl
	$(call a1_stage,eco/a1_final.tcl,8_final,$(A1_BUILD))
	@python3 flow/lib/stamp.py record $@ $^

$(A1_BUILD)/8_final.spef $(A1_BUILD)/8_final.def $(A1_BUILD)/8_final.v: $(A1_BUILD)/8_final.odb
	$(a1_written)

# Stream, with the routed slice's own layout for each copy
$(A1_BUILD)/8_final.gds: $(A1_BUILD)/8_final.def $(SLICE_BUILD)/8_final.gds flow/lib/stream.sh
	flow/lib/stream.sh bluegill_rob $(A1_BUILD)/8_final.def $@ "$(CELL_LEFS) $(SLICE_LEF)" "$(CELL_GDS) $(SLICE_BUILD)/8_final.gds" \
	  > $(A1_BUILD)/8_final.stream.log 2>&1 || { tail -20 $(A1_BUILD)/8_final.stream.log; exit 1; }
	@grep -h '^stream:\|ERROR' $(A1_BUILD)/8_final.stream.log
	@python3 flow/lib/stamp.py record $@ $^

# Hand-off timing views, one OpenROAD session a corner; the slow one writes
# the LEF too
$(A1_BUILD)/bluegill_rob_%.lib: $(A1_BUILD)/8_final.odb $(A1_BUILD)/8_final.spef $(TOP_DIR)/views.tcl $(TOP_DIR)/views.sdc
	env BUILD_DIR=$(A1_BUILD) NUM_CORES=$(NUM_CORES) VIEW_CORNER=$* \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(TOP_DIR)/views.tcl > $(A1_BUILD)/views_$*.log 2>&1 \
	  || { grep -h 'Error\|ERROR' $(A1_BUILD)/views_$*.log; exit 1; }
	@grep -h '^flow:' $(A1_BUILD)/views_$*.log || true
	@python3 flow/lib/stamp.py record $@ $^

$(A1_BUILD)/bluegill_rob.lef: $(A1_BUILD)/bluegill_rob_SS.lib
	$(a1_written)

# Spares that A1 used, by change
$(A1_BUILD)/bluegill_rob_a1_spares.csv: $(A1_SOURCE)/8_final.odb $(A1_BUILD)/a1_stall.odb $(A1_BUILD)/a1_ras.odb scripts/spare_map.py
	$(OPENROAD) -exit -no_init -python scripts/spare_map.py $(A1_SOURCE)/8_final.odb \
	  --change stall=$(A1_BUILD)/a1_stall.odb --change ras=$(A1_BUILD)/a1_ras.odb --used $@
	@python3 flow/lib/stamp.py record $@ $^

a1-layout: restamp .WAIT $(A1_BUILD)/8_final.gds $(A1_BUILD)/8_final.v $(A1_LIBS) $(A1_BUILD)/bluegill_rob.lef

# Base layers of A0 and A1, every layer below V1 equal
$(A1_BUILD)/8_final.xor.rpt: $(A1_SOURCE)/8_final.gds $(A1_BUILD)/8_final.gds scripts/gds_xor.py
	$${PYTHON_EXE:-python3} scripts/gds_xor.py $(A1_SOURCE)/8_final.gds $(A1_BUILD)/8_final.gds --top bluegill_rob \
	  --threads $(NUM_CORES) --report $@.part
	@mv $@.part $@
	@python3 flow/lib/stamp.py record $@ $^

a1-xor: $(A1_BUILD)/8_final.xor.rpt

# Hand-off views of revision A1, with the spares that it used and the map of
# A0's spares
handoff-a1: a1-layout $(A1_BUILD)/8_final.xor.rpt $(A1_BUILD)/bluegill_rob_a1_spares.csv
	@mkdir -p $(A1_HANDOFF) build/handoff/bluegill_rob
	rm -f $(A1_HANDOFF)/*.sdc
	cp $(A1_BUILD)/8_final.gds $(A1_HANDOFF)/bluegill_rob.gds
	cp $(A1_BUILD)/8_final.v $(A1_HANDOFF)/bluegill_rob.v
	cp $(A1_BUILD)/8_final.spef $(A1_HANDOFF)/bluegill_rob.spef
	cp $(A1_BUILD)/bluegill_rob.lef $(A1_LIBS) $(A1_HANDOFF)/
	cp $(A1_BUILD)/bluegill_rob_a1_spares.csv $(A1_HANDOFF)/
	$(OPENROAD) -exit -no_init -python scripts/spare_map.py $(A1_SOURCE)/8_final.odb \
	  --map build/handoff/bluegill_rob/bluegill_rob_spares.csv
	@OPENROAD=$(OPENROAD) python3 scripts/handoff_sta.py --level bluegill_rob --views $(A1_HANDOFF) \
	  --slice-views $(VIEW_BUILD) --database $(A1_BUILD)/8_final.odb --signoff build/signoff/bluegill_rob_a1 \
	  --name bluegill_rob_a1 --out $(A1_HANDOFF) --work build/handoff_sta/bluegill_rob_a1 --jobs 3; \
	code=$$?; \
	case $$code in \
	  0) echo "handoff: revision A1 views and SDCs in $(A1_HANDOFF), timing within 1 ps of sign-off or explained";; \
	  2) echo "handoff: revision A1 views and SDCs in $(A1_HANDOFF), timing NOT COMPARED with sign-off (run make handoff-a1 after make signoff-a1)";; \
	  *) echo "handoff: FAIL, revision A1 SDCs in $(A1_HANDOFF)"; exit 1;; \
	esac

# Band pictures of A0 and A1 for the run records, the changed nets over the
# held ones. Without the stages' routed-net lists the script compares the
# two revisions' wires instead, and says so.
.PHONY: a1-pictures
a1-pictures: restamp .WAIT $(A1_SOURCE)/8_final.odb $(A1_BUILD)/8_final.def $(SLICE_LEF) scripts/eco_picture.py
	@mkdir -p runs/pictures
	$${PYTHON_EXE:-python3} scripts/eco_picture.py $(A1_SOURCE)/8_final.def $(A1_BUILD)/8_final.def \
	  runs/pictures/a1_band_before.png runs/pictures/a1_band_after.png --lef $(SLICE_LEF) \
	  --routed $(A1_BUILD)/a1_stall.routed_nets --routed $(A1_BUILD)/a1_ras.routed_nets \
	  --routed $(A1_BUILD)/a1_repair.routed_nets
