// Bluegill-ROB top-level testbench

module bluegill_rob_tb;

  import rob_pkg::*;
  import rob_ref_pkg::*;

  // Sequencer modes
  localparam int MODE_OFF = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_INSTEP = 2;

  // Memory return orders
  localparam int ORDER_RANDOM = 0;
  localparam int ORDER_ISSUE = 1;
  localparam int ORDER_BANK_HIT = 2;

  // Completion ports
  localparam int DONE_VM = 0;
  localparam int DONE_SM = 1;
  localparam int DONE_EXP = 2;

  // Outputs are judged from edge 16, once the first reset has acted from any start state. The slices
  // take a registered copy of the reset, so their outputs are judged again six edges after a reset begins.
  localparam int JUDGE_FROM = 16;
  localparam int RESET_SETTLE = 6;
  localparam int ERROR_LIMIT = 10;

  // Clocks
  real period_ns;
  logic clk = 0;
  logic clk_cfg = 0;
  int edge_count = 0;

  // Ports
  logic rst_n;
  logic rst_cfg_n;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic ret_valid;
  logic ret_ready;
  logic [WAVE_BITS-1:0] ret_wave;
  logic [SLOT_BITS-1:0] ret_slot;
  logic [FORMAT_BITS-1:0] ret_format;
  logic [LANES-1:0] ret_mask;
  logic [DATA-1:0] ret_data;
  logic rel_valid;
  logic [WAVE_BITS-1:0] rel_wave;
  logic [SLOT_BITS-1:0] rel_slot;
  logic [LANES-1:0] rel_mask;
  logic [DATA-1:0] rel_data;
  logic [SLICES-1:0] rel_error;
  logic seq_ready;
  logic seq_issue_valid;
  logic [WAVE_BITS-1:0] seq_issue_wave;
  logic [1:0] seq_issue_kind;
  logic seq_alloc_valid;
  logic [SLOT_BITS-1:0] seq_alloc_slot;
  logic [WAVES-1:0] seq_ring_full;
  logic seq_wait_valid;
  logic [WAVE_BITS-1:0] seq_wait_wave;
  logic [VM_BITS-1:0] seq_wait_vm;
  logic [SM_BITS-1:0] seq_wait_sm;
  logic [EXP_BITS-1:0] seq_wait_exp;
  logic seq_vm_done_valid;
  logic [WAVE_BITS-1:0] seq_vm_done_wave;
  logic seq_sm_done_valid;
  logic [WAVE_BITS-1:0] seq_sm_done_wave;
  logic seq_exp_done_valid;
  logic [WAVE_BITS-1:0] seq_exp_done_wave;
  logic [WAVES-1:0] seq_wake;
  logic cfg_req;
  logic cfg_write;
  logic [5:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  bluegill_rob dut (
    .clk(clk),
    .clk_cfg(clk_cfg),
    .rst_n(rst_n),
    .rst_cfg_n(rst_cfg_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .ret_wave(ret_wave),
    .ret_slot(ret_slot),
    .ret_format(ret_format),
    .ret_mask(ret_mask),
    .ret_data(ret_data),
    .rel_valid(rel_valid),
    .rel_wave(rel_wave),
    .rel_slot(rel_slot),
    .rel_mask(rel_mask),
    .rel_data(rel_data),
    .rel_error(rel_error),
    .seq_ready(seq_ready),
    .seq_issue_valid(seq_issue_valid),
    .seq_issue_wave(seq_issue_wave),
    .seq_issue_kind(seq_issue_kind),
    .seq_alloc_valid(seq_alloc_valid),
    .seq_alloc_slot(seq_alloc_slot),
    .seq_ring_full(seq_ring_full),
    .seq_wait_valid(seq_wait_valid),
    .seq_wait_wave(seq_wait_wave),
    .seq_wait_vm(seq_wait_vm),
    .seq_wait_sm(seq_wait_sm),
    .seq_wait_exp(seq_wait_exp),
    .seq_vm_done_valid(seq_vm_done_valid),
    .seq_vm_done_wave(seq_vm_done_wave),
    .seq_sm_done_valid(seq_sm_done_valid),
    .seq_sm_done_wave(seq_sm_done_wave),
    .seq_exp_done_valid(seq_exp_done_valid),
    .seq_exp_done_wave(seq_exp_done_wave),
    .seq_wake(seq_wake),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // Run options
  string test_name;
  int seed;
  bit trace;
  bit entries_copy;
  int watchdog_edges;
  int errors = 0;
  bit finished = 0;

  // Reference model copies, one for each register request timing still possible
  rob_ref models [$];
  step_info_t info;
  step_info_t info_before;
  port_out_t seen;
  port_out_t seen_before;
  port_in_t taken;
  port_in_t taken_before;
  bit judging = 0;
  bit calibrating = 0;
  bit calibrated = 0;
  int release_edge = -1;
  int reset_entry = -1000;
  int reset_latency = 0;
  int ready_edge = -1;

  // Register requests, as the host made them
  typedef struct {
    int id;
    bit write;
    logic [5:0] addr;
    logic [31:0] wdata;
    int open_after;
    bit abandoned;
  } request_t;
  request_t requests [$];

  typedef struct {
    int kind;
    int id;
    bit write;
    logic [5:0] addr;
    logic [31:0] wdata;
    int edge_number;
    logic [31:0] rdata;
  } cfg_event_t;
  cfg_event_t cfg_events [$];
  localparam int EVENT_START = 0;
  localparam int EVENT_ACK = 1;
  localparam int EVENT_ABANDON = 2;

  // Host side of the register port
  typedef struct {
    int id;
    bit write;
    logic [5:0] addr;
    logic [31:0] wdata;
  } host_op_t;
  host_op_t host_queue [$];
  int next_request = 0;
  int host_finished = -1;
  logic [31:0] host_result [int];
  bit host_abandoned [int];
  int host_state = 0;
  host_op_t host_op;
  int host_cycle = 0;
  int host_gap = 0;
  int host_hold = 0;
  bit host_relaxed = 0;
  logic [31:0] host_held;
  bit cfg_judging = 0;
  int cfg_reset_left = 0;
  int cfg_low_count = 0;
  int cfg_reset_at = -1;
  bit cfg_reset_now = 0;
  bit cfg_request_in_reset = 0;
  bit cfg_first_after_reset = 0;
  int cfg_gap_after_reset = 1;
  int ack_latency_min = 1000;
  int ack_latency_max = 0;
  localparam int HOST_IDLE = 0;
  localparam int HOST_REQUEST = 1;
  localparam int HOST_RELEASE = 2;
  localparam int HOST_GAP = 3;
  localparam int HOST_RESET = 4;

  // Sequencer agent
  int issue_mode = MODE_OFF;
  logic [WAVES-1:0] engine_waves = '1;
  logic [WAVES-1:0] auto_waves = '1;
  int load_share = 95;
  int wait_permille = 0;
  bit late_ring = 0;
  logic [WAVES-1:0] wave_waiting = 0;
  int instep_wave = 0;
  int instep_step = 0;
  int last_load_wave = -1;
  bit reset_phase = 0;

  // Memory agent
  typedef struct {
    int wave;
    int slot;
    logic [FORMAT_BITS-1:0] format;
    logic [LANES-1:0] mask;
    logic [DATA-1:0] data;
    int due;
    int order;
  } beat_t;
  beat_t beats [$];
  beat_t offer;
  bit offering = 0;
  beat_t idle_beat;
  logic [63:0] noise_state = 64'h9E37_79B9_7F4A_7C15;
  int beat_order = 0;
  int mem_order = ORDER_RANDOM;
  int mem_latency_min = 20;
  int mem_latency_max = 120;
  logic [WAVES-1:0] mem_waves = '1;

  // Completion agent
  typedef struct {
    int wave;
    int due;
  } done_t;
  done_t dones_vm [$];
  done_t dones_sm [$];
  done_t dones_exp [$];
  int done_latency_min = 4;
  int done_latency_max = 60;

  // Port bookkeeping
  logic [SLOTS-1:0] outstanding [WAVES];
  int manual_slots [WAVES][$];
  int accept_edge [WAVES][SLOTS];
  int release_count = 0;
  int stored_count = 0;
  int buffered_count = 0;
  int drained_count = 0;
  int dropped_count = 0;
  int ready_low_count = 0;
  int full_entries_count = 0;
  int reserved_count = 0;
  int kept_count = 0;

  event tick;

  // Reports
  function automatic void say(string text);
    $display("[%0d] %s", edge_count, text);
  endfunction

  function automatic void fail(string text);
    $display("ERROR [%0d] %s", edge_count, text);
    errors++;
    if (errors >= ERROR_LIMIT && !finished) begin
      finished = 1;
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [DATA-1:0] random_data();
    logic [DATA-1:0] value;
    for (int k = 0; k < DATA / 32; k++) value[k*32 +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [LANES-1:0] random_lanes();
    int roll;
    roll = random_range(0, 99);
    if (roll < 60) return '1;
    if (roll < 64) return '0;
    if (roll < 70) return {$urandom, $urandom} & {$urandom, $urandom};
    return {$urandom, $urandom};
  endfunction

  // Clocks; clk_cfg is offset so that its edges never meet an edge of clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  initial begin
    #0.301;
    forever begin
      #5.0;
      clk_cfg = !clk_cfg;
    end
  end

  always @(posedge clk) edge_count <= edge_count + 1;

  // Inputs driven for the next edge
  function automatic void drive_idle();
    seq_issue_valid = 0;
    seq_issue_wave = 0;
    seq_issue_kind = 0;
    seq_wait_valid = 0;
    seq_wait_wave = 0;
    seq_wait_vm = 0;
    seq_wait_sm = 0;
    seq_wait_exp = 0;
    seq_vm_done_valid = 0;
    seq_vm_done_wave = 0;
    seq_sm_done_valid = 0;
    seq_sm_done_wave = 0;
    seq_exp_done_valid = 0;
    seq_exp_done_wave = 0;
  endfunction

  function automatic void issue(int wave, int kind);
    seq_issue_valid = 1;
    seq_issue_wave = WAVE_BITS'(wave);
    seq_issue_kind = 2'(kind);
  endfunction

  function automatic void post_wait(int wave, int vm, int sm, int exp);
    seq_wait_valid = 1;
    seq_wait_wave = WAVE_BITS'(wave);
    seq_wait_vm = VM_BITS'(vm);
    seq_wait_sm = SM_BITS'(sm);
    seq_wait_exp = EXP_BITS'(exp);
  endfunction

  function automatic void done(int kind, int wave);
    case (kind)
      DONE_VM: begin
        seq_vm_done_valid = 1;
        seq_vm_done_wave = WAVE_BITS'(wave);
      end
      DONE_SM: begin
        seq_sm_done_valid = 1;
        seq_sm_done_wave = WAVE_BITS'(wave);
      end
      default: begin
        seq_exp_done_valid = 1;
        seq_exp_done_wave = WAVE_BITS'(wave);
      end
    endcase
  endfunction

  function automatic void push_beat_value(int wave, int slot, logic [2:0] format, logic [LANES-1:0] mask,
                                          logic [DATA-1:0] data, int due);
    beat_t beat;
    beat.wave = wave;
    beat.slot = slot;
    beat.format = format;
    beat.mask = mask;
    beat.data = data;
    beat.due = due;
    beat.order = beat_order++;
    beats.push_back(beat);
    if (!offering) engine_memory(edge_count);
  endfunction

  function automatic void push_beat(int wave, int slot, int due);
    push_beat_value(wave, slot, 3'(random_range(0, 7)), random_lanes(), random_data(), due);
  endfunction

  // Model, one edge
  function automatic string differences(port_out_t expected, port_out_t got, bit judge_error);
    string text;
    text = "";
    if (got.ret_ready !== expected.ret_ready) text = {text, $sformatf(" ret_ready %0d expected %0d", got.ret_ready, expected.ret_ready)};
    if (got.seq_ready !== expected.seq_ready) text = {text, $sformatf(" seq_ready %0d expected %0d", got.seq_ready, expected.seq_ready)};
    if (got.alloc_valid !== expected.alloc_valid) text = {text, $sformatf(" seq_alloc_valid %0d expected %0d", got.alloc_valid, expected.alloc_valid)};
    if (expected.alloc_valid && got.alloc_slot !== expected.alloc_slot)
      text = {text, $sformatf(" seq_alloc_slot %0d expected %0d", got.alloc_slot, expected.alloc_slot)};
    if (got.ring_full !== expected.ring_full) text = {text, $sformatf(" seq_ring_full %h expected %h", got.ring_full, expected.ring_full)};
    if (got.wake !== expected.wake) text = {text, $sformatf(" seq_wake %h expected %h", got.wake, expected.wake)};
    if (got.rel_valid !== expected.rel_valid) text = {text, $sformatf(" rel_valid %0d expected %0d", got.rel_valid, expected.rel_valid)};
    if (got.rel_wave !== expected.rel_wave || got.rel_slot !== expected.rel_slot)
      text = {text, $sformatf(" rel_wave/slot %0d/%0d expected %0d/%0d", got.rel_wave, got.rel_slot, expected.rel_wave, expected.rel_slot)};
    if (judge_error && got.rel_error !== expected.rel_error) text = {text, $sformatf(" rel_error %h expected %h", got.rel_error, expected.rel_error)};
    if (expected.rel_valid && got.rel_mask !== expected.rel_mask) text = {text, $sformatf(" rel_mask %h expected %h", got.rel_mask, expected.rel_mask)};
    if (expected.rel_valid && got.rel_data !== expected.rel_data) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (got.rel_data[lane*32 +: 32] !== expected.rel_data[lane*32 +: 32]) begin
          text = {text, $sformatf(" rel_data lane %0d %h expected %h", lane, got.rel_data[lane*32 +: 32], expected.rel_data[lane*32 +: 32])};
          break;
        end
      end
    end
    return text;
  endfunction

  function automatic int next_request_of(int done_id, int edge_number);
    foreach (requests[k]) begin
      if (requests[k].id > done_id) begin
        if (requests[k].open_after < edge_number) return k;
        return -1;
      end
    end
    return -1;
  endfunction

  function automatic void step_models(int edge_number);
    rob_ref work [$];
    rob_ref stepped [$];
    rob_ref kept [$];
    bit reset_now;
    bit judge_error;
    string first_difference;
    int records;

    // Offer every open register request to every register record
    reset_now = models[0].reset_at(taken.rst_n);
    if (reset_now && !info_before.reset) reset_entry = edge_number;
    foreach (models[m]) begin
      rob_ref model;
      rob_ref forks [int];
      regs_t pending [$];
      regs_t next [$];
      model = models[m];
      pending = model.variants;
      while (pending.size() > 0) begin
        regs_t regs;
        int k;
        regs = pending.pop_front();
        regs.exec_now = 0;
        k = reset_now ? -1 : next_request_of(regs.op_done, edge_number);
        if (k >= 0) begin
          regs_t executed;
          if (requests[k].abandoned && k + 1 < requests.size() && requests[k+1].open_after < edge_number) begin
            regs_t skipped;
            skipped = regs;
            skipped.op_done = requests[k].id;
            skipped.op_ran = 0;
            pending.push_back(skipped);
          end
          executed = regs;
          executed.exec_now = 1;
          executed.exec_write = requests[k].write;
          executed.exec_addr = requests[k].addr;
          executed.exec_wdata = requests[k].wdata;
          executed.op_done = requests[k].id;
          executed.op_ran = 1;
          executed.op_edge = edge_number;
          executed.op_result = 0;
          if (requests[k].write && steers_traffic(requests[k].addr)) begin
            if (!forks.exists(k)) begin
              forks[k] = model.copy();
              forks[k].variants.delete();
              forks[k].traffic_write = 1;
              forks[k].traffic_addr = requests[k].addr;
              forks[k].traffic_wdata = requests[k].wdata;
            end
            forks[k].variants.push_back(executed);
          end else begin
            next.push_back(executed);
          end
        end
        next.push_back(regs);
      end
      model.variants = next;
      foreach (forks[k]) work.push_back(forks[k]);
      work.push_back(model);
    end
    foreach (work[k]) begin
      work[k].step(taken);
      work[k].merge_variants();
      stepped.push_back(work[k]);
    end

    foreach (stepped[k]) begin
      if (stepped[k].open_case != "") begin
        fail({"stimulus reached a case that the interface leaves open: ", stepped[k].open_case});
        stepped[k].open_case = "";
      end
    end

    // Keep the copies that agree with the ports
    judge_error = edge_number >= reset_entry + RESET_SETTLE;
    if (judging && !calibrating) begin
      first_difference = "";
      foreach (stepped[k]) begin
        string text;
        text = differences(stepped[k].q, seen, judge_error);
        if (text == "") kept.push_back(stepped[k]);
        else if (first_difference == "") first_difference = text;
      end
      if (kept.size() == 0) begin
        fail({"outputs differ from the model:", first_difference});
        kept = stepped;
      end
    end else begin
      kept = stepped;
    end

    // Merge copies with equal traffic state
    models.delete();
    foreach (kept[k]) begin
      bit merged;
      merged = 0;
      foreach (models[j]) begin
        if (models[j].same(kept[k])) begin
          foreach (kept[k].variants[v]) models[j].add_variant(kept[k].variants[v]);
          merged = 1;
          break;
        end
      end
      if (!merged) models.push_back(kept[k]);
    end
    records = 0;
    foreach (models[k]) records += models[k].variants.size();
    if (models.size() > 200 || records > 4000) begin
      fail($sformatf("too many register request timings remain open (%0d copies, %0d records)", models.size(), records));
      while (models.size() > 1) void'(models.pop_back());
      while (models[0].variants.size() > 1) void'(models[0].variants.pop_back());
    end
  endfunction

  // Register events from the host
  function automatic void take_cfg_events();
    while (cfg_events.size() > 0) begin
      cfg_event_t event_now;
      event_now = cfg_events.pop_front();
      case (event_now.kind)
        EVENT_START: begin
          request_t request;
          request.id = event_now.id;
          request.write = event_now.write;
          request.addr = event_now.addr;
          request.wdata = event_now.wdata;
          request.open_after = event_now.edge_number;
          request.abandoned = 0;
          requests.push_back(request);
        end
        EVENT_ABANDON: begin
          foreach (requests[k]) if (requests[k].id == event_now.id) requests[k].abandoned = 1;
        end
        default: begin
          rob_ref kept [$];
          string allowed;
          allowed = "";
          foreach (models[m]) begin
            regs_t matching [$];
            foreach (models[m].variants[k]) begin
              regs_t regs;
              regs = models[m].variants[k];
              if (regs.op_done == event_now.id && regs.op_ran && regs.op_edge <= event_now.edge_number &&
                  (event_now.write || regs.op_result == event_now.rdata)) begin
                regs.op_result = 0;
                regs.op_edge = 0;
                matching.push_back(regs);
              end else if (regs.op_done == event_now.id && regs.op_ran && allowed.len() < 400) begin
                allowed = {allowed, $sformatf(" %h", regs.op_result)};
              end
            end
            if (matching.size() > 0) begin
              models[m].variants = matching;
              models[m].merge_variants();
              kept.push_back(models[m]);
            end
          end
          if (kept.size() == 0) begin
            if (event_now.write)
              fail($sformatf("register write of %h to address %h acknowledged before the model could execute it", event_now.wdata, event_now.addr));
            else
              fail($sformatf("register read of address %h returned %h; the model allows%s", event_now.addr, event_now.rdata,
                             allowed == "" ? " no value yet" : allowed));
          end else begin
            models = kept;
          end
          while (requests.size() > 0 && requests[0].id <= event_now.id) void'(requests.pop_front());
        end
      endcase
    end
  endfunction

  // Trace of one edge
  function automatic void print_trace(int n);
    bit seq_take;
    seq_take = seen_before.seq_ready;
    if (n == 1 || taken.rst_n !== taken_before.rst_n) $display("TR %0d RESET %0d", n, taken.rst_n);
    if (seq_take && taken.issue_valid) $display("TR %0d ISSUE %0d %0d", n, taken.issue_wave, taken.issue_kind);
    if (seen.alloc_valid || seen.alloc_valid !== seen_before.alloc_valid || seen.alloc_slot !== seen_before.alloc_slot)
      $display("TR %0d ALLOC %0d %0d", n, seen.alloc_valid, seen.alloc_slot);
    if (seq_take && taken.wait_valid)
      $display("TR %0d WAIT %0d %0d %0d %0d", n, taken.wait_wave, taken.wait_vm, taken.wait_sm, taken.wait_exp);
    if (seq_take && taken.vm_done_valid) $display("TR %0d DONE vm %0d", n, taken.vm_done_wave);
    if (seq_take && taken.sm_done_valid) $display("TR %0d DONE sm %0d", n, taken.sm_done_wave);
    if (seq_take && taken.exp_done_valid) $display("TR %0d DONE exp %0d", n, taken.exp_done_wave);
    if (taken.ret_valid && seen_before.ret_ready)
      $display("TR %0d RET %0d %0d %0d %h %h", n, taken.ret_wave, taken.ret_slot, taken.ret_format, taken.ret_mask, taken.ret_data);
    if (seen.rel_valid) $display("TR %0d REL %0d %0d %h %h %h", n, seen.rel_wave, seen.rel_slot, seen.rel_mask, seen.rel_data, seen.rel_error);
    if (seen.wake != 0) $display("TR %0d WAKE %h", n, seen.wake);
    if (seen.ring_full !== seen_before.ring_full) $display("TR %0d FULL %h", n, seen.ring_full);
    if (seen.ret_ready !== seen_before.ret_ready) $display("TR %0d READY %0d", n, seen.ret_ready);
  endfunction

  // Rules that hold whatever the model predicts
  function automatic void check_rules(int n);
    bit judge_data;
    judge_data = judging && n >= reset_entry + RESET_SETTLE;
    if (!judging) return;
    if (!seen.alloc_valid && seen.alloc_slot !== seen_before.alloc_slot && !(info.reset && seen.alloc_slot == 0))
      fail($sformatf("seq_alloc_slot changed to %0d while seq_alloc_valid is low", seen.alloc_slot));
    if (judge_data && !seen.rel_valid && (seen.rel_data !== seen_before.rel_data || seen.rel_mask !== seen_before.rel_mask))
      fail("rel_data or rel_mask changed while rel_valid is low");
    if (taken.ret_valid && seen_before.ret_ready && info.reset) fail("a return beat was accepted at an edge at which the clk domain is in reset");
  endfunction

  // Agents learn what the ports did at this edge
  function automatic void observe(int n);
    bit seq_take;
    bit ret_take;
    seq_take = seen_before.seq_ready;
    ret_take = taken.ret_valid && seen_before.ret_ready;

    if (info.reset && !info_before.reset) begin
      for (int w = 0; w < WAVES; w++) begin
        outstanding[w] = 0;
        manual_slots[w].delete();
      end
      wave_waiting = 0;
      instep_wave = 0;
      instep_step = 0;
    end

    if (ret_take) offering = 0;
    if (info.beat_stored) begin
      stored_count++;
      accept_edge[info.beat_wave][info.beat_slot] = n - 1;
    end
    if (info.beat_unexpected || info.beat_duplicate) dropped_count++;
    if (info.beat_buffered) buffered_count++;
    if (info.ready_reserved) reserved_count++;
    if (info.ready_kept) kept_count++;
    if (info.drain) drained_count++;
    if (judging && !seen.ret_ready && !info.reset) ready_low_count++;
    if (info.entries_used == 4'(CB_ENTRIES)) full_entries_count++;

    // Allocation of the load issued at the previous edge
    if (judging && seen.alloc_valid) begin
      if (last_load_wave < 0) begin
        fail("seq_alloc_valid without a vector load at the previous edge");
      end else begin
        if (outstanding[last_load_wave][seen.alloc_slot])
          fail($sformatf("seq_alloc_slot names slot %0d of wave %0d, whose release has not left", seen.alloc_slot, last_load_wave));
        outstanding[last_load_wave][seen.alloc_slot] = 1;
        if (!reset_phase) begin
          if (auto_waves[last_load_wave]) push_beat(last_load_wave, seen.alloc_slot, n + random_range(mem_latency_min, mem_latency_max));
          else manual_slots[last_load_wave].push_back(int'(seen.alloc_slot));
        end
      end
    end
    last_load_wave = (seq_take && taken.issue_valid && taken.issue_kind == KIND_VECTOR_LOAD && !info.issue_refused) ? int'(taken.issue_wave) : -1;

    if (judging && seen.rel_valid) begin
      release_count++;
      if (!outstanding[seen.rel_wave][seen.rel_slot])
        fail($sformatf("release of wave %0d slot %0d, which is not allocated at the ports", seen.rel_wave, seen.rel_slot));
      outstanding[seen.rel_wave][seen.rel_slot] = 0;
    end

    // Wakes before the waits of this edge
    wave_waiting = wave_waiting & ~seen.wake;
    if (seq_take && taken.wait_valid) wave_waiting[taken.wait_wave] = 1;

    // Completions taken, and new work for the completion agent
    if (seq_take && taken.vm_done_valid) remove_done(dones_vm, taken.vm_done_wave);
    if (seq_take && taken.sm_done_valid) remove_done(dones_sm, taken.sm_done_wave);
    if (seq_take && taken.exp_done_valid) remove_done(dones_exp, taken.exp_done_wave);
    if (seq_take && taken.issue_valid && !info.issue_refused && !reset_phase && engine_waves[taken.issue_wave]) begin
      done_t item;
      item.wave = taken.issue_wave;
      item.due = n + random_range(done_latency_min, done_latency_max);
      case (taken.issue_kind)
        KIND_VECTOR_STORE: dones_vm.push_back(item);
        KIND_SCALAR: dones_sm.push_back(item);
        KIND_EXPORT: dones_exp.push_back(item);
        default: ;
      endcase
    end
  endfunction

  function automatic void remove_done(ref done_t queue [$], input logic [WAVE_BITS-1:0] wave);
    foreach (queue[k]) begin
      if (queue[k].wave == wave) begin
        queue.delete(k);
        return;
      end
    end
  endfunction

  // Sequencer choices for the next edge
  function automatic bit counter_room(int wave, int kind);
    rob_ref model;
    model = models[0];
    case (kind)
      KIND_VECTOR_LOAD, KIND_VECTOR_STORE: return int'(model.vm[wave]) < 56;
      KIND_SCALAR: return int'(model.sm[wave]) < 12;
      default: return int'(model.ex[wave]) < 5;
    endcase
  endfunction

  function automatic bit load_allowed(int wave);
    logic [WAVES-1:0] ring;
    ring = late_ring ? seen_before.ring_full : seen.ring_full;
    return engine_waves[wave] && !wave_waiting[wave] && !ring[wave] && counter_room(wave, KIND_VECTOR_LOAD);
  endfunction

  function automatic void engine_issue();
    int start;
    int kind;
    if (issue_mode == MODE_INSTEP) begin
      int w;
      w = instep_wave;
      kind = KIND_VECTOR_LOAD;
      if (instep_step % 16 == 15) kind = 1 + (instep_step / 16) % 3;
      if (!engine_waves[w]) begin
        instep_wave = (w + 1) % WAVES;
        return;
      end
      if (wave_waiting[w] || !counter_room(w, kind) || (kind == KIND_VECTOR_LOAD && seen.ring_full[w])) return;
      issue(w, kind);
      if (instep_step % 16 == 0) post_wait(w, 40, 15, 0);
      instep_wave = (w + 1) % WAVES;
      if (instep_wave == 0) instep_step++;
      return;
    end
    start = random_range(0, WAVES - 1);
    if (random_range(0, 99) < load_share) begin
      for (int k = 0; k < WAVES; k++) begin
        int w;
        w = (start + k) % WAVES;
        if (load_allowed(w)) begin
          issue(w, KIND_VECTOR_LOAD);
          return;
        end
      end
    end
    kind = random_range(1, 3);
    for (int k = 0; k < WAVES; k++) begin
      int w;
      w = (start + k) % WAVES;
      if (engine_waves[w] && !wave_waiting[w] && counter_room(w, kind)) begin
        issue(w, kind);
        return;
      end
    end
  endfunction

  function automatic void engine_wait();
    int w;
    if (random_range(0, 999) >= wait_permille) return;
    w = random_range(0, WAVES - 1);
    if (!engine_waves[w] || wave_waiting[w] || (seq_issue_valid && seq_issue_wave == WAVE_BITS'(w))) return;
    if (random_range(0, 1) == 0) begin
      post_wait(w, random_range(0, 6), random_range(0, 3), random_range(0, 2));
    end else begin
      post_wait(w, near_below(models[0].vm[w]), near_below(models[0].sm[w]), near_below(models[0].ex[w]));
    end
  endfunction

  // A threshold at or a little below the present count, so that the wait ends at a known completion
  function automatic int near_below(int count);
    int value;
    value = count - random_range(0, 2);
    return value < 0 ? 0 : value;
  endfunction

  function automatic int pick_done(ref done_t queue [$], input int n);
    int choice;
    choice = -1;
    foreach (queue[k]) begin
      if (queue[k].due <= n + 1) begin
        choice = k;
        if (random_range(0, 1) == 0) break;
      end
    end
    return choice;
  endfunction

  function automatic void engine_done(int n);
    int k;
    k = pick_done(dones_vm, n);
    if (k >= 0) done(DONE_VM, dones_vm[k].wave);
    k = pick_done(dones_sm, n);
    if (k >= 0) done(DONE_SM, dones_sm[k].wave);
    k = pick_done(dones_exp, n);
    if (k >= 0) done(DONE_EXP, dones_exp[k].wave);
  endfunction

  // Memory choice for the next edge; an offered beat stays until it is taken
  function automatic void engine_memory(int n);
    int choice;
    int count;
    if (!offering && beats.size() > 0) begin
      choice = -1;
      count = 0;
      foreach (beats[k]) begin
        bit hit;
        if (beats[k].due > n + 1 || !mem_waves[beats[k].wave]) continue;
        case (mem_order)
          ORDER_ISSUE: begin
            if (choice < 0 || beats[k].order < beats[choice].order) choice = k;
          end
          ORDER_BANK_HIT: begin
            hit = info.pick && bank_of(WAVE_BITS'(beats[k].wave), SLOT_BITS'(beats[k].slot)) == bank_of(info.pick_wave, info.pick_slot);
            if (hit) begin
              if (choice < 0 || count >= 0) begin
                count = -1;
                choice = k;
                if (random_range(0, 3) == 0) break;
              end
            end else if (count >= 0) begin
              count++;
              if (random_range(1, count) == 1) choice = k;
            end
          end
          default: begin
            count++;
            if (random_range(1, count) == 1) choice = k;
          end
        endcase
      end
      if (choice >= 0) begin
        offer = beats[choice];
        beats.delete(choice);
        offering = 1;
      end
    end
    ret_valid = offering;
    ret_wave = WAVE_BITS'(offer.wave);
    ret_slot = SLOT_BITS'(offer.slot);
    ret_format = offer.format;
    ret_mask = offer.mask;
    ret_data = offer.data;
  endfunction

  // Put the idle beat on the return bus while no beat is offered
  function automatic void drive_idle_bus();
    if (offering) return;
    ret_wave = WAVE_BITS'(idle_beat.wave);
    ret_slot = SLOT_BITS'(idle_beat.slot);
    ret_format = idle_beat.format;
    ret_mask = idle_beat.mask;
    ret_data = idle_beat.data;
  endfunction

  // Draw the idle beat from noise of its own, so that the random choices of every test stay as they were. Nothing may
  // take the bus while ret_valid is low.
  function automatic void draw_idle();
    for (int k = 0; k < 3; k++) begin
      noise_state = noise_state ^ (noise_state << 13);
      noise_state = noise_state ^ (noise_state >> 7);
      noise_state = noise_state ^ (noise_state << 17);
      case (k)
        0: begin
          idle_beat.wave = int'(noise_state[4:0]);
          idle_beat.slot = int'(noise_state[7:5]);
          idle_beat.format = noise_state[10:8];
        end
        1: idle_beat.mask = noise_state;
        default: idle_beat.data = {(DATA / 64){noise_state}};
      endcase
    end
  endfunction

  // Put a tag, mask and word on the return bus for the next edge, with ret_valid low
  function automatic void show_idle(int wave, int slot, logic [FORMAT_BITS-1:0] format, logic [LANES-1:0] mask,
                                    logic [DATA-1:0] data);
    idle_beat.wave = wave;
    idle_beat.slot = slot;
    idle_beat.format = format;
    idle_beat.mask = mask;
    idle_beat.data = data;
    drive_idle_bus();
  endfunction

  // One clk cycle: judge the edge that has just passed, then drive the next
  always @(negedge clk) begin
    int n;
    n = edge_count;

    taken.rst_n = rst_n;
    taken.issue_valid = seq_issue_valid;
    taken.issue_wave = seq_issue_wave;
    taken.issue_kind = seq_issue_kind;
    taken.wait_valid = seq_wait_valid;
    taken.wait_wave = seq_wait_wave;
    taken.wait_vm = seq_wait_vm;
    taken.wait_sm = seq_wait_sm;
    taken.wait_exp = seq_wait_exp;
    taken.vm_done_valid = seq_vm_done_valid;
    taken.vm_done_wave = seq_vm_done_wave;
    taken.sm_done_valid = seq_sm_done_valid;
    taken.sm_done_wave = seq_sm_done_wave;
    taken.exp_done_valid = seq_exp_done_valid;
    taken.exp_done_wave = seq_exp_done_wave;
    taken.ret_valid = ret_valid;
    taken.ret_wave = ret_wave;
    taken.ret_slot = ret_slot;
    taken.ret_format = ret_format;
    taken.ret_mask = ret_mask;
    taken.ret_data = ret_data;

    seen.ret_ready = ret_ready;
    seen.seq_ready = seq_ready;
    seen.alloc_valid = seq_alloc_valid;
    seen.alloc_slot = seq_alloc_slot;
    seen.ring_full = seq_ring_full;
    seen.wake = seq_wake;
    seen.rel_valid = rel_valid;
    seen.rel_wave = rel_wave;
    seen.rel_slot = rel_slot;
    seen.rel_mask = rel_mask;
    seen.rel_data = rel_data;
    seen.rel_error = rel_error;

    if (n >= JUDGE_FROM) judging = 1;
    calibrating = !calibrated && release_edge >= 0 && n >= release_edge;
    if (calibrating && ready_edge < 0 && seen.ret_ready === 1'b1) ready_edge = n;
    if (calibrating && seen.seq_ready === 1'b1 && ready_edge >= 0) begin
      reset_latency = ready_edge - release_edge + 1;
      foreach (models[k]) models[k].reset_latency = reset_latency;
      calibrated = 1;
      say($sformatf("ret_ready rose %0d and seq_ready %0d edges after rst_n was first sampled high, so the clk domain leaves reset %0d edges after it",
                    ready_edge - release_edge, n - release_edge, reset_latency));
      if (reset_latency < 2 || reset_latency > 4) fail("the clk-domain reset does not act through a two-stage synchronizer");
    end else if (calibrating && n > release_edge + 8) begin
      fail("ret_ready or seq_ready did not rise after the first reset");
      calibrated = 1;
    end

    take_cfg_events();
    step_models(n);
    info = models[0].info;
    if (trace) print_trace(n);
    check_rules(n);
    observe(n);

    if (n % 2000 == 0 && n > 0)
      say($sformatf("releases %0d stored %0d buffered %0d dropped %0d ret_ready low %0d model copies %0d",
                    release_count, stored_count, buffered_count, dropped_count, ready_low_count, models.size()));
    if (n > watchdog_edges && !finished) begin
      finished = 1;
      $display("ERROR [%0d] watchdog: test %s did not finish", n, test_name);
      $display("BENCH FAIL watchdog");
      $finish;
    end

    seen_before = seen;
    taken_before = taken;
    info_before = info;

    drive_idle();
    if (seen.seq_ready && models[0].q.seq_ready && !reset_phase) begin
      if (issue_mode != MODE_OFF) engine_issue();
      if (issue_mode == MODE_RANDOM) engine_wait();
      engine_done(n);
    end
    engine_memory(n);
    draw_idle();
    drive_idle_bus();
    -> tick;
  end

  // Host of the register port, one clk_cfg cycle at a time
  always @(negedge clk_cfg) begin
    logic ack;
    logic [31:0] rdata;
    ack = cfg_ack;
    rdata = cfg_rdata;

    if (cfg_reset_left > 0) cfg_low_count++;
    else cfg_low_count = 0;
    if (cfg_judging && cfg_low_count >= 3 && ack !== 1'b0) fail("cfg_ack is high while the clk_cfg domain is in reset");
    if (!rst_n) host_relaxed = 1;

    case (host_state)
      HOST_IDLE: begin
        if (cfg_judging && ack !== 1'b0) fail("cfg_ack is high with no request");
        if (host_queue.size() > 0 && cfg_reset_left == 0) begin
          cfg_event_t event_now;
          host_op = host_queue.pop_front();
          cfg_req = 1;
          cfg_write = host_op.write;
          cfg_addr = host_op.addr;
          cfg_wdata = host_op.wdata;
          host_state = HOST_REQUEST;
          host_cycle = 0;
          host_relaxed = cfg_first_after_reset || !rst_n;
          cfg_first_after_reset = 0;
          event_now.kind = EVENT_START;
          event_now.id = host_op.id;
          event_now.write = host_op.write;
          event_now.addr = host_op.addr;
          event_now.wdata = host_op.wdata;
          event_now.edge_number = edge_count;
          event_now.rdata = 0;
          cfg_events.push_back(event_now);
        end
      end
      HOST_REQUEST: begin
        host_cycle++;
        if (ack === 1'b1) begin
          cfg_event_t event_now;
          if (!host_relaxed) begin
            if (host_cycle < ack_latency_min) ack_latency_min = host_cycle;
            if (host_cycle > ack_latency_max) ack_latency_max = host_cycle;
            if (host_cycle < 2 || host_cycle > 8) fail($sformatf("cfg_ack rose %0d clk_cfg cycles after cfg_req", host_cycle));
          end
          event_now.kind = EVENT_ACK;
          event_now.id = host_op.id;
          event_now.write = host_op.write;
          event_now.addr = host_op.addr;
          event_now.wdata = host_op.wdata;
          event_now.edge_number = edge_count;
          event_now.rdata = rdata;
          cfg_events.push_back(event_now);
          if (trace) $display("TR %0d CFG %s %0d %h %h", edge_count, host_op.write ? "W" : "R", host_op.addr, host_op.wdata, host_op.write ? 32'h0 : rdata);
          host_result[host_op.id] = rdata;
          host_abandoned[host_op.id] = 0;
          host_held = rdata;
          host_hold = random_range(0, 3);
          if (host_hold == 0) cfg_req = 0;
          host_state = HOST_RELEASE;
        end else if (host_cycle > (host_relaxed ? 40 : 12)) begin
          fail($sformatf("no cfg_ack %0d clk_cfg cycles after cfg_req", host_cycle));
          host_state = HOST_RELEASE;
          cfg_req = 0;
          host_result[host_op.id] = 0;
          host_abandoned[host_op.id] = 1;
        end
      end
      HOST_RELEASE: begin
        host_cycle++;
        if (cfg_req) begin
          if (ack !== 1'b1) fail("cfg_ack fell while cfg_req was still high");
          if (!host_op.write && rdata !== host_held) fail("cfg_rdata changed while cfg_ack was high");
          host_hold--;
          if (host_hold <= 0) cfg_req = 0;
        end else if (ack === 1'b1) begin
          if (!host_op.write && rdata !== host_held) fail("cfg_rdata changed while cfg_ack was high");
          if (host_cycle > 60) begin
            fail("cfg_ack did not fall after cfg_req fell");
            host_state = HOST_GAP;
          end
        end else begin
          host_finished = host_op.id;
          host_state = HOST_GAP;
          host_gap = random_range(0, 1);
        end
      end
      HOST_GAP: begin
        if (host_gap > 0) host_gap--;
        else host_state = HOST_IDLE;
      end
      default: begin
        if (cfg_request_in_reset && cfg_low_count == 2) begin
          cfg_req = 1;
          cfg_write = 1;
          cfg_addr = ADDR_INJECT;
          cfg_wdata = 32'h0155_5555;
        end
        if (cfg_low_count == 3) cfg_req = 0;
      end
    endcase

    // Reset of the clk_cfg domain, four cycles long
    if (cfg_reset_left > 0) begin
      cfg_reset_left--;
      if (cfg_reset_left == 0) begin
        rst_cfg_n = 1;
        host_state = HOST_GAP;
        host_gap = cfg_gap_after_reset;
        cfg_first_after_reset = 1;
      end
    end else if (cfg_reset_now || ((host_state == HOST_REQUEST || host_state == HOST_RELEASE) && host_cycle == cfg_reset_at)) begin
      if (host_state == HOST_REQUEST) begin
        cfg_event_t event_now;
        event_now.kind = EVENT_ABANDON;
        event_now.id = host_op.id;
        event_now.write = host_op.write;
        event_now.addr = host_op.addr;
        event_now.wdata = host_op.wdata;
        event_now.edge_number = edge_count;
        event_now.rdata = 0;
        cfg_events.push_back(event_now);
        host_result[host_op.id] = 0;
        host_abandoned[host_op.id] = 1;
        host_finished = host_op.id;
      end else if (host_state == HOST_RELEASE) begin
        host_finished = host_op.id;
      end
      cfg_reset_now = 0;
      cfg_reset_at = -1;
      rst_cfg_n = 0;
      cfg_req = 0;
      cfg_reset_left = 4;
      host_state = HOST_RESET;
    end
  end

  // Steps of a test
  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic cfg_access(bit write, logic [5:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output bit abandoned);
    host_op_t op;
    op.id = next_request++;
    op.write = write;
    op.addr = addr;
    op.wdata = wdata;
    host_queue.push_back(op);
    while (host_finished < op.id) @(tick);
    rdata = host_result[op.id];
    abandoned = host_abandoned[op.id];
    cycles(1);
  endtask

  task automatic cfg_write_reg(logic [5:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    bit abandoned;
    cfg_access(1, addr, wdata, unused, abandoned);
  endtask

  task automatic cfg_read_reg(logic [5:0] addr, output logic [31:0] rdata);
    bit abandoned;
    cfg_access(0, addr, 0, rdata, abandoned);
  endtask

  // Read a register whose value the bench knows, on top of the model's check
  task automatic expect_reg(logic [5:0] addr, logic [31:0] value, string what);
    logic [31:0] rdata;
    cfg_read_reg(addr, rdata);
    if (rdata !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, rdata, value));
  endtask

  function automatic int outstanding_total();
    int count;
    count = 0;
    for (int w = 0; w < WAVES; w++) count += $countones(outstanding[w]);
    return count;
  endfunction

  function automatic bit quiet();
    return beats.size() == 0 && !offering && dones_vm.size() == 0 && dones_sm.size() == 0 && dones_exp.size() == 0 &&
           outstanding_total() == 0 && models[0].entries_used() == 0 && wave_waiting == 0 && !seen.rel_valid;
  endfunction

  task automatic drain(int limit = 4000);
    int start;
    issue_mode = MODE_OFF;
    wait_permille = 0;
    mem_waves = '1;
    start = edge_count;
    while (!quiet()) begin
      if (edge_count - start > limit) begin
        fail($sformatf("traffic did not drain: %0d loads outstanding, %0d beats in memory, waiting %h",
                       outstanding_total(), beats.size(), wave_waiting));
        return;
      end
      cycles(1);
    end
    cycles(8);
  endtask

  // Wait until the model picks a slot; its release leaves six edges later
  task automatic wait_pick(int wave, int slot, output int pick_edge, input int limit = 2000);
    int start;
    start = edge_count;
    forever begin
      if (info.pick && info.pick_wave == WAVE_BITS'(wave) && info.pick_slot == SLOT_BITS'(slot)) begin
        pick_edge = edge_count;
        return;
      end
      if (edge_count - start > limit) begin
        fail($sformatf("wave %0d slot %0d was never picked", wave, slot));
        pick_edge = edge_count;
        return;
      end
      cycles(1);
    end
  endtask

  task automatic wait_release(int wave, int slot, output int edge_number, input int limit = 2000);
    int start;
    start = edge_count;
    forever begin
      if (seen.rel_valid && seen.rel_wave == WAVE_BITS'(wave) && seen.rel_slot == SLOT_BITS'(slot)) begin
        edge_number = edge_count;
        return;
      end
      if (edge_count - start > limit) begin
        fail($sformatf("wave %0d slot %0d was never released", wave, slot));
        edge_number = edge_count;
        return;
      end
      cycles(1);
    end
  endtask

  // Issue a vector load to a wave without automatic beats and return its slot
  task automatic manual_load(int wave, output int slot);
    issue(wave, KIND_VECTOR_LOAD);
    cycles(2);
    if (manual_slots[wave].size() == 0) begin
      fail($sformatf("vector load of wave %0d got no slot", wave));
      slot = 0;
    end else begin
      slot = manual_slots[wave].pop_back();
    end
  endtask

  task automatic expect_wake(int wave, bit expected, string what);
    if (seen.wake[wave] !== expected) fail($sformatf("%s: seq_wake[%0d] is %0d, expected %0d", what, wave, seen.wake[wave], expected));
  endtask

  // Reset of the clk domain for a given number of edges
  task automatic clk_reset(int length);
    reset_phase = 1;
    dones_vm.delete();
    dones_sm.delete();
    dones_exp.delete();
    issue_mode = MODE_OFF;
    wait_permille = 0;
    rst_n = 0;
    cycles(length - 6);
    beats.delete();
    offering = 0;
    cycles(6);
    rst_n = 1;
    while (!seen.seq_ready) cycles(1);
    reset_phase = 0;
  endtask

  task automatic cfg_reset_during(int at_cycle);
    cfg_reset_at = at_cycle;
  endtask

  // Start from reset
  task automatic start_up();
    rst_n = 0;
    rst_cfg_n = 0;
    scan_en = 0;
    scan_in = 0;
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    drive_idle();
    ret_valid = 0;
    ret_wave = 0;
    ret_slot = 0;
    ret_format = 0;
    ret_mask = 0;
    ret_data = 0;
    cfg_reset_left = 6;
    host_state = HOST_RESET;
    repeat (4) @(negedge clk_cfg);
    cfg_judging = 1;
    cycles(80);
    release_edge = edge_count + 1;
    rst_n = 1;
    while (!calibrated || !seen.seq_ready) cycles(1);
    cycles(2);
    say("out of reset");
  endtask

  // Sustained workload
  task automatic test_workload();
    int limit;
    int mark_edge;
    int mark_releases;
    int instep_releases;
    int instep_cycles;
    int random_releases;
    int random_cycles;
    int figure;
    limit = CB_ENTRIES >= 4 ? 850 : 800;

    // Measure the release figure at the delivered size, except in a copy built at another size
    if (!entries_copy && CB_ENTRIES != DELIVERED_ENTRIES)
      fail($sformatf("workload: the build has %0d entries, the delivered build %0d", CB_ENTRIES, DELIVERED_ENTRIES));

    say("workload: 32 waves in step, returns in issue order");
    mem_order = ORDER_ISSUE;
    mem_latency_min = 48;
    mem_latency_max = 48;
    done_latency_min = 4;
    done_latency_max = 40;
    issue_mode = MODE_INSTEP;
    cycles(300);
    mark_edge = edge_count;
    mark_releases = release_count;
    cycles(2500);
    instep_releases = release_count - mark_releases;
    instep_cycles = edge_count - mark_edge;
    say($sformatf("workload: in step, %0d releases in %0d cycles, %0d per 1000", instep_releases, instep_cycles,
                  instep_releases * 1000 / instep_cycles));
    if (instep_releases * 1000 / instep_cycles < limit) fail("waves in step release below the sustained figure");
    drain();

    say("workload: 32 waves with full rings, returns in random order");
    mem_order = ORDER_RANDOM;
    mem_latency_min = 16;
    mem_latency_max = 160;
    load_share = 95;
    wait_permille = 10;
    issue_mode = MODE_RANDOM;
    cycles(500);
    mark_edge = edge_count;
    mark_releases = release_count;
    cycles(4500);
    random_releases = release_count - mark_releases;
    random_cycles = edge_count - mark_edge;
    say($sformatf("workload: random order, %0d releases in %0d cycles, %0d per 1000", random_releases, random_cycles,
                  random_releases * 1000 / random_cycles));
    if (random_releases * 1000 / random_cycles < limit) fail("random-order traffic releases below the sustained figure");
    drain();

    say("workload: registers after the run");
    expect_reg(ADDR_PROTOCOL_ERRORS, 0, "no protocol error in the workload");
    expect_reg(ADDR_STATUS, 0, "no status flag in the workload");
    expect_reg(ADDR_RELEASES, release_count, "RELEASES counts every release");
    expect_reg(ADDR_WAITING, 0, "no wave waits after the drain");
    expect_reg(ADDR_ERR_DOUBLE, 0, "no uncorrectable error");
    expect_reg(ADDR_ERR_SINGLE, 0, "no single-bit error");

    figure = (instep_releases + random_releases) * 1000 / (instep_cycles + random_cycles);
    $display("FIGURE releases_per_kcycle %0d", figure);
    if (figure < limit) fail($sformatf("releases_per_kcycle %0d is below %0d for %0d entries", figure, limit, CB_ENTRIES));
  endtask

  // Give every wave one arrived slot in bank 0 and hold its next four, so that the first 32 picks read bank 0 at
  // consecutive edges and no entry of bank 0 can drain meanwhile. The fourth held slot of each wave is in bank 0 too.
  task automatic bank_zero_setup(output int held_waves [$], output int held_slots [$]);
    int slot;
    int steps;
    held_waves.delete();
    held_slots.delete();
    for (int w = 0; w < WAVES; w++) begin
      steps = (w % 4 - int'(models[0].tail[w])) & 3;
      for (int k = 0; k < steps; k++) begin
        manual_load(w, slot);
        push_beat(w, slot, edge_count + 1);
      end
    end
    drain();
    cfg_write_reg(ADDR_CONTROL, 32'h2);
    for (int w = 0; w < WAVES; w++) begin
      if (bank_of(5'(w), models[0].tail[w]) != 0) fail($sformatf("setup: the next slot of wave %0d is not in bank 0", w));
      for (int k = 0; k < 5; k++) begin
        manual_load(w, slot);
        if (k == 0) begin
          push_beat(w, slot, edge_count + 1);
        end else begin
          held_waves.push_back(w);
          held_slots.push_back(slot);
        end
      end
    end
    while (offering || beats.size() > 0) cycles(1);
    cycles(4);
    if (models[0].entries_used() != 0 || info.pick) fail("setup: the buffer is not empty or a wave was picked");
  endtask

  // While bank 0 is read, return beats of bank 0 at consecutive edges until one entry is left, then a last beat of the
  // given kind. The first pick is found from its release, since the model may hold more than one edge for the write.
  task automatic reserve_case(int kind, bit ready_expected, string what);
    int held_waves [$];
    int held_slots [$];
    int start;
    int limit;
    int last;
    bit ready_seen [$];

    say({"conflict: ", what});
    bank_zero_setup(held_waves, held_slots);
    mem_order = ORDER_ISSUE;
    fork
      cfg_write_reg(ADDR_CONTROL, 32'h3);
    join_none
    limit = edge_count + 400;
    while (!seen.rel_valid && edge_count < limit) cycles(1);
    if (!seen.rel_valid) fail("setup: no release after the picks were enabled");
    start = edge_count;
    for (int k = 0; k < CB_ENTRIES - 1; k++) push_beat(held_waves[4 * k + 3], held_slots[4 * k + 3], start + 1 + k);
    last = CB_ENTRIES - 1;
    case (kind)
      0: push_beat(held_waves[4 * last + 3], held_slots[4 * last + 3], start + CB_ENTRIES);
      1: begin
        push_beat(held_waves[4 * last], held_slots[4 * last], start + CB_ENTRIES);
        push_beat(held_waves[4 * last + 3], held_slots[4 * last + 3], start + CB_ENTRIES + 1);
      end
      default: push_beat(held_waves[3], held_slots[3], start + CB_ENTRIES);
    endcase
    for (int k = 1; k <= CB_ENTRIES + 1; k++) begin
      cycles(1);
      ready_seen.push_back(seen.ret_ready);
    end

    // Check ret_ready at the edge of each beat
    for (int k = 1; k < CB_ENTRIES; k++)
      if (ready_seen[k-1] !== 1'b1) fail($sformatf("%s: ret_ready low %0d edges after the first release, with %0d entries used", what, k, k - 1));
    if (ready_seen[CB_ENTRIES-1] !== ready_expected)
      fail($sformatf("%s: ret_ready %0d with one entry left and the last beat accepted, expected %0d", what, ready_seen[CB_ENTRIES-1], ready_expected));
    if (kind == 1 && ready_seen[CB_ENTRIES] !== 1'b0) fail($sformatf("%s: ret_ready high with one entry left and a conflicting beat accepted", what));

    // Return the other held slots and let everything leave
    for (int k = 0; k < held_waves.size(); k++) begin
      bit used;
      used = (k % 4 == 3 && k / 4 < (kind == 2 ? CB_ENTRIES - 1 : CB_ENTRIES)) || (kind == 1 && k == 4 * last);
      if (!used) push_beat(held_waves[k], held_slots[k], edge_count + 1);
    end
    drain();
  endtask

  // Bank conflicts with the conflict buffer full
  task automatic test_conflict();
    int group;
    int limit;
    logic [31:0] value;

    auto_waves = 0;
    reserve_case(0, 0, "a conflicting beat with one entry left lowers ret_ready");
    reserve_case(1, 1, "a beat that does not conflict, with one entry left, keeps ret_ready high");
    reserve_case(2, 0, "a duplicate in the bank being read, with one entry left, lowers ret_ready");
    expect_reg(ADDR_STATUS, 32'h2, "the duplicate is flagged");
    expect_reg(ADDR_PROTOCOL_ERRORS, 1, "the duplicate is counted");
    cfg_write_reg(ADDR_STATUS, 32'h2);
    cfg_write_reg(ADDR_PROTOCOL_ERRORS, 0);
    auto_waves = '1;

    for (int round = 0; round < 2; round++) begin
      group = random_range(0, 3);
      say($sformatf("conflict: 64 arrived beats of waves %0d mod 4, then reads of one bank at a time", group));
      mem_order = ORDER_RANDOM;
      mem_latency_min = 1;
      mem_latency_max = 4;
      for (int w = 0; w < WAVES; w++) mem_waves[w] = (w % 4) == group;
      cfg_write_reg(ADDR_CONTROL, 32'h2);
      for (int w = 0; w < WAVES; w++) begin
        for (int k = 0; k < SLOTS; k++) begin
          issue(w, KIND_VECTOR_LOAD);
          cycles(1);
        end
      end
      limit = edge_count + 400;
      while (edge_count < limit) begin
        bit pending;
        pending = offering;
        foreach (beats[k]) if (beats[k].wave % 4 == group) pending = 1;
        if (!pending) break;
        cycles(1);
      end
      cycles(4);
      mem_waves = '1;
      mem_order = ORDER_BANK_HIT;
      cfg_write_reg(ADDR_CONTROL, 32'h3);
      drain();
      say($sformatf("conflict: %0d beats buffered, %0d cycles with every entry used, %0d cycles with ret_ready low",
                    buffered_count, full_entries_count, ready_low_count));
    end

    say("conflict: random traffic aimed at the bank being read, with pauses of the release");
    mem_order = ORDER_BANK_HIT;
    mem_latency_min = 2;
    mem_latency_max = 60;
    load_share = 97;
    issue_mode = MODE_RANDOM;
    for (int round = 0; round < 3; round++) begin
      cycles(400);
      cfg_write_reg(ADDR_CONTROL, 32'h2);
      cycles(random_range(20, 80));
      cfg_write_reg(ADDR_CONTROL, 32'h3);
    end
    drain();
    cfg_read_reg(ADDR_FULL_CYCLES, value);
    say($sformatf("conflict: %0d beats buffered, %0d drained, %0d cycles with every entry used, FULL_CYCLES %0d",
                  buffered_count, drained_count, full_entries_count, value));
    if (full_entries_count == 0 || ready_low_count == 0) fail("the conflict buffer never filled");
    say($sformatf("conflict: %0d edges with ret_ready low for a conflicting beat and one entry left, %0d high with a beat that does not conflict",
                  reserved_count, kept_count));
    if (reserved_count == 0 || kept_count == 0) fail("the reservation of ret_ready was not met both ways");
    if (stored_count != release_count) fail($sformatf("%0d beats stored but %0d released", stored_count, release_count));
    expect_reg(ADDR_PROTOCOL_ERRORS, 0, "no beat is dropped under conflicts");
    expect_reg(ADDR_ERR_SINGLE, 0, "buffered beats leave their entries unchanged");
  endtask

  // Wait and wake
  task automatic test_wait();
    int slot;
    int pick_edge;
    int edge_number;
    logic [31:0] value;

    engine_waves = 32'hFFFF_0000;
    auto_waves = '1;
    mem_order = ORDER_RANDOM;
    mem_latency_min = 8;
    mem_latency_max = 80;
    load_share = 80;
    wait_permille = 30;
    issue_mode = MODE_RANDOM;

    say("wait: wake one edge after the last store completes");
    for (int k = 0; k < 3; k++) begin
      issue(0, KIND_VECTOR_STORE);
      cycles(1);
    end
    post_wait(0, 0, 15, 7);
    cycles(5);
    expect_wake(0, 0, "vm is 3");
    done(DONE_VM, 0);
    cycles(1);
    done(DONE_VM, 0);
    cycles(3);
    done(DONE_VM, 0);
    cycles(1);
    expect_wake(0, 0, "wake is registered after the completion");
    cycles(1);
    expect_wake(0, 1, "wake one edge after the completion");
    cycles(1);
    expect_wake(0, 0, "wake lasts one cycle");

    say("wait: wake one edge after the release of the last load");
    issue(1, KIND_VECTOR_LOAD);
    cycles(1);
    issue(1, KIND_VECTOR_LOAD);
    cycles(1);
    post_wait(1, 0, 15, 7);
    cycles(1);
    wait_release(1, 1, edge_number);
    expect_wake(1, 0, "wake follows the release");
    cycles(1);
    expect_wake(1, 1, "wake one edge after rel_valid");

    say("wait: a wait posted at the edge of a completion sees the new count");
    issue(2, KIND_VECTOR_STORE);
    cycles(3);
    post_wait(2, 0, 15, 7);
    done(DONE_VM, 2);
    cycles(2);
    expect_wake(2, 1, "wait posted with the last completion");
    post_wait(3, 0, 15, 7);
    issue(3, KIND_VECTOR_STORE);
    cycles(2);
    expect_wake(3, 0, "wait posted with an issue");
    cycles(3);
    done(DONE_VM, 3);
    cycles(2);
    expect_wake(3, 1, "wait posted with an issue wakes at its completion");
    issue(4, KIND_VECTOR_LOAD);
    cycles(1);
    wait_pick(4, 0, pick_edge);
    while (edge_count < pick_edge + 5) cycles(1);
    post_wait(4, 0, 15, 7);
    cycles(1);
    if (!(seen.rel_valid && seen.rel_wave == 4)) fail("release of wave 4 is not six edges after its pick");
    cycles(1);
    expect_wake(4, 1, "wait posted at the edge of the release");

    say("wait: three completions of one wave at one edge");
    issue(5, KIND_VECTOR_STORE);
    cycles(1);
    issue(5, KIND_SCALAR);
    cycles(1);
    issue(5, KIND_EXPORT);
    cycles(1);
    post_wait(5, 0, 0, 0);
    cycles(3);
    expect_wake(5, 0, "three operations outstanding");
    done(DONE_VM, 5);
    done(DONE_SM, 5);
    done(DONE_EXP, 5);
    cycles(2);
    expect_wake(5, 1, "three completions at one edge");
    issue(6, KIND_VECTOR_STORE);
    cycles(1);
    issue(6, KIND_SCALAR);
    cycles(1);
    issue(6, KIND_EXPORT);
    cycles(1);
    post_wait(6, 0, 0, 0);
    cycles(2);
    done(DONE_SM, 6);
    done(DONE_EXP, 6);
    cycles(2);
    expect_wake(6, 0, "vm still outstanding after two completions");
    done(DONE_VM, 6);
    cycles(2);
    expect_wake(6, 1, "last completion");

    say("wait: an issue and a completion of one counter at one edge");
    issue(7, KIND_VECTOR_STORE);
    cycles(1);
    issue(7, KIND_VECTOR_STORE);
    cycles(1);
    post_wait(7, 1, 15, 7);
    cycles(2);
    issue(7, KIND_VECTOR_STORE);
    done(DONE_VM, 7);
    cycles(2);
    expect_wake(7, 0, "vm unchanged by an issue and a completion");
    cycles(2);
    done(DONE_VM, 7);
    cycles(2);
    expect_wake(7, 1, "vm falls to the threshold");
    done(DONE_VM, 7);
    cycles(1);
    issue(8, KIND_SCALAR);
    cycles(1);
    issue(8, KIND_SCALAR);
    cycles(1);
    post_wait(8, 63, 1, 7);
    cycles(2);
    issue(8, KIND_SCALAR);
    done(DONE_SM, 8);
    cycles(2);
    expect_wake(8, 0, "sm unchanged by an issue and a completion");
    done(DONE_SM, 8);
    cycles(2);
    expect_wake(8, 1, "sm falls to the threshold");
    done(DONE_SM, 8);
    cycles(1);

    say("wait: an issue, a completion and a release of one wave at one edge");
    issue(9, KIND_VECTOR_LOAD);
    cycles(1);
    issue(9, KIND_VECTOR_STORE);
    cycles(1);
    post_wait(9, 1, 15, 7);
    cycles(1);
    wait_pick(9, 0, pick_edge);
    while (edge_count < pick_edge + 5) cycles(1);
    issue(9, KIND_VECTOR_STORE);
    done(DONE_VM, 9);
    cycles(2);
    expect_wake(9, 1, "vm after a release, a completion and an issue");
    done(DONE_VM, 9);
    cycles(1);

    say("wait: a wait replacing a wait");
    issue(10, KIND_VECTOR_STORE);
    cycles(1);
    post_wait(10, 0, 15, 7);
    cycles(4);
    expect_wake(10, 0, "first wait unsatisfied");
    post_wait(10, 1, 15, 7);
    cycles(2);
    expect_wake(10, 1, "replacing wait satisfied at once");
    done(DONE_VM, 10);
    cycles(1);
    issue(11, KIND_VECTOR_STORE);
    cycles(1);
    issue(11, KIND_VECTOR_STORE);
    cycles(1);
    post_wait(11, 1, 15, 7);
    cycles(3);
    post_wait(11, 0, 15, 7);
    cycles(1);
    done(DONE_VM, 11);
    cycles(2);
    expect_wake(11, 0, "stricter replacing wait");
    done(DONE_VM, 11);
    cycles(2);
    expect_wake(11, 1, "stricter replacing wait satisfied");

    say("wait: a wait posted at the edge of the wake of the previous one");
    issue(12, KIND_VECTOR_STORE);
    cycles(1);
    post_wait(12, 0, 15, 7);
    cycles(2);
    done(DONE_VM, 12);
    cycles(1);
    post_wait(12, 0, 15, 7);
    cycles(1);
    expect_wake(12, 1, "wake of the first wait");
    cycles(1);
    expect_wake(12, 1, "new wait satisfied at once");
    issue(13, KIND_VECTOR_STORE);
    cycles(1);
    post_wait(13, 0, 15, 7);
    cycles(2);
    done(DONE_VM, 13);
    cycles(1);
    post_wait(13, 0, 15, 7);
    issue(13, KIND_VECTOR_STORE);
    cycles(1);
    expect_wake(13, 1, "wake of the first wait");
    cycles(1);
    expect_wake(13, 0, "new wait sees the new store");
    cycles(2);
    done(DONE_VM, 13);
    cycles(2);
    expect_wake(13, 1, "new wait satisfied");

    say("wait: three waves woken at one edge, and the WAITING register");
    issue(0, KIND_VECTOR_STORE);
    cycles(1);
    issue(14, KIND_SCALAR);
    cycles(1);
    issue(15, KIND_EXPORT);
    cycles(1);
    post_wait(0, 0, 15, 7);
    cycles(1);
    post_wait(14, 63, 0, 7);
    cycles(1);
    post_wait(15, 63, 15, 0);
    cycles(2);
    cfg_read_reg(ADDR_WAITING, value);
    if (!(value[0] && value[14] && value[15])) fail($sformatf("WAITING %h does not show waves 0, 14 and 15", value));
    done(DONE_VM, 0);
    done(DONE_SM, 14);
    done(DONE_EXP, 15);
    cycles(2);
    if (!(seen.wake[0] && seen.wake[14] && seen.wake[15])) fail($sformatf("seq_wake %h does not wake waves 0, 14 and 15 together", seen.wake));
    post_wait(3, 63, 15, 7);
    cycles(2);
    expect_wake(3, 1, "wait satisfied when posted");

    say("wait: every counter of every wave to the top of its range and back");
    issue_mode = MODE_OFF;
    drain();
    engine_waves = 0;
    for (int k = 0; k < 85; k++) begin
      for (int w = 0; w < WAVES; w++) begin
        issue(w, k < 63 ? KIND_VECTOR_STORE : k < 78 ? KIND_SCALAR : KIND_EXPORT);
        cycles(1);
      end
    end
    for (int w = 0; w < WAVES; w++) begin
      post_wait(w, 62, 14, 6);
      cycles(1);
    end
    cycles(2);
    if (seen.wake != 0 || wave_waiting != '1) fail("a wave woke with every counter at the top of its range");
    issue(7, KIND_VECTOR_STORE);
    cycles(1);
    issue(7, KIND_SCALAR);
    cycles(1);
    issue(7, KIND_EXPORT);
    cycles(1);
    sweep_down();
    expect_reg(ADDR_WAITING, 0, "every wave woke on the way down");
    cfg_read_reg(ADDR_PROTOCOL_ERRORS, value);
    if (value != 3) fail($sformatf("PROTOCOL_ERRORS %0d after three issues at the top of their counters, expected 3", value));
    cfg_write_reg(ADDR_PROTOCOL_ERRORS, 0);
    cfg_write_reg(ADDR_STATUS, 32'hF);

    say("wait: random waits, completions and issues on every wave");
    engine_waves = '1;
    wait_permille = 120;
    done_latency_min = 1;
    done_latency_max = 20;
    cycles(1500);
    drain();
    expect_reg(ADDR_WAITING, 0, "no wave waits after the drain");
    expect_reg(ADDR_PROTOCOL_ERRORS, 0, "no protocol error");
  endtask

  // Complete every outstanding store, scalar operation and export, with waits just below the counts
  task automatic sweep_down();
    int next [3];
    int limit;
    next = '{0, 0, 0};
    limit = edge_count + 3000;
    forever begin
      bit pending;
      pending = 0;
      for (int kind = 0; kind < 3; kind++) begin
        for (int k = 0; k < WAVES; k++) begin
          int w;
          int count;
          w = (next[kind] + k) % WAVES;
          count = kind == DONE_VM ? int'(models[0].vm[w]) : kind == DONE_SM ? int'(models[0].sm[w]) : int'(models[0].ex[w]);
          if (count > 0) begin
            done(kind, w);
            next[kind] = (w + 1) % WAVES;
            pending = 1;
            break;
          end
        end
      end
      if (random_range(0, 3) == 0) begin
        int w;
        w = random_range(0, WAVES - 1);
        if (!wave_waiting[w]) post_wait(w, near_below(models[0].vm[w]), near_below(models[0].sm[w]), near_below(models[0].ex[w]));
      end
      cycles(1);
      if (!pending) break;
      if (edge_count > limit) begin
        fail("completions did not bring the counters down");
        break;
      end
    end
    cycles(4);
  endtask

  // Return-to-release latency
  task automatic test_latency();
    int slot;
    int first_slot;
    int edge_number;
    int latency;
    int release_edges [SLOTS];
    int slots [SLOTS];
    int worst;
    int buffered_before;
    int drain_edge;
    int limit;

    auto_waves = 0;
    say("latency: uncontended beats leave eight edges after acceptance");
    worst = 0;
    for (int k = 0; k < 12; k++) begin
      int w;
      w = random_range(16, 31);
      manual_load(w, slot);
      push_beat(w, slot, edge_count + random_range(1, 10));
      wait_release(w, slot, edge_number);
      latency = edge_number - accept_edge[w][slot];
      if (latency > worst) worst = latency;
      if (latency != 8) fail($sformatf("wave %0d slot %0d released %0d edges after acceptance, expected 8", w, slot, latency));
      cycles(random_range(0, 6));
    end
    say($sformatf("latency: longest uncontended return to release %0d edges (limit 9)", worst));
    if (worst > 9) fail("return-to-release latency above 9 cycles");

    say("latency: eight releases of one wave back to back");
    for (int k = 0; k < SLOTS; k++) begin
      manual_load(5, slot);
      slots[k] = slot;
    end
    for (int k = 1; k < SLOTS; k++) push_beat(5, slots[k], edge_count + 1 + k);
    push_beat(5, slots[0], edge_count + 14);
    for (int k = 0; k < SLOTS; k++) begin
      wait_release(5, slots[k], edge_number);
      release_edges[k] = edge_number;
      if (k == 0 && edge_number - accept_edge[5][slots[0]] != 8) fail("oldest slot not released eight edges after acceptance");
      if (k > 0 && release_edges[k] != release_edges[k-1] + 1) fail($sformatf("release %0d of wave 5 is not back to back", k));
      cycles(1);
    end

    // The beat of wave 2 is accepted one edge after the pick of wave 6, so it meets that read at its bank edge
    say("latency: a conflicting beat waits for its drain and leaves eight edges after it");
    manual_load(6, first_slot);
    manual_load(2, slot);
    if (bank_of(5'd6, 3'(first_slot)) != bank_of(5'd2, 3'(slot))) fail("setup: waves 6 and 2 do not share a bank");
    mem_order = ORDER_ISSUE;
    buffered_before = buffered_count;
    push_beat(6, first_slot, edge_count + 2);
    push_beat(2, slot, edge_count + 5);
    drain_edge = -1;
    limit = edge_count + 60;
    while (!(seen.rel_valid && seen.rel_wave == 2 && seen.rel_slot == 3'(slot)) && edge_count < limit) begin
      cycles(1);
      if (info.drain && drain_edge < 0) drain_edge = edge_count;
    end
    edge_number = edge_count;
    latency = edge_number - accept_edge[2][slot];
    say($sformatf("latency: buffered beat drained %0d and released %0d edges after acceptance", drain_edge - accept_edge[2][slot], latency));
    if (buffered_count != buffered_before + 1) fail("setup: the beat of wave 2 was not buffered");
    if (drain_edge != accept_edge[2][slot] + 2) fail($sformatf("buffered beat drained %0d edges after acceptance, expected 2", drain_edge - accept_edge[2][slot]));
    if (edge_number != drain_edge + 8) fail($sformatf("buffered beat released %0d edges after its drain, expected 8", edge_number - drain_edge));
    if (latency != 10) fail($sformatf("buffered beat released after %0d edges, expected 10", latency));
    cycles(10);
  endtask

  // Short directed run whose trace is the reference model's own test case
  task automatic test_reference();
    int slots [SLOTS];
    int slot;
    int edge_number;
    int dropped_before;
    int buffered_before;
    logic [31:0] value;

    engine_waves = 0;
    auto_waves = 0;
    mem_order = ORDER_ISSUE;

    say("reference: two loads of wave 0 return out of order, a duplicate is dropped and the wait for both wakes");
    issue(0, KIND_VECTOR_LOAD);
    cycles(1);
    issue(0, KIND_VECTOR_LOAD);
    cycles(1);
    post_wait(0, 0, 15, 7);
    cycles(1);
    if (manual_slots[0].size() != 2) fail("setup: wave 0 did not get two slots");
    slots[0] = manual_slots[0][0];
    slots[1] = manual_slots[0][1];
    manual_slots[0].delete();
    dropped_before = dropped_count;
    push_beat_value(0, slots[1], 3'd0, '1, {64{32'h1234_5678}}, edge_count + 1);
    push_beat_value(0, slots[0], 3'd3, 64'h0000_0000_FFFF_FFFF, {64{32'hCAFE_8001}}, edge_count + 3);
    push_beat_value(0, slots[0], 3'd3, 64'h0000_0000_FFFF_FFFF, {64{32'hCAFE_8001}}, edge_count + 6);
    wait_release(0, slots[1], edge_number);
    cycles(1);
    expect_wake(0, 1, "wait for both loads");
    if (dropped_count != dropped_before + 1) fail("setup: the duplicate was not dropped");

    say("reference: a store and a scalar operation complete, and an export completion is refused");
    issue(1, KIND_VECTOR_STORE);
    cycles(2);
    done(DONE_VM, 1);
    cycles(1);
    post_wait(1, 0, 15, 7);
    cycles(2);
    expect_wake(1, 1, "wait after the store completed");
    cycles(1);
    issue(2, KIND_SCALAR);
    cycles(1);
    post_wait(2, 63, 0, 7);
    cycles(4);
    done(DONE_SM, 2);
    cycles(2);
    expect_wake(2, 1, "wait for the scalar operation");
    cycles(1);
    done(DONE_EXP, 3);
    cycles(1);
    if (!info.done_refused[DONE_EXP]) fail("setup: the export completion was not refused");

    // The beat of wave 2 is accepted one edge after the pick of wave 0, in the same bank
    say("reference: a return that meets the release read of its bank waits in the conflict buffer");
    issue(0, KIND_VECTOR_LOAD);
    cycles(1);
    issue(2, KIND_VECTOR_LOAD);
    cycles(2);
    slots[0] = manual_slots[0].pop_front();
    slots[2] = manual_slots[2].pop_front();
    if (bank_of(5'd0, 3'(slots[0])) != bank_of(5'd2, 3'(slots[2]))) fail("setup: waves 0 and 2 do not share a bank");
    buffered_before = buffered_count;
    push_beat_value(0, slots[0], 3'd0, '1, {256{8'h0C}}, edge_count + 2);
    push_beat_value(2, slots[2], 3'd2, '1, {64{32'h0000_00F0}}, edge_count + 5);
    wait_release(2, slots[2], edge_number);
    if (buffered_count != buffered_before + 1) fail("setup: the beat of wave 2 was not buffered");
    cfg_read_reg(ADDR_ID, value);

    say("reference: a single flip is corrected, then a double flip is flagged in slice 0");
    cfg_write_reg(ADDR_INJECT, 32'h8004_0005);
    manual_load(3, slot);
    push_beat_value(3, slot, 3'd0, '1, {64{32'h1111_1111}}, edge_count + 3);
    wait_release(3, slot, edge_number);
    if (seen.rel_error !== 8'h00) fail("single flip not corrected");
    cfg_write_reg(ADDR_INJECT, 32'hC004_0C05);
    manual_load(3, slot);
    push_beat_value(3, slot, 3'd0, '1, {64{32'h1111_1111}}, edge_count + 3);
    wait_release(3, slot, edge_number);
    if (seen.rel_error !== 8'h01) fail("double flip in slice 0 not flagged");

    say("reference: registers after the traffic");
    expect_reg(ADDR_STATUS, 32'hA, "DUPLICATE and UNDERFLOW");
    expect_reg(ADDR_PROTOCOL_ERRORS, 2, "a duplicate and a refused completion");
    expect_reg(ADDR_ERR_SINGLE, 1, "one corrected release");
    expect_reg(ADDR_ERR_DOUBLE, 1, "one uncorrectable release");
    expect_reg(ADDR_RELEASES, 6, "six releases");
    cfg_write_reg(ADDR_STATUS, 32'h2);
    expect_reg(ADDR_STATUS, 32'h8, "DUPLICATE cleared");
    expect_reg(ADDR_WAITING, 0, "no wave waiting");
    expect_reg(ADDR_INJECT, 32'h4004_0C05, "injection disarmed");
    expect_reg(ADDR_FULL_CYCLES, 0, "no ring full yet");

    say("reference: wave 4 fills its ring, a ninth load is refused and the returns come back in reverse order");
    for (int k = 0; k <= SLOTS; k++) begin
      issue(4, KIND_VECTOR_LOAD);
      cycles(1);
      if (k == SLOTS && !info.issue_refused) fail("ninth load accepted");
    end
    cycles(1);
    if (manual_slots[4].size() != SLOTS) fail("setup: wave 4 did not get eight slots");
    for (int k = 0; k < SLOTS; k++) slots[k] = manual_slots[4][k];
    manual_slots[4].delete();
    for (int k = SLOTS - 1; k >= 0; k--)
      push_beat_value(4, slots[k], 3'd0, k == SLOTS - 1 ? 64'h0F0F_0F0F_0F0F_0F0F : {LANES{1'b1}}, {64{32'h4040_4040 | 32'(k)}},
                      edge_count + SLOTS - k);
    wait_release(4, slots[SLOTS-1], edge_number);
    expect_reg(ADDR_STATUS, 32'hC, "REFUSED and UNDERFLOW");
    expect_reg(ADDR_PROTOCOL_ERRORS, 3, "the refused load counted");
    expect_reg(ADDR_RELEASES, 14, "fourteen releases");
    drain();
  endtask

  // Queue a clear of STATUS (UNEXPECTED and UNDERFLOW) or of PROTOCOL_ERRORS just after a clk_cfg falling edge, and after
  // the given number of cycles drop a beat and refuse a completion at the next edge. The register takes both at one edge,
  // so the flags end alike and the count is 0 or 2 wherever the clear falls. The result is 1 when the clear took them.
  task automatic dropped_meets_clear(bit counter, int delay, output bit cleared);
    int id;
    bit cfg_before;
    logic [31:0] value;

    while (host_state != HOST_IDLE || host_queue.size() > 0) cycles(1);
    cfg_before = clk_cfg;
    cycles(1);
    while (!(cfg_before && !clk_cfg)) begin
      cfg_before = clk_cfg;
      cycles(1);
    end
    id = next_request;
    fork
      if (counter) cfg_write_reg(ADDR_PROTOCOL_ERRORS, 0);
      else cfg_write_reg(ADDR_STATUS, 32'h9);
    join_none
    cycles(delay);
    push_beat_value(0, 5, 3'd0, '1, '0, edge_count + 1);
    cycles(1);
    done(DONE_SM, 6);
    cycles(1);
    if (!(info.beat_unexpected && info.done_refused[1])) fail("setup: no dropped beat decided at the edge of a refused completion");
    while (host_finished < id) cycles(1);
    cycles(4);
    if (counter) begin
      cfg_read_reg(ADDR_PROTOCOL_ERRORS, value);
      if (value != 0 && value != 2) fail($sformatf("PROTOCOL_ERRORS %0d after a clear that met a dropped beat and a refused completion, expected 0 or 2", value));
      cleared = value == 0;
      cfg_write_reg(ADDR_PROTOCOL_ERRORS, 0);
    end else begin
      cfg_read_reg(ADDR_STATUS, value);
      if (value[0] != value[3] || (value & ~32'h9) != 0)
        fail($sformatf("STATUS %h after a clear that met a dropped beat and a refused completion: UNEXPECTED and UNDERFLOW differ", value));
      cleared = !value[0];
      cfg_write_reg(ADDR_STATUS, 32'h9);
    end
  endtask

  task automatic dropped_clear_trials(bit counter);
    int cleared_trials;
    int set_trials;
    bit cleared;
    bit last_cleared;
    cleared_trials = 0;
    set_trials = 0;
    last_cleared = 1;
    for (int delay = 0; delay < 40 && !(set_trials >= 6 && !last_cleared); delay++) begin
      dropped_meets_clear(counter, delay, cleared);
      if (cleared) cleared_trials++;
      else set_trials++;
      last_cleared = cleared;
    end
    say($sformatf("protocol: %0d trials in which the clear took both events, %0d in which both stayed", cleared_trials, set_trials));
    if (cleared_trials == 0 || set_trials == 0) fail("the clear and the dropped beat did not meet in the trials");
  endtask

  // Protocol errors
  task automatic test_protocol();
    int slot;
    int entry;
    int slots [SLOTS];
    int waves [3];
    int pick_edge;
    int edge_number;
    int x;
    logic [31:0] errors_before;
    logic [31:0] errors_after;

    engine_waves = 32'hFFFF_FF00;
    auto_waves = 32'hFFFF_FF00;
    mem_order = ORDER_RANDOM;
    mem_latency_min = 6;
    mem_latency_max = 60;
    load_share = 85;
    issue_mode = MODE_RANDOM;

    say("protocol: a return to a slot that is not allocated");
    push_beat(0, 3, edge_count + 1);
    cycles(30);
    expect_reg(ADDR_STATUS, 32'h1, "UNEXPECTED set");
    expect_reg(ADDR_PROTOCOL_ERRORS, 1, "one dropped beat");
    cfg_write_reg(ADDR_STATUS, 32'h0);
    expect_reg(ADDR_STATUS, 32'h1, "writing zero leaves the flag");
    cfg_write_reg(ADDR_STATUS, 32'h1);
    expect_reg(ADDR_STATUS, 32'h0, "writing one clears the flag");

    // Quiet the other waves, so that the copy cannot be held back until the release
    say("protocol: a duplicate return");
    drain();
    auto_waves = 0;
    manual_load(1, slot);
    push_beat(1, slot, edge_count + 2);
    push_beat(1, slot, edge_count + 4);
    wait_release(1, slot, edge_number);
    cycles(8);
    expect_reg(ADDR_STATUS, 32'h2, "DUPLICATE set");
    expect_reg(ADDR_PROTOCOL_ERRORS, 2, "two dropped beats");

    say("protocol: a duplicate while the first copy waits in the conflict buffer");
    drain();
    auto_waves = 0;
    waves[2] = 2;
    waves[0] = -1;
    waves[1] = -1;
    for (int w = 0; w < WAVES; w++) begin
      if (w == 2 || bank_of(5'(w), models[0].tail[w]) != bank_of(5'd2, models[0].tail[2])) continue;
      if (waves[0] < 0) waves[0] = w;
      else if (waves[1] < 0) waves[1] = w;
    end
    for (int k = 0; k < 3; k++) manual_load(waves[k], slots[k]);
    mem_order = ORDER_ISSUE;
    x = edge_count + 3;
    push_beat(waves[0], slots[0], x);
    push_beat(waves[1], slots[1], x + 1);
    push_beat(2, slots[2], x + 3);
    push_beat(2, slots[2], x + 4);
    while (edge_count < x + 4) cycles(1);
    if (!info.beat_buffered) fail("setup: the first copy was not buffered");
    entry = info.beat_entry;
    cycles(1);
    if (!info.beat_duplicate || entry >= CB_ENTRIES || !models[0].entry_valid[entry] || info.drain)
      fail("setup: the duplicate did not meet its first copy in the conflict buffer");
    wait_release(2, slots[2], edge_number);
    manual_load(2, slot);
    push_beat(2, slots[2], edge_count + 1);
    push_beat(2, slot, edge_count + 5);
    wait_release(2, slot, edge_number);
    cycles(4);
    expect_reg(ADDR_STATUS, 32'h3, "UNEXPECTED and DUPLICATE");

    say("protocol: a dropped beat at the edge at which an entry of its bank drains");
    for (int variant = 0; variant < 2; variant++) begin
      int drop_wave;
      int drop_slot;
      logic [BANK_BITS-1:0] bank;
      waves[0] = -1;
      for (int w = 0; w < WAVES; w++) begin
        if (w != 2 && models[0].used[w] == 0 && bank_of(5'(w), models[0].tail[w]) == bank_of(5'd2, models[0].tail[2])) begin
          waves[0] = w;
          break;
        end
      end
      manual_load(waves[0], slots[0]);
      manual_load(2, slots[2]);
      bank = bank_of(5'd2, 3'(slots[2]));
      drop_wave = 2;
      drop_slot = slots[2];
      if (variant == 1) begin
        drop_wave = waves[0] == 3 ? 4 : 3;
        drop_slot = -1;
        for (int k = 0; k < SLOTS; k++) if (drop_slot < 0 && !models[0].allocated[drop_wave][k] && bank_of(5'(drop_wave), 3'(k)) == bank) drop_slot = k;
      end
      x = edge_count + 3;
      push_beat(waves[0], slots[0], x);
      push_beat(2, slots[2], x + 3);
      push_beat(drop_wave, drop_slot, x + 4);
      while (edge_count < x + 5) cycles(1);
      if (!(info.beat_duplicate || info.beat_unexpected) || !info.drain) fail("setup: a dropped beat at the drain of its bank");
      wait_release(2, slots[2], edge_number);
      cycles(4);
    end
    cfg_write_reg(ADDR_STATUS, 32'h3);
    auto_waves = 32'hFFFF_FF00;

    // A full ring gives the released slot to the load issued at the next edge
    say("protocol: returns around the release of their slot and at its next allocation");
    mem_order = ORDER_ISSUE;
    for (int k = 0; k < SLOTS; k++) begin
      manual_load(3, slot);
      slots[k] = slot;
    end
    push_beat(3, slots[0], edge_count + 2);
    wait_pick(3, slots[0], pick_edge);
    for (int k = 5; k <= 8; k++) push_beat(3, slots[0], pick_edge + k);
    while (edge_count < pick_edge + 6) cycles(1);
    if (!(seen.rel_valid && seen.rel_wave == 3 && seen.rel_slot == 3'(slots[0]))) fail("setup: no release six edges after the pick");
    if (!info.beat_duplicate) fail("a return one edge before the release is not a duplicate");
    issue(3, KIND_VECTOR_LOAD);
    cycles(1);
    if (!info.beat_unexpected) fail("a return at the release edge finds the slot allocated");
    if (!info.issue_taken || info.issue_refused || info.issue_slot != 3'(slots[0])) fail("setup: the load after the release did not take the released slot");
    cycles(1);
    if (!info.beat_unexpected) fail("a return at the allocation edge of its slot finds the slot allocated");
    cycles(1);
    if (!info.beat_stored) fail("a return one edge after the allocation of its slot is not stored");
    if (manual_slots[3].size() > 0) void'(manual_slots[3].pop_back());
    for (int k = 1; k < SLOTS; k++) push_beat(3, slots[k], edge_count + k);
    wait_release(3, slots[0], edge_number);

    say("protocol: a return at the allocation edge of a slot that was free");
    for (int round = 0; round < 2; round++) begin
      slot = models[0].tail[3];
      issue(3, KIND_VECTOR_LOAD);
      push_beat(3, slot, edge_count + 1);
      if (round == 1) push_beat(3, slot, edge_count + 2);
      cycles(1);
      if (!info.issue_taken || !info.beat_taken) fail("setup: the load and its return at one edge");
      cycles(1);
      if (!info.beat_unexpected) fail("a return at the allocation edge of its slot finds the slot allocated");
      cycles(1);
      if (round == 1 && !info.beat_stored) fail("a return one edge after the allocation of its slot is not stored");
      if (manual_slots[3].size() > 0) void'(manual_slots[3].pop_back());
      if (round == 0) push_beat(3, slot, edge_count + 3);
      wait_release(3, slot, edge_number);
    end
    mem_order = ORDER_RANDOM;

    say("protocol: issues refused at the top of each counter and for a full ring");
    issue_mode = MODE_RANDOM;
    mem_order = ORDER_RANDOM;
    for (int k = 0; k < 15; k++) begin
      issue(4, KIND_SCALAR);
      cycles(1);
    end
    issue(4, KIND_SCALAR);
    cycles(1);
    if (!info.issue_refused) fail("scalar issue with sm at 15 accepted");
    for (int k = 0; k < 7; k++) begin
      issue(4, KIND_EXPORT);
      cycles(1);
    end
    issue(4, KIND_EXPORT);
    cycles(1);
    if (!info.issue_refused) fail("export with exp at 7 accepted");
    for (int k = 0; k < 63; k++) begin
      issue(5, KIND_VECTOR_STORE);
      cycles(1);
    end
    issue(5, KIND_VECTOR_STORE);
    cycles(1);
    if (!info.issue_refused) fail("store with vm at 63 accepted");
    issue(5, KIND_VECTOR_LOAD);
    cycles(1);
    if (!info.issue_refused) fail("load with vm at 63 accepted");
    cycles(1);
    if (seen.alloc_valid) fail("seq_alloc_valid for a refused load");
    for (int k = 0; k < SLOTS; k++) begin
      manual_load(7, slot);
      slots[k] = slot;
    end
    issue(7, KIND_VECTOR_LOAD);
    cycles(1);
    if (!info.issue_refused) fail("load to a ring with eight slots allocated accepted");
    cycles(1);
    if (seen.alloc_valid) fail("seq_alloc_valid for a load refused for a full ring");
    expect_reg(ADDR_STATUS, 32'h7, "REFUSED set");
    cfg_read_reg(ADDR_PROTOCOL_ERRORS, errors_before);
    post_wait(4, 63, 14, 6);
    cycles(1);
    post_wait(5, 62, 15, 7);
    cycles(3);
    if (seen.wake[4] || seen.wake[5]) fail("a wave woke with a counter at the top of its range");
    done(DONE_EXP, 4);
    done(DONE_VM, 5);
    cycles(2);
    if (!seen.wake[5]) fail("wave 5 did not wake when vm fell from 63");
    done(DONE_SM, 4);
    cycles(2);
    if (!seen.wake[4]) fail("wave 4 did not wake when sm fell from 15 and exp from 7");
    issue(4, KIND_SCALAR);
    cycles(1);
    issue(4, KIND_EXPORT);
    cycles(1);
    issue(5, KIND_VECTOR_STORE);
    cycles(1);

    say("protocol: completions with the counter at zero, five refused events at one edge");
    issue_mode = MODE_OFF;
    while (offering || beats.size() > 0) cycles(1);
    cfg_read_reg(ADDR_PROTOCOL_ERRORS, errors_after);
    if (errors_after != errors_before) fail("issues after completions at the top of a range were refused");
    cfg_read_reg(ADDR_PROTOCOL_ERRORS, errors_before);
    push_beat(0, 5, edge_count + 1);
    cycles(1);
    done(DONE_VM, 6);
    done(DONE_SM, 6);
    done(DONE_EXP, 6);
    issue(4, KIND_EXPORT);
    cycles(1);
    if (info.done_refused != 3'b111 || !info.issue_refused || !info.beat_unexpected) fail("setup: five refused events");
    cycles(4);
    cfg_read_reg(ADDR_PROTOCOL_ERRORS, errors_after);
    if (errors_after != errors_before + 5) fail($sformatf("PROTOCOL_ERRORS rose by %0d, expected 5", errors_after - errors_before));
    expect_reg(ADDR_STATUS, 32'hF, "every flag set");
    for (int b = 0; b < 4; b++) begin
      cfg_write_reg(ADDR_STATUS, 32'h1 << b);
      expect_reg(ADDR_STATUS, 32'hF & ~((32'h2 << b) - 1), "flags cleared one at a time");
    end
    cfg_write_reg(ADDR_PROTOCOL_ERRORS, 32'hFFFF_FFFF);
    expect_reg(ADDR_PROTOCOL_ERRORS, 0, "write clears PROTOCOL_ERRORS");

    say("protocol: a clear of STATUS that meets a beat dropped at A and a completion refused at A+1");
    dropped_clear_trials(0);
    say("protocol: a clear of PROTOCOL_ERRORS that meets a beat dropped at A and a completion refused at A+1");
    dropped_clear_trials(1);
    cfg_write_reg(ADDR_STATUS, 32'h9);
    expect_reg(ADDR_STATUS, 0, "flags cleared after the trials");
    expect_reg(ADDR_PROTOCOL_ERRORS, 0, "count cleared after the trials");

    say("protocol: PROTOCOL_ERRORS saturates");
    x = edge_count;
    while (edge_count < x + 13200) begin
      done(DONE_VM, 6);
      done(DONE_SM, 6);
      done(DONE_EXP, 6);
      issue(4, KIND_EXPORT);
      if (beats.size() < 2) push_beat_value(0, edge_count % 8, 3'd0, '1, '0, edge_count + 1);
      cycles(1);
    end
    cycles(4);
    expect_reg(ADDR_PROTOCOL_ERRORS, 32'hFFFF, "PROTOCOL_ERRORS saturates at 0xFFFF");
    beats.delete();
    cycles(4);

    say("protocol: the waves recover and other slots were not disturbed");
    for (int k = 0; k < 15; k++) begin
      done(DONE_SM, 4);
      if (k < 7) done(DONE_EXP, 4);
      cycles(1);
    end
    for (int k = 0; k < 63; k++) begin
      done(DONE_VM, 5);
      cycles(1);
    end
    for (int k = 0; k < SLOTS; k++) push_beat(7, slots[k], edge_count + 2 + k);
    wait_release(7, slots[7], edge_number);
    manual_load(7, slot);
    if (slot != slots[0]) fail($sformatf("wave 7 took slot %0d after a refused load, expected %0d", slot, slots[0]));
    push_beat(7, slot, edge_count + 3);
    auto_waves = '1;
    engine_waves = '1;
    issue_mode = MODE_RANDOM;
    cycles(800);
    drain();
    cfg_write_reg(ADDR_STATUS, 32'hF);
    cfg_write_reg(ADDR_PROTOCOL_ERRORS, 0);
    expect_reg(ADDR_STATUS, 0, "flags cleared");
    expect_reg(ADDR_PROTOCOL_ERRORS, 0, "no protocol error in the recovery");
  endtask

  // Error correction; full words and lanes, so that every flip that is not corrected shows
  task automatic ecc_case(logic [8:0] bit_a, logic [8:0] bit_b, bit two, logic [7:0] slices, logic [7:0] error, string what);
    int slot;
    int wave;
    int edge_number;
    wave = random_range(0, 31);
    cfg_write_reg(ADDR_INJECT, {1'b1, two, 4'b0, slices, bit_b, bit_a});
    manual_load(wave, slot);
    push_beat_value(wave, slot, 3'd0, '1, random_data(), edge_count + 2);
    wait_release(wave, slot, edge_number);
    if (seen.rel_error !== error) fail($sformatf("%s: rel_error %h, expected %h", what, seen.rel_error, error));
    cycles(2);
  endtask

  function automatic logic [8:0] position(int low, int high);
    return 9'(random_range(low, high));
  endfunction

  // A random position in field 0 (data, check or format bit) or field 1 (data or check bit)
  function automatic logic [8:0] field_position(int field);
    int roll;
    roll = random_range(0, 9);
    if (field == 0) return roll < 6 ? position(0, 127) : roll < 8 ? position(256, 264) : position(274, 276);
    return roll < 7 ? position(128, 255) : position(265, 273);
  endfunction

  // Store a beat in every slot of every wave with the release held, then put each slot's tag on the return bus with
  // another mask and word, once as a duplicate and once with ret_valid low. Each release must still carry the first beat.
  task automatic hold_every_slot();
    logic [LANES-1:0] first_mask [WAVES*SLOTS];
    logic [FORMAT_BITS-1:0] first_format [WAVES*SLOTS];
    int released;
    int limit;
    int index;
    logic [31:0] status;

    say("ecc: every slot keeps its beat through a duplicate and an idle bus that carry its tag");
    auto_waves = 0;
    mem_order = ORDER_RANDOM;
    cfg_write_reg(ADDR_CONTROL, 32'h2);

    // Fill every ring
    for (int k = 0; k < WAVES * SLOTS; k++) begin
      issue(k / SLOTS, KIND_VECTOR_LOAD);
      cycles(1);
    end
    cycles(2);
    for (int w = 0; w < WAVES; w++) begin
      if (manual_slots[w].size() != SLOTS) fail($sformatf("setup: wave %0d has %0d slots allocated", w, manual_slots[w].size()));
      manual_slots[w].delete();
    end

    // Return each slot once, in random order
    for (int k = 0; k < WAVES * SLOTS; k++) begin
      first_mask[k] = {$urandom, $urandom};
      first_format[k] = 3'(random_range(0, 7));
      push_beat_value(k / SLOTS, k % SLOTS, first_format[k], first_mask[k], random_data(), edge_count + 1);
    end
    limit = edge_count + 1000;
    while ((offering || beats.size() > 0) && edge_count < limit) cycles(1);
    cycles(4);
    if (stored_count - release_count != WAVES * SLOTS) fail("setup: not every slot holds a beat");

    // Show each tag again with every lane bit inverted, then on the idle bus
    for (int k = 0; k < WAVES * SLOTS; k++) begin
      push_beat_value(k / SLOTS, k % SLOTS, ~first_format[k], ~first_mask[k], random_data(), edge_count + 1);
      while (offering) cycles(1);
      show_idle(k / SLOTS, k % SLOTS, first_format[k] + 3'd1, first_mask[k] ^ {$urandom, $urandom | 32'h1}, random_data());
      cycles(1);
    end
    cycles(4);

    // Release everything and compare the masks
    fork
      cfg_write_reg(ADDR_CONTROL, 32'h3);
    join_none
    released = 0;
    limit = edge_count + 1000;
    while (released < WAVES * SLOTS && edge_count < limit) begin
      cycles(1);
      if (seen.rel_valid) begin
        released++;
        index = int'(seen.rel_wave) * SLOTS + int'(seen.rel_slot);
        if (seen.rel_mask !== first_mask[index])
          fail($sformatf("wave %0d slot %0d released mask %h, but its stored beat had %h", seen.rel_wave, seen.rel_slot,
                         seen.rel_mask, first_mask[index]));
      end
    end
    if (released != WAVES * SLOTS) fail($sformatf("%0d of %0d held slots released", released, WAVES * SLOTS));
    cycles(4);
    cfg_read_reg(ADDR_STATUS, status);
    if (status[3:0] !== 4'b0010) fail($sformatf("STATUS %h after duplicates alone", status));
    expect_reg(ADDR_PROTOCOL_ERRORS, WAVES * SLOTS, "every duplicate is counted");
    cfg_write_reg(ADDR_STATUS, 32'h2);
    cfg_write_reg(ADDR_PROTOCOL_ERRORS, 0);
  endtask

  task automatic test_ecc();
    logic [7:0] slices;
    logic [8:0] a;
    logic [8:0] b;
    int slot;
    int edge_number;
    logic [31:0] value;

    auto_waves = 0;
    mem_order = ORDER_RANDOM;

    say("ecc: a single flip in each field of each slice is corrected and counted");
    for (int s = 0; s < SLICES; s++) begin
      for (int f = 0; f < 2; f++) ecc_case(field_position(f), 0, 0, 8'(1 << s), 0, "single flip in one slice");
    end
    expect_reg(ADDR_ERR_SINGLE, 16, "one count for each release with a single flip");
    expect_reg(ADDR_ERR_DOUBLE, 0, "no uncorrectable release");

    say("ecc: every data, check and format bit corrected in every slice");
    for (int k = 0; k < 128; k++) begin
      int slot;
      int wave;
      wave = k % WAVES;
      cfg_write_reg(ADDR_INJECT, {1'b1, 1'b1, 4'b0, 8'hFF, 9'(128 + k), 9'(k)});
      manual_load(wave, slot);
      push_beat_value(wave, slot, 3'd0, '1, random_data(), edge_count + 1);
      cycles(2);
    end
    for (int k = 0; k < 9; k++) ecc_case(9'(256 + k), 9'(265 + k), 1, 8'hFF, 0, "check bit of each field in every slice");
    for (int k = 0; k < 3; k++) ecc_case(9'(274 + k), position(128, 255), 1, 8'hFF, 0, "format bit in every slice");
    ecc_case(position(277, 511), position(0, 255), 0, 8'hFF, 0, "a position that flips nothing");
    ecc_case(position(0, 127), position(128, 255), 1, 8'hFF, 0, "one flip in each field");
    ecc_case(position(0, 255), position(0, 255), 1, 8'h00, 0, "no slice chosen");
    ecc_case(position(0, 127), position(128, 255), 0, 8'hFF, 0, "BIT_B ignored without TWO");
    cfg_read_reg(ADDR_ERR_SINGLE, value);
    say($sformatf("ecc: ERR_SINGLE %0d", value));
    cfg_write_reg(ADDR_ERR_SINGLE, 0);

    say("ecc: a double flip in each field of each slice is flagged and counted");
    for (int s = 0; s < SLICES; s++) begin
      for (int f = 0; f < 2; f++) begin
        a = field_position(f);
        do b = field_position(f); while (b == a);
        ecc_case(a, b, 1, 8'(1 << s), 8'(1 << s), "double flip in one slice");
      end
    end
    expect_reg(ADDR_ERR_DOUBLE, 16, "one count for each release with a double flip");
    expect_reg(ADDR_ERR_SINGLE, 0, "no single flip counted");
    slices = 8'($urandom) | 8'h2;
    a = position(0, 63);
    ecc_case(a, a + position(1, 64), 1, slices, slices, "two data bits of field 0");
    a = position(128, 191);
    ecc_case(a, a + position(1, 64), 1, slices, slices, "two data bits of field 1");
    ecc_case(position(0, 127), position(256, 264), 1, slices, slices, "data and check bit of field 0");
    ecc_case(position(128, 255), position(265, 273), 1, slices, slices, "data and check bit of field 1");
    ecc_case(position(0, 127), position(274, 276), 1, 8'hFF, 8'hFF, "data and format bit");
    ecc_case(9'd256, position(257, 264), 1, slices, slices, "two check bits of field 0");
    ecc_case(9'd265, position(266, 273), 1, slices, slices, "two check bits of field 1");
    ecc_case(9'd274, position(275, 276), 1, 8'hFF, 8'hFF, "two format bits");

    say("ecc: an armed injection skips a dropped beat");
    cfg_write_reg(ADDR_INJECT, {1'b1, 1'b1, 4'b0, 8'h0F, 9'd3, 9'd70});
    push_beat(30, 7, edge_count + 1);
    cycles(4);
    expect_reg(ADDR_INJECT, {1'b1, 1'b1, 4'b0, 8'h0F, 9'd3, 9'd70}, "ARM survives a dropped beat");
    manual_load(29, slot);
    push_beat(29, slot, edge_count + 2);
    wait_release(29, slot, edge_number);
    if (seen.rel_error !== 8'h0F) fail("the flips did not reach the stored beat after the dropped one");
    cycles(2);
    expect_reg(ADDR_INJECT, {1'b0, 1'b1, 4'b0, 8'h0F, 9'd3, 9'd70}, "ARM cleared by the stored beat");
    cfg_write_reg(ADDR_STATUS, 32'hF);
    cfg_write_reg(ADDR_PROTOCOL_ERRORS, 0);

    say("ecc: correction disabled");
    cfg_write_reg(ADDR_CONTROL, 32'h1);
    for (int f = 0; f < 2; f++) begin
      ecc_case(position(f * 128, f * 128 + 127), 0, 0, 8'hFF, 0, "single data bit, not corrected");
      ecc_case(f == 0 ? position(256, 264) : position(265, 273), 0, 0, 8'hFF, 0, "single check bit, not corrected");
    end
    ecc_case(position(274, 276), 0, 0, 8'hFF, 0, "single format bit, not corrected");
    a = position(0, 63);
    ecc_case(a, a + 9'd40, 1, 8'h81, 8'h81, "double flip, correction disabled");

    // Flip every data and format bit once, in every slice, so that no bit position is corrected while correction is off
    for (int k = 0; k < 131; k++) begin
      int wave;
      wave = k % WAVES;
      cfg_write_reg(ADDR_INJECT, {1'b1, 1'b1, 4'b0, 8'hFF, k < 128 ? 9'(128 + k) : 9'd277, k < 128 ? 9'(k) : 9'(146 + k)});
      manual_load(wave, slot);
      push_beat_value(wave, slot, 3'd0, '1, random_data(), edge_count + 1);
      cycles(2);
    end
    drain();
    cfg_write_reg(ADDR_CONTROL, 32'h3);
    cfg_read_reg(ADDR_ERR_SINGLE, value);
    cfg_read_reg(ADDR_ERR_DOUBLE, value);
    say($sformatf("ecc: ERR_DOUBLE %0d", value));
    cfg_write_reg(ADDR_ERR_SINGLE, 0);
    cfg_write_reg(ADDR_ERR_DOUBLE, 0);
    expect_reg(ADDR_ERR_SINGLE, 0, "write clears ERR_SINGLE");
    expect_reg(ADDR_ERR_DOUBLE, 0, "write clears ERR_DOUBLE");

    say("ecc: every format with full, empty and sparse lane masks");
    for (int f = 0; f < 8; f++) begin
      for (int m = 0; m < 3; m++) begin
        logic [LANES-1:0] mask;
        int w;
        mask = m == 0 ? '1 : m == 1 ? '0 : {$urandom, $urandom};
        w = random_range(0, 31);
        manual_load(w, slot);
        push_beat_value(w, slot, 3'(f), mask, random_data(), edge_count + 1);
        wait_release(w, slot, edge_number);
      end
    end

    hold_every_slot();

    say("ecc: random traffic with random formats and masks");
    auto_waves = '1;
    engine_waves = '1;
    mem_latency_min = 4;
    mem_latency_max = 60;
    issue_mode = MODE_RANDOM;
    cycles(300);
    cfg_write_reg(ADDR_INJECT, {1'b1, 1'b0, 4'b0, 8'hFF, 9'd0, position(0, 276)});
    cycles(200);
    cfg_write_reg(ADDR_INJECT, {1'b1, 1'b1, 4'b0, 8'h5A, position(128, 191), position(192, 255)});
    cycles(200);
    drain();
    cfg_read_reg(ADDR_ERR_SINGLE, value);
    cfg_read_reg(ADDR_ERR_DOUBLE, value);
  endtask

  // Registers
  task automatic test_regs();
    logic [31:0] value;
    int x;
    logic [5:0] unmapped [10] = '{6'h0A, 6'h0B, 6'h0C, 6'h0F, 6'h11, 6'h18, 6'h21, 6'h29, 6'h32, 6'h3F};

    say("regs: reset values of every address");
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    if (!entries_copy) expect_reg(ADDR_ID, DELIVERED_ID, "ID of the delivered build");
    expect_reg(ADDR_CONTROL, 32'h3, "CONTROL reset");
    expect_reg(ADDR_STATUS, 0, "STATUS reset");
    expect_reg(ADDR_PROTOCOL_ERRORS, 0, "PROTOCOL_ERRORS reset");
    expect_reg(ADDR_ERR_SINGLE, 0, "ERR_SINGLE reset");
    expect_reg(ADDR_ERR_DOUBLE, 0, "ERR_DOUBLE reset");
    expect_reg(ADDR_INJECT, 0, "INJECT reset");
    expect_reg(ADDR_RELEASES, 0, "RELEASES reset");
    cfg_read_reg(ADDR_FULL_CYCLES, value);
    expect_reg(ADDR_WAITING, 0, "WAITING reset");
    foreach (unmapped[k]) expect_reg(unmapped[k], 0, "unmapped address");

    say("regs: writable fields and ignored writes");
    cfg_write_reg(ADDR_CONTROL, 32'hFFFF_FFFC);
    expect_reg(ADDR_CONTROL, 0, "CONTROL upper bits");
    cfg_write_reg(ADDR_CONTROL, 32'h1);
    expect_reg(ADDR_CONTROL, 1, "CONTROL RELEASE_ENABLE");
    cfg_write_reg(ADDR_CONTROL, 32'h2);
    expect_reg(ADDR_CONTROL, 2, "CONTROL CORRECT_ENABLE");
    cfg_write_reg(ADDR_CONTROL, 32'hFFFF_FFFF);
    expect_reg(ADDR_CONTROL, 3, "CONTROL both");
    cfg_write_reg(ADDR_INJECT, 32'h7FFF_FFFF);
    expect_reg(ADDR_INJECT, 32'h43FF_FFFF, "INJECT fields");
    cfg_write_reg(ADDR_INJECT, 32'hBC00_0000);
    expect_reg(ADDR_INJECT, 32'h8000_0000, "INJECT ARM");
    cfg_write_reg(ADDR_INJECT, 0);
    cfg_write_reg(ADDR_ID, 0);
    expect_reg(ADDR_ID, ID_VALUE, "ID ignores writes");
    cfg_write_reg(ADDR_WAITING, 32'hFFFF_FFFF);
    expect_reg(ADDR_WAITING, 0, "WAITING ignores writes");
    foreach (unmapped[k]) cfg_write_reg(unmapped[k], 32'hFFFF_FFFF);
    for (int addr = 0; addr < 10; addr++) cfg_read_reg(6'(addr), value);
    expect_reg(6'h3F, 0, "unmapped address after writes");

    say("regs: counters cleared while traffic runs");
    engine_waves = 32'h7FFF_FFFF;
    auto_waves = 32'h7FFF_FFFF;
    mem_order = ORDER_RANDOM;
    mem_latency_min = 4;
    mem_latency_max = 40;
    load_share = 97;
    issue_mode = MODE_RANDOM;
    cycles(300);
    cfg_read_reg(ADDR_RELEASES, value);
    cfg_write_reg(ADDR_RELEASES, 32'h1234_5678);
    drain();
    cfg_read_reg(ADDR_RELEASES, value);
    say($sformatf("regs: RELEASES %0d after a clear in mid-traffic", value));
    mem_order = ORDER_BANK_HIT;
    issue_mode = MODE_RANDOM;
    cycles(200);
    cfg_write_reg(ADDR_FULL_CYCLES, 0);
    drain();
    cfg_read_reg(ADDR_FULL_CYCLES, value);
    say($sformatf("regs: FULL_CYCLES %0d after a clear in mid-traffic", value));
    mem_order = ORDER_RANDOM;

    say("regs: clears that meet a dropped beat and a refused completion at every edge");
    for (int round = 0; round < 2; round++) begin
      fork
        begin
          x = edge_count + 160;
          while (edge_count < x) begin
            done(DONE_VM, 31);
            if (!offering && beats.size() == 0) push_beat_value(31, edge_count % 8, 3'd0, '1, '0, edge_count + 1);
            cycles(1);
          end
        end
        begin
          cycles(20);
          if (round == 0) cfg_write_reg(ADDR_PROTOCOL_ERRORS, 0);
          else cfg_write_reg(ADDR_STATUS, 32'h9);
        end
      join
      cycles(10);
      cfg_read_reg(ADDR_PROTOCOL_ERRORS, value);
      cfg_read_reg(ADDR_STATUS, value);
    end
    cfg_write_reg(ADDR_STATUS, 32'hF);
    expect_reg(ADDR_STATUS, 0, "STATUS cleared when the events stop");

    say("regs: INJECT armed again while beats are stored");
    fork
      begin
        x = edge_count + 300;
        while (edge_count < x) begin
          int slot;
          manual_load(30, slot);
          push_beat(30, slot, edge_count + 1);
          cycles(4);
        end
      end
      begin
        auto_waves[30] = 0;
        cycles(20);
        cfg_write_reg(ADDR_INJECT, {1'b1, 1'b1, 4'b0, 8'h01, 9'd9, 9'd8});
        cfg_write_reg(ADDR_INJECT, {1'b1, 1'b1, 4'b0, 8'h01, 9'd9, 9'd8});
        cfg_read_reg(ADDR_INJECT, value);
        cfg_write_reg(ADDR_INJECT, {1'b1, 1'b1, 4'b0, 8'h01, 9'd9, 9'd8});
      end
    join
    cycles(60);
    cfg_write_reg(ADDR_INJECT, 0);
    cfg_read_reg(ADDR_ERR_DOUBLE, value);
    say($sformatf("regs: ERR_DOUBLE %0d", value));
    auto_waves[30] = 1;

    say("regs: RELEASE_ENABLE cleared and set while picks run");
    issue_mode = MODE_RANDOM;
    cycles(200);
    cfg_write_reg(ADDR_CONTROL, 32'h2);
    cycles(40);
    cfg_read_reg(ADDR_RELEASES, value);
    cycles(20);
    cfg_read_reg(ADDR_RELEASES, value);
    cfg_write_reg(ADDR_CONTROL, 32'h3);
    cycles(200);
    cfg_read_reg(ADDR_WAITING, value);
    drain();
    cfg_read_reg(ADDR_RELEASES, value);
    cfg_read_reg(ADDR_ERR_SINGLE, value);
    cfg_read_reg(ADDR_FULL_CYCLES, value);
  endtask

  // Ring occupancy and allocation
  task automatic test_ring();
    int slot;
    int slots [SLOTS];
    int edge_number;

    say("ring: one wave issues in the first cycle that seq_ring_full allows");
    engine_waves = 32'h8;
    mem_order = ORDER_ISSUE;
    mem_latency_min = 1;
    mem_latency_max = 3;
    load_share = 100;
    issue_mode = MODE_RANDOM;
    cycles(400);

    say("ring: every wave, short memory latency");
    engine_waves = 32'h7FFF_FFFF;
    auto_waves = 32'h7FFF_FFFF;
    mem_order = ORDER_RANDOM;
    mem_latency_min = 2;
    mem_latency_max = 12;
    cycles(400);

    say("ring: a sequencer that sees seq_ring_full one cycle late");
    late_ring = 1;
    cycles(800);
    engine_waves = 32'h8;
    cycles(300);
    late_ring = 0;
    drain();
    expect_reg(ADDR_STATUS, 0, "a late sequencer has no load refused");
    expect_reg(ADDR_PROTOCOL_ERRORS, 0, "a late sequencer has no load refused");

    say("ring: a refused load leaves its slot unused");
    for (int k = 0; k < SLOTS; k++) begin
      manual_load(31, slot);
      slots[k] = slot;
      if (k >= 6 && !seen.ring_full[31]) fail("seq_ring_full low with seven slots allocated");
    end
    issue(31, KIND_VECTOR_LOAD);
    cycles(1);
    if (!info.issue_refused) fail("ninth load accepted");
    cycles(1);
    if (seen.alloc_valid) fail("seq_alloc_valid for the ninth load");
    push_beat(31, slots[0], edge_count + 1);
    push_beat(31, slots[1], edge_count + 2);
    wait_release(31, slots[1], edge_number);
    cycles(1);
    if (seen.ring_full[31]) fail("seq_ring_full high with six slots allocated");
    manual_load(31, slot);
    if (slot != slots[0]) fail($sformatf("load after a refused one took slot %0d, expected %0d", slot, slots[0]));
    for (int k = 2; k < SLOTS; k++) push_beat(31, slots[k], edge_count + k);
    push_beat(31, slot, edge_count + 12);
    drain();
    cfg_write_reg(ADDR_STATUS, 32'hF);
    cfg_write_reg(ADDR_PROTOCOL_ERRORS, 0);

    // A wait with a threshold of eight shows that the refused load left vm alone
    say("ring: a ninth load of every wave is refused and leaves vm at eight");
    auto_waves = 0;
    for (int k = 0; k <= SLOTS; k++) begin
      for (int w = 0; w < WAVES; w++) begin
        issue(w, KIND_VECTOR_LOAD);
        cycles(1);
        if (k == SLOTS && !info.issue_refused) fail($sformatf("ninth load of wave %0d accepted", w));
      end
    end
    cycles(1);
    for (int w = 0; w < WAVES; w++) begin
      post_wait(w, 8, 15, 7);
      cycles(1);
    end
    cycles(2);
    if (wave_waiting != 0) fail($sformatf("waves %h with eight loads outstanding did not wake at a threshold of eight", wave_waiting));
    expect_reg(ADDR_PROTOCOL_ERRORS, WAVES, "one refused load for each wave");
    for (int w = 0; w < WAVES; w++) begin
      foreach (manual_slots[w][k]) push_beat(w, manual_slots[w][k], edge_count + 1 + k);
      manual_slots[w].delete();
    end
    drain();
    cfg_write_reg(ADDR_STATUS, 32'hF);
    cfg_write_reg(ADDR_PROTOCOL_ERRORS, 0);
  endtask

  // Reset of the clk domain alone
  task automatic reset_with_beat_held(int length);
    if (!offering && beats.size() == 0) push_beat(random_range(0, 31), random_range(0, 7), edge_count + 1);
    clk_reset(length);
  endtask

  task automatic test_reset_clk();
    logic [31:0] value;
    logic [31:0] pattern;
    int release_at;
    int rise;
    bit abandoned;

    say("reset_clk: rst_n after an uncorrectable release in every slice");
    auto_waves = 0;
    ecc_case(9'd5, 9'd77, 1, 8'hFF, 8'hFF, "double flip in every slice before the reset");
    clk_reset(64);
    cycles(RESET_SETTLE + 2);
    if (seen.rel_error !== 0) fail($sformatf("rel_error %h after rst_n, expected 0", seen.rel_error));
    auto_waves = '1;

    say("reset_clk: rst_n alone in mid-traffic, ret_valid held across the reset");
    for (int round = 0; round < 3; round++) begin
      mem_order = ORDER_RANDOM;
      mem_latency_min = 4;
      mem_latency_max = 60;
      load_share = 92;
      wait_permille = 20;
      issue_mode = MODE_RANDOM;
      cycles(random_range(250, 450));
      reset_with_beat_held(64);
      say("reset_clk: out of reset");
    end

    say("reset_clk: accesses in the cycle before seq_ready rises and in the cycle it rises");
    issue_mode = MODE_RANDOM;
    cycles(200);
    reset_phase = 1;
    dones_vm.delete();
    dones_sm.delete();
    dones_exp.delete();
    issue_mode = MODE_OFF;
    wait_permille = 0;
    rst_n = 0;
    cycles(58);
    beats.delete();
    offering = 0;
    cycles(6);
    rst_n = 1;
    release_at = edge_count + 1;
    rise = release_at + reset_latency - 1;
    reset_phase = 0;
    auto_waves = 0;
    while (edge_count < rise - 1) cycles(1);
    if (seen.seq_ready || seen.ret_ready) fail("seq_ready or ret_ready high two edges before the reset ends");
    push_beat(3, 0, edge_count + 1);
    issue(0, KIND_VECTOR_LOAD);
    post_wait(1, 0, 15, 7);
    done(DONE_SM, 2);
    cycles(1);
    if (!seen.seq_ready || !seen.ret_ready) fail("seq_ready and ret_ready did not rise at the last edge of the reset");
    if (ret_valid !== 1'b1 || info.beat_taken) fail("a beat was taken at an edge at which the clk domain is in reset");
    if (info.issue_taken || info.wait_taken) fail("setup: sequencer inputs taken before seq_ready rose");
    issue(4, KIND_VECTOR_LOAD);
    fork
      cfg_read_reg(ADDR_RELEASES, value);
    join_none
    cycles(1);
    if (!info.beat_taken) fail("the beat held over the reset was not taken at the first edge out of reset");
    if (seen.alloc_valid) fail("a load sampled before seq_ready rose was accepted");
    cycles(1);
    if (!info.beat_unexpected) fail("the beat held over the reset was not dropped as a return to a slot that is not allocated");
    if (!seen.alloc_valid || seen.alloc_slot != 0) fail("the first load after the reset did not get slot 0");
    manual_load(0, value);
    if (value != 0) fail("wave 0 has a slot taken by an ignored load");
    push_beat(0, 0, edge_count + 1);
    push_beat(4, 0, edge_count + 2);
    cycles(20);
    auto_waves = '1;
    cfg_write_reg(ADDR_STATUS, 32'hF);
    cfg_write_reg(ADDR_PROTOCOL_ERRORS, 0);

    say("reset_clk: a register read in flight when rst_n is asserted");
    for (int k = 0; k < 40; k += 3) begin
      pattern = $urandom & INJECT_FIELDS & 32'h7FFF_FFFF;
      cfg_write_reg(ADDR_INJECT, pattern);
      issue_mode = MODE_RANDOM;
      cycles(random_range(20, 60));
      fork
        cfg_access(0, ADDR_INJECT, 0, value, abandoned);
        begin
          cycles(k);
          reset_with_beat_held(64);
        end
      join
      if (value !== pattern && value !== 0) fail($sformatf("read in flight at a reset returned %h, neither %h nor 0", value, pattern));
      say($sformatf("reset_clk: reset %0d cycles into a read, the read returned the value %s the reset", k,
                    value === pattern ? "before" : "after"));
    end
    issue_mode = MODE_RANDOM;
    cycles(300);
    drain();
  endtask

  // Reset of the clk_cfg domain alone
  task automatic test_reset_cfg();
    logic [31:0] value;
    logic [31:0] pattern;
    bit abandoned;

    mem_order = ORDER_RANDOM;
    mem_latency_min = 4;
    mem_latency_max = 60;
    load_share = 92;
    wait_permille = 20;
    issue_mode = MODE_RANDOM;
    cycles(200);

    say("reset_cfg: rst_cfg_n in each cycle of a register write");
    for (int k = 0; k < 12; k++) begin
      pattern = $urandom & INJECT_FIELDS & 32'h7FFF_FFFF;
      cfg_reset_during(k);
      cfg_access(1, ADDR_INJECT, pattern, value, abandoned);
      cfg_reset_at = -1;
      if (abandoned) cfg_write_reg(ADDR_INJECT, pattern);
      expect_reg(ADDR_INJECT, pattern, "write repeated after a reset of clk_cfg");
      say($sformatf("reset_cfg: reset at cycle %0d of a write, %s", k, abandoned ? "abandoned and repeated" : "completed first"));
    end

    say("reset_cfg: rst_cfg_n in each cycle of a register read");
    for (int k = 0; k < 12; k++) begin
      cfg_reset_during(k);
      cfg_access(0, ADDR_INJECT, 0, value, abandoned);
      cfg_reset_at = -1;
      if (abandoned) cfg_read_reg(ADDR_INJECT, value);
      if (value !== pattern) fail($sformatf("read after a reset of clk_cfg returned %h, expected %h", value, pattern));
    end

    say("reset_cfg: a request raised during the reset is ignored");
    cfg_request_in_reset = 1;
    cfg_reset_now = 1;
    cycles(30);
    while (host_state == HOST_RESET) cycles(1);
    cfg_request_in_reset = 0;
    expect_reg(ADDR_INJECT, pattern, "request raised during the reset");

    say("reset_cfg: a request in the first cycle after the reset");
    cfg_gap_after_reset = 0;
    cfg_reset_now = 1;
    cycles(2);
    pattern = 32'h0123_4567 & INJECT_FIELDS;
    cfg_write_reg(ADDR_INJECT, pattern);
    expect_reg(ADDR_INJECT, pattern, "first request after the reset");
    cfg_gap_after_reset = 1;
    drain();
  endtask

  // Both resets, alone and together
  task automatic test_reset_both();
    logic [31:0] value;
    logic [31:0] pattern;
    bit abandoned;
    int id;

    mem_order = ORDER_RANDOM;
    mem_latency_min = 4;
    mem_latency_max = 80;
    load_share = 92;
    wait_permille = 20;
    issue_mode = MODE_RANDOM;
    cycles(random_range(300, 600));

    for (int k = 0; k < 9; k++) begin
      int variant;
      variant = k % 3;
      pattern = $urandom & INJECT_FIELDS & 32'h7FFF_FFFF;
      say($sformatf("reset_both: %s at cycle %0d of a register write",
                    variant == 0 ? "both resets" : variant == 1 ? "rst_n alone" : "rst_cfg_n alone", k));
      id = next_request;
      fork
        cfg_access(1, ADDR_INJECT, pattern, value, abandoned);
        begin
          while (host_finished < id && !((host_state == HOST_REQUEST || host_state == HOST_RELEASE) && host_op.id == id && host_cycle >= k))
            cycles(1);
          if (variant != 1) cfg_reset_now = 1;
          if (variant != 2) reset_with_beat_held(64);
        end
      join
      cycles(40);
      cfg_read_reg(ADDR_INJECT, value);
      if (value !== pattern && value !== 0) fail($sformatf("INJECT %h after the resets, neither %h nor 0", value, pattern));
      cfg_write_reg(ADDR_INJECT, pattern);
      expect_reg(ADDR_INJECT, pattern, "write after the resets");
      issue_mode = MODE_RANDOM;
      cycles(random_range(100, 250));
    end
    drain();
  endtask

  initial begin
    rob_ref first;
    first = new;
    models.push_back(first);
    for (int w = 0; w < WAVES; w++) outstanding[w] = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    trace = $test$plusargs("trace");
    entries_copy = $test$plusargs("entries_copy");
    watchdog_edges = 40000;
    say($sformatf("test %s, %0d conflict-buffer entries, clk period %0.3f ns", test_name, CB_ENTRIES, period_ns));
    start_up();
    case (test_name)
      "workload": test_workload();
      "conflict": test_conflict();
      "wait": test_wait();
      "latency": test_latency();
      "reference": test_reference();
      "protocol": test_protocol();
      "ecc": test_ecc();
      "regs": test_regs();
      "ring": test_ring();
      "reset_clk": test_reset_clk();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      default: fail({"unknown test ", test_name});
    endcase
    cycles(10);
    if (ack_latency_max > 0) say($sformatf("cfg_ack latency %0d to %0d clk_cfg cycles", ack_latency_min, ack_latency_max));
    say($sformatf("releases %0d, beats stored %0d, buffered %0d, dropped %0d, cycles with ret_ready low %0d",
                  release_count, stored_count, buffered_count, dropped_count, ready_low_count));
    finished = 1;
    if (errors > 0) $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
