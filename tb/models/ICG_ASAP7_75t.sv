// Clock gate cell models

// The slice's slot gates are ICGx4 in the layout, the other gates ICGx1
`define CLOCK_GATE(cell) \
module cell ( \
  output logic GCLK, \
  input  logic ENA, \
  input  logic SE, \
  input  logic CLK \
); \
  logic enable_latched; \
  always_latch begin \
    if (!CLK) begin \
      enable_latched = ENA | SE; \
    end \
  end \
  assign GCLK = CLK & enable_latched; \
endmodule

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_L)
