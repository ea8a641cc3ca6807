// Scan flip-flop models

// The kit's model updates QN in the same time step as its clock edge, so in
// a zero-delay netlist a flop behind more clock buffers or a clock gate would
// already see its neighbour's new value. These models update QN with a
// nonblocking assignment, after every clock edge of the step has arrived.
`define SCAN_FLOP(cell) \
module cell ( \
  output logic QN, \
  input  logic D, \
  input  logic SE, \
  input  logic SI, \
  input  logic CLK \
); \
  always_ff @(posedge CLK) begin \
    QN <= ~(SE ? SI : D); \
  end \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`undef SCAN_FLOP
