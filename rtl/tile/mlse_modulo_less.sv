// Modulo-1024 order of two candidates from their metric and branch differences.
module mlse_modulo_less (
  input  logic [9:0] metric_first,
  input  logic [9:0] metric_second,
  input  logic [8:0] branch_diff,  // branch of first minus branch of second
  output logic       less          // first candidate is smaller modulo
);

  logic [9:0] inverted;
  logic [9:0] diff_extended;
  logic [9:0] save_sum;
  logic [8:0] save_carry;
  logic [8:1] generate_bit;
  logic [8:1] propagate_bit;
  logic [4:0] generate_pair;
  logic [4:1] propagate_pair;
  logic [2:0] generate_quad;
  logic [2:1] propagate_quad;
  logic       carry_top;

  // CARRY-SAVE STAGE
  assign inverted = ~metric_second;
  assign diff_extended = {branch_diff[8], branch_diff};
  assign save_sum = metric_first ^ inverted ^ diff_extended;
  assign save_carry = (metric_first[8:0] & inverted[8:0])
                    | (metric_first[8:0] & diff_extended[8:0])
                    | (inverted[8:0] & diff_extended[8:0]);

  // CARRY INTO BIT 9
  // The free carry-in of bit 0 takes the +1 of the two's complement, so bit 0 always propagates.
  assign generate_bit = save_sum[8:1] & save_carry[7:0];
  assign propagate_bit = save_sum[8:1] | save_carry[7:0];

  assign generate_pair[0] = generate_bit[1] | (propagate_bit[1] & save_sum[0]);
  for (genvar pair = 1; pair < 4; pair++) begin : g_pair
    assign generate_pair[pair] = generate_bit[2*pair+1] | (propagate_bit[2*pair+1] & generate_bit[2*pair]);
    assign propagate_pair[pair] = propagate_bit[2*pair+1] & propagate_bit[2*pair];
  end
  assign generate_pair[4] = generate_bit[8];
  assign propagate_pair[4] = propagate_bit[8];

  assign generate_quad[0] = generate_pair[1] | (propagate_pair[1] & generate_pair[0]);
  assign generate_quad[1] = generate_pair[3] | (propagate_pair[3] & generate_pair[2]);
  assign propagate_quad[1] = propagate_pair[3] & propagate_pair[2];
  assign generate_quad[2] = generate_pair[4] | (propagate_pair[4] & generate_quad[1]);
  assign propagate_quad[2] = propagate_pair[4] & propagate_quad[1];

  assign carry_top = generate_quad[2] | (propagate_quad[2] & generate_quad[0]);

  assign less = save_sum[9] ^ save_carry[8] ^ carry_top;

endmodule
