Revision A1 stall in the reference model and the bench
--- a/tb/bluegill_rob_tb.sv
+++ b/tb/bluegill_rob_tb.sv
@@ -143,6 +143,7 @@
   port_in_t taken;
   port_in_t taken_before;
   bit judging = 0;
+  logic [15:0] occupied_history = '0;
   bit calibrating = 0;
   bit calibrated = 0;
   int release_edge = -1;
@@ -628,12 +629,14 @@
   function automatic void check_rules(int n);
     bit judge_data;
     judge_data = judging && n >= reset_entry + RESET_SETTLE;
+    occupied_history = {occupied_history[14:0], models.size() == 1 && info.entries_used != 0};
     if (!judging) return;
     if (!seen.alloc_valid && seen.alloc_slot !== seen_before.alloc_slot && !(info.reset && seen.alloc_slot == 0))
       fail($sformatf("seq_alloc_slot changed to %0d while seq_alloc_valid is low", seen.alloc_slot));
     if (judge_data && !seen.rel_valid && (seen.rel_data !== seen_before.rel_data || seen.rel_mask !== seen_before.rel_mask))
       fail("rel_data or rel_mask changed while rel_valid is low");
     if (taken.ret_valid && seen_before.ret_ready && info.reset) fail("a return beat was accepted at an edge at which the clk domain is in reset");
+    if (seen.rel_valid && &occupied_history[15:8]) fail("a release whose pick came after eight edges with the conflict buffer occupied");
   endfunction
 
   // Agents learn what the ports did at this edge
@@ -3002,6 +3005,141 @@
     drain();
   endtask
 
