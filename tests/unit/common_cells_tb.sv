// Unit test of the clock gate wrapper, the two-flop synchronizer and the reset synchronizer.
module common_cells_tb;

  logic clk = 0;

  always #0.625 clk = ~clk;

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  // Clock gate.
  logic enable = 0;
  logic test_enable = 0;
  logic gated_clk;
  int   gated_edges = 0;

  mlse_clock_gate u_gate (.clk(clk), .enable(enable), .test_enable(test_enable), .gated_clk(gated_clk));

  always @(posedge gated_clk) gated_edges++;

  // Synchronizer, three bits wide.
  logic [2:0] sync_d = '0;
  logic [2:0] sync_q;

  mlse_sync #(.WIDTH(3)) u_sync (.clk(clk), .d(sync_d), .q(sync_q));

  // Reset synchronizer.
  logic rst_n_in = 1;
  logic test_mode = 0;
  logic rst;

  mlse_reset_sync u_reset_sync (.clk(clk), .rst_n_in(rst_n_in), .test_mode(test_mode), .rst(rst));

  task automatic count_gated(input int cycles, input int want, input string what);
    int edges_at_start;
    edges_at_start = gated_edges;
    repeat (cycles) @(negedge clk);
    check(gated_edges - edges_at_start == want, $sformatf("%s: %0d gated edges, expected %0d", what, gated_edges - edges_at_start, want));
  endtask

  initial begin
    @(negedge clk);
    // Clock gate: closed, open, closed, open by the test enable alone.
    count_gated(4, 0, "gate closed");
    enable = 1;
    count_gated(4, 4, "gate open");
    enable = 0;
    count_gated(4, 0, "gate closed again");
    test_enable = 1;
    count_gated(4, 4, "gate open by test enable");
    test_enable = 0;
    // An enable that rises while the clock is high does not cut the high phase short or start a pulse.
    @(posedge clk);
    #0.2;
    enable = 1;
    #0.1;
    check(gated_clk === 1'b0, "gated clock rose in the middle of a high phase");
    @(negedge clk);
    enable = 0;
    @(negedge clk);
    // Synchronizer: a new value shows after the second rising edge, not the first.
    sync_d = 3'b101;
    @(negedge clk);
    check(sync_q !== 3'b101, "synchronizer passed its input after one edge");
    @(negedge clk);
    check(sync_q === 3'b101, "synchronizer output after two edges");
    sync_d = 3'b010;
    repeat (2) @(negedge clk);
    check(sync_q === 3'b010, "synchronizer second value");
    // Reset synchronizer: assertion and release each take two rising edges.
    repeat (3) @(negedge clk);
    check(rst === 1'b0, "reset released at the start");
    rst_n_in = 0;
    #0.1;
    check(rst === 1'b0, "reset asserted edges_at_start any edge");
    @(negedge clk);
    check(rst === 1'b0, "reset asserted after one edge");
    @(negedge clk);
    check(rst === 1'b1, "reset not asserted after two edges");
    rst_n_in = 1;
    @(negedge clk);
    check(rst === 1'b1, "reset released after one edge");
    @(negedge clk);
    check(rst === 1'b0, "reset not released after two edges");
    // Test mode: the reset input acts at once, without an edge.
    test_mode = 1;
    #0.05;
    rst_n_in = 0;
    #0.05;
    check(rst === 1'b1, "test mode does not pass the reset through");
    rst_n_in = 1;
    #0.05;
    check(rst === 1'b0, "test mode does not pass the release through");
    test_mode = 0;
    if (errors != 0) begin
      $display("%0d checks failed", errors);
      $fatal(1, "TEST FAIL");
    end
    $display("TEST PASS");
    $finish;
  end

  initial begin
    #500;
    $fatal(1, "TEST FAIL: watchdog");
  end

endmodule
