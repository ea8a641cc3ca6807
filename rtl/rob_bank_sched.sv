// Bank scheduler and conflict-buffer entries

module rob_bank_sched
  import rob_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  accept,
  input  logic                  stored,
  input  logic [WAVE_BITS-1:0]  ret_wave,
  input  logic [SLOT_BITS-1:0]  ret_slot,
  input  logic                  pick_valid,
  input  logic [WAVE_BITS-1:0]  pick_wave,
  input  logic [SLOT_BITS-1:0]  pick_slot,
  output logic [BANKS-1:0]      read_busy,
  output logic                  conflict,
  output logic [ENTRY_BITS-1:0] buffer_entry,
  output logic                  drain_valid,
  output logic [ENTRY_BITS-1:0] drain_entry,
  output logic [WAVE_BITS-1:0]  drain_wave,
  output logic [SLOT_BITS-1:0]  drain_slot,
  output logic                  ready,
  output logic                  full
);

  logic [CB_ENTRIES-1:0]                entry_valid;
  logic [CB_ENTRIES-1:0][WAVE_BITS-1:0] entry_wave;
  logic [CB_ENTRIES-1:0][SLOT_BITS-1:0] entry_slot;
  logic [CB_ENTRIES-1:0][BANK_BITS-1:0] entry_bank;
  logic [CB_ENTRIES-1:0]                entry_open;
  logic [BANK_BITS-1:0]                 port_bank;
  logic [ENTRY_BITS:0]                  free_count;
  logic                                 first_found;
  logic [ENTRY_BITS-1:0]                first_entry;
  logic [BANK_BITS-1:0]                 first_bank;
  logic [WAVE_BITS-1:0]                 first_wave;
  logic [SLOT_BITS-1:0]                 first_slot;
  logic                                 second_found;
  logic [ENTRY_BITS-1:0]                second_entry;
  logic [WAVE_BITS-1:0]                 second_wave;
  logic [SLOT_BITS-1:0]                 second_slot;
  logic                                 same_bank;
  logic                                 beat_drain_valid;
  logic [ENTRY_BITS-1:0]                beat_drain_entry;
  logic [WAVE_BITS-1:0]                 beat_drain_wave;
  logic [SLOT_BITS-1:0]                 beat_drain_slot;
  logic [CB_ENTRIES-1:0]                beat_valid_next;
  logic [CB_ENTRIES-1:0]                no_beat_valid_next;
  logic                                 beat_ready_next;
  logic                                 no_beat_ready_next;

  // Mark the bank that the read picked one edge earlier takes at the same bank edge
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_busy[bank] = pick_valid && bank_of(pick_wave, pick_slot) == BANK_BITS'(bank);
    end
  end

  // Buffer a stored beat when its bank is being read, else write it directly
  assign port_bank = bank_of(ret_wave, ret_slot);
  assign conflict = read_busy[port_bank];

  // Find the lowest free entry
  always_comb begin
    buffer_entry = '0;
    free_count = '0;
    for (int entry = CB_ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        buffer_entry = ENTRY_BITS'(entry);
      end
      free_count = free_count + {{ENTRY_BITS{1'b0}}, !entry_valid[entry]};
    end
  end

  // Leave out entries whose bank the read takes
  always_comb begin
    for (int entry = 0; entry < CB_ENTRIES; entry++) begin
      entry_bank[entry] = bank_of(entry_wave[entry], entry_slot[entry]);
      entry_open[entry] = entry_valid[entry] & ~read_busy[entry_bank[entry]];
    end
  end

  // Choose the drain ahead of the beat: the lowest open entry, or the lowest one outside the beat's bank when the beat falls in the same bank
  always_comb begin
    first_found = 1'b0;
    first_entry = '0;
    first_bank = '0;
    first_wave = '0;
    first_slot = '0;
    for (int entry = CB_ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_open[entry]) begin
        first_found = 1'b1;
        first_entry = ENTRY_BITS'(entry);
        first_bank = entry_bank[entry];
        first_wave = entry_wave[entry];
        first_slot = entry_slot[entry];
      end
    end
  end

  always_comb begin
    second_found = 1'b0;
    second_entry = '0;
    second_wave = '0;
    second_slot = '0;
    for (int entry = CB_ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_open[entry] && entry_bank[entry] != first_bank) begin
        second_found = 1'b1;
        second_entry = ENTRY_BITS'(entry);
        second_wave = entry_wave[entry];
        second_slot = entry_slot[entry];
      end
    end
  end

  // Take the second choice when a stored beat is written directly into the first choice's bank, which is never the read's
  assign same_bank = port_bank == first_bank;
  assign beat_drain_valid = same_bank ? second_found : first_found;
  assign beat_drain_entry = same_bank ? second_entry : first_entry;
  assign beat_drain_wave = same_bank ? second_wave : first_wave;
  assign beat_drain_slot = same_bank ? second_slot : first_slot;

  // Form every decision for both outcomes of the slot lookup and select with stored last, since the lookup settles last on the return tag's path
  assign drain_valid = stored ? beat_drain_valid : first_found;
  assign drain_entry = stored ? beat_drain_entry : first_entry;
  assign drain_wave = stored ? beat_drain_wave : first_wave;
  assign drain_slot = stored ? beat_drain_slot : first_slot;

  always_comb begin
    for (int entry = 0; entry < CB_ENTRIES; entry++) begin
      no_beat_valid_next[entry] = entry_valid[entry] & ~(first_found && first_entry == ENTRY_BITS'(entry));
      beat_valid_next[entry] = (entry_valid[entry] & ~(beat_drain_valid && beat_drain_entry == ENTRY_BITS'(entry)))
                               | (conflict && buffer_entry == ENTRY_BITS'(entry));
    end
  end

  // Accept the next beat only while an entry stays free after this edge's decisions
  assign no_beat_ready_next = first_found | (free_count >= 1);
  assign beat_ready_next = beat_drain_valid | (free_count >= 2) | ((free_count == 1) & ~conflict);

  // Load and drain entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_wave <= '0;
      entry_slot <= '0;
      ready <= 1'b1;
    end else begin
      entry_valid <= stored ? beat_valid_next : no_beat_valid_next;
      for (int entry = 0; entry < CB_ENTRIES; entry++) begin
        // Load the tag of a dropped beat too, since the entry stays free; this keeps the slot lookup off the tag enables
        if (accept && conflict && buffer_entry == ENTRY_BITS'(entry)) begin
          entry_wave[entry] <= ret_wave;
          entry_slot[entry] <= ret_slot;
        end
      end
      ready <= stored ? beat_ready_next : no_beat_ready_next;
    end
  end

  assign full = ~ready;

endmodule
