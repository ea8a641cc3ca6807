Revision A2 stall disable in the reference model and the bench
--- a/tb/bluegill_rob_tb.sv
+++ b/tb/bluegill_rob_tb.sv
@@ -27,7 +27,9 @@
   localparam int ERROR_LIMIT = 10;
 
   // Clocks
+  localparam int CFG_RATIO = 9;
   real period_ns;
+  bit cfg_locked = 0;
   logic clk = 0;
   logic clk_cfg = 0;
   int edge_count = 0;
@@ -205,6 +207,9 @@
   int cfg_gap_after_reset = 1;
   int ack_latency_min = 1000;
   int ack_latency_max = 0;
+  int host_open [int];
+  bit host_prompt = 0;
+  int cfg_negedge_edge = -1;
   localparam int HOST_IDLE = 0;
   localparam int HOST_REQUEST = 1;
   localparam int HOST_RELEASE = 2;
@@ -236,6 +241,15 @@
   } beat_t;
   beat_t beats [$];
   beat_t offer;
+
+  // Beats that a test hands to the memory agent at the next clk falling edge; one call of push_beat serves them all,
+  // since every call site of it is compiled as a copy of the memory agent
+  typedef struct {
+    int wave;
+    int slot;
+    int due;
+  } beat_request_t;
+  beat_request_t beat_requests [$];
   bit offering = 0;
   beat_t idle_beat;
   logic [63:0] noise_state = 64'h9E37_79B9_7F4A_7C15;
@@ -269,6 +283,7 @@
   int full_entries_count = 0;
   int reserved_count = 0;
   int kept_count = 0;
+  bit release_log [$];
 
   event tick;
 
@@ -316,10 +331,21 @@
     end
   end
 
+  // The revision_a2 run locks clk_cfg to nine clk periods (10.584 ns), so that every register request is executed the
+  // same number of edges after the clk_cfg falling edge that raises it, and the bench knows that edge exactly
   initial begin
+    real half_ns;
+    real clk_ns;
+    string name;
+    half_ns = 5.0;
+    if (!$value$plusargs("period_ns=%f", clk_ns)) clk_ns = 1.176;
+    if ($value$plusargs("test=%s", name) && name == "revision_a2") begin
+      cfg_locked = 1;
+      half_ns = clk_ns * CFG_RATIO / 2.0;
+    end
     #0.301;
     forever begin
-      #5.0;
+      #(half_ns);
       clk_cfg = !clk_cfg;
     end
   end
@@ -629,14 +655,14 @@
   function automatic void check_rules(int n);
     bit judge_data;
     judge_data = judging && n >= reset_entry + RESET_SETTLE;
-    occupied_history = {occupied_history[14:0], models.size() == 1 && info.entries_used != 0};
+    occupied_history = {occupied_history[14:0], models.size() == 1 && info.entries_used != 0 && !models[0].control[2]};
     if (!judging) return;
     if (!seen.alloc_valid && seen.alloc_slot !== seen_before.alloc_slot && !(info.reset && seen.alloc_slot == 0))
       fail($sformatf("seq_alloc_slot changed to %0d while seq_alloc_valid is low", seen.alloc_slot));
     if (judge_data && !seen.rel_valid && (seen.rel_data !== seen_before.rel_data || seen.rel_mask !== seen_before.rel_mask))
       fail("rel_data or rel_mask changed while rel_valid is low");
     if (taken.ret_valid && seen_before.ret_ready && info.reset) fail("a return beat was accepted at an edge at which the clk domain is in reset");
-    if (seen.rel_valid && &occupied_history[15:8]) fail("a release whose pick came after eight edges with the conflict buffer occupied");
+    if (seen.rel_valid && &occupied_history[15:8]) fail("a release whose pick came after eight edges with the conflict buffer occupied and STALL_DISABLE at 0");
   endfunction
 
   // Agents learn what the ports did at this edge
@@ -969,6 +995,8 @@
     if (trace) print_trace(n);
     check_rules(n);
     observe(n);
