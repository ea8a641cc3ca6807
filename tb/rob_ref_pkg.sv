// Bluegill-ROB reference model

package rob_ref_pkg;

  import rob_pkg::*;

  // Register addresses
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONTROL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_PROTOCOL_ERRORS = 6'h03;
  localparam logic [5:0] ADDR_ERR_SINGLE = 6'h04;
  localparam logic [5:0] ADDR_ERR_DOUBLE = 6'h05;
  localparam logic [5:0] ADDR_INJECT = 6'h06;
  localparam logic [5:0] ADDR_RELEASES = 6'h07;
  localparam logic [5:0] ADDR_FULL_CYCLES = 6'h08;
  localparam logic [5:0] ADDR_WAITING = 6'h09;

  localparam logic [31:0] INJECT_FIELDS = 32'hC3FF_FFFF;
  localparam logic [31:0] ID_VALUE = {PART_NUMBER, 8'(CB_ENTRIES), 8'hA0};

  // Identifier and size of the delivered build
  localparam logic [31:0] DELIVERED_ID = 32'hB10B_04A0;
  localparam int DELIVERED_ENTRIES = 4;

  // STATUS flags
  localparam int FLAG_UNEXPECTED = 0;
  localparam int FLAG_DUPLICATE = 1;
  localparam int FLAG_REFUSED = 2;
  localparam int FLAG_UNDERFLOW = 3;

  typedef struct packed {
    logic rst_n;
    logic issue_valid;
    logic [WAVE_BITS-1:0] issue_wave;
    logic [1:0] issue_kind;
    logic wait_valid;
    logic [WAVE_BITS-1:0] wait_wave;
    logic [VM_BITS-1:0] wait_vm;
    logic [SM_BITS-1:0] wait_sm;
    logic [EXP_BITS-1:0] wait_exp;
    logic vm_done_valid;
    logic [WAVE_BITS-1:0] vm_done_wave;
    logic sm_done_valid;
    logic [WAVE_BITS-1:0] sm_done_wave;
    logic exp_done_valid;
    logic [WAVE_BITS-1:0] exp_done_wave;
    logic ret_valid;
    logic [WAVE_BITS-1:0] ret_wave;
    logic [SLOT_BITS-1:0] ret_slot;
    logic [FORMAT_BITS-1:0] ret_format;
    logic [LANES-1:0] ret_mask;
    logic [DATA-1:0] ret_data;
  } port_in_t;

  typedef struct packed {
    logic ret_ready;
    logic seq_ready;
    logic alloc_valid;
    logic [SLOT_BITS-1:0] alloc_slot;
    logic [WAVES-1:0] ring_full;
    logic [WAVES-1:0] wake;
    logic rel_valid;
    logic [WAVE_BITS-1:0] rel_wave;
    logic [SLOT_BITS-1:0] rel_slot;
    logic [LANES-1:0] rel_mask;
    logic [DATA-1:0] rel_data;
    logic [SLICES-1:0] rel_error;
  } port_out_t;

  // What happened at one edge, for the stimulus and the progress lines
  typedef struct packed {
    logic reset;
    logic beat_taken;
    logic beat_conflicts;
    logic beat_decided;
    logic [WAVE_BITS-1:0] beat_wave;
    logic [SLOT_BITS-1:0] beat_slot;
    logic beat_stored;
    logic beat_unexpected;
    logic beat_duplicate;
    logic beat_buffered;
    logic [2:0] beat_entry;
    logic beat_injected;
    logic drain;
    logic [2:0] drain_entry;
    logic pick;
    logic [WAVE_BITS-1:0] pick_wave;
    logic [SLOT_BITS-1:0] pick_slot;
    logic issue_taken;
    logic issue_refused;
    logic [SLOT_BITS-1:0] issue_slot;
    logic [2:0] done_refused;
    logic wait_taken;
    logic release_single;
    logic release_double;
    logic [3:0] entries_used;
    logic ready_reserved;
    logic ready_kept;
  } step_info_t;

  // Registers that the traffic does not read, with the register request that this copy has executed
  typedef struct packed {
    logic [3:0] status;
    logic [15:0] protocol_errors;
    logic [15:0] err_single;
    logic [15:0] err_double;
    logic [31:0] releases;
    logic [31:0] full_cycles;
    int op_done;
    logic op_ran;
    int op_edge;
    logic [31:0] op_result;
    logic exec_now;
    logic exec_write;
    logic [5:0] exec_addr;
    logic [31:0] exec_wdata;
  } regs_t;

  // A write to these registers changes the traffic
  function automatic bit steers_traffic(logic [5:0] addr);
    return addr == ADDR_CONTROL || addr == ADDR_INJECT;
  endfunction

  class rob_ref;

    // Beats as returned; every copy of the model stores the same beat at the same edge
    static logic [DATA-1:0] beat_data [WAVES*SLOTS];
    static logic [LANES-1:0] beat_mask [WAVES*SLOTS];
    static logic [FORMAT_BITS-1:0] beat_format [WAVES*SLOTS];

    int reset_latency = 2;
    bit [7:0] rst_history;

    // Counters and waits
    bit [VM_BITS-1:0] vm [WAVES];
    bit [SM_BITS-1:0] sm [WAVES];
    bit [EXP_BITS-1:0] ex [WAVES];
    bit [VM_BITS-1:0] thr_vm [WAVES];
    bit [SM_BITS-1:0] thr_sm [WAVES];
    bit [EXP_BITS-1:0] thr_ex [WAVES];
    bit [WAVES-1:0] waiting;
    bit [WAVES-1:0] satisfied;

    // Rings
    bit [SLOT_BITS-1:0] tail [WAVES];
    bit [SLOT_BITS-1:0] pick_head [WAVES];
    bit [3:0] used [WAVES];
    bit [SLOTS-1:0] allocated [WAVES];
    bit [SLOTS-1:0] returned [WAVES];
    bit [SLOTS-1:0] arrived [WAVES];
    bit [31:0] inject_of [WAVES*SLOTS];

    // Conflict buffer
    bit entry_valid [CB_ENTRIES];
    bit [WAVE_BITS-1:0] entry_wave [CB_ENTRIES];
    bit [SLOT_BITS-1:0] entry_slot [CB_ENTRIES];

    // Picks of the last six edges, index 0 the most recent
    bit pipe_valid [6];
    bit [WAVE_BITS-1:0] pipe_wave [6];
    bit [SLOT_BITS-1:0] pipe_slot [6];
    bit [WAVE_BITS-1:0] last_pick;

    // Beat accepted at the previous edge, decided at this one
    bit tag_valid;
    bit [WAVE_BITS-1:0] tag_wave;
    bit [SLOT_BITS-1:0] tag_slot;
    logic [FORMAT_BITS-1:0] tag_format;
    logic [LANES-1:0] tag_mask;
    logic [DATA-1:0] tag_data;

    // Slot drained at the previous edge, which arrives at this one
    bit drained_valid;
    bit [WAVE_BITS-1:0] drained_wave;
    bit [SLOT_BITS-1:0] drained_slot;

    // Allocation made at the previous edge
    bit alloc_pending;
    bit [WAVE_BITS-1:0] alloc_pending_wave;
    bit [SLOT_BITS-1:0] alloc_pending_slot;

    // Registers: CONTROL and INJECT are shared, the rest has one record for each request timing still possible
    bit [1:0] control;
    bit [31:0] inject;
    regs_t variants [$];
    bit traffic_write;
    logic [5:0] traffic_addr;
    logic [31:0] traffic_wdata;

    // Register events on their way: STATUS, PROTOCOL_ERRORS and the error counters take an event two
    // edges after the ports show it, RELEASES one edge after
    bit [3:0] status_pipe [2];
    int errors_pipe [2];
    bit single_pipe [2];
    bit double_pipe [2];
    bit release_pipe;

    port_out_t q;
    step_info_t info;
    string open_case;

    function new();
      regs_t first;
      rst_history = '0;
      first = '0;
      first.op_done = -1;
      variants.push_back(first);
      clear();
      q = '0;
      traffic_write = 0;
    endfunction

    function rob_ref copy();
      rob_ref other;
      other = new this;
      return other;
    endfunction

    function automatic logic [BANK_BITS-1:0] bank(logic [WAVE_BITS-1:0] wave, logic [SLOT_BITS-1:0] slot);
      return bank_of(wave, slot);
    endfunction

    // Reset state of the clk domain
    function void clear();
      for (int w = 0; w < WAVES; w++) begin
        vm[w] = 0;
        sm[w] = 0;
        ex[w] = 0;
        thr_vm[w] = 0;
        thr_sm[w] = 0;
        thr_ex[w] = 0;
        tail[w] = 0;
        pick_head[w] = 0;
        used[w] = 0;
        allocated[w] = 0;
        returned[w] = 0;
        arrived[w] = 0;
      end
      waiting = 0;
      satisfied = 0;
      for (int e = 0; e < CB_ENTRIES; e++) begin
        entry_valid[e] = 0;
        entry_wave[e] = 0;
        entry_slot[e] = 0;
      end
      for (int k = 0; k < 6; k++) begin
        pipe_valid[k] = 0;
        pipe_wave[k] = 0;
        pipe_slot[k] = 0;
      end
      last_pick = WAVE_BITS'(WAVES - 1);
      tag_valid = 0;
      tag_wave = 0;
      tag_slot = 0;
      drained_valid = 0;
      drained_wave = 0;
      drained_slot = 0;
      alloc_pending = 0;
      alloc_pending_wave = 0;
      alloc_pending_slot = 0;
      control = 2'b11;
      inject = 0;
      for (int k = 0; k < 2; k++) begin
        status_pipe[k] = 0;
        errors_pipe[k] = 0;
        single_pipe[k] = 0;
        double_pipe[k] = 0;
      end
      release_pipe = 0;
      foreach (variants[k]) begin
        variants[k].status = 0;
        variants[k].protocol_errors = 0;
        variants[k].err_single = 0;
        variants[k].err_double = 0;
        variants[k].releases = 0;
        variants[k].full_cycles = 0;
      end
    endfunction

    // Whether the edge that samples rst_n_now is a reset edge of the clk domain
    function bit reset_at(logic rst_n_now);
      bit [7:0] history;
      history = {rst_history[6:0], rst_n_now};
      return !history[reset_latency];
    endfunction

    function bit [31:0] read(regs_t regs, logic [5:0] addr);
      case (addr)
        ADDR_ID: return ID_VALUE;
        ADDR_CONTROL: return {30'b0, control};
        ADDR_STATUS: return {28'b0, regs.status};
        ADDR_PROTOCOL_ERRORS: return {16'b0, regs.protocol_errors};
        ADDR_ERR_SINGLE: return {16'b0, regs.err_single};
        ADDR_ERR_DOUBLE: return {16'b0, regs.err_double};
        ADDR_INJECT: return inject;
        ADDR_RELEASES: return regs.releases;
        ADDR_FULL_CYCLES: return regs.full_cycles;
        ADDR_WAITING: return waiting;
        default: return 0;
      endcase
    endfunction

    function int entries_used();
      int count = 0;
      for (int e = 0; e < CB_ENTRIES; e++) count += int'(entry_valid[e]);
      return count;
    endfunction

    function automatic logic [31:0] format_lane(logic [31:0] word, logic [2:0] code);
      case (code)
        FORMAT_UBYTE: return {24'b0, word[7:0]};
        FORMAT_SBYTE: return {{24{word[7]}}, word[7:0]};
        FORMAT_UHALF: return {16'b0, word[15:0]};
        FORMAT_SHALF: return {{16{word[15]}}, word[15:0]};
        default: return word;
      endcase
    endfunction

    // Release data of one slot: correction, detection, format and mask
    function void release_beat(int wave, int slot, output logic [DATA-1:0] data, output logic [SLICES-1:0] error,
                               output bit any_single, output bit any_double);
      int index;
      logic [31:0] flips;
      index = wave * SLOTS + slot;
      flips = inject_of[index];
      any_single = 0;
      any_double = 0;
      error = 0;
      for (int s = 0; s < SLICES; s++) begin
        logic [511:0] vector;
        logic [SLICE_DATA-1:0] word;
        logic [2:0] code;
        int count0;
        int count1;
        vector = 0;
        if (flips[31] && flips[18+s]) begin
          vector[flips[8:0]] = !vector[flips[8:0]];
          if (flips[30]) vector[flips[17:9]] = !vector[flips[17:9]];
        end
        count0 = $countones(vector[127:0]) + $countones(vector[264:256]) + $countones(vector[276:274]);
        count1 = $countones(vector[255:128]) + $countones(vector[273:265]);
        word = beat_data[index][s*SLICE_DATA +: SLICE_DATA];
        code = beat_format[index];
        if (count0 > 2 || count1 > 2) open_case = "more than two flips in one field";
        if (count0 == 2 || (count0 == 1 && !control[1])) begin
          word[127:0] = word[127:0] ^ vector[127:0];
          code = code ^ vector[276:274];
        end
        if (count1 == 2 || (count1 == 1 && !control[1])) word[255:128] = word[255:128] ^ vector[255:128];
        if (count0 == 1 || count1 == 1) any_single = 1;
        if (count0 == 2 || count1 == 2) begin
          any_double = 1;
          error[s] = 1;
        end
        for (int l = 0; l < SLICE_LANES; l++) begin
          int lane;
          lane = s * SLICE_LANES + l;
          data[lane*32 +: 32] = beat_mask[index][lane] ? format_lane(word[l*32 +: 32], code) : 32'b0;
        end
      end
    endfunction

    // One clk edge: inputs sampled at the edge; records with exec_now execute their request at it
    function void step(port_in_t in);
      bit reset_now;
      bit reset_next;
      bit seq_take;
      bit ret_take;
      bit [VM_BITS-1:0] vm_start [WAVES];
      bit [SM_BITS-1:0] sm_start [WAVES];
      bit [EXP_BITS-1:0] ex_start [WAVES];
      bit [3:0] used_start [WAVES];
      bit vm_done_ok;
      bit [3:0] status_set;
      int errors_now;
      bit release_now;
      bit single_now;
      bit double_now;
      bit armed_used;
      bit read_valid;
      logic [BANK_BITS-1:0] read_bank;
      bit next_read_valid;
      logic [BANK_BITS-1:0] next_read_bank;
      bit direct;
      logic [BANK_BITS-1:0] write_bank;
      bit entry_new [CB_ENTRIES];
      bit accepted_load;
      bit [WAVE_BITS-1:0] accepted_wave;
      bit [SLOT_BITS-1:0] accepted_slot;
      bit full_now;
      int free_entries;
      bit conflicts;

      rst_history = {rst_history[6:0], in.rst_n};
      reset_now = !rst_history[reset_latency];
      reset_next = !rst_history[reset_latency-1];
      seq_take = q.seq_ready;
      ret_take = in.ret_valid && q.ret_ready;
      info = '0;

      if (reset_now) begin
        foreach (variants[k]) variants[k].exec_now = 0;
        traffic_write = 0;
        clear();
        info.reset = 1;
        q.ret_ready = !reset_next;
        q.seq_ready = !reset_next;
        q.alloc_valid = 0;
        q.ring_full = 0;
        q.wake = 0;
        q.rel_valid = 0;
        q.rel_wave = 0;
        q.rel_slot = 0;
        q.rel_error = 0;
        return;
      end

      // Register read sees the values before this edge
      foreach (variants[k]) if (variants[k].exec_now && !variants[k].exec_write) variants[k].op_result = read(variants[k], variants[k].exec_addr);

      full_now = !q.ret_ready;
      status_set = 0;
      errors_now = 0;
      release_now = 0;
      single_now = 0;
      double_now = 0;
      armed_used = 0;
      for (int w = 0; w < WAVES; w++) begin
        vm_start[w] = vm[w];
        sm_start[w] = sm[w];
        ex_start[w] = ex[w];
        used_start[w] = used[w];
      end

      // Register the wake of the previous compare
      q.wake = satisfied;
      waiting = waiting & ~satisfied;

      // Reads at this decision's bank edge and at the next one
      read_valid = pipe_valid[1];
      read_bank = bank(pipe_wave[1], pipe_slot[1]);
      next_read_valid = pipe_valid[0];
      next_read_bank = bank(pipe_wave[0], pipe_slot[0]);

      // Decide the beat of the tag register against the slot state before this edge
      direct = 0;
      write_bank = 0;
      for (int e = 0; e < CB_ENTRIES; e++) entry_new[e] = 0;
      if (tag_valid) begin
        int w;
        int s;
        int index;
        w = tag_wave;
        s = tag_slot;
        index = w * SLOTS + s;
        info.beat_decided = 1;
        info.beat_wave = tag_wave;
        info.beat_slot = tag_slot;
        if (!allocated[w][s] || (alloc_pending && alloc_pending_wave == tag_wave && alloc_pending_slot == tag_slot)) begin
          info.beat_unexpected = 1;
          status_set[FLAG_UNEXPECTED] = 1;
          errors_now++;
        end else if (returned[w][s]) begin
          info.beat_duplicate = 1;
          status_set[FLAG_DUPLICATE] = 1;
          errors_now++;
        end else begin
          info.beat_stored = 1;
          returned[w][s] = 1;
          beat_data[index] = tag_data;
          beat_mask[index] = tag_mask;
          beat_format[index] = tag_format;
          inject_of[index] = 0;
          if (inject[31]) begin
            if (inject[30] && inject[8:0] == inject[17:9] && inject[25:18] != 0) open_case = "INJECT with TWO and BIT_A equal to BIT_B";
            inject_of[index] = inject;
            armed_used = 1;
            info.beat_injected = 1;
          end
          if (read_valid && bank(tag_wave, tag_slot) == read_bank) begin
            int free;
            free = -1;
            for (int e = 0; e < CB_ENTRIES; e++) begin
              if (!entry_valid[e]) begin
                free = e;
                break;
              end
            end
            if (free < 0) begin
              open_case = "conflict with no free entry";
            end else begin
              entry_valid[free] = 1;
              entry_wave[free] = tag_wave;
              entry_slot[free] = tag_slot;
              entry_new[free] = 1;
              info.beat_buffered = 1;
              info.beat_entry = 3'(free);
            end
          end else begin
            direct = 1;
            write_bank = bank(tag_wave, tag_slot);
          end
        end
      end

      // Register the release picked six edges ago
      q.rel_valid = pipe_valid[5];
      if (pipe_valid[5]) begin
        int w;
        int s;
        logic [DATA-1:0] data;
        logic [SLICES-1:0] error;
        w = pipe_wave[5];
        s = pipe_slot[5];
        release_beat(w, s, data, error, single_now, double_now);
        q.rel_wave = pipe_wave[5];
        q.rel_slot = pipe_slot[5];
        q.rel_mask = beat_mask[w*SLOTS+s];
        q.rel_data = data;
        q.rel_error = error;
        allocated[w][s] = 0;
        returned[w][s] = 0;
        inject_of[w*SLOTS+s] = 0;
        used[w] = used[w] - 1;
        if (vm[w] != 0) vm[w] = vm[w] - 1;
        release_now = 1;
        info.release_single = single_now;
        info.release_double = double_now;
      end

      // Pick one wave whose oldest unpicked slot has arrived before this edge
      for (int k = 5; k > 0; k--) begin
        pipe_valid[k] = pipe_valid[k-1];
        pipe_wave[k] = pipe_wave[k-1];
        pipe_slot[k] = pipe_slot[k-1];
      end
      pipe_valid[0] = 0;
      if (control[0]) begin
        for (int k = 1; k <= WAVES; k++) begin
          int w;
          w = (int'(last_pick) + k) % WAVES;
          if (arrived[w][pick_head[w]]) begin
            pipe_valid[0] = 1;
            pipe_wave[0] = WAVE_BITS'(w);
            pipe_slot[0] = pick_head[w];
            arrived[w][pick_head[w]] = 0;
            pick_head[w] = pick_head[w] + 1;
            last_pick = WAVE_BITS'(w);
            break;
          end
        end
      end
      info.pick = pipe_valid[0];
      info.pick_wave = pipe_wave[0];
      info.pick_slot = pipe_slot[0];

      // Arrival bits of the slot drained at the previous edge and of a direct write
      if (drained_valid) arrived[drained_wave][drained_slot] = 1;
      if (direct) arrived[tag_wave][tag_slot] = 1;

      // Drain the lowest valid entry whose bank is free
      drained_valid = 0;
      for (int e = 0; e < CB_ENTRIES; e++) begin
        logic [BANK_BITS-1:0] entry_bank;
        entry_bank = bank(entry_wave[e], entry_slot[e]);
        if (entry_valid[e] && !entry_new[e] && !(read_valid && entry_bank == read_bank) && !(direct && entry_bank == write_bank)) begin
          entry_valid[e] = 0;
          drained_valid = 1;
          drained_wave = entry_wave[e];
          drained_slot = entry_slot[e];
          info.drain = 1;
          info.drain_entry = 3'(e);
          break;
        end
      end

      // Beat accepted at this edge: compare its bank with the read at its bank edge, and load the tag register
      conflicts = ret_take && next_read_valid && bank(in.ret_wave, in.ret_slot) == next_read_bank;
      info.beat_taken = ret_take;
      info.beat_conflicts = conflicts;
      tag_valid = ret_take;
      if (ret_take) begin
        tag_wave = in.ret_wave;
        tag_slot = in.ret_slot;
        tag_format = in.ret_format;
        tag_mask = in.ret_mask;
        tag_data = in.ret_data;
      end

      // Vector-memory completion, after the release's decrement
      vm_done_ok = 0;
      if (seq_take && in.vm_done_valid) begin
        int w;
        w = in.vm_done_wave;
        if (vm[w] == 0) begin
          status_set[FLAG_UNDERFLOW] = 1;
          errors_now++;
          info.done_refused[0] = 1;
          if (in.issue_valid && in.issue_wave == in.vm_done_wave && (in.issue_kind == KIND_VECTOR_LOAD || in.issue_kind == KIND_VECTOR_STORE))
            open_case = "vm completion at zero with a vm issue of the wave at one edge";
        end else begin
          vm[w] = vm[w] - 1;
          vm_done_ok = 1;
        end
      end
      if (seq_take && in.sm_done_valid) begin
        int w;
        w = in.sm_done_wave;
        if (sm[w] == 0) begin
          status_set[FLAG_UNDERFLOW] = 1;
          errors_now++;
          info.done_refused[1] = 1;
          if (in.issue_valid && in.issue_wave == in.sm_done_wave && in.issue_kind == KIND_SCALAR)
            open_case = "sm completion at zero with a scalar issue of the wave at one edge";
        end else begin
          sm[w] = sm[w] - 1;
        end
      end
      if (seq_take && in.exp_done_valid) begin
        int w;
        w = in.exp_done_wave;
        if (ex[w] == 0) begin
          status_set[FLAG_UNDERFLOW] = 1;
          errors_now++;
          info.done_refused[2] = 1;
          if (in.issue_valid && in.issue_wave == in.exp_done_wave && in.issue_kind == KIND_EXPORT)
            open_case = "exp completion at zero with an export of the wave at one edge";
        end else begin
          ex[w] = ex[w] - 1;
        end
      end

      // Issue
      accepted_load = 0;
      accepted_wave = 0;
      accepted_slot = 0;
      if (seq_take && in.issue_valid) begin
        int w;
        bit refuse;
        w = in.issue_wave;
        info.issue_taken = 1;
        refuse = 0;
        case (in.issue_kind)
          KIND_VECTOR_LOAD, KIND_VECTOR_STORE: begin
            refuse = vm_start[w] == 6'd63;
            if (in.issue_kind == KIND_VECTOR_LOAD && used_start[w] == 4'd8) refuse = 1;
          end
          KIND_SCALAR: begin
            refuse = sm_start[w] == 4'd15;
          end
          default: begin
            refuse = ex_start[w] == 3'd7;
          end
        endcase
        if (refuse) begin
          info.issue_refused = 1;
          status_set[FLAG_REFUSED] = 1;
          errors_now++;
        end else begin
          case (in.issue_kind)
            KIND_VECTOR_LOAD: begin
              accepted_load = 1;
              accepted_wave = WAVE_BITS'(w);
              accepted_slot = tail[w];
              allocated[w][tail[w]] = 1;
              returned[w][tail[w]] = 0;
              arrived[w][tail[w]] = 0;
              tail[w] = tail[w] + 1;
              used[w] = used[w] + 1;
              vm[w] = vm[w] + 1;
            end
            KIND_VECTOR_STORE: vm[w] = vm[w] + 1;
            KIND_SCALAR: sm[w] = sm[w] + 1;
            default: ex[w] = ex[w] + 1;
          endcase
        end
        info.issue_slot = accepted_slot;
      end

      // Post a wait, then compare every waiting wave
      if (seq_take && in.wait_valid) begin
        int w;
        w = in.wait_wave;
        waiting[w] = 1;
        thr_vm[w] = in.wait_vm;
        thr_sm[w] = in.wait_sm;
        thr_ex[w] = in.wait_exp;
        info.wait_taken = 1;
      end
      satisfied = 0;
      for (int w = 0; w < WAVES; w++)
        satisfied[w] = waiting[w] && vm[w] <= thr_vm[w] && sm[w] <= thr_sm[w] && ex[w] <= thr_ex[w];

      // Registered outputs
      for (int w = 0; w < WAVES; w++) q.ring_full[w] = used[w] >= 4'd7;
      // Keep one entry free for the next beat, and one more for the beat accepted at this edge if it conflicts
      free_entries = CB_ENTRIES - entries_used();
      q.ret_ready = free_entries >= 1 + int'(conflicts) && !reset_next;
      info.ready_reserved = free_entries == 1 && conflicts;
      info.ready_kept = free_entries == 1 && ret_take && !conflicts;
      q.seq_ready = !reset_next;
      q.alloc_valid = alloc_pending;
      if (alloc_pending) q.alloc_slot = alloc_pending_slot;
      alloc_pending = accepted_load;
      alloc_pending_wave = accepted_wave;
      alloc_pending_slot = accepted_slot;
      info.entries_used = 4'(entries_used());

      // Register updates, with a write at the same edge
      begin
        bit [3:0] status_new;
        int errors_new;
        bit single_new;
        bit double_new;
        bit release_new;
        status_new = status_set;
        errors_new = errors_now;
        single_new = single_now;
        double_new = double_now;
        release_new = release_now;
        status_set = status_pipe[1];
        errors_now = errors_pipe[1];
        single_now = single_pipe[1];
        double_now = double_pipe[1];
        release_now = release_pipe;
        status_pipe[1] = status_pipe[0];
        errors_pipe[1] = errors_pipe[0];
        single_pipe[1] = single_pipe[0];
        double_pipe[1] = double_pipe[0];
        status_pipe[0] = status_new;
        errors_pipe[0] = errors_new;
        single_pipe[0] = single_new;
        double_pipe[0] = double_new;
        release_pipe = release_new;
      end
      foreach (variants[k]) begin
        bit write;
        logic [5:0] addr;
        write = variants[k].exec_now && variants[k].exec_write;
        addr = variants[k].exec_addr;
        if (write && addr == ADDR_STATUS) variants[k].status = (variants[k].status & ~variants[k].exec_wdata[3:0]) | status_set;
        else variants[k].status = variants[k].status | status_set;
        if (write && addr == ADDR_PROTOCOL_ERRORS) variants[k].protocol_errors = 0;
        else if (int'(variants[k].protocol_errors) + errors_now > 16'hFFFF) variants[k].protocol_errors = 16'hFFFF;
        else variants[k].protocol_errors = variants[k].protocol_errors + 16'(errors_now);
        if (write && addr == ADDR_ERR_SINGLE) variants[k].err_single = 0;
        else if (single_now && variants[k].err_single != 16'hFFFF) variants[k].err_single = variants[k].err_single + 1;
        if (write && addr == ADDR_ERR_DOUBLE) variants[k].err_double = 0;
        else if (double_now && variants[k].err_double != 16'hFFFF) variants[k].err_double = variants[k].err_double + 1;
        if (write && addr == ADDR_RELEASES) variants[k].releases = 0;
        else if (release_now) variants[k].releases = variants[k].releases + 1;
        if (write && addr == ADDR_FULL_CYCLES) variants[k].full_cycles = 0;
        else if (full_now) variants[k].full_cycles = variants[k].full_cycles + 1;
        variants[k].exec_now = 0;
      end
      if (traffic_write && traffic_addr == ADDR_INJECT) inject = traffic_wdata & INJECT_FIELDS;
      else if (armed_used) inject[31] = 0;
      if (traffic_write && traffic_addr == ADDR_CONTROL) control = traffic_wdata[1:0];
      traffic_write = 0;
    endfunction

    // Equal traffic state, so that two copies can share their register records
    function bit same(rob_ref other);
      if (control != other.control || inject != other.inject) return 0;
      if (q != other.q || waiting != other.waiting || satisfied != other.satisfied || last_pick != other.last_pick) return 0;
      if (alloc_pending != other.alloc_pending || alloc_pending_slot != other.alloc_pending_slot) return 0;
      if (alloc_pending_wave != other.alloc_pending_wave) return 0;
      if (tag_valid != other.tag_valid || tag_wave != other.tag_wave || tag_slot != other.tag_slot) return 0;
      if (tag_valid && (tag_format != other.tag_format || tag_mask != other.tag_mask || tag_data != other.tag_data)) return 0;
      if (drained_valid != other.drained_valid || drained_wave != other.drained_wave || drained_slot != other.drained_slot) return 0;
      if (rst_history != other.rst_history) return 0;
      if (vm != other.vm || sm != other.sm || ex != other.ex) return 0;
      if (thr_vm != other.thr_vm || thr_sm != other.thr_sm || thr_ex != other.thr_ex) return 0;
      if (tail != other.tail || pick_head != other.pick_head || used != other.used) return 0;
      if (allocated != other.allocated || returned != other.returned || arrived != other.arrived) return 0;
      if (entry_valid != other.entry_valid || entry_wave != other.entry_wave || entry_slot != other.entry_slot) return 0;
      if (pipe_valid != other.pipe_valid || pipe_wave != other.pipe_wave || pipe_slot != other.pipe_slot) return 0;
      if (inject_of != other.inject_of) return 0;
      if (status_pipe != other.status_pipe || errors_pipe != other.errors_pipe || release_pipe != other.release_pipe) return 0;
      if (single_pipe != other.single_pipe || double_pipe != other.double_pipe) return 0;
      return 1;
    endfunction

    // Add a record unless an equal one is there; the earliest execution edge is kept
    function void add_variant(regs_t regs);
      foreach (variants[k]) begin
        regs_t a;
        regs_t b;
        a = variants[k];
        b = regs;
        a.op_edge = 0;
        b.op_edge = 0;
        if (a == b) begin
          if (regs.op_edge < variants[k].op_edge) variants[k].op_edge = regs.op_edge;
          return;
        end
      end
      variants.push_back(regs);
    endfunction

    function void merge_variants();
      regs_t all [$];
      all = variants;
      variants.delete();
      foreach (all[k]) add_variant(all[k]);
    endfunction

  endclass

endpackage
