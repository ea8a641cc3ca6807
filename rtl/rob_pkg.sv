// Bluegill-ROB shared parameters

package rob_pkg;

  // Sizing parameter: conflict-buffer entries per slice, accepted 2 to 6
  localparam int CB_ENTRIES = 4;
  localparam int ENTRY_BITS = (CB_ENTRIES <= 2) ? 1 : (CB_ENTRIES <= 4) ? 2 : 3;

  // Waves, ring slots and slices
  localparam int WAVES = 32;
  localparam int WAVE_BITS = 5;
  localparam int SLOTS = 8;
  localparam int SLOT_BITS = 3;
  localparam int SLICES = 8;
  localparam int LANES = 64;
  localparam int SLICE_LANES = 8;

  // Datapath widths
  localparam int SLICE_DATA = 256;
  localparam int DATA = SLICE_DATA * SLICES;
  localparam int FORMAT_BITS = 3;
  localparam int CHECK_BITS = 9;
  localparam int SIDE_BITS = 2 * CHECK_BITS + FORMAT_BITS;

  // Banks of one slice
  localparam int BANKS = 4;
  localparam int BANK_BITS = 2;
  localparam int ROW_BITS = 6;

  // Error-injection bit positions within one slice's stored word
  localparam int INJECT_BITS = 9;

  // Wait counters
  localparam int VM_BITS = 6;
  localparam int SM_BITS = 4;
  localparam int EXP_BITS = 3;

  // Issue kinds
  localparam logic [1:0] KIND_VECTOR_LOAD = 2'd0;
  localparam logic [1:0] KIND_VECTOR_STORE = 2'd1;
  localparam logic [1:0] KIND_SCALAR = 2'd2;
  localparam logic [1:0] KIND_EXPORT = 2'd3;

  // Return formats
  localparam logic [2:0] FORMAT_DWORD = 3'd0;
  localparam logic [2:0] FORMAT_UBYTE = 3'd1;
  localparam logic [2:0] FORMAT_SBYTE = 3'd2;
  localparam logic [2:0] FORMAT_UHALF = 3'd3;
  localparam logic [2:0] FORMAT_SHALF = 3'd4;

  // Scan chains: four a slice, two in the clk domain of the top, one in clk_cfg
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 2;
  localparam int CFG_CHAINS = 1;
  localparam int CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS + CFG_CHAINS;

  // Identifier register
  localparam logic [15:0] PART_NUMBER = 16'hB10B;

  // Bank and row of a ring slot; the wave skew spreads waves in step over the banks
  function automatic logic [BANK_BITS-1:0] bank_of(input logic [WAVE_BITS-1:0] wave, input logic [SLOT_BITS-1:0] slot);
    return slot[1:0] ^ wave[1:0];
  endfunction

  function automatic logic [ROW_BITS-1:0] row_of(input logic [WAVE_BITS-1:0] wave, input logic [SLOT_BITS-1:0] slot);
    return {wave, slot[2]};
  endfunction

  // Check fields of one slice: 128 data bits each, and the format code in field 0
  localparam int FIELD_DATA = 128;
  localparam int FIELD0_BITS = FIELD_DATA + FORMAT_BITS;
  localparam int HAMMING_BITS = CHECK_BITS - 1;
  localparam int WORD_BITS = SLICE_DATA + SIDE_BITS;

  // Hamming column of covered bit i: the i-th integer from 3 up that is not a power of two
  function automatic logic [HAMMING_BITS-1:0] hamming_column(input int index);
    int value;
    value = index + 3;
    for (int power = 2; power < HAMMING_BITS; power++) begin
      if (value >= (1 << power)) begin
        value = value + 1;
      end
    end
    return value[HAMMING_BITS-1:0];
  endfunction

  // The overall parity bit sits on top and covers the bit itself and its Hamming bits
  function automatic logic [CHECK_BITS-1:0] check_column(input int index);
    logic [HAMMING_BITS-1:0] hamming;
    hamming = hamming_column(index);
    return {~^hamming, hamming};
  endfunction

  // Covered bits of one check bit, over data bits 127:0 and the format code
  function automatic logic [FIELD0_BITS-1:0] check_mask(input int row);
    logic [FIELD0_BITS-1:0] mask;
    logic [CHECK_BITS-1:0] column;
    mask = '0;
    for (int index = 0; index < FIELD0_BITS; index++) begin
      column = check_column(index);
      mask[index] = column[row];
    end
    return mask;
  endfunction

endpackage
