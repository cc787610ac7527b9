// Scan shift test of the stitched tile netlist.
module scan_tile_tb;

  logic clk = 1'b0;
  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #5 clk = !clk;

  mlse_tile dut (
    .clk        (clk),
    .rst        (1'b0),
    .step       (1'b0),
    .sym_a      (14'd0),
    .start_a    (1'b0),
    .sym_b      (14'd0),
    .start_b    (1'b0),
    .cst_i      (64'd0),
    .cst_q      (64'd0),
    .cst_load_a (1'b0),
    .cst_load_b (1'b0),
    .acc_take   (1'b0),
    .dec        (),
    .acc_valid  (),
    .acc_data   (),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_check #(.CHAINS(4)) check (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