+  // Revision A1 stall: every wave gets two arrived slots, the first of them in bank 0, so that the first 32 picks
+  // read bank 0 at consecutive edges and the next 32 read other banks. Two unreturned slots then hold back the
+  // wave's fifth slot, again in bank 0, whose beat can wait in the conflict buffer while bank 0 is read.
+  task automatic a1_stall_setup(output int held_waves [$], output int held_slots [$]);
+    int slot;
+    int steps;
+    held_waves.delete();
+    held_slots.delete();
+    for (int w = 0; w < WAVES; w++) begin
+      steps = (w % 4 - int'(models[0].tail[w])) & 3;
+      for (int k = 0; k < steps; k++) begin
+        manual_load(w, slot);
+        push_beat(w, slot, edge_count + 1);
+      end
+    end
+    drain();
+    cfg_write_reg(ADDR_CONTROL, 32'h2);
+    for (int w = 0; w < WAVES; w++) begin
+      if (bank_of(5'(w), models[0].tail[w]) != 0) fail($sformatf("setup: the next slot of wave %0d is not in bank 0", w));
+      for (int k = 0; k < 5; k++) begin
+        manual_load(w, slot);
+        if (k < 2) push_beat(w, slot, edge_count + 1);
+        else begin
+          held_waves.push_back(w);
+          held_slots.push_back(slot);
+        end
+      end
+    end
+    while (offering || beats.size() > 0) cycles(1);
+    cycles(4);
+    if (models[0].entries_used() != 0 || info.pick) fail("setup: the buffer is not empty or a wave was picked");
+  endtask
+
+  // Enable the picks and find the first one from its release; return the fifth slot of wave 0 so that it is accepted at
+  // the given edge after the first pick and buffered at the next, and those of waves 1 and up at consecutive edges from
+  // the given one
+  task automatic a1_stall_start(int buffered_at, int direct_writes, int direct_from, ref int held_waves [$],
+                                ref int held_slots [$], output int first_pick);
+    int limit;
+    fork
+      cfg_write_reg(ADDR_CONTROL, 32'h3);
+    join_none
+    limit = edge_count + 400;
+    while (!seen.rel_valid && edge_count < limit) cycles(1);
+    if (!seen.rel_valid) fail("setup: no release after the picks were enabled");
+    first_pick = edge_count - 6;
+    for (int k = 0; k <= direct_writes; k++)
+      push_beat(held_waves[3 * k + 2], held_slots[3 * k + 2], first_pick + (k == 0 ? buffered_at : direct_from + k - 1));
+    for (int k = direct_writes; k >= 0; k--) begin
+      held_waves.delete(3 * k + 2);
+      held_slots.delete(3 * k + 2);
+    end
+  endtask
+
+  // Record the buffer and the releases from the first pick on, and hold the releases to the stall rule
+  task automatic a1_stall_case(int buffered_at, int direct_writes, int withheld_expected, string what);
+    int held_waves [$];
+    int held_slots [$];
+    int first_pick;
+    int window;
+    int left;
+    int withheld;
+    int occupied_first;
+    int occupied_last;
+    int resume;
+    bit occupied [];
+    bit released [];
+
+    say({"revision_a1: ", what});
+    a1_stall_setup(held_waves, held_slots);
+    a1_stall_start(buffered_at, direct_writes, buffered_at + 11, held_waves, held_slots, first_pick);
+    window = 90 + direct_writes;
+    occupied = new[window];
+    released = new[window];
+    for (int k = 6; k < window; k++) begin
+      occupied[k] = info.entries_used != 0;
+      released[k] = seen.rel_valid;
+      cycles(1);
+    end
+
+    // Replay the picks: one at every edge while slots are left, except where the buffer was occupied from m-9 to m-2
+    left = 2 * WAVES;
+    withheld = 0;
+    resume = -1;
+    for (int m = 0; m + 6 < window; m++) begin
+      bit stalled;
+      bit expected;
+      stalled = m >= 9;
+      for (int j = m - 9; j <= m - 2 && stalled; j++) stalled = occupied[j];
+      expected = left > 0 && !stalled;
+      if (left > 0 && stalled) withheld++;
+      if (expected) left--;
+      if (expected && withheld > 0 && resume < 0) resume = m;
+      if (released[m + 6] != expected)
+        fail($sformatf("%s: rel_valid %0d at first pick + %0d, expected %0d", what, released[m + 6], m + 6, expected));
+    end
+    occupied_first = -1;
+    occupied_last = -1;
+    for (int k = 0; k < window; k++) begin
+      if (occupied[k] && occupied_first < 0) occupied_first = k;
+      if (occupied[k]) occupied_last = k;
+    end
+    say($sformatf("revision_a1: buffer occupied from first pick + %0d to + %0d, %0d picks withheld, picks resume at + %0d",
+                  occupied_first, occupied_last, withheld, resume));
+    if (left != 0) fail($sformatf("%s: %0d arrived slots not released", what, left));
+    if (withheld != withheld_expected) fail($sformatf("%s: %0d picks withheld, expected %0d", what, withheld, withheld_expected));
+    if (withheld > 0 && resume != occupied_last + 3)
+      fail($sformatf("%s: picks resume %0d edges after the buffer empties, expected 2", what, resume - occupied_last - 1));
+
+    foreach (held_waves[k]) push_beat(held_waves[k], held_slots[k], edge_count + 1 + k);
+    drain();
+  endtask
+
+  // Assert rst_n in the middle of a stall; the first load after the reset is released eight edges after its beat
+  task automatic a1_stall_reset();
+    int held_waves [$];
+    int held_slots [$];
+    int first_pick;
+    int slot;
+    int edge_number;
+
+    say("revision_a1: rst_n in the middle of a stall");
+    a1_stall_setup(held_waves, held_slots);
+    a1_stall_start(10, 30, 21, held_waves, held_slots, first_pick);
+    while (edge_count < first_pick + 30) cycles(1);
+    if (seen.rel_valid || models[0].entries_used() == 0) fail("setup: no stall before the reset");
+    clk_reset(64);
+    manual_load(9, slot);
+    push_beat(9, slot, edge_count + 1);
+    wait_release(9, slot, edge_number);
+    if (edge_number - accept_edge[9][slot] != 8)
+      fail($sformatf("first release after the reset %0d edges after its beat, expected 8", edge_number - accept_edge[9][slot]));
+    drain();
+  endtask
+
   // Revision A1
   task automatic test_revision_a1();
     logic [31:0] id_value;
@@ -3014,6 +3152,11 @@
     cfg_write_reg(ADDR_ID, 32'hFFFF_FFFF);
     expect_reg(ADDR_ID, id_value, "ID after a write");
     drain();
+
+    a1_stall_case(26, 0, 0, "a buffered beat held for seven edges does not stall the pick");
+    a1_stall_case(25, 0, 1, "a buffered beat held for eight edges withholds one pick");
+    a1_stall_case(10, 12, 16, "direct writes to its bank hold the beat through a long stall");
+    a1_stall_reset();
   endtask
 
   initial begin
--- a/tb/rob_ref_pkg.sv
+++ b/tb/rob_ref_pkg.sv
@@ -162,6 +162,10 @@
     bit [SLOT_BITS-1:0] pipe_slot [6];
     bit [WAVE_BITS-1:0] last_pick;
 
+    // Revision A1 stall: edges in a row after which an entry is valid, counted up to 8, and the stall of the next pick
+    int occupied_run;
+    bit stall;
+
     // Beat accepted at the previous edge, decided at this one
     bit tag_valid;
     bit [WAVE_BITS-1:0] tag_wave;
@@ -250,6 +254,8 @@
         pipe_slot[k] = 0;
       end
       last_pick = WAVE_BITS'(WAVES - 1);
+      occupied_run = 0;
+      stall = 0;
       tag_valid = 0;
       tag_wave = 0;
       tag_slot = 0;
@@ -536,7 +542,7 @@
         pipe_slot[k] = pipe_slot[k-1];
       end
       pipe_valid[0] = 0;
-      if (control[0]) begin
+      if (control[0] && !stall) begin
         for (int k = 1; k <= WAVES; k++) begin
           int w;
           w = (int'(last_pick) + k) % WAVES;
@@ -707,6 +713,10 @@
       alloc_pending_slot = accepted_slot;
       info.entries_used = 4'(entries_used());
 
+      // Withhold the next pick after eight edges in a row with an entry valid, one edge behind the entries
+      stall = occupied_run >= 8;
+      occupied_run = entries_used() == 0 ? 0 : occupied_run < 8 ? occupied_run + 1 : 8;
+
       // Register updates, with a write at the same edge
       begin
         bit [3:0] status_new;
@@ -766,6 +776,7 @@
       if (q != other.q || waiting != other.waiting || satisfied != other.satisfied || last_pick != other.last_pick) return 0;
       if (alloc_pending != other.alloc_pending || alloc_pending_slot != other.alloc_pending_slot) return 0;
       if (alloc_pending_wave != other.alloc_pending_wave) return 0;
+      if (occupied_run != other.occupied_run || stall != other.stall) return 0;
       if (tag_valid != other.tag_valid || tag_wave != other.tag_wave || tag_slot != other.tag_slot) return 0;
       if (tag_valid && (tag_format != other.tag_format || tag_mask != other.tag_mask || tag_data != other.tag_data)) return 0;
       if (drained_valid != other.drained_valid || drained_wave != other.drained_wave || drained_slot != other.drained_slot) return 0;
