module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 1.25;
  localparam real REG_PERIOD_NS = 5.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int PORT_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 3;    // from a reset's fall until its domain's outputs are known and low
  localparam int BOOT_LIMIT = 1000;    // core cycles from a reset's release to sym_ready
  localparam int REG_TIMEOUT = 200;
  localparam int FIRST_WORDS = 1000;   // enough for the first output words
  localparam int LATER_WORDS = 200;
  localparam int MAX_ERRORS = 10;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h003;

  // DUT
  // Every input is defined from the start, and the design starts unknown.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic sym_valid = 1'b0;
  logic [111:0] sym_data = '0;
  wire sym_ready;
  wire dec_valid;
  logic dec_ready = 1'b1;
  wire [31:0] dec_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  mlse_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .sym_valid (sym_valid),
    .sym_ready (sym_ready),
    .sym_data  (sym_data),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  // The register clock starts 0.4 of a core period late, so that no edge of it meets a core edge.
  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(0.4 * PERIOD_NS);
    forever begin
      reg_clk = ~reg_clk;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // CHECKS
  // Each domain's outputs are judged from SETTLE_CYCLES after its first reset falls, then to the end.
  string phase = "start";
  int errors = 0;
  bit core_judged = 1'b0;
  bit port_judged = 1'b0;
  bit core_held = 1'b0;
  bit port_held = 1'b0;
  longint core_checks = 0;
  longint port_checks = 0;
  longint words_in = 0;
  longint words_out = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s: %s", phase, message);
    if (errors >= MAX_ERRORS) $fatal(1, "%0d errors, run stopped", errors);
  endtask

  always @(negedge clk) begin
    if (core_judged) begin
      core_checks++;
      if ($isunknown(sym_ready)) fail("sym_ready is unknown");
      if ($isunknown(dec_valid)) fail("dec_valid is unknown");
      if ($isunknown(scan_out)) fail($sformatf("scan_out is unknown (%b)", scan_out));
      if (core_held && (sym_ready !== 1'b0 || dec_valid !== 1'b0)) fail("sym_ready or dec_valid high in a core reset");
    end
  end

  always @(negedge reg_clk) begin
    if (port_judged) begin
      port_checks++;
      if ($isunknown(reg_ack)) fail("reg_ack is unknown");
      if (port_held && reg_ack !== 1'b0) fail("reg_ack high in a register-port reset");
    end
  end

  // LINKS
  // Words carry a defined ramp, and every output word is taken at once.
  always @(posedge clk) begin
    if (sym_valid === 1'b1 && sym_ready === 1'b1) words_in <= words_in + 1;
    if (dec_valid === 1'b1 && dec_ready === 1'b1) words_out <= words_out + 1;
  end

  always @(negedge clk) begin
    sym_data <= {8{words_in[13:0]}};
  end

  // RESETS
  // Each reset lasts its minimum length, and the checks start SETTLE_CYCLES after its fall.
  task automatic core_reset(input bit skip);
    @(negedge clk);
    if (!skip) rst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk);
    core_judged = 1'b1;
    core_held = !skip;
    repeat (CORE_RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_held = 1'b0;
  endtask

  task automatic port_reset();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge reg_clk);
    port_judged = 1'b1;
    port_held = 1'b1;
    repeat (PORT_RESET_CYCLES - SETTLE_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    port_held = 1'b0;
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (sym_ready !== 1'b1) begin
      @(posedge clk);
      if (++waited > BOOT_LIMIT) begin
        fail($sformatf("sym_ready not high within %0d cycles of the reset's release", BOOT_LIMIT));
        return;
      end
    end
  endtask

  task automatic send(input int words);
    longint target = words_in + longint'(words);
    @(negedge clk);
    sym_valid = 1'b1;
    while (words_in < target && errors == 0) @(negedge clk);
    sym_valid = 1'b0;
  endtask

  // A register-port reset abandons the access, as a requester in reset would.
  task automatic reg_read(input logic [11:0] address);
    int waited = 0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    while (reg_ack !== 1'b1 && reg_rst_n) begin
      @(negedge reg_clk);
      if (++waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for %03h", address));
        break;
      end
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited <= 2 * REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  task automatic report_phase();
    $display("phase %s: %0d core and %0d register-port cycles judged, %0d words in, %0d out",
             phase, core_checks, port_checks, words_in, words_out);
  endtask

  // RUN
  initial begin
    bit skip_first;
    skip_first = $test$plusargs("skip_first_core_reset");

    phase = "start from unknown";
    repeat (4) @(posedge clk);
    fork
      core_reset(skip_first);
      port_reset();
    join
    wait_ready();
    reg_read(ADDR_ID);
    reg_read(ADDR_STATUS);
    send(FIRST_WORDS);
    repeat (100) @(posedge clk);
    if (words_out == 0) fail("no output word after the first words");
    report_phase();

    // A core reset with words waiting and a register access in flight.
    phase = "core reset alone";
    fork
      reg_read(ADDR_STATUS);
      begin
        @(negedge clk);
        sym_valid = 1'b1;
        repeat (20) @(posedge clk);
        core_reset(1'b0);
        sym_valid = 1'b0;
      end
    join
    wait_ready();
    send(LATER_WORDS);
    report_phase();

    // A register-port reset in the middle of an access to the core, with words flowing.
    phase = "register-port reset alone";
    fork
      send(LATER_WORDS);
      begin
        fork
          reg_read(ADDR_STATUS);
          begin
            repeat (2) @(posedge reg_clk);
            port_reset();
          end
        join
        reg_read(ADDR_ID);
      end
    join
    repeat (20) @(posedge clk);
    report_phase();

    if (errors == 0) begin
      $display("four-state run passed: control outputs known from %0d cycles after each reset fell", SETTLE_CYCLES);
    end else begin
      $error("four-state run failed with %0d errors", errors);
    end
    $finish;
  end

endmodule
