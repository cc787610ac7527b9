// An engine pair: constants, post-filter, I and Q engines and statistics.
module mlse_pair (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic [13:0] symbol,
  input  logic        start,
  input  logic        constants_load,
  input  logic [63:0] constants_i,
  input  logic [63:0] constants_q,
  output logic [3:0]  decision,        // Q level in 3..2, I level in 1..0
  output logic        decision_valid,
  output logic        record_final,
  output logic [31:0] power_i,
  output logic [31:0] power_q,
  output logic [31:0] lag_real,
  output logic [31:0] lag_imag
);

  logic [251:0]       shadow_i;
  logic [251:0]       shadow_q;
  // Statistics read only the low bits of the held symbol
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0]        held_symbol;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               held_start;
  logic signed [11:0] distance_i;
  logic signed [11:0] distance_q;
  logic               distance_start;
  logic               steps_start;
  logic [6:0]         index;

  mlse_constants u_constants (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .load      (constants_load),
    .beat_i    (constants_i),
    .beat_q    (constants_q),
    .shadow_i  (shadow_i),
    .shadow_q  (shadow_q)
  );

  mlse_postfilter u_postfilter (
    .clk                (clk),
    .test_mode          (test_mode),
    .symbol             (symbol),
    .start              (start),
    .target_real_shadow (shadow_i[251:240]),
    .target_imag_shadow (shadow_q[251:240]),
    .cross_i_shadow     (shadow_i[239:192]),
    .cross_q_shadow     (shadow_q[239:192]),
    .held_symbol        (held_symbol),
    .held_start         (held_start),
    .distance_i         (distance_i),
    .distance_q         (distance_q)
  );

  // WINDOW MARKERS AND INDEX
  always_ff @(posedge clk) begin
    if (rst) begin
      distance_start <= 1'b0;
      steps_start <= 1'b0;
      index <= '0;
    end else begin
      distance_start <= held_start;
      steps_start <= distance_start;
      index <= start ? 7'd0 : index + 7'd1;
    end
  end

  // ENGINES
  mlse_engine u_engine_i (
    .clk             (clk),
    .test_mode       (test_mode),
    .load            (held_start),
    .clear           (steps_start),
    .expected_shadow (shadow_i[191:0]),
    .distance        (distance_i),
    .decision        (decision[1:0])
  );

  mlse_engine u_engine_q (
    .clk             (clk),
    .test_mode       (test_mode),
    .load            (held_start),
    .clear           (steps_start),
    .expected_shadow (shadow_q[191:0]),
    .distance        (distance_q),
    .decision        (decision[3:2])
  );

  // Windows follow each other on a pair, so the index runs five steps ahead of the
  // survivors: their outputs for window indices 63 to 126 show here as 68 to 131.
  assign decision_valid = index >= 7'd68 || index <= 7'd3;

  mlse_statistics u_statistics (
    .clk          (clk),
    .rst          (rst),
    .sample_i     (held_symbol[4:0]),
    .sample_q     (held_symbol[11:7]),
    .index        (index),
    .record_final (record_final),
    .power_i      (power_i),
    .power_q      (power_q),
    .lag_real     (lag_real),
    .lag_imag     (lag_imag)
  );

endmodule
