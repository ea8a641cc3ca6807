Revision A1 sticky uncorrectable flag, STATUS[8]
--- a/rtl/rob_regs.sv
+++ b/rtl/rob_regs.sv
@@ -53,6 +53,7 @@
   logic [3:0]  status;
   logic [3:0]  status_events;
   logic [3:0]  status_clear;
+  logic        uncorrectable_clear;
   logic [5:0]  error_events;
   logic [2:0]  protocol_events;
   logic [15:0] protocol_errors;
@@ -98,13 +99,6 @@
     );
   end
 
-  // Hold the revision A1 uncorrectable flag at 0 through a tie cell, so that a metal change can drive it from a spare flop
-  tie_cell #(
-    .VALUE(1'b0)
-  ) u_uncorrectable_tie (
-    .tie(uncorrectable_flag)
-  );
-
   // Read the register map
   always_comb begin
     case (request_address)
@@ -134,6 +128,7 @@
   assign status_events = {|error_events[5:3], error_events[2:0]};
   assign protocol_events = 3'(error_events[0] | error_events[1]) + 3'(error_events[2]) + 3'(error_events[3]) + 3'(error_events[4]) + 3'(error_events[5]);
   assign status_clear = (write && request_address == ADDRESS_STATUS) ? request_data[3:0] : 4'b0;
+  assign uncorrectable_clear = write && request_address == ADDRESS_STATUS && request_data[8];
 
   // Update the registers; a write wins over the hardware except on STATUS
   always_ff @(posedge clk) begin
@@ -141,6 +136,7 @@
       release_enable <= 1'b1;
       correct_enable <= 1'b1;
       status <= '0;
+      uncorrectable_flag <= 1'b0;
       protocol_errors <= '0;
       errors_single <= '0;
       errors_double <= '0;
@@ -158,6 +154,7 @@
       end
 
       status <= (status & ~status_clear) | status_events;
+      uncorrectable_flag <= (uncorrectable_flag & ~uncorrectable_clear) | error_double;
 
       if (write && request_address == ADDRESS_PROTOCOL_ERRORS) begin
         protocol_errors <= '0;
