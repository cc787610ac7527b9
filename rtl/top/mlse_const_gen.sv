// Constant generator: the 20 constants of each dimension for a target, in two register stages.
module mlse_const_gen (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         load,
  input  logic [11:0]  load_a_r,
  input  logic [11:0]  load_a_i,
  output logic [11:0]  a_r,
  output logic [11:0]  a_i,
  output logic [251:0] word_i,
  output logic [251:0] word_q
);

  // TARGET
  always_ff @(posedge clk) begin
    if (load) begin
      a_r <= load_a_r;
      a_i <= load_a_i;
    end
  end

  // SCALED TARGET
  // L(p) = 16m with m = -3, -1, 1, 3, so A L(p) / 256 = A m / 16.
  // rnd(x / 16) with ties away from zero is (x + 8 - [x < 0]) >> 4.
  function automatic logic signed [9:0] round16(input logic signed [13:0] x);
    return 10'((x + 14'sd7 + {13'd0, ~x[13]}) >>> 4);
  endfunction

  logic signed [13:0] r_times1;
  logic signed [13:0] r_times3;
  logic signed [13:0] i_times1;
  logic signed [13:0] i_times3;
  logic signed [9:0]  r_scaled [4];
  logic signed [9:0]  i_scaled [4];

  assign r_times1 = {{2{a_r[11]}}, a_r};
  assign r_times3 = r_times1 + {r_times1[12:0], 1'b0};
  assign i_times1 = {{2{a_i[11]}}, a_i};
  assign i_times3 = i_times1 + {i_times1[12:0], 1'b0};

  always_ff @(posedge clk) begin
    r_scaled[0] <= round16(-r_times3);
    r_scaled[1] <= round16(-r_times1);
    r_scaled[2] <= round16(r_times1);
    r_scaled[3] <= round16(r_times3);
    i_scaled[0] <= round16(-i_times3);
    i_scaled[1] <= round16(-i_times1);
    i_scaled[2] <= round16(i_times1);
    i_scaled[3] <= round16(i_times3);
  end

  // CONSTANTS
  // Expected value E[p][c] = 4 L(c) + rnd(A_r L(p) / 256); X_Q[q] = rnd(A_i L(q) / 256) and X_I = -X_Q.
  localparam logic signed [11:0] LEVEL4 [4] = '{-12'sd192, -12'sd64, 12'sd64, 12'sd192};

  logic signed [11:0] expected [16];
  logic signed [11:0] cross_i [4];
  logic signed [11:0] cross_q [4];
  logic [1:0]         loaded;         // load one and two cycles ago
  logic               expected_clk;

  always_ff @(posedge clk) begin
    loaded <= {loaded[0], load};
  end

  // The expected values follow a load two cycles later, when the scaled target has settled, so
  // they are clocked only then. Reset clocks them too, so that they match the target from then on
  // as they did on a free-running clock.
  mlse_clock_gate u_expected_gate (
    .clk         (clk),
    .enable      (loaded[1] || rst),
    .test_enable (test_mode),
    .gated_clk   (expected_clk)
  );

  always_ff @(posedge expected_clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 4; c++) begin
        expected[4*p+c] <= LEVEL4[c] + 12'(r_scaled[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      cross_q[p] <= 12'(i_scaled[p]);
      cross_i[p] <= 12'(i_scaled[3-p]);
    end
  end

  // WORDS
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      word_i[12*k +: 12] = expected[k];
      word_q[12*k +: 12] = expected[k];
    end
    for (int q = 0; q < 4; q++) begin
      word_i[12*(16+q) +: 12] = cross_i[q];
      word_q[12*(16+q) +: 12] = cross_q[q];
    end
    word_i[251:240] = a_r;
    word_q[251:240] = a_i;
  end

endmodule
