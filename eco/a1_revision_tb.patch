Revision A1 identifier in the reference model, and the revision_a1 bench run
--- a/tb/bluegill_rob_tb.sv
+++ b/tb/bluegill_rob_tb.sv
@@ -3002,6 +3002,20 @@
     drain();
   endtask
 
+  // Revision A1
+  task automatic test_revision_a1();
+    logic [31:0] id_value;
+    id_value = {PART_NUMBER, 8'(CB_ENTRIES), 8'hA1};
+    auto_waves = 0;
+    mem_order = ORDER_ISSUE;
+
+    say("revision_a1: the identifier reads revision A1 and ignores writes");
+    expect_reg(ADDR_ID, id_value, "ID of revision A1");
+    cfg_write_reg(ADDR_ID, 32'hFFFF_FFFF);
+    expect_reg(ADDR_ID, id_value, "ID after a write");
+    drain();
+  endtask
+
   initial begin
     rob_ref first;
     first = new;
@@ -3027,6 +3041,7 @@
       "reset_clk": test_reset_clk();
       "reset_cfg": test_reset_cfg();
       "reset_both": test_reset_both();
+      "revision_a1": test_revision_a1();
       default: fail({"unknown test ", test_name});
     endcase
     cycles(10);
--- a/tb/rob_ref_pkg.sv
+++ b/tb/rob_ref_pkg.sv
@@ -17,10 +17,10 @@
   localparam logic [5:0] ADDR_WAITING = 6'h09;
 
   localparam logic [31:0] INJECT_FIELDS = 32'hC3FF_FFFF;
-  localparam logic [31:0] ID_VALUE = {PART_NUMBER, 8'(CB_ENTRIES), 8'hA0};
+  localparam logic [31:0] ID_VALUE = {PART_NUMBER, 8'(CB_ENTRIES), 8'hA1};
 
   // Identifier and size of the delivered build
-  localparam logic [31:0] DELIVERED_ID = 32'hB10B_04A0;
+  localparam logic [31:0] DELIVERED_ID = 32'hB10B_04A1;
   localparam int DELIVERED_ENTRIES = 4;
 
   // STATUS flags
