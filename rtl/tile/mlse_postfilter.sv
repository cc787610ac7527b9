// Pair post-filter y = r + a rp with the cross term taken off each dimension.
module mlse_postfilter (
  input  logic               clk,
  input  logic               test_mode,
  input  logic [13:0]        symbol,       // I in 6..0, Q in 13..7
  input  logic               start,
  input  logic [11:0]        target_real_shadow,
  input  logic [11:0]        target_imag_shadow,
  input  logic [3:0][11:0]   cross_i_shadow,
  input  logic [3:0][11:0]   cross_q_shadow,
  output logic [13:0]        held_symbol,  // symbol one step later
  output logic               held_start,
  output logic signed [11:0] distance_i,
  output logic signed [11:0] distance_q
);

  logic signed [11:0] target_real;
  logic signed [11:0] target_imag;
  logic [3:0][11:0]   cross_i;
  logic [3:0][11:0]   cross_q;
  logic signed [19:0] real_wide;
  logic signed [19:0] imag_wide;
  logic signed [19:0] held_i;
  logic signed [19:0] held_q;
  // Low product bits only carry into the kept part
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [19:0] product_i;
  logic signed [19:0] product_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]         level_i;
  logic [1:0]         level_q;
  logic signed [11:0] term_i;
  logic signed [11:0] term_q;
  logic signed [11:0] scaled_i;
  logic signed [11:0] scaled_q;
  logic               target_real_clk;
  logic               target_imag_clk;
  logic               cross_i_clk;
  logic               cross_q_clk;

  always_ff @(posedge clk) begin
    held_symbol <= symbol;
    held_start <= start;
  end

  // WINDOW CONSTANTS
  // The multipliers see the window's first symbol one step after its marker arrives. Each group
  // is clocked only at the marker.
  mlse_clock_gate u_target_real_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (target_real_clk)
  );

  mlse_clock_gate u_target_imag_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (target_imag_clk)
  );

  mlse_clock_gate u_cross_i_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (cross_i_clk)
  );

  mlse_clock_gate u_cross_q_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (cross_q_clk)
  );

  always_ff @(posedge target_real_clk) begin
    target_real <= target_real_shadow;
  end

  always_ff @(posedge target_imag_clk) begin
    target_imag <= target_imag_shadow;
  end

  always_ff @(posedge cross_i_clk) begin
    cross_i <= cross_i_shadow;
  end

  always_ff @(posedge cross_q_clk) begin
    cross_q <= cross_q_shadow;
  end

  // TERMS OF THE HELD SYMBOL FOR ITS SUCCESSOR
  assign real_wide = 20'(target_real);
  assign imag_wide = 20'(target_imag);
  assign held_i = 20'($signed(held_symbol[6:0]));
  assign held_q = 20'($signed(held_symbol[13:7]));
  assign level_i = {~held_symbol[6], held_symbol[5]};
  assign level_q = {~held_symbol[13], held_symbol[12]};

  assign product_i = real_wide * held_i - imag_wide * held_q;
  assign product_q = real_wide * held_q + imag_wide * held_i;

  // Only the part above bit 8 is kept, because 1024 r is a multiple of 256.
  always_ff @(posedge clk) begin
    term_i <= product_i[19:8] - cross_i[level_q];
    term_q <= product_q[19:8] - cross_q[level_i];
  end

  // DISTANCE OF THE HELD SYMBOL
  assign scaled_i = {{3{held_symbol[6]}}, held_symbol[6:0], 2'b00};
  assign scaled_q = {{3{held_symbol[13]}}, held_symbol[13:7], 2'b00};

  always_ff @(posedge clk) begin
    distance_i <= scaled_i + (held_start ? 12'sd0 : term_i);
    distance_q <= scaled_q + (held_start ? 12'sd0 : term_q);
  end

endmodule