+    release_log.push_back(seen.rel_valid === 1'b1);
+    if (release_log.size() > 1024) void'(release_log.pop_front());
 
     if (n % 2000 == 0 && n > 0)
       say($sformatf("releases %0d stored %0d buffered %0d dropped %0d ret_ready low %0d model copies %0d",
@@ -990,6 +1018,11 @@
       if (issue_mode == MODE_RANDOM) engine_wait();
       engine_done(n);
     end
+    while (beat_requests.size() > 0) begin
+      beat_request_t request;
+      request = beat_requests.pop_front();
+      push_beat(request.wave, request.slot, request.due);
+    end
     engine_memory(n);
     draw_idle();
     drive_idle_bus();
@@ -1002,6 +1035,7 @@
     logic [31:0] rdata;
     ack = cfg_ack;
     rdata = cfg_rdata;
+    cfg_negedge_edge = edge_count;
 
     if (cfg_reset_left > 0) cfg_low_count++;
     else cfg_low_count = 0;
@@ -1020,6 +1054,7 @@
           cfg_wdata = host_op.wdata;
           host_state = HOST_REQUEST;
           host_cycle = 0;
+          host_open[host_op.id] = edge_count;
           host_relaxed = cfg_first_after_reset || !rst_n;
           cfg_first_after_reset = 0;
           event_now.kind = EVENT_START;
@@ -1053,7 +1088,7 @@
           host_result[host_op.id] = rdata;
           host_abandoned[host_op.id] = 0;
           host_held = rdata;
-          host_hold = random_range(0, 3);
+          host_hold = host_prompt ? 0 : random_range(0, 3);
           if (host_hold == 0) cfg_req = 0;
           host_state = HOST_RELEASE;
         end else if (host_cycle > (host_relaxed ? 40 : 12)) begin
@@ -1080,7 +1115,7 @@
         end else begin
           host_finished = host_op.id;
           host_state = HOST_GAP;
-          host_gap = random_range(0, 1);
+          host_gap = host_prompt ? 0 : random_range(0, 1);
         end
       end
       HOST_GAP: begin
@@ -2611,14 +2646,16 @@
     foreach (unmapped[k]) expect_reg(unmapped[k], 0, "unmapped address");
 
     say("regs: writable fields and ignored writes");
-    cfg_write_reg(ADDR_CONTROL, 32'hFFFF_FFFC);
+    cfg_write_reg(ADDR_CONTROL, 32'hFFFF_FFF8);
     expect_reg(ADDR_CONTROL, 0, "CONTROL upper bits");
     cfg_write_reg(ADDR_CONTROL, 32'h1);
     expect_reg(ADDR_CONTROL, 1, "CONTROL RELEASE_ENABLE");
     cfg_write_reg(ADDR_CONTROL, 32'h2);
     expect_reg(ADDR_CONTROL, 2, "CONTROL CORRECT_ENABLE");
+    cfg_write_reg(ADDR_CONTROL, 32'h4);
+    expect_reg(ADDR_CONTROL, 4, "CONTROL STALL_DISABLE");
     cfg_write_reg(ADDR_CONTROL, 32'hFFFF_FFFF);
-    expect_reg(ADDR_CONTROL, 3, "CONTROL both");
+    expect_reg(ADDR_CONTROL, CONTROL_FIELDS, "CONTROL every field");
     cfg_write_reg(ADDR_INJECT, 32'h7FFF_FFFF);
     expect_reg(ADDR_INJECT, 32'h43FF_FFFF, "INJECT fields");
     cfg_write_reg(ADDR_INJECT, 32'hBC00_0000);
@@ -3140,15 +3177,15 @@
     drain();
   endtask
 
-  // Revision A1
-  task automatic test_revision_a1();
+  // Revision A2
+  task automatic test_revision_a2();
     logic [31:0] id_value;
-    id_value = {PART_NUMBER, 8'(CB_ENTRIES), 8'hA1};
+    id_value = {PART_NUMBER, 8'(CB_ENTRIES), 8'hA2};
     auto_waves = 0;
     mem_order = ORDER_ISSUE;
 
-    say("revision_a1: the identifier reads revision A1 and ignores writes");
-    expect_reg(ADDR_ID, id_value, "ID of revision A1");
+    say("revision_a2: the identifier reads revision A2 and ignores writes");
+    expect_reg(ADDR_ID, id_value, "ID of revision A2");
     cfg_write_reg(ADDR_ID, 32'hFFFF_FFFF);
     expect_reg(ADDR_ID, id_value, "ID after a write");
     drain();
@@ -3158,6 +3195,7 @@
     a1_stall_case(10, 12, 16, "direct writes to its bank hold the beat through a long stall");
     a1_stall_reset();
     a1_flag_cases();
+    a2_cases();
   endtask
 
   // Revision A1 uncorrectable flag: one release of an injected beat, with the error in the given slices
@@ -3277,6 +3315,577 @@
     drain();
   endtask
 
+  // Revision A2 stall disable. Each case gives every wave four arrived slots with the picks held, enables the picks
+  // with a CONTROL write whose first pick shows the latency of the register port, then writes CONTROL at a planned
+  // edge W and replays the picks from the buffer occupancy that the model recorded.
+  int a2_held [WAVES][4];
+  bit a2_used [WAVES][4];
+  int a2_latency = -1;
+  logic [2:0] a2_control_before;
+  int a2_write_edges [$];
+  logic [2:0] a2_write_values [$];
+
+  function automatic bit occupied_at(int edge_number);
+    return models[0].occupied_before(edge_count - edge_number);
+  endfunction
+
+  function automatic bit released_at(int edge_number);
+    int back;
+    back = edge_count - edge_number;
+    if (back < 0 || back >= release_log.size()) return 0;
+    return release_log[release_log.size() - 1 - back];
+  endfunction
+
+  function automatic logic [2:0] a2_control_at(int edge_number);
+    logic [2:0] value;
+    value = a2_control_before;
+    foreach (a2_write_edges[k]) if (a2_write_edges[k] <= edge_number) value = a2_write_values[k];
+    return value;
+  endfunction
+
+  function automatic void a2_return(int wave, int slot, int due);
+    beat_request_t request;
+    request.wave = wave;
+    request.slot = slot;
+    request.due = due;
+    beat_requests.push_back(request);
+  endfunction
+
+  function automatic string a2_edge(int edge_number, int base, string label);
+    if (edge_number >= base) return $sformatf("%s+%0d", label, edge_number - base);
+    return $sformatf("%s-%0d", label, base - edge_number);
+  endfunction
+
+  // Slots 0 to 3 of every wave arrive with RELEASE_ENABLE at 0; slots 4 to 7 are held. Slot 1 of every wave is in
+  // bank 2 and slot 3 in bank 0, so that picks 32 to 63 read bank 2 and picks 96 to 127 bank 0. Slot 7 is in bank 0.
+  task automatic a2_setup(logic [2:0] control);
+    int steps;
+    int slot;
+    for (int w = 0; w < WAVES; w++) begin
+      steps = (((w + 1) & 3) - int'(models[0].tail[w])) & 3;
+      for (int k = 0; k < steps; k++) begin
+        manual_load(w, slot);
+        a2_return(w, slot, edge_count + 2);
+      end
+    end
+    drain();
+    cfg_write_reg(ADDR_CONTROL, {29'b0, control});
+    a2_control_before = control;
+    a2_write_edges.delete();
+    a2_write_values.delete();
+
+    // Allocate all eight slots of every wave
+    for (int w = 0; w < WAVES; w++) begin
+      for (int k = 0; k < SLOTS; k++) begin
+        issue(w, KIND_VECTOR_LOAD);
+        cycles(1);
+      end
+    end
+    cycles(2);
+    for (int w = 0; w < WAVES; w++) begin
+      if (manual_slots[w].size() != SLOTS) fail($sformatf("setup: wave %0d has %0d slots, expected 8", w, manual_slots[w].size()));
+      if (bank_of(5'(w), 3'(manual_slots[w][1])) != 2 || bank_of(5'(w), 3'(manual_slots[w][3])) != 0)
+        fail($sformatf("setup: slots 1 and 3 of wave %0d are not in banks 2 and 0", w));
+      for (int k = 0; k < SLOTS; k++) begin
+        if (k < 4) begin
+          a2_return(w, manual_slots[w][k], edge_count + 2);
+        end else begin
+          a2_held[w][k-4] = manual_slots[w][k];
+          a2_used[w][k-4] = 0;
+        end
+      end
+      manual_slots[w].delete();
+    end
+    while (offering || beats.size() > 0 || beat_requests.size() > 0) cycles(1);
+    cycles(4);
+    if (models[0].entries_used() != 0 || info.pick) fail("setup: the buffer is not empty or a wave was picked");
+  endtask
+
+  // Enable the picks and find the first one from its release. The write is executed at the edge before the first
+  // pick, which gives the edges from the clk_cfg falling edge that raises cfg_req to the execution of a request.
+  task automatic a2_start(logic [2:0] control, bit after_cfg_reset, output int first_pick);
+    int id;
+    int limit;
+    int latency;
+    if (after_cfg_reset) begin
+      while (host_state != HOST_IDLE || host_queue.size() > 0) cycles(1);
+      cfg_gap_after_reset = 0;
+      cfg_reset_now = 1;
+      while (host_state != HOST_RESET) cycles(1);
+    end
+    id = next_request;
+    fork
+      cfg_write_reg(ADDR_CONTROL, {29'b0, control});
+    join_none
+    limit = edge_count + 400;
+    while (!seen.rel_valid && edge_count < limit) cycles(1);
+    cfg_gap_after_reset = 1;
+    if (!seen.rel_valid) begin
+      fail("setup: no release after the picks were enabled");
+      first_pick = edge_count;
+      return;
+    end
+    first_pick = edge_count - 6;
+    a2_write_edges.push_back(first_pick - 1);
+    a2_write_values.push_back(control);
+    latency = first_pick - 1 - host_open[id];
+    if (a2_latency < 0) begin
+      a2_latency = latency;
+      say($sformatf("revision_a2: a CONTROL write raised at the clk_cfg falling edge after edge %0d enabled the first pick at edge %0d, so requests are executed %0d edges after they are raised",
+                    host_open[id], first_pick, latency));
+    end else if (latency != a2_latency) begin
+      fail($sformatf("a CONTROL write %swas executed %0d edges after cfg_req rose, the earlier ones %0d", after_cfg_reset ? "made first after rst_cfg_n " : "",
+                     latency, a2_latency));
+    end else if (after_cfg_reset) begin
+      say($sformatf("revision_a2: the first request after rst_cfg_n was executed %0d edges after it was raised, as every other request", latency));
+    end
+  endtask
+
+  // The edge at which a request raised at a later clk_cfg falling edge is executed, the first at or after the given edge
+  task automatic a2_plan(int earliest, output int open_edge, output int exec_edge);
+    int k;
+    if (!cfg_locked || a2_latency < 0) fail("setup: the latency of the register port is not known");
+    while (host_state != HOST_IDLE || host_queue.size() > 0 || cfg_reset_left > 0) cycles(1);
+    k = 1;
+    while (cfg_negedge_edge + k * CFG_RATIO + a2_latency < earliest) k++;
+    open_edge = cfg_negedge_edge + k * CFG_RATIO;
+    exec_edge = open_edge + a2_latency;
+  endtask
+
+  // Queue a request for the clk_cfg falling edge planned with a2_plan
+  task automatic a2_queue(bit write, logic [5:0] addr, logic [31:0] wdata, int open_edge, output int id);
+    host_op_t op;
+    while (cfg_negedge_edge < open_edge - CFG_RATIO) cycles(1);
+    if (cfg_negedge_edge != open_edge - CFG_RATIO) fail("setup: the clk_cfg falling edge before the planned request was missed");
+    if (host_state != HOST_IDLE || host_queue.size() > 0 || cfg_reset_left > 0) fail("setup: the register port is busy at the planned request");
+    op.id = next_request++;
+    op.write = write;
+    op.addr = addr;
+    op.wdata = wdata;
+    host_queue.push_back(op);
+    id = op.id;
+  endtask
+
+  task automatic a2_await(int id, int open_edge, output logic [31:0] rdata);
+    while (host_finished < id) cycles(1);
+    if (host_open[id] != open_edge) fail($sformatf("setup: request raised after edge %0d, planned after %0d", host_open[id], open_edge));
+    rdata = host_result[id];
+  endtask
+
+  // Replay the picks from the first one: one at every edge while arrived slots are left and RELEASE_ENABLE is 1,
+  // except at an edge m for which each edge from m-9 to m-2 counted. An edge counts when the buffer is occupied at
+  // it and STALL_DISABLE, as written up to that edge, is 0.
+  task automatic a2_replay(string what, int first_pick, int base, string label, output int withheld [$]);
+    int left;
+    int m;
+    bit reported;
+    left = 4 * WAVES;
+    withheld.delete();
+    reported = 0;
+    m = first_pick;
+    while (left > 0 && m < first_pick + 400) begin
+      bit stalled;
+      bit enabled;
+      bit expected;
+      bit picked;
+      while (edge_count < m + 6) cycles(1);
+      stalled = 1;
+      for (int j = m - 9; j <= m - 2; j++) if (!occupied_at(j) || a2_control_at(j)[2]) stalled = 0;
+      enabled = a2_control_at(m - 1)[0];
+      expected = enabled && !stalled;
+      picked = released_at(m + 6);
+      if (enabled && stalled) withheld.push_back(m);
+      if (picked != expected && !reported) begin
+        fail($sformatf("%s: the pick at %s was %s (rel_valid %0d at %s)", what, a2_edge(m, base, label),
+                       expected ? "withheld, expected to be made" : "made, expected to be withheld", picked, a2_edge(m + 6, base, label)));
+        reported = 1;
+      end
+      if (expected) left--;
+      m++;
+    end
+    if (left > 0) fail($sformatf("%s: %0d arrived slots were never picked", what, left));
+  endtask
+
+  // Hold the withheld picks of a case to the table: from first to last, relative to the base edge, or none
+  function automatic void a2_expect_withheld(string what, int withheld [$], int base, string label, int first, int last);
+    int count;
+    count = last >= first ? last - first + 1 : 0;
+    if (count == 0 && withheld.size() != 0)
+      fail($sformatf("%s: %0d picks withheld from %s, expected none", what, withheld.size(), a2_edge(withheld[0], base, label)));
+    else if (count > 0 && (withheld.size() != count || withheld[0] != base + first || withheld[withheld.size()-1] != base + last))
+      fail($sformatf("%s: %0d picks withheld%s, expected %s to %s", what, withheld.size(),
+                     withheld.size() == 0 ? "" : {" from ", a2_edge(withheld[0], base, label), " to ", a2_edge(withheld[withheld.size()-1], base, label)},
+                     a2_edge(base + first, base, label), a2_edge(base + last, base, label)));
+  endfunction
+
+  // One case: the picks are enabled with start_control at the edge before the first pick F, and CONTROL is written
+  // with write_control at W, the first planned edge from F + base_after on. Beats of slot 7 (bank 0) are accepted at
+  // W plus each entry of conflicts, while bank 0 is read, and at every edge from W + stream_from to W + stream_to.
+  // rst_cfg_n is asserted at W + cfg_reset_at when that is below 1000. Without a write, the beats and rst_cfg_n are
+  // placed from F + base_after, and the edges returned and reported are relative to F.
+  task automatic a2_case(string what, logic [2:0] setup_control, logic [2:0] start_control, bit start_after_cfg_reset,
+                         int base_after, bit write, logic [2:0] write_control, int conflicts [$], int stream_from,
+                         int stream_to, int cfg_reset_at, output int base, output int withheld [$],
+                         output int occupied_first, output int occupied_last);
+    int first_pick;
+    int open_edge;
+    int id;
+    int wave;
+    int beat_waves [$];
+    int beat_edges [$];
+    string label;
+    logic [31:0] unused;
+
+    say({"revision_a2: ", what});
+    a2_setup(setup_control);
+    a2_start(start_control, start_after_cfg_reset, first_pick);
+    label = write ? "W" : "F";
+    base = first_pick + base_after;
+    if (write) begin
+      a2_plan(first_pick + base_after, open_edge, base);
+      if (base != first_pick + base_after)
+        fail($sformatf("setup: the write is planned at first pick + %0d, expected + %0d", base - first_pick, base_after));
+    end
+
+    // Schedule the beats of slot 7
+    wave = 0;
+    foreach (conflicts[k]) begin
+      beat_waves.push_back(wave);
+      beat_edges.push_back(base + conflicts[k]);
+      wave++;
+    end
+    for (int k = stream_from; k <= stream_to; k++) begin
+      beat_waves.push_back(wave);
+      beat_edges.push_back(base + k);
+      wave++;
+    end
+    foreach (beat_waves[k]) begin
+      a2_return(beat_waves[k], a2_held[beat_waves[k]][3], beat_edges[k]);
+      a2_used[beat_waves[k]][3] = 1;
+    end
+
+    // Write CONTROL at W, or reset the clk_cfg domain
+    if (write) begin
+      a2_queue(1, ADDR_CONTROL, {29'b0, write_control}, open_edge, id);
+      a2_write_edges.push_back(base);
+      a2_write_values.push_back(write_control);
+    end
+    if (cfg_reset_at < 1000) begin
+      while (edge_count < first_pick + base_after + cfg_reset_at - 1) cycles(1);
+      if (host_state != HOST_IDLE || host_queue.size() > 0) fail("setup: a request is in flight at rst_cfg_n");
+      cfg_reset_now = 1;
+      say($sformatf("revision_a2: rst_cfg_n asserted at %s", a2_edge(edge_count + 1, write ? base : first_pick, label)));
+    end
+
+    if (!write) base = first_pick;
+    a2_replay(what, first_pick, base, label, withheld);
+    if (write) a2_await(id, open_edge, unused);
+    cycles(12);
+    foreach (beat_waves[k])
+      if (accept_edge[beat_waves[k]][a2_held[beat_waves[k]][3]] != beat_edges[k])
+        fail($sformatf("setup: beat of wave %0d accepted at %s, planned at %s", beat_waves[k],
+                       a2_edge(accept_edge[beat_waves[k]][a2_held[beat_waves[k]][3]], base, label), a2_edge(beat_edges[k], base, label)));
+
+    // Report the first run of occupied edges and the withheld picks
+    occupied_first = -1;
+    occupied_last = -1;
+    for (int j = first_pick; j <= edge_count; j++) begin
+      if (occupied_at(j) && occupied_first < 0) occupied_first = j;
+      if (occupied_first >= 0 && (!occupied_at(j) || j == edge_count)) begin
+        occupied_last = j - 1;
+        break;
+      end
+    end
+    if (withheld.size() == 0)
+      say($sformatf("revision_a2: buffer occupied from %s to %s, no pick withheld", a2_edge(occupied_first, base, label),
+                    a2_edge(occupied_last, base, label)));
+    else
+      say($sformatf("revision_a2: buffer occupied from %s to %s, %0d picks withheld from %s to %s", a2_edge(occupied_first, base, label),
+                    a2_edge(occupied_last, base, label), withheld.size(), a2_edge(withheld[0], base, label),
+                    a2_edge(withheld[withheld.size()-1], base, label)));
+
+    // Return the held slots and let everything leave
+    while (host_state == HOST_RESET || cfg_reset_left > 0) cycles(1);
+    for (int w = 0; w < WAVES; w++)
+      for (int k = 0; k < 4; k++)
+        if (!a2_used[w][k]) a2_return(w, a2_held[w][k], edge_count + 2);
+    cycles(1);
+    drain();
+  endtask
+
+  // End a reset of the clk domain so that the domain leaves it at the edge at which a planned request is executed
+  task automatic a2_reset_for_request(bit write, logic [5:0] addr, logic [31:0] wdata, output int first_edge, output int id,
+                                      output int open_edge);
+    int asserted;
+    reset_phase = 1;
+    dones_vm.delete();
+    dones_sm.delete();
+    dones_exp.delete();
+    issue_mode = MODE_OFF;
+    wait_permille = 0;
+    rst_n = 0;
+    asserted = edge_count + 1;
+    cycles(8);
+    beats.delete();
+    offering = 0;
+    a2_plan(asserted + 64 + reset_latency, open_edge, first_edge);
+    a2_queue(write, addr, wdata, open_edge, id);
+    while (edge_count < first_edge - reset_latency - 1) cycles(1);
+    rst_n = 1;
+    while (!seen.seq_ready) cycles(1);
+    reset_phase = 0;
+    if (edge_count != first_edge - 1) fail($sformatf("setup: seq_ready rose at edge %0d, expected %0d", edge_count, first_edge - 1));
+  endtask
+
+  task automatic a2_reset_cases();
+    int first_edge;
+    int id;
+    int open_edge;
+    int asserted;
+    logic [31:0] value;
+    logic [31:0] expected;
+
+    // Read WAITING, read CONTROL and write CONTROL at the first edge out of a reset of the clk domain
+    for (int k = 0; k < 3; k++) begin
+      case (k)
+        0: say("revision_a2: a read executed at the first edge out of a reset of the clk domain sees the reset values");
+        1: say("revision_a2: rst_n clears STALL_DISABLE, and a read at the first edge out of the reset returns it as 0");
+        default: say("revision_a2: a write of STALL_DISABLE executed at the first edge out of a reset of the clk domain");
+      endcase
+      cfg_write_reg(ADDR_CONTROL, k == 1 ? 32'h7 : 32'h3);
+      expect_reg(ADDR_CONTROL, k == 1 ? 32'h7 : 32'h3, "CONTROL before the reset");
+      a2_reset_for_request(k == 2, k == 0 ? ADDR_WAITING : ADDR_CONTROL, 32'h7, first_edge, id, open_edge);
+
+      // Post a wait that the first edge out of reset leaves unsatisfied
+      if (k == 0) begin
+        issue(5, KIND_VECTOR_STORE);
+        post_wait(5, 0, 15, 7);
+      end
+      a2_await(id, open_edge, value);
+      expected = k == 2 ? 32'h7 : 32'h3;
+      if (k == 0 && value !== 0) fail($sformatf("WAITING read %h at the first edge out of reset, which must not see the wait posted at that edge", value));
+      if (k == 1 && value !== 32'h3) fail($sformatf("CONTROL read %h at the first edge out of a reset of the clk domain, expected 3", value));
+      expect_reg(ADDR_CONTROL, expected, "CONTROL after the reset");
+      drain();
+    end
+
+    say("revision_a2: a write in flight at rst_n is executed after the reset, on the reset values");
+    cfg_write_reg(ADDR_CONTROL, 32'h3);
+    reset_phase = 1;
+    issue_mode = MODE_OFF;
+    rst_n = 0;
+    asserted = edge_count + 1;
+    cycles(4);
+    beats.delete();
+    offering = 0;
+    a2_plan(asserted + 16, open_edge, first_edge);
+    a2_queue(1, ADDR_CONTROL, 32'h7, open_edge, id);
+    while (edge_count < asserted + 63) cycles(1);
+    rst_n = 1;
+    while (!seen.seq_ready) cycles(1);
+    reset_phase = 0;
+    a2_await(id, open_edge, value);
+    if (first_edge > asserted + 63) fail("setup: the write was planned after the reset");
+    say($sformatf("revision_a2: the write was planned for edge %0d, %0d edges into a reset of 64 edges", first_edge, first_edge - asserted));
+    expect_reg(ADDR_CONTROL, 32'h7, "write of STALL_DISABLE in flight at rst_n");
+
+    say("revision_a2: rst_cfg_n alone keeps STALL_DISABLE, read by the first request after it");
+    cfg_gap_after_reset = 0;
+    cfg_reset_now = 1;
+    while (host_state != HOST_RESET) cycles(1);
+    cfg_read_reg(ADDR_CONTROL, value);
+    cfg_gap_after_reset = 1;
+    if (value !== 32'h7) fail($sformatf("CONTROL read %h by the first request after rst_cfg_n, expected 7", value));
+    cfg_write_reg(ADDR_CONTROL, 32'h3);
+  endtask
+
+  // Random traffic aimed at the bank being read, with CONTROL written at random
+  task automatic a2_random_traffic();
+    logic [31:0] values [8] = '{32'h7, 32'h3, 32'h6, 32'h7, 32'h2, 32'h3, 32'h5, 32'h7};
+    bit writing;
+    int run;
+    int long_runs_disabled;
+    int stall_edges;
+    logic [31:0] value;
+
+    say("revision_a2: random traffic aimed at the bank being read, with STALL_DISABLE written at random");
+    auto_waves = '1;
+    mem_order = ORDER_BANK_HIT;
+    mem_latency_min = 2;
+    mem_latency_max = 60;
+    load_share = 97;
+    wait_permille = 10;
+    issue_mode = MODE_RANDOM;
+    writing = 1;
+    run = 0;
+    long_runs_disabled = 0;
+    stall_edges = 0;
+    fork
+      begin
+        foreach (values[k]) begin
+          cycles(random_range(150, 350));
+          cfg_write_reg(ADDR_CONTROL, values[k]);
+        end
+        cycles(300);
+        writing = 0;
+      end
+      while (writing) begin
+        cycles(1);
+        if (models.size() == 1) begin
+          run = info.entries_used != 0 ? run + 1 : 0;
+          if (run == 8 && models[0].control[2]) long_runs_disabled++;
+          if (models[0].stall) stall_edges++;
+        end
+      end
+    join
+    say($sformatf("revision_a2: %0d runs of eight occupied edges with STALL_DISABLE at 1, %0d edges with a stall in effect",
+                  long_runs_disabled, stall_edges));
+    if (long_runs_disabled == 0 || stall_edges == 0) fail("setup: the random traffic did not meet a long occupancy with the bit at 1 and a stall with it at 0");
+
+    say("revision_a2: rst_n in mid-traffic with STALL_DISABLE at 1");
+    cfg_write_reg(ADDR_CONTROL, 32'h7);
+    issue_mode = MODE_RANDOM;
+    cycles(200);
+    reset_with_beat_held(64);
+    expect_reg(ADDR_CONTROL, 32'h3, "CONTROL after rst_n in mid-traffic");
+    issue_mode = MODE_RANDOM;
+    cycles(300);
+    drain();
+    cfg_read_reg(ADDR_RELEASES, value);
+    cfg_write_reg(ADDR_STATUS, 32'h10F);
+    cfg_write_reg(ADDR_PROTOCOL_ERRORS, 0);
+    auto_waves = 0;
+  endtask
+
+  // The cases of the table of edges. Each one is run through a single call of a2_case, since every call site of a
+  // task with delays is compiled as a copy of it.
+  task automatic a2_cases();
+    int base;
+    int withheld [$];
+    int first;
+    int last;
+    string what;
+    logic [2:0] setup_control;
+    logic [2:0] start_control;
+    bit start_after_cfg_reset;
+    int base_after;
+    bit write;
+    logic [2:0] write_control;
+    int conflicts [$];
+    int stream_from;
+    int stream_to;
+    int cfg_reset_at;
+    string label;
+
+    // Register fields
+    say("revision_a2: CONTROL reads back STALL_DISABLE beside RELEASE_ENABLE and CORRECT_ENABLE");
+    for (int v = 0; v < 8; v++) begin
+      cfg_write_reg(ADDR_CONTROL, 32'hFFFF_FFF8 | v);
+      expect_reg(ADDR_CONTROL, v, $sformatf("CONTROL written %h", 32'hFFFF_FFF8 | v));
+    end
+    for (int k = 0; k < 2; k++) begin
+      cfg_write_reg(ADDR_CONTROL, k == 0 ? 32'h5 : 32'h7);
+      ecc_case(position(k * 128, k * 128 + 127), 0, 0, 8'hFF, 0,
+               k == 0 ? "single flip released as stored, CORRECT_ENABLE 0 beside STALL_DISABLE 1" :
+                        "single flip corrected, CORRECT_ENABLE 1 beside STALL_DISABLE 1");
+    end
+    cfg_write_reg(ADDR_ERR_SINGLE, 0);
+    host_prompt = 1;
+
+    for (int c = 0; c < 6; c++) begin
+      start_after_cfg_reset = 0;
+      base_after = 107;
+      write = 1;
+      stream_from = 1;
+      stream_to = 0;
+      cfg_reset_at = 1000;
+      case (c)
+        0: begin
+          what = "STALL_DISABLE 0: a conflict burst stalls as in A1, rst_cfg_n across it";
+          setup_control = 3'b010;
+          start_control = 3'b011;
+          write = 0;
+          conflicts = '{-10, -6, -2};
+          cfg_reset_at = -15;
+        end
+        1: begin
+          what = "STALL_DISABLE 1: the same burst with no stall, rst_cfg_n before the write that enables the picks and across the burst";
+          setup_control = 3'b110;
+          start_control = 3'b111;
+          start_after_cfg_reset = 1;
+          write = 0;
+          conflicts = '{-10, -6, -2};
+          cfg_reset_at = -15;
+        end
+        2: begin
+          what = "a write sets STALL_DISABLE during a stall";
+          setup_control = 3'b010;
+          start_control = 3'b011;
+          base_after = 116;
+          write_control = 3'b111;
+          conflicts = '{-19};
+          stream_from = -9;
+          stream_to = 1;
+        end
+        3: begin
+          what = "a write sets STALL_DISABLE at W = n, the eighth occupied edge";
+          setup_control = 3'b010;
+          start_control = 3'b011;
+          write_control = 3'b111;
+          conflicts = '{-8};
+        end
+        4: begin
+          what = "a write sets STALL_DISABLE at W = n+1 and meets the pick at W";
+          setup_control = 3'b010;
+          start_control = 3'b011;
+          write_control = 3'b111;
+          conflicts = '{-9};
+        end
+        default: begin
+          what = "a write clears STALL_DISABLE with the buffer occupied before and after it";
+          setup_control = 3'b110;
+          start_control = 3'b111;
+          write_control = 3'b011;
+          conflicts = '{-10};
+        end
+      endcase
+      a2_case(what, setup_control, start_control, start_after_cfg_reset, base_after, write, write_control, conflicts,
+              stream_from, stream_to, cfg_reset_at, base, withheld, first, last);
+      label = write ? "W" : "F";
+
+      // Hold the picks to the table; n is the eighth occupied edge and e the first free edge after it
+      case (c)
+        0: a2_expect_withheld(what, withheld, base, label, first + 9 - base, last + 2 - base);
+        1: begin
+          a2_expect_withheld(what, withheld, base, label, 1, 0);
+          if (last - first < 24) fail($sformatf("setup: the buffer was occupied for only %0d edges", last - first + 1));
+        end
+        2: begin
+          a2_expect_withheld(what, withheld, base, label, first + 9 - base, 1);
+          if (!released_at(base + 8)) fail($sformatf("%s: rel_valid low at W+8", what));
+        end
+        3: begin
+          if (first != base - 7) fail($sformatf("setup: the buffer is occupied from %s, expected W-7", a2_edge(first, base, label)));
+          a2_expect_withheld(what, withheld, base, label, 1, 0);
+        end
+        4: begin
+          if (first != base - 8) fail($sformatf("setup: the buffer is occupied from %s, expected W-8", a2_edge(first, base, label)));
+          a2_expect_withheld(what, withheld, base, label, 1, 1);
+          if (!released_at(base + 6) || !released_at(base + 8)) fail($sformatf("%s: the picks at W and W+2 were not made", what));
+        end
+        default: begin
+          if (first > base - 8 || last < base + 8)
+            fail($sformatf("setup: the buffer is occupied only from %s to %s", a2_edge(first, base, label), a2_edge(last, base, label)));
+          a2_expect_withheld(what, withheld, base, label, 9, last + 2 - base);
+        end
+      endcase
+    end
+
+    host_prompt = 0;
+    a2_reset_cases();
+    a2_random_traffic();
+  endtask
+
   initial begin
     rob_ref first;
     first = new;
@@ -3302,7 +3911,7 @@
       "reset_clk": test_reset_clk();
       "reset_cfg": test_reset_cfg();
       "reset_both": test_reset_both();
-      "revision_a1": test_revision_a1();
+      "revision_a2": test_revision_a2();
       default: fail({"unknown test ", test_name});
     endcase
     cycles(10);
--- a/tb/rob_ref_pkg.sv
+++ b/tb/rob_ref_pkg.sv
@@ -17,10 +17,11 @@
   localparam logic [5:0] ADDR_WAITING = 6'h09;
 
   localparam logic [31:0] INJECT_FIELDS = 32'hC3FF_FFFF;
-  localparam logic [31:0] ID_VALUE = {PART_NUMBER, 8'(CB_ENTRIES), 8'hA1};
+  localparam logic [31:0] CONTROL_FIELDS = 32'h0000_0007;
+  localparam logic [31:0] ID_VALUE = {PART_NUMBER, 8'(CB_ENTRIES), 8'hA2};
 
   // Identifier and size of the delivered build
-  localparam logic [31:0] DELIVERED_ID = 32'hB10B_04A1;
+  localparam logic [31:0] DELIVERED_ID = 32'hB10B_04A2;
   localparam int DELIVERED_ENTRIES = 4;
 
   // STATUS flags
@@ -163,9 +164,11 @@
     bit [SLOT_BITS-1:0] pipe_slot [6];
     bit [WAVE_BITS-1:0] last_pick;
 
-    // Revision A1 stall: edges in a row after which an entry is valid, counted up to 8, and the stall of the next pick
+    // Stall: edges in a row that count, up to 8, and the stall of the next pick. An edge counts when an entry is valid
+    // after it and STALL_DISABLE is 0 after its updates.
     int occupied_run;
     bit stall;
+    bit occupied_log [$];
 
     // Beat accepted at the previous edge, decided at this one
     bit tag_valid;
@@ -186,7 +189,7 @@
     bit [SLOT_BITS-1:0] alloc_pending_slot;
 
     // Registers: CONTROL and INJECT are shared, the rest has one record for each request timing still possible
-    bit [1:0] control;
+    bit [2:0] control;
     bit [31:0] inject;
     regs_t variants [$];
     bit traffic_write;
@@ -266,7 +269,7 @@
       alloc_pending = 0;
       alloc_pending_wave = 0;
       alloc_pending_slot = 0;
-      control = 2'b11;
+      control = 3'b011;
       inject = 0;
       for (int k = 0; k < 2; k++) begin
         status_pipe[k] = 0;
@@ -296,7 +299,7 @@
     function bit [31:0] read(regs_t regs, logic [5:0] addr);
       case (addr)
         ADDR_ID: return ID_VALUE;
-        ADDR_CONTROL: return {30'b0, control};
+        ADDR_CONTROL: return {29'b0, control};
         ADDR_STATUS: return {23'b0, regs.uncorrectable, 4'b0, regs.status};
         ADDR_PROTOCOL_ERRORS: return {16'b0, regs.protocol_errors};
         ADDR_ERR_SINGLE: return {16'b0, regs.err_single};
@@ -309,6 +312,17 @@
       endcase
     endfunction
 
+    // Buffer occupancy of the last 512 edges, for the bench's own replay of the stall
+    function void log_occupied(bit occupied);
+      occupied_log.push_back(occupied);
+      if (occupied_log.size() > 512) void'(occupied_log.pop_front());
+    endfunction
+
+    function bit occupied_before(int edges);
+      if (edges < 0 || edges >= occupied_log.size()) return 0;
+      return occupied_log[occupied_log.size() - 1 - edges];
+    endfunction
+
     function int entries_used();
       int count = 0;
       for (int e = 0; e < CB_ENTRIES; e++) count += int'(entry_valid[e]);
@@ -421,6 +435,7 @@
         q.rel_wave = 0;
         q.rel_slot = 0;
         q.rel_error = 0;
+        log_occupied(0);
         return;
       end
 
@@ -715,9 +730,8 @@
       alloc_pending_slot = accepted_slot;
       info.entries_used = 4'(entries_used());
 
-      // Withhold the next pick after eight edges in a row with an entry valid, one edge behind the entries
+      // Withhold the next pick after eight counted edges in a row, one edge behind the entries
       stall = occupied_run >= 8;
-      occupied_run = entries_used() == 0 ? 0 : occupied_run < 8 ? occupied_run + 1 : 8;
 
       // Register updates, with a write at the same edge
       begin
@@ -770,8 +784,12 @@
       end
       if (traffic_write && traffic_addr == ADDR_INJECT) inject = traffic_wdata & INJECT_FIELDS;
       else if (armed_used) inject[31] = 0;
-      if (traffic_write && traffic_addr == ADDR_CONTROL) control = traffic_wdata[1:0];
+      if (traffic_write && traffic_addr == ADDR_CONTROL) control = traffic_wdata[2:0];
       traffic_write = 0;
+
+      // Count this edge with STALL_DISABLE as written at it
+      occupied_run = entries_used() == 0 || control[2] ? 0 : occupied_run < 8 ? occupied_run + 1 : 8;
+      log_occupied(entries_used() != 0);
     endfunction
 
     // Equal traffic state, so that two copies can share their register records
