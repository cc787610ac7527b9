// Shadow copies of a pair's two target-table words, loaded in four beats.
module mlse_constants (
  input  logic         clk,
  input  logic         rst,
  input  logic         load,
  input  logic [63:0]  beat_i,
  input  logic [63:0]  beat_q,
  output logic [251:0] shadow_i,
  output logic [251:0] shadow_q
);

  logic [1:0] count;

  always_ff @(posedge clk) begin
    if (rst) count <= '0;
    else if (load) count <= count + 2'd1;
  end

  // Bits 255..252 of a word are always zero and are not stored.
  always_ff @(posedge clk) begin
    if (load) begin
      case (count)
        2'd0: begin
          shadow_i[63:0] <= beat_i;
          shadow_q[63:0] <= beat_q;
        end
        2'd1: begin
          shadow_i[127:64] <= beat_i;
          shadow_q[127:64] <= beat_q;
        end
        2'd2: begin
          shadow_i[191:128] <= beat_i;
          shadow_q[191:128] <= beat_q;
        end
        default: begin
          shadow_i[251:192] <= beat_i[59:0];
          shadow_q[251:192] <= beat_q[59:0];
        end
      endcase
    end
  end

endmodule
