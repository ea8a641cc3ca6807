# Revision A1 sources and bench

A1_DIR := build/a1
A1_JOBS ?= 3
A1_PATCHES := eco/a1_revision_rtl.patch eco/a1_revision_tb.patch \
  eco/a1_stall_rtl.patch eco/a1_stall_tb.patch \
  eco/a1_ras_rtl.patch eco/a1_ras_tb.patch
A1_TESTS := workload conflict wait latency protocol ecc regs ring reset_clk reset_cfg reset_both revision_a1

.PHONY: a1-rtl a1-bench

# Copy the A0 RTL and bench, then apply the A1 patches in order. A patch that
# needs fuzz or leaves a reject stops the target; an offset is reported, since
# it means that the A0 file has moved since the patch was made.
a1-rtl:
	@echo "a1: copying rtl/ and tb/ to $(A1_DIR)"
	@rm -rf $(A1_DIR)/rtl $(A1_DIR)/tb
	@mkdir -p $(A1_DIR)
	@cp -r rtl tb $(A1_DIR)/
	@for patch in $(A1_PATCHES); do \
	  echo "a1: applying $$patch"; \
	  if ! patch -p1 -d $(A1_DIR) --dry-run --batch --forward --fuzz=0 < $$patch > $(A1_DIR)/patch.log 2>&1 || \
	     ! patch -p1 -d $(A1_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch >> $(A1_DIR)/patch.log 2>&1; then \
	    cat $(A1_DIR)/patch.log; \
	    echo "a1: FAIL, $$patch does not apply cleanly to the A0 sources"; \
	    exit 1; \
	  fi; \
	  grep -h "offset" $(A1_DIR)/patch.log | sed 's/^/a1: note: /' || true; \
	done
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
