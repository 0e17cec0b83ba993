// Behavioural models of kit cells instantiated in the RTL, for the project's own simulations.

// Integrated clock gate: the enable latch is open while CLK is low.
module ICGx2_ASAP7_75t_L (
  input  ENA,
  input  SE,
  input  CLK,
  output GCLK
);

  reg enable_latch;

  always @(*) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
