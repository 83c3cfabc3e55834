// Clock gate cell for simulation

// The kit's Verilog folder has no model of the LVT gate, so this one follows its Liberty function.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  // Hold the enable while the clock is high
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
