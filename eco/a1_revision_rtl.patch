Revision A1 identifier: revision field 0xA1
--- a/rtl/rob_regs.sv
+++ b/rtl/rob_regs.sv
@@ -43,7 +43,7 @@
   localparam logic [5:0] ADDRESS_FULL_CYCLES = 6'h08;
   localparam logic [5:0] ADDRESS_WAITING = 6'h09;
 
-  localparam logic [7:0] REVISION = 8'hA0;
+  localparam logic [7:0] REVISION = 8'hA1;
 
   logic        request_seen;
   logic        execute;
