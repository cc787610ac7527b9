// Unit test of the four SRAM wrappers with the project's macro models; +conflict_at=N raises conflict at the 256x128 wrapper in cycle N.
module sram_model_tb;

  logic clk = 0;

  always #0.625 clk = ~clk;

  logic done_a;
  logic done_b;
  logic done_c;
  logic done_d;
  int   errors_a;
  int   errors_b;
  int   errors_c;
  int   errors_d;

  sram_unit_check #(.AW(8), .DW(128), .CONFLICT_TARGET(1)) u_256x128 (.clk(clk), .done(done_a), .errors(errors_a));
  sram_unit_check #(.AW(8), .DW(64)) u_256x64 (.clk(clk), .done(done_b), .errors(errors_b));
  sram_unit_check #(.AW(6), .DW(256)) u_64x256 (.clk(clk), .done(done_c), .errors(errors_c));
  sram_unit_check #(.AW(7), .DW(64)) u_128x64 (.clk(clk), .done(done_d), .errors(errors_d));

  initial begin
    // The checkers clear done at time 0; a random start value must not end the test first.
    @(negedge clk);
    fork
      wait (done_a && done_b && done_c && done_d);
      #200;
    join_any
    if (!(done_a && done_b && done_c && done_d)) begin
      $display("ERROR: watchdog, the checks did not finish");
      $fatal(1, "TEST FAIL");
    end
    if (errors_a + errors_b + errors_c + errors_d != 0) begin
      $display("%0d checks failed", errors_a + errors_b + errors_c + errors_d);
      $fatal(1, "TEST FAIL");
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
