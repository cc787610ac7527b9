// Constants bus register, acc_take pulses and per-lane load strobes, all loaded at steps.
module mlse_cst_bus (
  input  logic         step_clk,
  input  logic         rst,
  input  logic         beat_due,
  input  logic [1:0]   beat_sel,
  input  logic [7:0]   load_a_next,
  input  logic [7:0]   load_b_next,
  input  logic [7:0]   take_next,
  input  logic [251:0] word_i,
  input  logic [251:0] word_q,
  output logic [63:0]  cst_i,
  output logic [63:0]  cst_q,
  output logic [7:0]   cst_load_a,
  output logic [7:0]   cst_load_b,
  output logic [7:0]   acc_take
);

  // STROBES
  always_ff @(posedge step_clk) begin
    if (rst) begin
      cst_load_a <= '0;
      cst_load_b <= '0;
      acc_take <= '0;
    end else begin
      cst_load_a <= load_a_next;
      cst_load_b <= load_b_next;
      acc_take <= take_next;
    end
  end

  // BEATS
  // Bits 255..252 of a table word are always zero and are not stored.
  logic [255:0] full_i;
  logic [255:0] full_q;

  assign full_i = {4'b0000, word_i};
  assign full_q = {4'b0000, word_q};

  always_ff @(posedge step_clk) begin
    if (beat_due) begin
      cst_i <= full_i[64*beat_sel +: 64];
      cst_q <= full_q[64*beat_sel +: 64];
    end
  end

endmodule
