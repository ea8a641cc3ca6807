Revision A1 stall of the release pick on a busy conflict buffer
--- a/rtl/bluegill_rob.sv
+++ b/rtl/bluegill_rob.sv
@@ -96,6 +96,7 @@
   logic                   drained_valid;
   logic [WAVE_BITS-1:0]   drained_wave;
   logic [SLOT_BITS-1:0]   drained_slot;
+  logic                   buffer_nonempty;
 
   // Rings and pick
   logic [WAVES*SLOTS-1:0] arrival;
@@ -256,6 +257,7 @@
     .clk(clk),
     .rst_n(top_rst_n),
     .release_enable(release_enable),
+    .buffer_nonempty(buffer_nonempty),
     .arrival(arrival),
     .drained_valid(drained_valid),
     .drained_wave(drained_wave),
@@ -284,7 +286,8 @@
     .drain_wave(drain_wave),
     .drain_slot(drain_slot),
     .ready(ready),
-    .full(full)
+    .full(full),
+    .buffer_nonempty(buffer_nonempty)
   );
 
   rob_cmd u_cmd (
--- a/rtl/rob_bank_sched.sv
+++ b/rtl/rob_bank_sched.sv
@@ -20,7 +20,8 @@
   output logic [WAVE_BITS-1:0]  drain_wave,
   output logic [SLOT_BITS-1:0]  drain_slot,
   output logic                  ready,
-  output logic                  full
+  output logic                  full,
+  output logic                  buffer_nonempty
 );
 
   logic [CB_ENTRIES-1:0]                entry_valid;
@@ -159,5 +160,6 @@
   end
 
   assign full = ~ready;
+  assign buffer_nonempty = |entry_valid;
 
 endmodule
--- a/rtl/rob_pick.sv
+++ b/rtl/rob_pick.sv
@@ -6,6 +6,7 @@
   input  logic                   clk,
   input  logic                   rst_n,
   input  logic                   release_enable,
+  input  logic                   buffer_nonempty,
   input  logic [WAVES*SLOTS-1:0] arrival,
   input  logic                   drained_valid,
   input  logic [WAVE_BITS-1:0]   drained_wave,
@@ -28,6 +29,7 @@
   logic [WAVES-1:0]                after_grant;
   logic [WAVE_BITS-1:0]            grant_wave;
   logic [SLOT_BITS-1:0]            grant_slot;
+  logic [2:0]                      nonempty_count;
   logic                            stall;
   logic                            enable;
   logic                            pick;
@@ -58,12 +60,17 @@
   assign grant = upper_found ? upper & ~upper_below : ready & ~ready_below;
   assign after_grant = upper_found ? upper_below : ready_below;
 
-  // Gate the pick with the revision A1 stall, tied inactive in A0 so that a metal change can rewire it from a spare flop
-  tie_cell #(
-    .VALUE(1'b0)
-  ) u_stall_tie (
-    .tie(stall)
-  );
+  // Stall the pick once the conflict buffer has been nonempty for eight consecutive edges, until it is empty.
+  // The count reads the registered entry bits, one edge behind the decisions, to keep the return tag path off the stall flop.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      nonempty_count <= '0;
+      stall <= 1'b0;
+    end else begin
+      nonempty_count <= buffer_nonempty ? nonempty_count + 1'b1 : '0;
+      stall <= buffer_nonempty & (stall | &nonempty_count);
+    end
+  end
 
   assign enable = release_enable & ~stall;
   assign pick = enable & |ready;
