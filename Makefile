# Bluegill-ROB

SIGNOFF ?= signoff
TOP_CONFIG := signoff/bluegill_rob.toml
A1_CONFIG := signoff/bluegill_rob_a1.toml
A2_CONFIG := signoff/bluegill_rob_a2.toml
SLICE_CONFIG := signoff/rob_slice.toml

.PHONY: all check bench mutants coverage early model refcheck refcases pictures entries entries4 entries2 fourstate clean \
  layout handoff handoff-a0 signoff signoff-slice signoff-top signoff-a1 signoff-a2 own-checks own-checks-a1 \
  own-checks-a2

all: check

include flow/flow.mk
include flow/bluegill_rob/top.mk
include eco/a1.mk
include eco/a2.mk

# Landing checks: what continuous integration runs
check: bench ci-flow early

# Testbench on the RTL with its coverage and mutants, and the lock compared
bench:
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Mutants and coverage of the testbench
mutants:
	$(SIGNOFF) run $(TOP_CONFIG) --only mutants

coverage:
	$(SIGNOFF) run $(TOP_CONFIG) --only coverage

# Constraints and taps of every level before routing
early: $(SLICE_BUILD)/4_global_place.odb $(TOP_BUILD)/1_synth.v
	$(SIGNOFF) run $(SLICE_CONFIG) --early $(SLICE_BUILD)/4_global_place.odb --out build/signoff/rob_slice.early
	$(SIGNOFF) run $(TOP_CONFIG) --early $(TOP_BUILD)/1_synth.v --out build/signoff/bluegill_rob.early

# Bench traces replayed through the reference model
refcheck:
	scripts/refcheck.sh

# Record the reference model's own cases in tests/cases again
refcases:
	scripts/ref_cases.sh

# Layout pictures of the placed levels
pictures: $(SLICE_BUILD)/5_place.odb $(TOP_BUILD)/5_place.odb
	scripts/pictures.sh

# Protocol models, run outside continuous integration
model:
	$(MAKE) -f model/Makefile model

# Every bench test at one conflict-buffer size, with the workload minimum
entries4:
	scripts/entries.sh 4 850

entries2:
	scripts/entries.sh 2 800

# Every accepted size; each one runs, and the target fails at the end
entries:
	@status=0; \
	scripts/entries.sh 2 800 || status=1; \
	scripts/entries.sh 3 || status=1; \
	scripts/entries.sh 4 850 || status=1; \
	scripts/entries.sh 5 || status=1; \
	scripts/entries.sh 6 || status=1; \
	exit $$status

# Four-state reset simulation
fourstate:
	scripts/fourstate.sh

# Both levels from the netlists to GDS
# Restamp before make reads the date of any stage. .WAIT keeps this order
# under -j, and an order-only prerequisite would not, since make takes those last.
layout: restamp .WAIT $(SLICE_BUILD)/8_final.gds $(TOP_BUILD)/8_final.gds

# Hand-off views of every level
HANDOFF := build/handoff
handoff: handoff-a0 handoff-a1 handoff-a2

