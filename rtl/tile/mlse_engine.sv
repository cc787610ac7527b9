// One dimension of a pair: branch metrics, add-compare-select and survivors.
module mlse_engine (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               load,      // window start enters the distance register
  input  logic               clear,     // window start enters the branch register
  input  logic [15:0][11:0]  expected_shadow,
  input  logic signed [11:0] distance,
  output logic [1:0]         decision
);

  logic [3:0][3:0][7:0] branch;
  logic [3:0][5:0][8:0] branch_diff;
  logic [3:0][9:0]      metric;
  logic [3:0][1:0]      select;

  mlse_branch_metric u_branch_metric (
    .clk             (clk),
    .test_mode       (test_mode),
    .load            (load),
    .expected_shadow (expected_shadow),
    .distance        (distance),
    .branch          (branch),
    .branch_diff     (branch_diff)
  );

  mlse_acs u_acs (
    .clk         (clk),
    .clear       (clear),
    .branch      (branch),
    .branch_diff (branch_diff),
    .metric      (metric),
    .select      (select)
  );

  mlse_survivor u_survivor (
    .clk      (clk),
    .metric   (metric),
    .select   (select),
    .decision (decision)
  );

endmodule
