module mlse_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_A_INIT = 12'h001;
  localparam logic [11:0] ADDR_TARGET = 12'h002;
  localparam logic [11:0] ADDR_STATUS = 12'h003;
  localparam logic [11:0] ADDR_R0 = 12'h004;
  localparam logic [11:0] ADDR_R1R = 12'h005;
  localparam logic [11:0] ADDR_R1I = 12'h006;
  localparam logic [11:0] ADDR_TABLE_I = 12'h400;
  localparam logic [11:0] ADDR_TABLE_Q = 12'h600;
  localparam logic [11:0] ADDR_RECORDS_0 = 12'h800;
  localparam logic [11:0] ADDR_RECORDS_1 = 12'h900;
  localparam logic [31:0] ID_VALUE = 32'h4D4C5345;

  // SCHEDULE AND LIMITS
  localparam int OUTPUT_OFFSET = 914;
  localparam int SCHEDULE_OFFSET = 384;
  localparam int RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam int INIT_CYCLES = 64;
  localparam int REG_TIMEOUT = 200;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_TARGETS = 32;
  localparam int MAX_ERRORS = 10;

  // Link modes
  localparam int LINK_OFF = 0;
  localparam int LINK_ALWAYS = 1;
  localparam int LINK_RANDOM = 2;
  localparam int LINK_SPARSE = 3;

  // DUT
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic sym_valid = 1'b0;
  logic [111:0] sym_data = '0;
  wire sym_ready;
  wire dec_valid;
  logic dec_ready = 1'b0;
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

  // RUN STATE
  string test_name = "workload";
  int unsigned seed = 0;
  real period_ns = 1.25;
  real reg_period_ns = 5.0;
  longint cycle = 0;
  longint cycle_limit = 100000;
  string activity = "start";
  int errors = 0;
  bit monitors_on = 1'b0;
  logic [31:0] random_state [4];

  // CLOCKS
  // The register clock starts 0.4 of a core period late, so that its edges never meet a core edge.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    reg_period_ns = 4.0 * period_ns;
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(0.4 * period_ns);
        forever begin
          reg_clk = ~reg_clk;
          #(reg_period_ns / 2.0);
        end
      end
    join
  end

  // VERDICT
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s cycle %0d (%0.3f ns): %s", test_name, cycle, $realtime, message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: cycle limit %0d reached during %s", cycle_limit, activity));
      finish_run();
    end
  end

  // RANDOM NUMBERS
  // A bench-owned generator keeps every run repeatable from +seed alone.
  function automatic logic [31:0] random_next(input int stream);
    logic [31:0] value;
    value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    return low + int'(random_next(stream) % (high - low + 1));
  endfunction

  function automatic real random_fraction(input int stream);
    return 0.15 + 0.7 * real'(random_next(stream) % 1000) / 1000.0;
  endfunction

  // CASE VECTORS
  string case_name = "";
  int case_inputs = 0;
  int case_outputs = 0;
  logic [31:0] case_a_init = '0;
  int case_targets = 0;
  logic [115:0] in_words [MAX_WORDS];
  logic [32:0] out_words [MAX_WORDS];
  logic [32:0] target_words [MAX_TARGETS];
  int outputs_after [MAX_WORDS + 1];

  function automatic string clean_hex(input string text);
    string result = "";
    int start = 0;
    if (text.len() > 2 && text.getc(0) == "0" && (text.getc(1) == "x" || text.getc(1) == "X")) start = 2;
    for (int index = start; index < text.len(); index++) begin
      if (text.getc(index) != "_") result = {result, text.substr(index, index)};
    end
    return result;
  endfunction

  function automatic int split_words(input string line, ref string words [8]);
    int count = 0;
    string word = "";
    for (int index = 0; index <= line.len(); index++) begin
      byte character;
      character = (index < line.len()) ? line.getc(index) : 8'd32;
      if (character == " " || character == "\t" || character == "," || character == "\n" || character == "\r") begin
        if (word.len() > 0 && count < 8) begin
          words[count] = word;
          count++;
        end
        word = "";
      end else begin
        word = {word, line.substr(index, index)};
      end
    end
    return count;
  endfunction

  // Output words that the reads of steps 0 to n - 1 deliver, for every n.
  task automatic count_outputs_after_inputs();
    for (int words = 0; words <= MAX_WORDS; words++) outputs_after[words] = 0;
    for (int superblock = 0; 64 * superblock + OUTPUT_OFFSET < MAX_WORDS; superblock++) begin
      for (int word = 0; word < 32; word++) begin
        int read_step;
        read_step = 64 * superblock + OUTPUT_OFFSET + (superblock % 2) + 2 * word;
        if (read_step < MAX_WORDS) outputs_after[read_step + 1] += 2;
      end
    end
    for (int words = 1; words <= MAX_WORDS; words++) outputs_after[words] += outputs_after[words - 1];
  endtask

  task automatic load_case(input string name);
    int file;
    int found = 0;
    int loaded;
    string line;
    string hex_text;
    string words [8];
    case_name = name;
    file = $fopen("tests/cases/cases.txt", "r");
    if (file == 0) begin
      fail("tests/cases/cases.txt cannot be opened");
      finish_run();
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      if (split_words(line, words) >= 4 && words[0] == name) begin
        case_inputs = words[1].atoi();
        case_outputs = words[2].atoi();
        hex_text = clean_hex(words[3]);
        case_a_init = hex_text.atohex();
        found = 1;
      end
    end
    $fclose(file);
    if (found == 0) begin
      fail($sformatf("case %s is not in tests/cases/cases.txt", name));
      finish_run();
    end

    // An entry that no line fills keeps its top bit set.
    for (int index = 0; index < MAX_WORDS; index++) begin
      in_words[index] = {1'b1, 115'd0};
      out_words[index] = {1'b1, 32'd0};
    end
    for (int index = 0; index < MAX_TARGETS; index++) target_words[index] = {1'b1, 32'd0};
    $readmemh($sformatf("tests/cases/%s.in.hex", name), in_words);
    $readmemh($sformatf("tests/cases/%s.out.hex", name), out_words);
    $readmemh($sformatf("tests/cases/%s.reg.hex", name), target_words);
    loaded = 0;
    while (loaded < MAX_WORDS && !in_words[loaded][115]) loaded++;
    if (loaded != case_inputs) fail($sformatf("%s.in.hex holds %0d words, cases.txt says %0d", name, loaded, case_inputs));
    loaded = 0;
    while (loaded < MAX_WORDS && !out_words[loaded][32]) loaded++;
    if (loaded != case_outputs) fail($sformatf("%s.out.hex holds %0d words, cases.txt says %0d", name, loaded, case_outputs));
    case_targets = 0;
    while (case_targets < MAX_TARGETS && !target_words[case_targets][32]) case_targets++;
    if (case_inputs < 1 || case_inputs > MAX_WORDS) begin
      fail($sformatf("case %s has %0d input words", name, case_inputs));
      finish_run();
    end
    count_outputs_after_inputs();
    if (outputs_after[case_inputs] != case_outputs) begin
      fail($sformatf("case %s: the output schedule gives %0d words after %0d inputs, cases.txt %0d",
                     name, outputs_after[case_inputs], case_inputs, case_outputs));
    end
    if (targets_after(case_inputs) != case_targets) begin
      fail($sformatf("case %s: %0d periods are solved after %0d inputs, %s.reg.hex holds %0d", name, targets_after(case_inputs),
                     case_inputs, name, case_targets));
    end
    compute_statistics();
    $display("case %s: %0d inputs, %0d outputs, %0d targets, a_init %08h", name, case_inputs, case_outputs, case_targets, case_a_init);
  endtask

  // SPECIFICATION ARITHMETIC
  function automatic int level(input int index);
    return 32 * index - 48;
  endfunction

  function automatic int slicer_index(input int sample);
    if (sample < -32) return 0;
    if (sample < 0) return 1;
    if (sample < 32) return 2;
    return 3;
  endfunction

  // Rounds numerator / 256 to the nearest integer, ties away from zero.
  function automatic int round_256(input int numerator);
    if (numerator >= 0) return (numerator + 128) / 256;
    return -((-numerator + 128) / 256);
  endfunction

  function automatic int code_12(input logic [11:0] code);
    return int'(signed'(code));
  endfunction

  function automatic logic [255:0] table_word(input logic [31:0] target, input bit q_table);
    logic [255:0] word;
    int a_r;
    int a_i;
    int value;
    word = '0;
    a_r = code_12(target[11:0]);
    a_i = code_12(target[27:16]);
    for (int previous = 0; previous < 4; previous++) begin
      for (int current = 0; current < 4; current++) begin
        value = 4 * level(current) + round_256(a_r * level(previous));
        word[12 * (4 * previous + current) +: 12] = 12'(value);
      end
    end
    for (int other = 0; other < 4; other++) begin
      value = q_table ? round_256(a_i * level(other)) : round_256(-a_i * level(other));
      word[12 * (16 + other) +: 12] = 12'(value);
    end
    word[251:240] = q_table ? target[27:16] : target[11:0];
    return word;
  endfunction

  function automatic logic [31:0] table_part(input logic [31:0] target, input bit q_table, input int part);
    logic [255:0] word;
    word = table_word(target, q_table);
    return word[32 * part +: 32];
  endfunction

  function automatic int symbol_part(input int symbol, input bit q_part);
    logic [111:0] word;
    logic [6:0] sample;
    if (symbol < 0) return 0;
    word = in_words[symbol / 8][111:0];
    sample = q_part ? word[14 * (symbol % 8) + 7 +: 7] : word[14 * (symbol % 8) +: 7];
    return int'(signed'(sample));
  endfunction

  function automatic int slicer_error(input int symbol, input bit q_part);
    int sample;
    sample = symbol_part(symbol, q_part);
    return sample - level(slicer_index(sample));
  endfunction

  // Records and targets follow from the input symbols alone.
  int record_s0i [MAX_WORDS / 8];
  int record_s0q [MAX_WORDS / 8];
  int record_s1r [MAX_WORDS / 8];
  int record_s1i [MAX_WORDS / 8];
  int record_count = 0;
  int period_r0 [MAX_TARGETS];
  int period_r1r [MAX_TARGETS];
  int period_r1i [MAX_TARGETS];
  logic [31:0] period_target [MAX_TARGETS];
  int period_count = 0;

  function automatic int round_quotient(input longint numerator, input longint r0);
    longint quotient;
    longint magnitude;
    if (r0 == 0) return 0;
    quotient = (2048 * (numerator < 0 ? -numerator : numerator)) / r0;
    if (quotient > 8192) quotient = 8192;
    magnitude = (quotient + 1) / 2;
    if (numerator < 0) return (magnitude > 2048) ? -2048 : -int'(magnitude);
    return (magnitude > 2047) ? 2047 : int'(magnitude);
  endfunction

  task automatic compute_statistics();
    record_count = case_inputs / 8;
    for (int block = 0; block < record_count; block++) begin
      record_s0i[block] = 0;
      record_s0q[block] = 0;
      record_s1r[block] = 0;
      record_s1i[block] = 0;
      for (int symbol = 64 * block; symbol < 64 * block + 64; symbol++) begin
        int error_i;
        int error_q;
        int last_i;
        int last_q;
        error_i = slicer_error(symbol, 1'b0);
        error_q = slicer_error(symbol, 1'b1);
        last_i = slicer_error(symbol - 1, 1'b0);
        last_q = slicer_error(symbol - 1, 1'b1);
        record_s0i[block] += error_i * error_i;
        record_s0q[block] += error_q * error_q;
        record_s1r[block] += error_i * last_i + error_q * last_q;
        record_s1i[block] += error_q * last_i - error_i * last_q;
      end
    end
    period_count = record_count / 64;
    if (period_count > MAX_TARGETS) period_count = MAX_TARGETS;
    for (int period = 0; period < period_count; period++) begin
      period_r0[period] = 0;
      period_r1r[period] = 0;
      period_r1i[period] = 0;
      for (int block = 64 * period; block < 64 * period + 64; block++) begin
        period_r0[period] += record_s0i[block] + record_s0q[block];
        period_r1r[period] += record_s1r[block];
        period_r1i[period] += record_s1i[block];
      end
      period_target[period] = '0;
      period_target[period][11:0] = 12'(round_quotient(-longint'(period_r1r[period]), longint'(period_r0[period])));
      period_target[period][27:16] = 12'(round_quotient(-longint'(period_r1i[period]), longint'(period_r0[period])));
    end
    for (int period = 0; period < case_targets; period++) begin
      if (period >= period_count || period_target[period] != target_words[period][31:0]) begin
        fail($sformatf("case %s: target %0d of the reference is %08h, the specification's solver gives %08h",
                       case_name, period, target_words[period][31:0], period_target[period]));
      end
    end
  endtask

  // Periods whose last record is written by the last step that n input words allow.
  function automatic int targets_after(input int words);
    int count = 0;
    while (512 * count + 1443 <= words - 1) count++;
    return count;
  endfunction

  // Step at which the record of a sub-block is written to the statistics store.
  function automatic int record_write_step(input int block);
    int superblock;
    int lane;
    int window_start;
    superblock = block / 8;
    lane = superblock % 8;
    window_start = 64 * superblock + SCHEDULE_OFFSET + lane + 64 * (block % 8);
    return window_start + 107 + 7 * lane;
  endfunction

  // INPUT LINK
  int valid_mode = LINK_OFF;
  int ready_mode = LINK_OFF;
  int valid_percent = 100;
  int ready_percent = 100;
  int in_sent = 0;
  int in_limit = 0;
  bit in_restart = 1'b0;

  function automatic int burst_percent(input int stream);
    case (random_next(stream) % 5)
      0: return 5;
      1: return 30;
      2: return 60;
      3: return 90;
      default: return 100;
    endcase
  endfunction

  function automatic bit link_on(input int mode, input int percent, input int stream);
    case (mode)
      LINK_ALWAYS: return 1'b1;
      LINK_RANDOM: return (random_next(stream) % 100) < percent;
      LINK_SPARSE: return (cycle % 4) == 0;
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge clk) begin
    if (cycle % 64 == 0) begin
      valid_percent = burst_percent(2);
      ready_percent = burst_percent(2);
    end
  end

  // Words taken before the reset is seen are lost, so the stream starts again at word 0.
  always @(posedge clk) begin
    if (sym_valid && sym_ready) begin
      in_sent = in_sent + 1;
    end
    if (!rst_n) begin
      in_restart = 1'b1;
      sym_valid <= 1'b0;
    end else begin
      if (in_restart) begin
        in_sent = 0;
        in_restart = 1'b0;
      end
      if (!(sym_valid && !sym_ready)) begin
        if (in_sent < in_limit && link_on(valid_mode, valid_percent, 0)) begin
          sym_valid <= 1'b1;
          sym_data <= in_words[in_sent][111:0];
        end else begin
          sym_valid <= 1'b0;
        end
      end
    end
  end

  // OUTPUT LINK
  int out_index = 0;
  int out_total = 0;
  longint first_out_cycle = -1;
  longint last_out_cycle = -1;
  bit out_pending = 1'b0;
  logic [31:0] out_pending_data = '0;
  bit out_restart = 1'b0;

  always @(posedge clk) begin
    dec_ready <= link_on(ready_mode, ready_percent, 1);
  end

  function automatic string describe_word(input logic [31:0] expected, input logic [31:0] seen);
    string text = "";
    for (int symbol = 0; symbol < 8; symbol++) begin
      if (expected[4 * symbol +: 4] != seen[4 * symbol +: 4]) begin
        text = {text, $sformatf(" symbol %0d I %02b/%02b Q %02b/%02b", symbol,
                                expected[4 * symbol +: 2], seen[4 * symbol +: 2],
                                expected[4 * symbol + 2 +: 2], seen[4 * symbol + 2 +: 2])};
      end
    end
    return text;
  endfunction

  // Transfers in the cycles before the reset is seen still belong to the old stream.
  always @(posedge clk) begin
    if (!rst_n) begin
      out_restart = 1'b1;
    end else if (out_restart) begin
      out_index = 0;
      out_restart = 1'b0;
    end
    if (monitors_on) begin
      if (rst_n && out_pending && (!dec_valid || dec_data != out_pending_data)) begin
        fail($sformatf("dec_valid fell or dec_data changed (%08h to %08h) before the transfer", out_pending_data, dec_data));
      end
      if (dec_valid && dec_ready) begin
        if (out_index >= case_outputs || out_words[out_index][32]) begin
          fail($sformatf("output word %0d of case %s is beyond the %0d expected: %08h", out_index, case_name, case_outputs, dec_data));
        end else if (dec_data != out_words[out_index][31:0]) begin
          fail($sformatf("mismatch in output word %0d of case %s (symbols %0d to %0d): expected %08h, seen %08h;%s",
                         out_index, case_name, 8 * out_index, 8 * out_index + 7, out_words[out_index][31:0], dec_data,
                         describe_word(out_words[out_index][31:0], dec_data)));
        end
        if (out_index >= outputs_after[in_sent + 1 > MAX_WORDS ? MAX_WORDS : in_sent + 1]) begin
          fail($sformatf("output word %0d left after only %0d input words", out_index, in_sent));
        end
        out_index = out_index + 1;
        out_total = out_total + 1;
        if (first_out_cycle < 0) first_out_cycle = cycle;
        last_out_cycle = cycle;
      end
    end
    out_pending <= monitors_on && rst_n && dec_valid && !dec_ready;
    out_pending_data <= dec_data;
  end

  // RESET MONITORS
  int core_reset_edges = 0;
  int core_release_edges = 0;
  int reg_reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges = core_reset_edges + 1;
      core_release_edges = 0;
      if (core_reset_edges > 3 && (sym_ready || dec_valid)) begin
        fail($sformatf("%0d cycles into a core reset: sym_ready %b, dec_valid %b", core_reset_edges, sym_ready, dec_valid));
      end
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < 1000000) core_release_edges = core_release_edges + 1;
      if (sym_ready && core_release_edges <= INIT_CYCLES) begin
        fail($sformatf("sym_ready high %0d cycles after a core reset, before the table initialization can have finished", core_release_edges));
      end
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_edges = reg_reset_edges + 1;
      if (reg_reset_edges > 3 && reg_ack) begin
        fail($sformatf("reg_ack high %0d reg_clk cycles into a register-port reset", reg_reset_edges));
      end
    end else begin
      reg_reset_edges = 0;
    end
  end

  // TILE RECORD PROTOCOL
  // No port of the top shows a tile's acc_valid and the bench stays outside dut, so a tile of the bench's own
  // gets the sequence that the top gives each tile and is held to the record protocol at its ports.
  logic tile_rst = 1'b1;
  logic tile_step = 1'b0;
  logic tile_take = 1'b0;
  wire [3:0] tile_dec;
  wire tile_acc_valid;
  wire [31:0] tile_acc_data;
  wire [3:0] tile_scan_out;

  mlse_tile u_tile (
    .clk        (clk),
    .rst        (tile_rst),
    .step       (tile_step),
    .sym_a      (14'd0),
    .start_a    (1'b0),
    .sym_b      (14'd0),
    .start_b    (1'b0),
    .cst_i      (64'd0),
    .cst_q      (64'd0),
    .cst_load_a (1'b0),
    .cst_load_b (1'b0),
    .acc_take   (tile_take),
    .dec        (tile_dec),
    .acc_valid  (tile_acc_valid),
    .acc_data   (tile_acc_data),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (tile_scan_out)
  );

  // Expected beats: the tile registers rst and acc_take, then drives acc_valid for the four steps after it took the pulse.
  logic tile_reset_seen = 1'b0;
  logic [4:0] tile_beats = '0;
  bit tile_judged = 1'b0;
  bit tile_taken = 1'b0;
  bit tile_sequence_done = 1'b0;
  int tile_records = 0;

  always @(posedge clk) begin
    tile_reset_seen <= tile_rst;
    if (tile_reset_seen) begin
      tile_beats <= '0;
      tile_judged <= 1'b1;
      tile_taken <= 1'b0;
    end else if (tile_step) begin
      tile_beats <= {tile_beats[3:0], tile_take};
      if (tile_take) tile_taken <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (tile_judged) begin
      if (!tile_taken && tile_acc_valid) begin
        fail("tile acc_valid high after a reset, before any acc_take");
      end else if (tile_acc_valid != |tile_beats[4:1]) begin
        fail($sformatf("tile acc_valid %b, expected %b (beats %05b)", tile_acc_valid, |tile_beats[4:1], tile_beats));
      end
      if (tile_acc_valid && tile_beats[4]) tile_records++;
    end
  end

  // Steps stall on a fixed pattern; acc_take is a one-step pulse, at most one every eight steps.
  task automatic tile_run(input int steps, input bit take_first);
    int done;
    done = 0;
    while (done < steps) begin
      @(negedge clk);
      tile_step = (cycle % 5) != 2;
      tile_take = tile_step && take_first && done == 0;
      if (tile_step) done++;
    end
    @(negedge clk);
    tile_step = 1'b0;
    tile_take = 1'b0;
  endtask

  task automatic tile_reset(input int cycles);
    @(negedge clk);
    tile_step = 1'b0;
    tile_take = 1'b0;
    tile_rst = 1'b1;
    repeat (cycles) @(negedge clk);
    tile_rst = 1'b0;
  endtask

  // Reset with no step, idle, steps, two records, a reset two beats into a record, then steps and a record again.
  initial begin
    tile_reset(4);
    repeat (8) @(negedge clk);
    tile_run(24, 1'b0);
    tile_run(10, 1'b1);
    tile_run(10, 1'b1);
    tile_run(3, 1'b1);
    tile_reset(3);
    repeat (6) @(negedge clk);
    tile_run(16, 1'b0);
    tile_run(10, 1'b1);
    repeat (4) @(negedge clk);
    if (tile_records != 3) fail($sformatf("the bench's tile returned %0d records of acc_valid, 3 expected", tile_records));
    tile_sequence_done = 1'b1;
  end

  // RESETS
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(random_fraction(3) * period_ns);
    rst_n = 1'b0;
    #(cycles * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset(input int cycles);
    @(posedge reg_clk);
    #(random_fraction(3) * reg_period_ns);
    reg_rst_n = 1'b0;
    #(cycles * reg_period_ns);
    reg_rst_n = 1'b1;
  endtask

  task automatic both_resets();
    @(posedge clk);
    #(random_fraction(3) * period_ns);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      #(RESET_CYCLES * period_ns) rst_n = 1'b1;
      #(REG_RESET_CYCLES * reg_period_ns) reg_rst_n = 1'b1;
    join
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_sym_ready();
    string saved;
    saved = activity;
    activity = "sym_ready after a core reset";
    while (!(rst_n && sym_ready)) @(posedge clk);
    activity = saved;
  endtask

  // REGISTER PORT
  int reg_cycles_last = 0;

  // Requests change on the falling edge of reg_clk, so the port never samples them in the cycle they change.
  // Returns done = 0 when a register-port reset abandoned the access before its acknowledge.
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited;
    done = 1'b0;
    read_data = '0;
    waited = 0;
    @(negedge reg_clk);
    if (!reg_rst_n) return;
    if (monitors_on && reg_ack) fail($sformatf("reg_ack high before the request to %03h", address));
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    forever begin
      @(posedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        @(negedge reg_clk);
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) break;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles for the %s of %03h", REG_TIMEOUT, write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    done = 1'b1;
    @(negedge reg_clk);
    reg_req = 1'b0;
    forever begin
      @(posedge reg_clk);
      waited++;
      if (!reg_rst_n) return;
      if (!reg_ack) break;
      if (!write && reg_rdata != read_data) fail($sformatf("reg_rdata of %03h changed while reg_ack was high", address));
      if (waited > 2 * REG_TIMEOUT) begin
        fail($sformatf("reg_ack of %03h stays high after reg_req fell", address));
        return;
      end
    end
    reg_cycles_last = waited;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, '0, data, done);
    if (!done) fail($sformatf("read of %03h abandoned", address));
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    bit done;
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused, done);
    if (!done) fail($sformatf("write of %03h abandoned", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data != expected) fail($sformatf("%s (%03h): expected %08h, read %08h", what, address, expected, data));
  endtask

  task automatic read_table_word(input bit q_table, input int word, output logic [255:0] data);
    logic [31:0] part;
    for (int index = 0; index < 8; index++) begin
      reg_read((q_table ? ADDR_TABLE_Q : ADDR_TABLE_I) + 12'(8 * word + index), part);
      data[32 * index +: 32] = part;
    end
  endtask

  task automatic expect_table_word(input bit q_table, input int word, input logic [31:0] target);
    logic [255:0] data;
    logic [255:0] expected;
    read_table_word(q_table, word, data);
    expected = table_word(target, q_table);
    if (data != expected) begin
      fail($sformatf("table %s word %0d for target %08h: expected %064h, read %064h", q_table ? "Q" : "I", word, target, expected, data));
    end
  endtask

  task automatic expect_tables(input logic [31:0] target, input int count);
    for (int index = 0; index < count; index++) begin
      int word;
      word = (index == 0) ? 0 : (index == 1) ? 63 : random_range(3, 0, 63);
      expect_table_word(1'b0, word, target);
      expect_table_word(1'b1, word, target);
    end
  endtask

  task automatic expect_status(input int targets);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status != {16'(targets), 15'd0, 1'b1}) fail($sformatf("STATUS: expected %0d targets and init done, read %08h", targets, status));
  endtask

  // Reads the solver's registers between two equal STATUS counts, so they belong to that count.
  task automatic read_solver(output int count, output logic [31:0] target, output logic [31:0] r0,
                             output logic [31:0] r1r, output logic [31:0] r1i);
    logic [31:0] status_before;
    logic [31:0] status_after;
    for (int attempt = 0; attempt < 4; attempt++) begin
      reg_read(ADDR_STATUS, status_before);
      reg_read(ADDR_TARGET, target);
      reg_read(ADDR_R0, r0);
      reg_read(ADDR_R1R, r1r);
      reg_read(ADDR_R1I, r1i);
      reg_read(ADDR_STATUS, status_after);
      if (status_before == status_after) begin
        if (status_before[0] != 1'b1 || status_before[15:1] != '0) fail($sformatf("STATUS reads %08h during traffic", status_before));
        count = int'(status_before[31:16]);
        return;
      end
    end
    fail("STATUS changed across four consecutive reads of the solver registers");
    count = -1;
  endtask

  task automatic check_solver(input int count, input logic [31:0] target, input logic [31:0] r0,
                              input logic [31:0] r1r, input logic [31:0] r1i);
    if (count < 0) return;
    if (count == 0) begin
      if (target != '0) fail($sformatf("TARGET reads %08h before any period was solved", target));
      return;
    end
    if (count > case_targets) begin
      fail($sformatf("STATUS counts %0d targets, case %s solves %0d", count, case_name, case_targets));
      return;
    end
    if (target != target_words[count - 1][31:0]) begin
      fail($sformatf("TARGET of period %0d: expected %08h, read %08h", count - 1, target_words[count - 1][31:0], target));
    end
    if (count <= period_count && (r0 != period_r0[count - 1] || r1r != period_r1r[count - 1] || r1i != period_r1i[count - 1])) begin
      fail($sformatf("R0, R1R, R1I of period %0d: expected %0d %0d %0d, read %0d %0d %0d", count - 1,
                     period_r0[count - 1], period_r1r[count - 1], period_r1i[count - 1],
                     int'(r0), int'(r1r), int'(r1i)));
    end
  endtask

  task automatic expect_record(input int block);
    int address;
    address = 64 * ((block / 64) % 2) + block % 64;
    reg_expect(ADDR_RECORDS_0 + 12'(2 * address), record_s0i[block], $sformatf("S0I of sub-block %0d", block));
    reg_expect(ADDR_RECORDS_0 + 12'(2 * address + 1), record_s0q[block], $sformatf("S0Q of sub-block %0d", block));
    reg_expect(ADDR_RECORDS_1 + 12'(2 * address), record_s1r[block], $sformatf("S1R of sub-block %0d", block));
    reg_expect(ADDR_RECORDS_1 + 12'(2 * address + 1), record_s1i[block], $sformatf("S1I of sub-block %0d", block));
  endtask

  // Records written at least a margin ago and not yet overwritten by sub-block + 128.
  task automatic expect_settled_records(input int steps_done, input int count);
    int checked;
    checked = 0;
    for (int attempt = 0; attempt < 64 && checked < count; attempt++) begin
      int block;
      block = random_range(3, 0, record_count - 1);
      if (record_write_step(block) + 128 < steps_done && record_write_step(block) + 8192 > steps_done + 2000) begin
        expect_record(block);
        checked++;
      end
    end
    if (checked == 0) fail($sformatf("no record is settled after %0d steps", steps_done));
  endtask

  // TRAFFIC
  task automatic start_traffic(input int words, input int input_mode, input int output_mode);
    in_limit = words;
    valid_mode = input_mode;
    ready_mode = output_mode;
  endtask

  task automatic wait_outputs(input int words);
    int expected;
    string saved;
    expected = outputs_after[words];
    saved = activity;
    activity = $sformatf("%0d input words of case %s", words, case_name);
    while (in_sent < words) @(posedge clk);
    activity = $sformatf("%0d output words of case %s after %0d inputs", expected, case_name, words);
    while (out_index < expected) @(posedge clk);
    activity = saved;
  endtask

  // With no more input no step runs, so nothing more may leave.
  task automatic expect_quiet(input int cycles);
    int seen;
    seen = out_index;
    ready_mode = LINK_ALWAYS;
    wait_clk(cycles);
    if (out_index != seen || dec_valid) fail($sformatf("%0d output words after the last expected one", out_index - seen));
  endtask

  // Applies the case's A_INIT with a core reset when it differs from the port's value.
  task automatic prepare_case(input string name, input logic [31:0] a_init_now);
    load_case(name);
    if (case_a_init != a_init_now) begin
      reg_write_word(ADDR_A_INIT, case_a_init);
      reg_expect(ADDR_A_INIT, case_a_init, "A_INIT after its write");
      core_reset(RESET_CYCLES);
    end
    wait_sym_ready();
  endtask

  task automatic run_case(input int words, input int input_mode, input int output_mode);
    start_traffic(words, input_mode, output_mode);
    wait_outputs(words);
    expect_quiet(300);
  endtask

  task automatic expect_final_solver(input int words);
    int count;
    logic [31:0] target;
    logic [31:0] r0;
    logic [31:0] r1r;
    logic [31:0] r1i;
    read_solver(count, target, r0, r1r, r1i);
    if (count != targets_after(words)) fail($sformatf("STATUS counts %0d targets after %0d words of case %s, expected %0d", count, words, case_name, targets_after(words)));
    check_solver(count, target, r0, r1r, r1i);
  endtask

  // TESTS
  task automatic test_workload();
    real decisions_per_cycle;
    cycle_limit = 8000;
    prepare_case("workload", '0);
    run_case(case_inputs, LINK_ALWAYS, LINK_ALWAYS);
    decisions_per_cycle = 8.0 * real'(out_total) / real'(last_out_cycle - first_out_cycle + 1);
    $display("FIGURE decisions_per_cycle %0.4f", decisions_per_cycle);
  endtask

  // Reads a table word of the set that the solver rewrites for each period, during and after the writes.
  task automatic test_swap();
    cycle_limit = 12000;
    prepare_case("swap", '0);
    start_traffic(case_inputs, LINK_ALWAYS, LINK_ALWAYS);
    for (int period = 0; 512 * period + 1900 < case_inputs; period++) check_solver_write(period);
    wait_outputs(case_inputs);
    expect_quiet(300);
    expect_final_solver(case_inputs);
  endtask

  // Parts read while the solver writes may be old or new; parts read after must be new.
  task automatic check_solver_write(input int period);
    logic [31:0] data;
    logic [31:0] old_target;
    logic [31:0] new_target;
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] target;
    bit q_table;
    int word;
    old_target = (period < 2) ? case_a_init : target_words[period - 2][31:0];
    new_target = target_words[period][31:0];
    q_table = random_next(3) % 2 == 1;
    word = 16 * ((period + 1) % 2) + random_range(3, 0, 15);
    activity = $sformatf("solver write of target %0d", period);
    while (in_sent < 512 * period + 1770) @(posedge clk);
    for (int part = 0; part < 8; part += 2) begin
      reg_read((q_table ? ADDR_TABLE_Q : ADDR_TABLE_I) + 12'(8 * word + part), data);
      if (data != table_part(old_target, q_table, part) && data != table_part(new_target, q_table, part)) begin
        fail($sformatf("table %s word %0d part %0d during the write of target %0d: read %08h, old %08h, new %08h", q_table ? "Q" : "I",
                       word, part, period, data, table_part(old_target, q_table, part), table_part(new_target, q_table, part)));
      end
    end
    while (in_sent < 512 * period + 1870) @(posedge clk);
    for (int part = 1; part < 8; part += 2) begin
      reg_expect((q_table ? ADDR_TABLE_Q : ADDR_TABLE_I) + 12'(8 * word + part), table_part(new_target, q_table, part),
                 $sformatf("table %s word %0d part %0d after the write of target %0d", q_table ? "Q" : "I", word, part, period));
    end

    // TARGET belongs to the count that STATUS shows on both sides of it.
    reg_read(ADDR_STATUS, status_before);
    reg_read(ADDR_TARGET, target);
    reg_read(ADDR_STATUS, status_after);
    if (status_before == status_after && status_before[31:16] != '0) begin
      if (status_before[31:16] <= period || status_before[31:16] > case_targets) begin
        fail($sformatf("STATUS counts %0d targets after the tables of target %0d were written", status_before[31:16], period));
      end else if (target != target_words[status_before[31:16] - 1][31:0]) begin
        fail($sformatf("TARGET %0d: expected %08h, read %08h", status_before[31:16] - 1, target_words[status_before[31:16] - 1][31:0], target));
      end
    end
  endtask

  // Also reads records of period 2 and later while the collector writes them.
  task automatic test_stalls();
    int checked;
    cycle_limit = 14000;
    checked = 0;
    prepare_case("workload", '0);
    start_traffic(2200, LINK_RANDOM, LINK_RANDOM);
    activity = "record reads during record writes";
    while (in_sent < 2100) begin
      int block;
      block = 128;
      while (block < record_count && record_write_step(block) < in_sent + 4) block++;
      if (block < record_count && record_write_step(block) < in_sent + 24) begin
        check_record_during_write(block);
        checked++;
      end else begin
        @(posedge clk);
      end
    end
    $display("%0d records read while the collector wrote", checked);
    if (checked == 0) fail("no record was read while the collector wrote");
    wait_outputs(2200);
    expect_quiet(300);
    expect_final_solver(2200);
  endtask

  // Each word may still hold the record of the same address two periods earlier.
  task automatic check_record_during_write(input int block);
    int address;
    int earlier;
    logic [31:0] data;
    logic [31:0] new_words [4];
    logic [31:0] old_words [4];
    address = 64 * ((block / 64) % 2) + block % 64;
    earlier = block - 128;
    new_words = '{record_s0i[block], record_s0q[block], record_s1r[block], record_s1i[block]};
    old_words = '{record_s0i[earlier], record_s0q[earlier], record_s1r[earlier], record_s1i[earlier]};
    for (int index = 0; index < 4; index++) begin
      reg_read((index < 2 ? ADDR_RECORDS_0 : ADDR_RECORDS_1) + 12'(2 * address + index % 2), data);
      if (data != new_words[index] && data != old_words[index]) begin
        fail($sformatf("record word %0d of sub-block %0d during its write: read %08h, old %08h, new %08h",
                       index, block, data, old_words[index], new_words[index]));
      end
    end
  endtask

  task automatic test_sparse();
    cycle_limit = 9000;
    prepare_case("short", '0);
    run_case(case_inputs, LINK_SPARSE, LINK_RANDOM);
    expect_final_solver(case_inputs);
  endtask

  // Core reset in every reg_clk cycle of a table read, then once in mid-traffic.
  task automatic test_core_reset();
    int length;
    int reset_word;
    logic [31:0] data;
    cycle_limit = 12000;
    prepare_case("short", '0);
    reg_expect(ADDR_TABLE_Q + 12'(8 * 5 + 7), table_part(case_a_init, 1'b1, 7), "table Q word 5 part 7");
    length = reg_cycles_last;
    for (int offset = 0; offset <= length; offset++) begin
      int word;
      int part;
      word = random_range(3, 0, 63);
      part = random_range(3, 0, 7);
      fork
        reg_expect(ADDR_TABLE_I + 12'(8 * word + part), table_part(case_a_init, 1'b0, part),
                   $sformatf("table I word %0d part %0d with a core reset %0d reg_clk cycles into the read", word, part, offset));
        begin
          repeat (offset) @(posedge reg_clk);
          core_reset(RESET_CYCLES);
        end
      join
      wait_sym_ready();
    end

    reset_word = random_range(3, 950, 1150);
    start_traffic(case_inputs, LINK_ALWAYS, LINK_RANDOM);
    activity = "traffic before the mid-traffic core reset";
    while (in_sent < reset_word) @(posedge clk);
    $display("core reset after input word %0d, output word %0d", in_sent, out_index);
    core_reset(RESET_CYCLES);
    reg_read(ADDR_TABLE_Q + 12'(8 * 63), data);
    if (data != table_part(case_a_init, 1'b1, 0)) fail($sformatf("table Q word 63 part 0 right after a core reset: read %08h", data));
    wait_outputs(case_inputs);
    expect_quiet(300);
  endtask

  // Register-port reset in every reg_clk cycle of an access, while traffic runs.
  task automatic test_reg_reset();
    int length;
    int abandoned;
    cycle_limit = 10000;
    prepare_case("short", '0);
    reg_expect(ADDR_STATUS, 32'h0000_0001, "STATUS before traffic");
    length = reg_cycles_last;
    abandoned = 0;
    start_traffic(case_inputs, LINK_ALWAYS, LINK_ALWAYS);
    for (int offset = 0; offset <= length; offset++) begin
      int kind;
      bit done;
      logic [31:0] data;
      kind = offset % 3;
      fork
        begin
          if (kind == 0) reg_access(1'b0, ADDR_STATUS, '0, data, done);
          else if (kind == 1) reg_access(1'b1, ADDR_A_INIT, 32'h0123_0456, data, done);
          else reg_access(1'b0, ADDR_TABLE_I + 12'(8 * offset), '0, data, done);
        end
        begin
          repeat (offset) @(posedge reg_clk);
          reg_reset(REG_RESET_CYCLES);
        end
      join
      if (!done) abandoned++;
      reg_expect(ADDR_A_INIT, '0, $sformatf("A_INIT after a register-port reset %0d cycles into an access", offset));
      reg_expect(ADDR_TABLE_Q + 12'(8 * offset + 1), table_part(case_a_init, 1'b1, 1),
                 $sformatf("table Q word %0d part 1 after a register-port reset", offset));
    end
    $display("%0d of %0d accesses abandoned by a register-port reset", abandoned, length + 1);
    if (abandoned == 0) fail("no access was cut by a register-port reset");
    activity = "traffic after the register-port resets";
    wait_outputs(case_inputs);
    expect_quiet(300);
    expect_final_solver(case_inputs);
  endtask

  // Random traffic and register activity, then both resets at their minimum lengths.
  task automatic test_both_resets();
    bit stop;
    int busy_cycles;
    cycle_limit = 12000;
    prepare_case("workload", '0);
    busy_cycles = random_range(3, 600, 2400);
    stop = 1'b0;
    start_traffic(case_inputs, LINK_RANDOM, LINK_RANDOM);
    fork
      begin
        wait_clk(busy_cycles);
        stop = 1'b1;
        $display("both resets after %0d cycles, at input word %0d", busy_cycles, in_sent);
        in_limit = 1500;
        both_resets();
      end
      begin
        while (!stop) begin
          logic [31:0] data;
          bit done;
          int choice;
          choice = random_range(3, 0, 3);
          if (choice == 0) reg_access(1'b1, ADDR_A_INIT, random_next(3) & 32'h0FFF_0FFF, data, done);
          else if (choice == 1) reg_access(1'b0, ADDR_STATUS, '0, data, done);
          else if (choice == 2) reg_access(1'b0, ADDR_TABLE_I + 12'(random_range(3, 0, 511)), '0, data, done);
          else reg_access(1'b0, ADDR_RECORDS_0 + 12'(random_range(3, 0, 511)), '0, data, done);
        end
      end
    join
    reg_expect(ADDR_A_INIT, '0, "A_INIT after both resets");
    reg_expect(ADDR_ID, ID_VALUE, "ID after both resets");
    wait_sym_ready();
    expect_status(0);
    reg_expect(ADDR_TARGET, '0, "TARGET after both resets");
    reg_expect(ADDR_R0, '0, "R0 after both resets");
    expect_tables('0, 2);
    wait_outputs(1500);
    expect_quiet(300);
    expect_final_solver(1500);

    // Reset with the synchronizers bypassed
    // Test mode opens every clock gate, so it is only raised while the core is held in reset.
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    test_mode = 1'b1;
    #(RESET_CYCLES * period_ns);
    test_mode = 1'b0;
    #(period_ns);
    rst_n = 1'b1;
    wait_sym_ready();
    expect_status(0);
  endtask

  // Port accesses with no traffic, with the output stalled, and colliding with the core's own use.
  task automatic test_registers();
    logic [31:0] other;
    logic [255:0] data;
    int steps_done;
    int stalled;
    cycle_limit = 16000;
    load_case("short");
    other = 32'h0E00_01F4;

    // No traffic yet
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_A_INIT, '0, "A_INIT after reset");
    wait_sym_ready();
    expect_status(0);
    reg_expect(ADDR_TARGET, '0, "TARGET after reset");
    reg_expect(ADDR_R0, '0, "R0 after reset");
    reg_expect(12'h007, '0, "unlisted address 007");
    reg_expect(12'h3FF, '0, "unlisted address 3FF");
    reg_expect(12'hA00, '0, "unlisted address A00");
    reg_expect(12'hFFF, '0, "unlisted address FFF");
    reg_write_word(ADDR_ID, 32'hFFFF_FFFF);
    reg_write_word(ADDR_TARGET, 32'h0555_0555);
    reg_write_word(12'h400, 32'h1234_5678);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_TARGET, '0, "TARGET after a write");
    reg_read(ADDR_RECORDS_0 + 12'h011, data[31:0]);
    reg_read(ADDR_RECORDS_1 + 12'h0FE, data[31:0]);
    reg_write_word(ADDR_A_INIT, case_a_init);
    reg_expect(ADDR_A_INIT, case_a_init, "A_INIT after its write");
    expect_tables('0, 2);

    // A_INIT applies at the next core reset; a table read in the first cycle after it waits for the initialization.
    core_reset(RESET_CYCLES);
    expect_table_word(1'b1, 17, case_a_init);
    expect_table_word(1'b0, 42, case_a_init);
    expect_status(0);

    // A write racing the copy after a core reset: the tables hold one value whole.
    reg_write_word(ADDR_A_INIT, other);
    fork
      core_reset(RESET_CYCLES);
      begin
        @(posedge clk);
        wait (!rst_n);
        repeat (random_range(3, 0, 6)) @(posedge reg_clk);
        reg_write_word(ADDR_A_INIT, case_a_init);
      end
    join
    read_table_word(1'b0, 9, data);
    if (data != table_word(other, 1'b0) && data != table_word(case_a_init, 1'b0)) begin
      fail($sformatf("table I word 9 after an A_INIT write during the copy: %064h", data));
    end
    core_reset(RESET_CYCLES);
    wait_sym_ready();

    // Output held off until the steps stop
    start_traffic(case_inputs, LINK_ALWAYS, LINK_OFF);
    activity = "input stall with dec_ready low";
    stalled = 0;
    while (stalled < 200) begin
      @(posedge clk);
      stalled = (sym_valid && !sym_ready) ? stalled + 1 : 0;
    end
    steps_done = in_sent;
    $display("steps stopped after %0d input words", steps_done);
    if (steps_done < 915) fail($sformatf("input stalled after %0d words, before any output", steps_done));
    reg_expect(ADDR_ID, ID_VALUE, "ID with the output stalled");
    expect_status(0);
    expect_table_word(1'b0, 3, case_a_init);
    expect_table_word(1'b1, 60, case_a_init);
    expect_settled_records(steps_done, 3);
    reg_write_word(ADDR_A_INIT, other);
    reg_expect(ADDR_A_INIT, other, "A_INIT written in mid-traffic");
    if (in_sent != steps_done) fail($sformatf("%0d words taken while dec_ready was low", in_sent - steps_done));

    // The A_INIT write leaves the running stream alone.
    activity = "traffic after the stall";
    ready_mode = LINK_RANDOM;
    wait_outputs(case_inputs);
    expect_quiet(300);
    expect_tables(case_a_init, 1);
    reg_write_word(ADDR_A_INIT, case_a_init);
  endtask

  // Also runs the tie case, which shares the target, as a new stream after a core reset.
  task automatic test_fullscale();
    cycle_limit = 12000;
    prepare_case("fullscale", '0);
    run_case(case_inputs, LINK_ALWAYS, LINK_ALWAYS);
    expect_final_solver(case_inputs);

    // Exact ties
    in_limit = 0;
    core_reset(RESET_CYCLES);
    prepare_case("ties", case_a_init);
    run_case(case_inputs, LINK_ALWAYS, LINK_ALWAYS);
    expect_final_solver(case_inputs);
  endtask

  task automatic test_zero_error();
    cycle_limit = 8000;
    prepare_case("zero_error", '0);
    run_case(case_inputs, LINK_ALWAYS, LINK_ALWAYS);
    expect_final_solver(case_inputs);
    reg_expect(ADDR_TARGET, '0, "TARGET after periods of zero error");
  endtask

  task automatic test_target();
    cycle_limit = 8000;
    prepare_case("target", '0);
    run_case(case_inputs, LINK_ALWAYS, LINK_ALWAYS);
  endtask

  task automatic test_ambiguous();
    cycle_limit = 8000;
    prepare_case("ambiguous", '0);
    run_case(case_inputs, LINK_ALWAYS, LINK_ALWAYS);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "workload": seed = 1;
      "swap": seed = 2;
      "stalls": seed = 3;
      "sparse": seed = 4;
      "core_reset": seed = 5;
      "reg_reset": seed = 6;
      "both_resets": seed = 7;
      "registers": seed = 8;
      "fullscale": seed = 9;
      "zero_error": seed = 10;
      "target": seed = 12;
      "ambiguous": seed = 13;
      default: seed = 11;
    endcase
    void'($value$plusargs("seed=%d", seed));
    for (int stream = 0; stream < 4; stream++) random_state[stream] = 32'h9E37_79B9 * (seed + 1) + 32'(stream * 7919) + 1;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // Both resets from time zero, longer than their minimum
    activity = "power-on reset";
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_clk(24);
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    monitors_on = 1'b1;

    case (test_name)
      "workload": test_workload();
      "swap": test_swap();
      "stalls": test_stalls();
      "sparse": test_sparse();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "both_resets": test_both_resets();
      "registers": test_registers();
      "fullscale": test_fullscale();
      "zero_error": test_zero_error();
      "target": test_target();
      "ambiguous": test_ambiguous();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!tile_sequence_done) fail("the record sequence of the bench's tile did not finish");
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
