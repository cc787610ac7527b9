// Shadow copies of a pair's two target-table words, loaded in four beats.
module mlse_constants (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         load,
  input  logic [63:0]  beat_i,
  input  logic [63:0]  beat_q,
  output logic [251:0] shadow_i,
  output logic [251:0] shadow_q
);

  logic [1:0] count;
  logic       shadow_i_clk;
  logic       shadow_q_clk;

  always_ff @(posedge clk) begin
    if (rst) count <= '0;
    else if (load) count <= count + 2'd1;
  end

  // SHADOW WORDS
  // Each word is clocked only in the cycles of a load's beats.
  mlse_clock_gate u_shadow_i_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (shadow_i_clk)
  );

  mlse_clock_gate u_shadow_q_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (shadow_q_clk)
  );

  // Bits 255..252 of a word are always zero and are not stored.
  always_ff @(posedge shadow_i_clk) begin
    case (count)
      2'd0: shadow_i[63:0] <= beat_i;
      2'd1: shadow_i[127:64] <= beat_i;
      2'd2: shadow_i[191:128] <= beat_i;
      default: shadow_i[251:192] <= beat_i[59:0];
    endcase
  end

  always_ff @(posedge shadow_q_clk) begin
    case (count)
      2'd0: shadow_q[63:0] <= beat_q;
      2'd1: shadow_q[127:64] <= beat_q;
      2'd2: shadow_q[191:128] <= beat_q;
      default: shadow_q[251:192] <= beat_q[59:0];
    endcase
  end

endmodule
