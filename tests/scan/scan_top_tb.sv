// Scan shift test of the stitched top netlist with the stitched tiles inside.
module scan_top_tb;

  // Both clocks come from the tester in phase during shift.
  logic clk = 1'b0;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  always #5 clk = !clk;

  mlse_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .reg_clk   (clk),
    .reg_rst_n (1'b1),
    .sym_valid (1'b0),
    .sym_ready (),
    .sym_data  (112'd0),
    .dec_valid (),
    .dec_ready (1'b0),
    .dec_data  (),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (12'd0),
    .reg_wdata (32'd0),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_check #(.CHAINS(16)) check (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
