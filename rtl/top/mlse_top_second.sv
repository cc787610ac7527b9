// Second-read serializer shared by the lanes of one parity.
module mlse_top_second (
  input  logic         clk,
  input  logic         rst,
  input  logic         step,
  input  logic         test_mode,
  input  logic         hold_load,
  input  logic [111:0] word,
  input  logic         take,      // a lane starts a second-read word this step
  output logic [13:0]  symbol
);
  logic         gated_clk;
  logic         hold_clk;
  logic [111:0] hold;
  logic [97:0]  shifter;

  mlse_clock_gate u_gate (
    .clk         (clk),
    .enable      (step | rst),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  mlse_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= word;
  end

  assign symbol = take ? hold[13:0] : shifter[13:0];

  always_ff @(posedge gated_clk) begin
    if (take) begin
      shifter <= hold[111:14];
    end else begin
      shifter <= {shifter[97:84], shifter[97:14]};
    end
  end
endmodule
