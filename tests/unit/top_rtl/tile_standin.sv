// Tile stand-in for the top-level unit bench: marked decisions with the tile's latency.
module mlse_tile #(
  parameter int ENGINES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        step,
  input  logic [13:0] sym_a,
  input  logic        start_a,
  input  logic [13:0] sym_b,
  input  logic        start_b,
  input  logic [63:0] cst_i,
  input  logic [63:0] cst_q,
  input  logic        cst_load_a,
  input  logic        cst_load_b,
  input  logic        acc_take,
  output logic [3:0]  dec,
  output logic        acc_valid,
  output logic [31:0] acc_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);
  // A decision leaves 38 steps after its symbol reaches the input register,
  // taken from the pair whose window started 32 positions before it. It is the
  // hard decision XOR the low bits of the symbols 32 before and 32 after, so
  // that warm-up and trace-back symbols are checked too.
  localparam int LINE = 69;

  logic [13:0] in_a;
  logic [13:0] in_b;
  logic        in_start_a;
  logic        in_start_b;
  logic [13:0] line_a [LINE];
  logic [13:0] line_b [LINE];
  logic        line_start_a [LINE];
  logic        line_start_b [LINE];
  logic        use_b;
  logic        pick_b;

  function automatic logic [1:0] slice(input logic [6:0] r);
    if ($signed(r) < -32) return 2'b00;
    if ($signed(r) < 0) return 2'b01;
    if ($signed(r) < 32) return 2'b11;
    return 2'b10;
  endfunction

  function automatic logic [3:0] mark(input logic [13:0] earlier, input logic [13:0] now, input logic [13:0] later);
    logic [3:0] hard;
    hard = {slice(now[13:7]), slice(now[6:0])};
    return hard ^ {earlier[8:7] ^ later[8:7], earlier[1:0] ^ later[1:0]};
  endfunction

  assign pick_b = line_start_a[68] ? 1'b0 : (line_start_b[68] ? 1'b1 : use_b);

  always_ff @(posedge clk) begin
    if (step) begin
      in_a <= sym_a;
      in_b <= sym_b;
      in_start_a <= start_a;
      in_start_b <= start_b;
      line_a[0] <= in_a;
      line_b[0] <= in_b;
      line_start_a[0] <= in_start_a;
      line_start_b[0] <= in_start_b;
      for (int i = 1; i < LINE; i++) begin
        line_a[i] <= line_a[i-1];
        line_b[i] <= line_b[i-1];
        line_start_a[i] <= line_start_a[i-1];
        line_start_b[i] <= line_start_b[i-1];
      end
      use_b <= pick_b;
      dec <= pick_b ? mark(line_b[68], line_b[36], line_b[4]) : mark(line_a[68], line_a[36], line_a[4]);
    end
  end

  assign acc_valid = 1'b0;
  assign acc_data = '0;
  assign scan_out = '0;
endmodule
