// Unit bench of the top-level datapath with tile stand-ins.
module top_datapath_tb;
  logic         clk;
  logic         rst_n;
  logic         sym_valid;
  logic         sym_ready;
  logic [111:0] sym_data;
  logic         dec_valid;
  logic         dec_ready;
  logic [31:0]  dec_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  int           valid_pct;
  int           ready_pct;
  logic [111:0] stream [$];
  int           out_index;
  logic [31:0]  want;
  int           sent;
  int           received;
  int           errors;
  int           steps;
  int           cycles;

  mlse_top u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (clk),
    .reg_rst_n (rst_n),
    .sym_valid (sym_valid),
    .sym_ready (sym_ready),
    .sym_data  (sym_data),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (12'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  function automatic logic [1:0] slice(input logic [6:0] r);
    if ($signed(r) < -32) return 2'b00;
    if ($signed(r) < 0) return 2'b01;
    if ($signed(r) < 32) return 2'b11;
    return 2'b10;
  endfunction

  // Symbol j of the stream since the last reset, zero before the first word.
  function automatic logic [13:0] symbol(input int j);
    if (j < 0 || j / 8 >= stream.size()) begin
      return '0;
    end
    return stream[j / 8][14 * (j % 8) +: 14];
  endfunction

  function automatic logic [31:0] decide(input int word);
    logic [31:0] result;
    logic [13:0] earlier;
    logic [13:0] now;
    logic [13:0] later;
    for (int k = 0; k < 8; k++) begin
      earlier = symbol(8 * word + k - 32);
      now = symbol(8 * word + k);
      later = symbol(8 * word + k + 32);
      result[4*k +: 2] = slice(now[6:0]) ^ earlier[1:0] ^ later[1:0];
      result[4*k+2 +: 2] = slice(now[13:7]) ^ earlier[8:7] ^ later[8:7];
    end
    return result;
  endfunction

  function automatic logic [111:0] random_word();
    logic [111:0] word;
    for (int k = 0; k < 4; k++) begin
      word[28*k +: 28] = 28'($urandom);
    end
    return word;
  endfunction

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // LINKS
  always_ff @(posedge clk) begin
    if (u_dut.rst_core) begin
      stream.delete();
      out_index = 0;
    end
    if (sym_valid && sym_ready) begin
      stream.push_back(sym_data);
      sent <= sent + 1;
    end
    if (!sym_valid || sym_ready) begin
      sym_valid <= ($urandom % 100) < valid_pct;
      sym_data <= random_word();
    end
    dec_ready <= ($urandom % 100) < ready_pct;
    if (dec_valid && dec_ready) begin
      received <= received + 1;
      want = decide(out_index);
      if (out_index + 5 >= stream.size() || $isunknown(dec_data) || dec_data != want) begin
        errors <= errors + 1;
        if (errors < 10) begin
          $display("mismatch at output word %0d: got %h, expected %h", out_index, dec_data, want);
        end
      end
      out_index = out_index + 1;
    end
    steps <= steps + int'(u_dut.step_core);
    cycles <= cycles + 1;
  end

  // SEQUENCE
  task automatic run_reset(input int length);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    rst_n = 1'b1;
  endtask

  task automatic measure(input int length, input string label, input bit want_full);
    int steps_before;
    int received_before;
    steps_before = steps;
    received_before = received;
    repeat (length) @(posedge clk);
    $display("%s: %0d steps and %0d output words in %0d cycles", label, steps - steps_before, received - received_before, length);
    if (want_full && (steps - steps_before < length - 2 || received - received_before < length - 2)) begin
      $display("FAIL %s: below one step and one output word a cycle", label);
      errors = errors + 1;
    end
  endtask

  initial begin
    sym_valid = 1'b0;
    sym_data = '0;
    dec_ready = 1'b0;
    sent = 0;
    out_index = 0;
    received = 0;
    errors = 0;
    steps = 0;
    cycles = 0;
    valid_pct = 100;
    ready_pct = 100;
    run_reset(8);
    wait (sym_ready);
    repeat (1200) @(posedge clk);
    measure(4000, "sustained", 1'b1);
    valid_pct = 70;
    ready_pct = 60;
    measure(6000, "random stalls", 1'b0);
    valid_pct = 100;
    ready_pct = 15;
    measure(2000, "slow output", 1'b0);
    valid_pct = 100;
    ready_pct = 100;
    measure(1000, "recovery", 1'b0);
    run_reset(8);
    wait (sym_ready);
    valid_pct = 90;
    ready_pct = 90;
    repeat (1200) @(posedge clk);
    measure(3000, "after reset", 1'b0);
    $display("sent %0d, received %0d, errors %0d", sent, received, errors);
    if (received < 10000) begin
      $display("FAIL: too few output words");
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end
endmodule