handoff-a0: layout $(SLICE_LIBS) $(SLICE_LEF) $(TOP_LIBS)
	@mkdir -p $(HANDOFF)/rob_slice $(HANDOFF)/bluegill_rob
	rm -f $(HANDOFF)/rob_slice/*.sdc $(HANDOFF)/bluegill_rob/*.sdc
	cp $(SLICE_BUILD)/8_final.gds $(HANDOFF)/rob_slice/rob_slice.gds
	cp $(SLICE_BUILD)/8_final.v $(HANDOFF)/rob_slice/rob_slice.v
	cp $(SLICE_BUILD)/8_final.spef $(HANDOFF)/rob_slice/rob_slice.spef
	cp $(SLICE_LEF) $(SLICE_LIBS) $(HANDOFF)/rob_slice/
	cp $(TOP_BUILD)/8_final.gds $(HANDOFF)/bluegill_rob/bluegill_rob.gds
	cp $(TOP_BUILD)/8_final.v $(HANDOFF)/bluegill_rob/bluegill_rob.v
	cp $(TOP_BUILD)/8_final.spef $(HANDOFF)/bluegill_rob/bluegill_rob.spef
	cp $(TOP_BUILD)/bluegill_rob.lef $(TOP_LIBS) $(HANDOFF)/bluegill_rob/
	$(OPENROAD) -exit -no_init -python scripts/spare_map.py $(SLICE_BUILD)/8_final.odb \
	  --map $(HANDOFF)/rob_slice/rob_slice_spares.csv
	$(OPENROAD) -exit -no_init -python scripts/spare_map.py $(TOP_BUILD)/8_final.odb \
	  --map $(HANDOFF)/bluegill_rob/bluegill_rob_spares.csv
	@codes=""; \
	OPENROAD=$(OPENROAD) python3 scripts/handoff_sta.py --level rob_slice --views $(HANDOFF)/rob_slice \
	  --database $(SLICE_BUILD)/8_final.odb --signoff build/signoff/rob_slice \
	  --out $(HANDOFF)/rob_slice --work build/handoff_sta/rob_slice --jobs 3; \
	codes="$$codes $$?"; \
	OPENROAD=$(OPENROAD) python3 scripts/handoff_sta.py --level bluegill_rob --views $(HANDOFF)/bluegill_rob \
	  --slice-views $(HANDOFF)/rob_slice --database $(TOP_BUILD)/8_final.odb --signoff build/signoff/bluegill_rob \
	  --out $(HANDOFF)/bluegill_rob --work build/handoff_sta/bluegill_rob --jobs 3; \
	codes="$$codes $$?"; \
	for code in $$codes; do [ $$code -eq 0 ] || [ $$code -eq 2 ] || { echo "handoff: FAIL, SDCs in $(HANDOFF)"; exit 1; }; done; \
	case "$$codes" in *2*) echo "handoff: views and SDCs in $(HANDOFF), timing NOT COMPARED with sign-off (run make handoff after make signoff)";; \
	  *) echo "handoff: views and SDCs in $(HANDOFF), timing within 1 ps of sign-off or explained";; esac

# Sign-off of every revision at every level, with the project's own checks.
# Every run goes on when another fails, and the target fails at the end if
# any of them failed. The runs of one level start as soon as its layout is
# built, so the slice's sign-off runs beside the top's layout.
# Revisions A1 and A2 start after A0's runs have ended. A1's change stages
# take 26 to 36 GB each in detailed routing and A2's up to 33 GB (r23), so they
# run one at a time: A1's alone, then A2's beside A1's own checks and A2's
# synthesis, and last the sign-off of both revisions with A2's own checks.
# A1's sign-off and own checks together peaked at about 24 GB in r22.
SIGNOFF_JOBS ?= 4

# Give RECORD=1 after a change that moves the sign-off figures. Each run then
# writes its figures to runs/signoff.csv in place of comparing them, and the
# file is committed after the run.
SIGNOFF_RECORD := $(if $(filter 1,$(RECORD)),--record)

signoff: restamp .WAIT
	@status=0; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) signoff-slice signoff-top own-checks || status=1; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) handoff-a1 || status=1; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) own-checks-a1 $(A2_BUILD)/a2_disable.odb $(A2_BUILD)/1_synth.v || status=1; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) signoff-a1 signoff-a2 own-checks-a2 || status=1; \
	exit $$status

signoff-slice: $(SLICE_BUILD)/8_final.gds $(SLICE_LIBS) $(SLICE_LEF)
	$(SIGNOFF) run $(SLICE_CONFIG) $(SIGNOFF_RECORD) --out build/signoff/rob_slice > build/signoff_rob_slice.log 2>&1; \
	status=$$?; tail -40 build/signoff_rob_slice.log; exit $$status

signoff-top: $(TOP_BUILD)/8_final.gds $(TOP_LIBS)
	$(SIGNOFF) run $(TOP_CONFIG) $(SIGNOFF_RECORD) --out build/signoff/bluegill_rob > build/signoff_bluegill_rob.log 2>&1; \
	status=$$?; tail -40 build/signoff_bluegill_rob.log; exit $$status

# Revision A1: the command on the A1 database against the patched RTL
signoff-a1: handoff-a1 $(A1_BUILD)/1_synth.v a1-rtl
	$(SIGNOFF) run $(A1_CONFIG) $(SIGNOFF_RECORD) --out build/signoff/bluegill_rob_a1 > build/signoff_bluegill_rob_a1.log 2>&1; \
	status=$$?; tail -40 build/signoff_bluegill_rob_a1.log; exit $$status

# Revision A2: the command on the A2 database against its patched RTL
signoff-a2: handoff-a2 $(A2_BUILD)/1_synth.v a2-rtl
	$(SIGNOFF) run $(A2_CONFIG) $(SIGNOFF_RECORD) --out build/signoff/bluegill_rob_a2 > build/signoff_bluegill_rob_a2.log 2>&1; \
	status=$$?; tail -40 build/signoff_bluegill_rob_a2.log; exit $$status

own-checks: handoff-a0
	@mkdir -p $(HANDOFF)/rob_slice $(HANDOFF)/bluegill_rob
	@status=0; \
	scripts/scan_shift.sh $(SLICE_BUILD)/8_final.v $(TOP_BUILD)/8_final.v || status=1; \
	$(OPENROAD) -exit -no_init -threads 2 -python scripts/check_layout.py \
	  $(SLICE_BUILD)/8_final.odb $(TOP_BUILD)/8_final.odb \
	  --slice-map $(HANDOFF)/rob_slice/rob_slice_spares.csv \
	  --top-map $(HANDOFF)/bluegill_rob/bluegill_rob_spares.csv || status=1; \
	scripts/flat_timing.sh || status=1; \
	scripts/fourstate.sh || status=1; \
	scripts/entries.sh 4 850 || status=1; \
	scripts/entries.sh 2 800 || status=1; \
	exit $$status

# Own checks of revision A1: every scan chain with the spare flops that A1
# uses, flat timing of A1's netlist and wires, and four-state reset of the
# patched RTL
own-checks-a1: handoff-a1 a1-rtl
	@status=0; \
	SCAN_WORK=build/scan_shift_a1 scripts/scan_shift.sh $(SLICE_BUILD)/8_final.v $(A1_BUILD)/8_final.v || status=1; \
	scripts/flat_timing.sh --top-netlist $(A1_BUILD)/8_final.v --top-spef $(A1_BUILD)/8_final.spef \
	  --out build/flat_timing_a1 || status=1; \
	FOURSTATE_WORK=build/fourstate_a1 scripts/fourstate.sh $(A1_DIR)/rtl || status=1; \
	exit $$status

# Own checks of revision A2, as for A1, with the flop that holds the bit in
# its chain, and the layers from V4 up of A1 and A2 identical, so that A1's
# masks from M5 up are used again.
own-checks-a2: handoff-a2 a2-rtl
	@status=0; \
	SCAN_WORK=build/scan_shift_a2 scripts/scan_shift.sh $(SLICE_BUILD)/8_final.v $(A2_BUILD)/8_final.v || status=1; \
	flop=$$(awk -F, '{sub(/\r$$/, "")} $$2 ~ /^SDFH/ && $$6 == "disable" {print $$1}' $(A2_BUILD)/bluegill_rob_a2_spares.csv); \
	if [ -n "$$flop" ] && grep -q "^ *SDFH[^ ]* $$flop " build/scan_shift_a2/netlists/bluegill_rob.v; then \
	  echo "scan_shift: PASS the stall disable flop $$flop drives a scan input of its chain"; \
	else echo "scan_shift: FAIL the stall disable flop '$$flop' is in no traced chain"; status=1; fi; \
	scripts/flat_timing.sh --top-netlist $(A2_BUILD)/8_final.v --top-spef $(A2_BUILD)/8_final.spef \
	  --out build/flat_timing_a2 || status=1; \
	FOURSTATE_WORK=build/fourstate_a2 scripts/fourstate.sh $(A2_DIR)/rtl || status=1; \
	$(MAKE) --no-print-directory $(A2_BUILD)/8_final.upper.rpt || \
	  { echo "a2: FAIL, layers from V4 up differ from A1's (see $(A2_BUILD)/8_final.upper.rpt)"; status=1; }; \
	exit $$status

clean:
	rm -rf build/*
