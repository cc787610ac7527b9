// Carry-lookahead adder with a prefix tree of generate and propagate terms.
module mlse_adder #(
  parameter int WIDTH = 10
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] generate_term [LEVELS+1];
  logic [WIDTH-1:0] propagate_term [LEVELS+1];

  assign half_sum = first ^ second;
  assign generate_term[0] = first & second;
  assign propagate_term[0] = first | second;

  // SKLANSKY PREFIX
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (((bit_index >> level) & 1) == 1) begin : g_merge
        localparam int LOWER = ((bit_index >> level) << level) - 1;
        assign generate_term[level+1][bit_index] = generate_term[level][bit_index]
                                                 | (propagate_term[level][bit_index] & generate_term[level][LOWER]);
        assign propagate_term[level+1][bit_index] = propagate_term[level][bit_index] & propagate_term[level][LOWER];
      end else begin : g_pass
        assign generate_term[level+1][bit_index] = generate_term[level][bit_index];
        assign propagate_term[level+1][bit_index] = propagate_term[level][bit_index];
      end
    end
  end

  assign sum[0] = half_sum[0];
  assign sum[WIDTH-1:1] = half_sum[WIDTH-1:1] ^ generate_term[LEVELS][WIDTH-2:0];

endmodule
