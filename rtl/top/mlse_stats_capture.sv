// Capture of the four record beats from the tiles, held as the write data of both autocorrelation memories.
module mlse_stats_capture (
  input  logic         step_clk,
  input  logic [3:0]   record_beat,
  input  logic [7:0]   acc_valid,
  input  logic [255:0] acc_data,
  output logic [63:0]  lag0_data,   // S0Q, S0I
  output logic [63:0]  lag1_data    // S1I, S1R
);

  // LANE SELECT
  // Only the lane that was asked drives acc_valid, so the valid bits select the beat.
  logic [31:0] beat;

  always_comb begin
    beat = '0;
    for (int lane = 0; lane < 8; lane++) begin
      beat = beat | (acc_data[32*lane +: 32] & {32{acc_valid[lane]}});
    end
  end

  // BEATS
  always_ff @(posedge step_clk) begin
    if (record_beat[0]) begin
      lag0_data[31:0] <= beat;
    end
    if (record_beat[1]) begin
      lag0_data[63:32] <= beat;
    end
    if (record_beat[2]) begin
      lag1_data[31:0] <= beat;
    end
    if (record_beat[3]) begin
      lag1_data[63:32] <= beat;
    end
  end

endmodule
