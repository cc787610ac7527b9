// Two-flop synchronizer that brings a level from another clock domain into the domain of clk.
module mlse_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] stage1_q;
  (* async_reg = "true" *) logic [WIDTH-1:0] stage2_q;

  // No reset: the kit's scan flops have no asynchronous reset, and the value settles within two edges.
  always_ff @(posedge clk) begin
    stage1_q <= d;
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule
