// Unit bench of the south band: register port, table initialization, schedule, solver and constants bus.
`timescale 1ns/1ps
module mlse_south_tb;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst = 1'b1;
  logic         step = 1'b0;
  logic         test_mode = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         init_done;
  logic [63:0]  cst_i;
  logic [63:0]  cst_q;
  logic [7:0]   cst_load_a;
  logic [7:0]   cst_load_b;
  logic [7:0]   acc_take;
  logic [7:0]   acc_valid = '0;
  logic [255:0] acc_data = '0;

  always #0.625 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  mlse_south dut (.*);

  localparam int STEPS = 2700;
  localparam int A_R = -700;
  localparam int A_I = 333;

  int errors = 0;

  // REFERENCE
  function automatic int level(input int index);
    return 32 * index - 48;
  endfunction

  function automatic int rnd(input real x);
    return x < 0.0 ? -int'($floor(-x + 0.5)) : int'($floor(x + 0.5));
  endfunction

  function automatic logic [255:0] table_word(input int a_r, input int a_i, input bit dim_q);
    logic [255:0] word = '0;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 4; c++) begin
        word[12*(4*p+c) +: 12] = 12'(4 * level(c) + rnd(real'(a_r * level(p)) / 256.0));
      end
    end
    for (int q = 0; q < 4; q++) begin
      word[12*(16+q) +: 12] = 12'(rnd(real'((dim_q ? a_i : -a_i) * level(q)) / 256.0));
    end
    word[251:240] = 12'(dim_q ? a_i : a_r);
    return word;
  endfunction

  function automatic int target_of(input longint n, input longint r0);
    int value;
    if (r0 == 0) begin
      return 0;
    end
    value = rnd(real'(n) * 1024.0 / real'(r0));
    return value > 2047 ? 2047 : (value < -2048 ? -2048 : value);
  endfunction

  // REGISTER PORT
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    do @(posedge reg_clk); while (!reg_ack);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    access(1'b0, addr, '0, rdata);
    if (rdata !== value) begin
      $display("read 0x%03h: got %h, expected %h", addr, rdata, value);
      errors++;
    end
  endtask

  // TILES
  // Each tile registers acc_take at the next step and drives the four beats at the steps after.
  int          step_count = 0;
  logic [7:0]  take_q = '0;
  int          beat_left = 0;
  int          beat_lane = 0;
  logic [31:0] beats [4];
  int          takes [8] = '{default: 0};
  longint      sum_r0 [4] = '{default: 0};
  longint      sum_r1r [4] = '{default: 0};
  longint      sum_r1i [4] = '{default: 0};

  always @(posedge clk) begin
    if (step) begin
      step_count <= step_count + 1;
      take_q <= acc_take;
      if (|take_q) begin
        int lane;
        int period;
        lane = $clog2(take_q);
        period = takes[lane] / 8;
        takes[lane]++;
        beats[0] = 32'($urandom_range(4000, 100));
        beats[1] = 32'($urandom_range(4000, 100));
        beats[2] = 32'(int'($urandom_range(3000, 0)) - 2000);
        beats[3] = 32'(int'($urandom_range(3000, 0)) - 1500);
        if (period < 4) begin
          sum_r0[period] += longint'(beats[0]) + longint'(beats[1]);
          sum_r1r[period] += longint'($signed(beats[2]));
          sum_r1i[period] += longint'($signed(beats[3]));
        end
        beat_lane = lane;
        beat_left = 3;
        acc_valid <= 8'(1) << lane;
        acc_data <= '0;
        acc_data[32*lane +: 32] <= beats[0];
      end else if (beat_left != 0) begin
        acc_data[32*beat_lane +: 32] <= beats[4 - beat_left];
        beat_left--;
      end else begin
        acc_valid <= '0;
        acc_data <= '0;
      end
    end
  end

  // SCHEDULE CHECKS
  // Registers loaded at step n are checked after that step's edge.
  int target_r [8];
  int target_i [8];
  int loads_seen = 0;
  int takes_seen = 0;

  always @(posedge clk) begin
    if (step && !rst) begin
      int n;
      n = step_count;
      #0.1;
      for (int g = 0; g < 8; g++) begin
        bit take;
        bit load_a;
        bit load_b;
        int beat;
        int k;
        take = n >= 484 + 72 * g && (n - 484 - 72 * g) % 64 == 0;
        if (acc_take[g] !== take) begin
          $display("step %0d: acc_take[%0d] = %b", n, g, acc_take[g]);
          errors++;
        end
        takes_seen += int'(take);
        load_a = 1'b0;
        load_b = 1'b0;
        beat = (n - 320 - 72 * g) % 64 - 2;
        k = (n - 320 - 72 * g) / 64;
        if (n >= 322 + 72 * g && beat >= 0 && beat < 4) begin
          logic [255:0] word_i;
          logic [255:0] word_q;
          int gen;
          gen = k / 8;
          load_a = k % 2 == 0;
          load_b = k % 2 == 1;
          word_i = table_word(gen < 3 ? A_R : target_r[gen - 3], gen < 3 ? A_I : target_i[gen - 3], 1'b0);
          word_q = table_word(gen < 3 ? A_R : target_r[gen - 3], gen < 3 ? A_I : target_i[gen - 3], 1'b1);
          if (cst_i !== word_i[64*beat +: 64] || cst_q !== word_q[64*beat +: 64]) begin
            $display("step %0d: lane %0d beat %0d of generation %0d differs", n, g, beat, gen);
            errors++;
          end
          loads_seen++;
        end
        if (cst_load_a[g] !== load_a || cst_load_b[g] !== load_b) begin
          $display("step %0d: cst_load of lane %0d = %b%b", n, g, cst_load_b[g], cst_load_a[g]);
          errors++;
        end
      end
    end
  end

  // STIMULUS
  initial begin
    logic [31:0] rdata;
    repeat (6) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    expect_read(12'h000, 32'h4D4C5345);
    access(1'b1, 12'h001, {4'hF, 12'(A_I), 4'hF, 12'(A_R)}, rdata);
    expect_read(12'h001, {4'h0, 12'(A_I), 4'h0, 12'(A_R)});
    @(posedge clk);
    rst <= 1'b0;
    wait (init_done);
    expect_read(12'h003, 32'h0000_0001);
    expect_read(12'h002, 32'h0);
    for (int k = 0; k < 8; k++) begin
      logic [255:0] word;
      word = table_word(A_R, A_I, 1'b0);
      expect_read(12'h400 + 12'(8 * 37 + k), word[32*k +: 32]);
      word = table_word(A_R, A_I, 1'b1);
      expect_read(12'h600 + 12'(8 * 5 + k), word[32*k +: 32]);
    end
    expect_read(12'h0FF, 32'h0);
    expect_read(12'hA00, 32'h0);
    access(1'b1, 12'h002, 32'hFFFF_FFFF, rdata);

    // traffic with random stalls, port reads of the records alongside
    fork
      begin
        while (step_count < STEPS) begin
          @(posedge clk);
          step <= ($urandom_range(99) < 70);
        end
        @(posedge clk);
        step <= 1'b0;
      end
      begin
        wait (step_count >= 1500);
        target_r[0] = target_of(-sum_r1r[0], sum_r0[0]);
        target_i[0] = target_of(-sum_r1i[0], sum_r0[0]);
        expect_read(12'h004, 32'(sum_r0[0]));
        expect_read(12'h005, 32'(sum_r1r[0]));
        expect_read(12'h006, 32'(sum_r1i[0]));
        expect_read(12'h002, {4'h0, 12'(target_i[0]), 4'h0, 12'(target_r[0])});
        expect_read(12'h003, 32'h0001_0001);
        $display("period 0: R0 %0d R1R %0d R1I %0d target %0d %0d", sum_r0[0], sum_r1r[0], sum_r1i[0],
                 target_r[0], target_i[0]);
        wait (step_count >= 2030);
        target_r[1] = target_of(-sum_r1r[1], sum_r0[1]);
        target_i[1] = target_of(-sum_r1i[1], sum_r0[1]);
        expect_read(12'h002, {4'h0, 12'(target_i[1]), 4'h0, 12'(target_r[1])});
      end
    join
    // a table word of generation 3 through the port, with no traffic
    for (int k = 0; k < 8; k++) begin
      logic [255:0] word;
      word = table_word(target_r[0], target_i[0], 1'b1);
      expect_read(12'h600 + 12'(8 * (16 + 2 * 3 + 1) + k), word[32*k +: 32]);
    end
    $display("loads checked %0d, takes checked %0d", loads_seen, takes_seen);
    if (errors == 0 && loads_seen > 1000) begin
      $display("PASS");
    end else begin
      $error("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
