// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Width = `SCAN_WIDTH;

  // Ports
  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_en = 1'b1;
  logic [Width-1:0] scan_in = '0;
  wire  [Width-1:0] scan_out;

  // Functional inputs stay open, since every scan flop takes SI while
  // scan_en is high
  bluegill_rob dut (
    .clk(clk),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(1'b1),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at the shift mode's 10 ns
  always #5 clk = ~clk;
  always #5 clk_cfg = ~clk_cfg;

  // Chain table from the netlist
  int chains;
  int bit_of [Width];
  int length_of [Width];
  int inverting [Width];
  string name_of [Width];
  int longest;

  // Sent bits and results
  logic [31:0] lfsr [Width];
  logic sent [];
  int errors [Width];
  int first_error [Width];
  int first_known [Width];
  int failed;

  initial begin
    int file;
    int fields;
    int pattern;
    int cycles;
    string table_path;
    string name;
    int bit_index;
    int length;
    int invert;

    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("scan_shift: FAIL no chain table given (+chains=FILE)");
      $finish;
    end
    file = $fopen(table_path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL cannot open %0s", table_path);
      $finish;
    end

    // Read one chain a line: port bit, length, inversion, name
    chains = 0;
    longest = 0;
    while (!$feof(file)) begin
      if (chains == Width) begin
        $display("scan_shift: FAIL %0s lists more chains than the %0d scan_in bits", table_path, Width);
        $finish;
      end
      fields = $fscanf(file, "%d %d %d %s\n", bit_index, length, invert, name);
      if (fields != 4) begin
        if (fields > 0 || !$feof(file)) begin
          $display("scan_shift: FAIL unreadable line %0d of %0s", chains + 1, table_path);
          $finish;
        end
        break;
      end
      bit_of[chains] = bit_index;
      length_of[chains] = length;
      inverting[chains] = invert;
      name_of[chains] = name;
      if (length > longest) begin
        longest = length;
      end
      chains++;
    end
    $fclose(file);
    if (chains == 0) begin
      $display("scan_shift: FAIL no chain in %0s", table_path);
      $finish;
    end

    // Size the pattern beyond the longest chain, and shift until its last
    // bit has left the longest one
    pattern = longest + 64;
    cycles = pattern + longest;
    sent = new[chains * pattern];
    for (int chain = 0; chain < chains; chain++) begin
      lfsr[chain] = (32'hACE1_0000 ^ (32'h9E37_79B9 * (chain + 1))) | 32'h1;
      errors[chain] = 0;
      first_error[chain] = -1;
      first_known[chain] = -1;
    end
    $display("scan_shift: %0d chains, longest %0d flops, %0d-bit pattern over %0d cycles",
             chains, longest, pattern, cycles);

    // Shift with scan_en held high, from the first rising edge at 5 ns
    for (int cycle = 0; cycle < cycles; cycle++) begin

      // Drive the next pattern bit of every chain
      for (int chain = 0; chain < chains; chain++) begin
        logic value;
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        value = lfsr[chain][0];
        if (cycle < pattern) begin
          sent[chain * pattern + cycle] = value;
        end
        scan_in[bit_of[chain]] = value;
      end
      @(posedge clk);
      @(negedge clk);

      // Compare each scan_out with the bit sent its length earlier. Every
      // flop starts unknown, so a chain of N flops shows its first known bit
      // after exactly N shifts.
      for (int chain = 0; chain < chains; chain++) begin
        logic seen;
        int shifted;
        seen = scan_out[bit_of[chain]];
        shifted = cycle + 1;
        if (first_known[chain] < 0 && !$isunknown(seen)) begin
          first_known[chain] = shifted;
        end
        if (shifted >= length_of[chain] && shifted - length_of[chain] < pattern) begin
          if (seen !== (sent[chain * pattern + shifted - length_of[chain]] ^ (inverting[chain] != 0))) begin
            if (errors[chain] == 0) begin
              first_error[chain] = shifted;
            end
            errors[chain]++;
          end
        end
      end
      if ((cycle + 1) % 500 == 0) begin
        $display("scan_shift: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    // Report every chain
    failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      string polarity;
      polarity = inverting[chain] ? "inverting" : "not inverting";
      if (errors[chain] == 0 && first_known[chain] == length_of[chain]) begin
        $display("scan_shift: PASS chain %0s length %0d, %0s, %0d bits compared",
                 name_of[chain], length_of[chain], polarity, pattern);
      end else begin
        failed++;
        $display("scan_shift: FAIL chain %0s length %0d, %0s: %0d of %0d bits wrong, first after %0d shifts, first known bit after %0d shifts",
                 name_of[chain], length_of[chain], polarity, errors[chain], pattern, first_error[chain], first_known[chain]);
      end
    end
    $display("scan_shift: %0d of %0d chains failed", failed, chains);
    $finish;
  end

endmodule
