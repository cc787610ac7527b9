// Behavioural model of the kit's integrated clock gate cell: a latch open while CLK is low, then an AND.
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  reg enable_q;

  // The test enable is ORed with the functional enable ahead of the latch.
  always_latch begin
    if (!CLK) enable_q = ENA | SE;
  end

  assign GCLK = CLK & enable_q;

endmodule
