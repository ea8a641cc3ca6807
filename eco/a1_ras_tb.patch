Revision A1 uncorrectable flag in the reference model and the bench
--- a/tb/bluegill_rob_tb.sv
+++ b/tb/bluegill_rob_tb.sv
@@ -3157,6 +3157,124 @@
     a1_stall_case(25, 0, 1, "a buffered beat held for eight edges withholds one pick");
     a1_stall_case(10, 12, 16, "direct writes to its bank hold the beat through a long stall");
     a1_stall_reset();
+    a1_flag_cases();
+  endtask
+
+  // Revision A1 uncorrectable flag: one release of an injected beat, with the error in the given slices
+  task automatic a1_flag_release(logic [7:0] slices, bit two, logic [31:0] status_expected, string what);
+    logic [8:0] a;
+    a = position(0, 63);
+    ecc_case(a, a + position(1, 64), two, slices, two ? slices : 8'h00, what);
+    cycles(2);
+    expect_reg(ADDR_STATUS, status_expected, what);
+  endtask
+
+  // Queue a write of one to UNCORRECTABLE and UNDERFLOW just after a clk_cfg falling edge, and after the given number of
+  // cycles return an injected beat; a completion refused at the edge of its release sets UNDERFLOW at the edge that sets
+  // UNCORRECTABLE, so both flags must end alike wherever the write falls
+  task automatic a1_flag_meets_clear(int delay, output bit cleared);
+    int slot;
+    int id;
+    int accepted;
+    bit cfg_before;
+    logic [31:0] value;
+
+    cfg_write_reg(ADDR_INJECT, {1'b1, 1'b1, 4'b0, 8'h10, 9'd200, 9'd130});
+    manual_load(20, slot);
+    while (host_state != HOST_IDLE || host_queue.size() > 0) cycles(1);
+    cfg_before = clk_cfg;
+    cycles(1);
+    while (!(cfg_before && !clk_cfg)) begin
+      cfg_before = clk_cfg;
+      cycles(1);
+    end
+    id = next_request;
+    fork
+      cfg_write_reg(ADDR_STATUS, 32'h108);
+    join_none
+    cycles(delay);
+    push_beat_value(20, slot, 3'd0, '1, random_data(), edge_count + 1);
+    cycles(2);
+    accepted = accept_edge[20][slot];
+    while (edge_count < accepted + 7) cycles(1);
+    done(DONE_SM, 21);
+    cycles(1);
+    if (!(seen.rel_valid && seen.rel_error == 8'h10 && info.done_refused[1])) fail("setup: no refused completion at the edge of the uncorrectable release");
+    while (host_finished < id) cycles(1);
+    cycles(4);
+    cfg_read_reg(ADDR_STATUS, value);
+    if (value[8] != value[3] || (value & ~32'h108) != 0)
+      fail($sformatf("STATUS %h after a write of one that met the uncorrectable release %0d cycles in: UNCORRECTABLE and UNDERFLOW differ", value, delay));
+    cleared = !value[8];
+    cfg_write_reg(ADDR_STATUS, 32'h108);
+  endtask
+
+  task automatic a1_flag_cases();
+    int cleared_trials;
+    int set_trials;
+    bit cleared;
+    bit last_cleared;
+
+    say("revision_a1: UNCORRECTABLE is set by an uncorrectable release in any slice, and only by one");
+    auto_waves = 0;
+    a1_flag_release(8'h01, 0, 32'h000, "a corrected error leaves UNCORRECTABLE clear");
+    cfg_write_reg(ADDR_CONTROL, 32'h1);
+    a1_flag_release(8'hFF, 0, 32'h000, "an error released uncorrected leaves UNCORRECTABLE clear");
+    a1_flag_release(8'h24, 1, 32'h100, "a double error with correction disabled sets UNCORRECTABLE");
+    cfg_write_reg(ADDR_CONTROL, 32'h3);
+    cfg_write_reg(ADDR_STATUS, 32'h100);
+    expect_reg(ADDR_STATUS, 32'h000, "a write of one clears UNCORRECTABLE");
+    for (int s = 0; s < SLICES; s++) begin
+      a1_flag_release(8'(1 << s), 1, 32'h100, $sformatf("an uncorrectable error in slice %0d sets UNCORRECTABLE", s));
+      cfg_write_reg(ADDR_STATUS, 32'h100);
+      expect_reg(ADDR_STATUS, 32'h000, "a write of one clears UNCORRECTABLE");
+    end
+
+    say("revision_a1: UNCORRECTABLE holds until a write of one to bit 8");
+    a1_flag_release(8'h80, 1, 32'h100, "set");
+    a1_flag_release(8'h01, 0, 32'h100, "held over a corrected release");
+    ecc_case(0, 0, 0, 8'h00, 8'h00, "held over a clean release");
+    cfg_write_reg(ADDR_STATUS, 32'h0000_00FF);
+    expect_reg(ADDR_STATUS, 32'h100, "held over a write of ones to the other flags");
+    cfg_write_reg(ADDR_STATUS, 32'hFFFF_FEFF);
+    expect_reg(ADDR_STATUS, 32'h100, "held over a write of ones to every other bit");
+    cfg_write_reg(ADDR_ERR_DOUBLE, 0);
+    cfg_write_reg(ADDR_CONTROL, 32'h3);
+    expect_reg(ADDR_STATUS, 32'h100, "held over writes to other registers");
+    push_beat(0, 3, edge_count + 1);
+    cycles(10);
+    expect_reg(ADDR_STATUS, 32'h101, "UNEXPECTED beside UNCORRECTABLE");
+    cfg_write_reg(ADDR_STATUS, 32'h100);
+    expect_reg(ADDR_STATUS, 32'h001, "a write of one to bit 8 leaves UNEXPECTED");
+    cfg_write_reg(ADDR_STATUS, 32'h001);
+    expect_reg(ADDR_STATUS, 32'h000, "flags cleared");
+    cfg_write_reg(ADDR_PROTOCOL_ERRORS, 0);
+
+    say("revision_a1: a write of one at the edge at which an uncorrectable release sets UNCORRECTABLE");
+    cleared_trials = 0;
+    set_trials = 0;
+    last_cleared = 1;
+    for (int delay = 0; delay < 24 && !(set_trials >= 3 && !last_cleared); delay++) begin
+      a1_flag_meets_clear(delay, cleared);
+      if (cleared) cleared_trials++;
+      else set_trials++;
+      last_cleared = cleared;
+      if (cleared) say($sformatf("revision_a1: beat returned %0d cycles after the write was queued, the write cleared both flags", delay));
+      else say($sformatf("revision_a1: beat returned %0d cycles after the write was queued, both flags stayed set", delay));
+    end
+    if (cleared_trials == 0 || set_trials == 0) fail("the write of one and the uncorrectable release did not meet in the trials");
+    expect_reg(ADDR_STATUS, 32'h000, "flags cleared after the trials");
+    cfg_write_reg(ADDR_PROTOCOL_ERRORS, 0);
+
+    say("revision_a1: rst_n clears UNCORRECTABLE, rst_cfg_n alone leaves it");
+    a1_flag_release(8'h02, 1, 32'h100, "set before the resets");
+    cfg_reset_now = 1;
+    cycles(30);
+    while (host_state == HOST_RESET) cycles(1);
+    expect_reg(ADDR_STATUS, 32'h100, "held over rst_cfg_n");
+    clk_reset(64);
+    expect_reg(ADDR_STATUS, 32'h000, "cleared by rst_n");
+    drain();
   endtask
 
   initial begin
--- a/tb/rob_ref_pkg.sv
+++ b/tb/rob_ref_pkg.sv
@@ -102,6 +102,7 @@
   // Registers that the traffic does not read, with the register request that this copy has executed
   typedef struct packed {
     logic [3:0] status;
+    logic uncorrectable;
     logic [15:0] protocol_errors;
     logic [15:0] err_single;
     logic [15:0] err_double;
@@ -276,6 +277,7 @@
       release_pipe = 0;
       foreach (variants[k]) begin
         variants[k].status = 0;
+        variants[k].uncorrectable = 0;
         variants[k].protocol_errors = 0;
         variants[k].err_single = 0;
         variants[k].err_double = 0;
@@ -295,7 +297,7 @@
       case (addr)
         ADDR_ID: return ID_VALUE;
         ADDR_CONTROL: return {30'b0, control};
-        ADDR_STATUS: return {28'b0, regs.status};
+        ADDR_STATUS: return {23'b0, regs.uncorrectable, 4'b0, regs.status};
         ADDR_PROTOCOL_ERRORS: return {16'b0, regs.protocol_errors};
         ADDR_ERR_SINGLE: return {16'b0, regs.err_single};
         ADDR_ERR_DOUBLE: return {16'b0, regs.err_double};
@@ -751,6 +753,8 @@
         addr = variants[k].exec_addr;
         if (write && addr == ADDR_STATUS) variants[k].status = (variants[k].status & ~variants[k].exec_wdata[3:0]) | status_set;
         else variants[k].status = variants[k].status | status_set;
+        if (write && addr == ADDR_STATUS) variants[k].uncorrectable = (variants[k].uncorrectable & ~variants[k].exec_wdata[8]) | double_now;
+        else variants[k].uncorrectable = variants[k].uncorrectable | double_now;
         if (write && addr == ADDR_PROTOCOL_ERRORS) variants[k].protocol_errors = 0;
         else if (int'(variants[k].protocol_errors) + errors_now > 16'hFFFF) variants[k].protocol_errors = 16'hFFFF;
         else variants[k].protocol_errors = variants[k].protocol_errors + 16'(errors_now);
