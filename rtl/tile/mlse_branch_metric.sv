// Branch metrics and their pairwise differences for one engine.
module mlse_branch_metric (
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic                  load,         // window start enters the distance register
  input  logic [15:0][11:0]     expected_shadow,
  input  logic signed [11:0]    distance,     // post-filter output less the cross term
  output logic [3:0][3:0][7:0]  branch,       // [previous][current]
  output logic [3:0][5:0][8:0]  branch_diff   // [current][contest]
);

  // Contest k compares previous states CHALLENGER[k] against DEFENDER[k].
  localparam int CHALLENGER [6] = '{1, 3, 2, 3, 2, 3};
  localparam int DEFENDER [6] = '{0, 2, 0, 0, 1, 1};

  logic [15:0][11:0] expected;
  logic [15:0][4:0]  steps;          // |d| / 8 below saturation
  logic [15:0]       saturated;
  logic [15:0][7:0]  metric_next;
  logic [3:0][5:0][8:0] diff_next;
  logic                 expected_clk;

  // The expected values change only at a window start, so they are clocked only then.
  mlse_clock_gate u_expected_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (expected_clk)
  );

  always_ff @(posedge expected_clk) begin
    expected <= expected_shadow;
  end

  // DISTANCE TO EACH EXPECTED VALUE
  for (genvar k = 0; k < 16; k++) begin : g_distance
    logic signed [12:0] error;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0]        magnitude;  // only |d| / 8 is read
    /* verilator lint_on UNUSEDSIGNAL */

    assign error = 13'(distance) - 13'($signed(expected[k]));
    assign magnitude = error[12] ? 12'(-error) : 12'(error);

    always_ff @(posedge clk) begin
      steps[k] <= magnitude[7:3];
      saturated[k] <= |magnitude[11:8];
    end
  end

  // SQUARE AND CLAMP
  for (genvar k = 0; k < 16; k++) begin : g_square
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0] square;  // a quarter of it is the metric
    /* verilator lint_on UNUSEDSIGNAL */

    assign square = 10'(steps[k]) * 10'(steps[k]);
    assign metric_next[k] = saturated[k] ? 8'd255 : square[9:2];
  end

  // DIFFERENCES FOR THE COMPARE
  for (genvar current = 0; current < 4; current++) begin : g_current
    for (genvar contest = 0; contest < 6; contest++) begin : g_contest
      assign diff_next[current][contest] = {1'b0, metric_next[4*CHALLENGER[contest]+current]}
                                         - {1'b0, metric_next[4*DEFENDER[contest]+current]};
    end
  end

  always_ff @(posedge clk) begin
    branch <= metric_next;
    branch_diff <= diff_next;
  end

endmodule
