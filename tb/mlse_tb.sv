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
  localparam logic [11:0] ADDR_CONTROL = 12'h007;
  localparam logic [11:0] ADDR_WRITTEN = 12'h008;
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

  // Target freeze
  localparam int PERIOD_STEPS = 512;
  localparam int SOLVER_START = 1443;    // period P's last record is written at step 512P + 1443
  localparam int HANDOVER_STEPS = 109;   // N, from that step to the hand-over with no stall, as simulated
  localparam int TABLE_WRITE_OPEN = 1784;
  localparam int TABLE_WRITE_CLOSE = 1856;
  localparam int MAX_ALTERNATIVES = 32768;
  localparam int MAX_WRITES = 32;
  localparam int MAX_EVENTS = 64;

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
  int ack_cycles;                        // most clk cycles from the core's write of FREEZE to reg_ack rising
  longint cycle = 0;
  longint cycle_limit = 100000;
  string activity = "start";
  int errors = 0;
  bit monitors_on = 1'b0;
  logic [31:0] random_state [4];

  // CLOCKS
  // The register clock starts 0.4 of a core period late, so that at a whole clock ratio its edges never
  // meet a core edge.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns)) reg_period_ns = 4.0 * period_ns;

    // Four reg_clk periods (two synchronizer stages, an edge lost to metastability, the acknowledge flop)
    // hold this many clk edges after the write, and each edge runs at most one step.
    ack_cycles = int'($floor(4.0 * reg_period_ns / period_ns + 1.0e-3));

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
  string case_freeze = "";
  logic [32:0] alt_words [MAX_ALTERNATIVES];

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

  // The freeze cases list their FREEZE pattern after A_INIT and come with the words of every target.
  task automatic load_case(input string name, input string index = "cases.txt");
    int file;
    int found = 0;
    int loaded;
    int count;
    string line;
    string hex_text;
    string words [8];
    case_name = name;
    case_freeze = "";
    file = $fopen({"tests/cases/", index}, "r");
    if (file == 0) begin
      fail($sformatf("tests/cases/%s cannot be opened", index));
      finish_run();
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      count = split_words(line, words);
      if (count >= 4 && words[0] == name) begin
        case_inputs = words[1].atoi();
        case_outputs = words[2].atoi();
        hex_text = clean_hex(words[3]);
        case_a_init = hex_text.atohex();
        if (index != "cases.txt" && count >= 5) case_freeze = words[4];
        found = 1;
      end
    end
    $fclose(file);
    if (found == 0) begin
      fail($sformatf("case %s is not in tests/cases/%s", name, index));
      finish_run();
    end
    if (index != "cases.txt") begin
      for (int entry = 0; entry < MAX_ALTERNATIVES; entry++) alt_words[entry] = {1'b1, 32'd0};
      $readmemh($sformatf("tests/cases/%s.alt.hex", name), alt_words);
      if (case_freeze.len() == 0) fail($sformatf("case %s has no FREEZE pattern", name));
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
    $display("case %s: %0d inputs, %0d outputs, %0d targets, a_init %08h%s", name, case_inputs, case_outputs, case_targets, case_a_init,
             case_freeze.len() > 0 ? {", freeze ", case_freeze} : "");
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
  // Each output word that leaves shows that its read step has run, which bounds the steps done from below.
  int out_index = 0;
  int steps_passed = 0;
  int out_total = 0;
  longint first_out_cycle = -1;
  longint last_out_cycle = -1;
  bit out_pending = 1'b0;
  logic [31:0] out_pending_data = '0;
  bit out_restart = 1'b0;

  always @(posedge clk) begin
    dec_ready <= link_on(ready_mode, ready_percent, 1);
  end

  function automatic int output_read_step(input int word);
    int superblock;
    superblock = word / 64;
    return 64 * superblock + OUTPUT_OFFSET + superblock % 2 + 2 * ((word % 64) / 2);
  endfunction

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
      steps_passed = 0;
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
        if (output_read_step(out_index) + 1 > steps_passed) steps_passed = output_read_step(out_index) + 1;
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
  // gets the sequence that the top gives each tile and is held to the record protocol and contents at its ports.
  logic tile_rst = 1'b1;
  logic tile_step = 1'b0;
  logic tile_take = 1'b0;
  logic [13:0] tile_symbol = '0;         // I in 6..0, Q in 13..7
  logic [31:0] tile_record [4] = '{default: '0};
  wire [3:0] tile_dec;
  wire tile_acc_valid;
  wire [31:0] tile_acc_data;
  wire [3:0] tile_scan_out;

  mlse_tile u_tile (
    .clk        (clk),
    .rst        (tile_rst),
    .step       (tile_step),
    .sym_a      (tile_symbol),
    .start_a    (1'b0),
    .sym_b      (tile_symbol),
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
  bit tile_last_beat = 1'b0;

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
      // A stall can hold the last beat over two cycles, and the record counts once.
      if (tile_acc_valid && tile_beats[4] && !tile_last_beat) tile_records++;
      tile_last_beat = tile_beats[4];
      for (int word = 0; word < 4; word++) begin
        if (tile_acc_valid && tile_beats[word + 1] && tile_acc_data != tile_record[word]) begin
          fail($sformatf("tile record word %0d: expected %08h, acc_data %08h", word, tile_record[word], tile_acc_data));
        end
      end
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

  // With no window marker both pairs count their windows from the reset and see the same symbol, so
  // the owner bits of both are set and the record is the one window's statistics.
  task automatic tile_hold_symbol(input int sample_i, input int sample_q);
    int error_i;
    int error_q;
    error_i = sample_i - level(slicer_index(sample_i));
    error_q = sample_q - level(slicer_index(sample_q));
    tile_symbol = {7'(sample_q), 7'(sample_i)};
    tile_record[0] = 32'(64 * error_i * error_i);
    tile_record[1] = 32'(64 * error_q * error_q);
    tile_record[2] = 32'(64 * (error_i * error_i + error_q * error_q));
    tile_record[3] = '0;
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
  // No window has closed by then, so every record word is zero.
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

    // Records of whole windows
    // A word of zero is followed by a word that is not, first with I on its level and then with Q on it.
    // The record gate must still open at each beat, because a zero register alone does not enable it.
    tile_hold_symbol(16, 21);
    tile_reset(4);
    tile_run(112, 1'b0);
    tile_run(10, 1'b1);
    tile_hold_symbol(-23, -16);
    tile_run(118, 1'b0);
    tile_run(10, 1'b1);
    repeat (4) @(negedge clk);
    if (tile_records != 5) fail($sformatf("the bench's tile returned %0d records of acc_valid, 5 expected", tile_records));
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

  // Steps done when reg_ack last rose lie between these bounds: the last sample is taken at the edge that raises it.
  int ack_steps_low = 0;
  int ack_steps_high = 0;
  int reg_ack_low = 0;
  int reg_ack_high = 0;
  bit ack_ready = 1'b0;
  bit reg_ack_ready = 1'b0;

  always @(posedge reg_clk) begin
    if (!reg_ack) begin
      ack_steps_low = steps_passed;
      ack_steps_high = in_sent;
      ack_ready = sym_ready;
    end
  end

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
      if (reg_ack) begin
        reg_ack_low = ack_steps_low;
        reg_ack_high = ack_steps_high;
        reg_ack_ready = ack_ready;
        break;
      end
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

  // TARGET FREEZE
  // Generation G runs on choice 0 (A_INIT) or on choice P + 1 (the target of period P <= G - 3).
  int generation_choice [MAX_TARGETS + 3];
  bit fill_outputs = 1'b0;
  int write_count = 0;
  bit write_value [MAX_WRITES];
  int write_low [MAX_WRITES];
  int write_high [MAX_WRITES];
  bit control_now = 1'b0;
  int either_periods = 0;
  int event_count = 0;
  int event_step [MAX_EVENTS];
  int event_kind [MAX_EVENTS];
  int event_period [MAX_EVENTS];
  bit event_value [MAX_EVENTS];

  localparam int EVENT_WRITE = 0;
  localparam int EVENT_STATUS = 1;
  localparam int EVENT_WRITTEN = 2;
  localparam int EVENT_TOGGLE = 3;

  function automatic int generation_choices(input int generation);
    return (generation < 3) ? 1 : generation - 1;
  endfunction

  function automatic logic [31:0] generation_target(input int generation);
    return (generation_choice[generation] == 0) ? case_a_init : target_words[generation_choice[generation] - 1][31:0];
  endfunction

  // The words of a generation follow those of every earlier, full generation, choice by choice.
  task automatic expect_generation(input int generation, input int choice);
    int base;
    int first;
    int count;
    generation_choice[generation] = choice;
    first = PERIOD_STEPS * generation;
    if (!fill_outputs || first >= case_outputs) return;
    count = (case_outputs - first < PERIOD_STEPS) ? case_outputs - first : PERIOD_STEPS;
    base = 0;
    for (int earlier = 0; earlier < generation; earlier++) base += generation_choices(earlier) * PERIOD_STEPS;
    for (int word = 0; word < count; word++) begin
      if (alt_words[base + choice * count + word][32]) fail($sformatf("%s.alt.hex ends before generation %0d choice %0d", case_name, generation, choice));
      out_words[first + word] = alt_words[base + choice * count + word];
    end
  endtask

  // A new stream of the freeze case, whatever ran before.
  task automatic restart_freeze_case(input logic [31:0] a_init_now);
    in_limit = 0;
    load_case("freeze", "freeze.txt");
    if (case_a_init != a_init_now) begin
      reg_write_word(ADDR_A_INIT, case_a_init);
      reg_expect(ADDR_A_INIT, case_a_init, "A_INIT after its write");
    end
    core_reset(RESET_CYCLES);
  endtask

  // Starts a freeze case after a core reset: FREEZE is 0 and generations 0 to 2 run on A_INIT.
  task automatic start_freeze_case(input bit own_outputs);
    write_count = 0;
    control_now = 1'b0;
    either_periods = 0;
    fill_outputs = own_outputs;
    if (own_outputs) for (int word = 0; word < MAX_WORDS; word++) out_words[word] = {1'b1, 32'd0};
    for (int generation = 0; generation < 3; generation++) expect_generation(generation, 0);
  endtask

  // Writes FREEZE with its other bits set, so that only bit 0 can decide.
  task automatic write_control(input bit value);
    reg_write_word(ADDR_CONTROL, value ? 32'hFFFF_FFFF : 32'hFFFF_FFFE);
    write_value[write_count] = value;
    write_low[write_count] = reg_ack_low;
    write_high[write_count] = reg_ack_high;
    write_count++;
    control_now = value;
  endtask

  // FREEZE at the hand-over of a period: bit 0 set if it may be 0, bit 1 if it may be 1.
  function automatic int freeze_choices(input int period);
    int choices;
    choices = 1;
    for (int index = 0; index < write_count; index++) begin
      if (write_high[index] <= PERIOD_STEPS * period + SOLVER_START) begin
        choices = write_value[index] ? 2 : 1;
      end else if (write_low[index] > PERIOD_STEPS * period + SOLVER_START + HANDOVER_STEPS + ack_cycles) begin
        break;
      end else begin
        choices |= write_value[index] ? 2 : 1;
      end
    end
    return choices;
  endfunction

  // Waits until the steps done reach a count. A stream held at its limit for 64 cycles with the output
  // running has run every step it took; returns 0 if the stream ends short of the count.
  task automatic wait_steps(input int steps, output bit reached);
    int idle;
    idle = 0;
    reached = 1'b1;
    while (steps_passed < steps) begin
      @(posedge clk);
      idle = (in_sent == in_limit) ? idle + 1 : 0;
      if (in_sent == in_limit && in_limit == case_inputs) ready_mode = LINK_ALWAYS;
      if (idle == 64 && ready_mode == LINK_ALWAYS && in_sent > steps_passed) steps_passed = in_sent;
      if (idle > 64 && steps_passed < steps) begin
        reached = 1'b0;
        return;
      end
    end
  endtask

  task automatic add_event(input int step, input int kind, input int period, input bit value);
    int slot;
    slot = event_count;
    while (slot > 0 && event_step[slot - 1] > step) begin
      event_step[slot] = event_step[slot - 1];
      event_kind[slot] = event_kind[slot - 1];
      event_period[slot] = event_period[slot - 1];
      event_value[slot] = event_value[slot - 1];
      slot--;
    end
    event_step[slot] = step;
    event_kind[slot] = kind;
    event_period[slot] = period;
    event_value[slot] = value;
    event_count++;
  endtask

  // After the hand-over: count, HELD against the writes, TARGET as computed and CONTROL as written.
  task automatic check_handover(input int period, input bit exact);
    bit reached;
    int choices;
    bit held;
    logic [31:0] status;
    activity = $sformatf("hand-over of period %0d", period);
    wait_steps(PERIOD_STEPS * period + SOLVER_START + HANDOVER_STEPS + 1, reached);
    if (!reached) begin
      if (in_limit != case_inputs) fail($sformatf("the stream stopped at word %0d before the hand-over of period %0d", in_sent, period));
      wait_clk(2 * HANDOVER_STEPS);
    end
    reg_read(ADDR_STATUS, status);
    if (status[31:16] != 16'(period + 1) || status[0] != 1'b1 || status[15:2] != '0) begin
      fail($sformatf("STATUS after the hand-over of period %0d: %08h", period, status));
    end
    held = status[1];
    choices = freeze_choices(period);
    if (choices == 3) either_periods++;
    if (exact && choices == 3) fail($sformatf("the writes before period %0d leave FREEZE open", period));
    if (!choices[held]) fail($sformatf("period %0d %s, but FREEZE was %0d at its hand-over", period, held ? "held" : "loaded", choices[1]));
    if (exact && case_freeze.len() > period && held != (case_freeze.getc(period) == "1")) begin
      fail($sformatf("period %0d %s, the case's pattern says %s", period, held ? "held" : "loaded", case_freeze.substr(period, period)));
    end
    reg_expect(ADDR_TARGET, target_words[period][31:0], $sformatf("TARGET after the hand-over of period %0d", period));
    reg_expect(ADDR_CONTROL, {31'd0, control_now}, $sformatf("CONTROL after the hand-over of period %0d", period));
    expect_generation(period + 3, held ? generation_choice[period + 2] : period + 1);
  endtask

  // After the table writes: WRITTEN and both tables' word of one engine pair carry the generation's target.
  task automatic check_table_writes(input int period);
    bit reached;
    int word;
    logic [31:0] target;
    target = generation_target(period + 3);
    activity = $sformatf("table writes of period %0d", period);
    wait_steps(PERIOD_STEPS * period + TABLE_WRITE_CLOSE, reached);
    if (!reached) fail($sformatf("the stream stopped at word %0d before the table writes of period %0d", in_sent, period));
    word = 16 * ((period + 1) % 2) + random_range(3, 0, 15);
    reg_expect(ADDR_WRITTEN, target, $sformatf("WRITTEN after the table writes of period %0d", period));
    reg_expect(ADDR_TABLE_I + 12'(8 * word + 7), table_part(target, 1'b0, 7), $sformatf("table I word %0d part 7 of period %0d", word, period));
    reg_expect(ADDR_TABLE_Q + 12'(8 * word + 7), table_part(target, 1'b1, 7), $sformatf("table Q word %0d part 7 of period %0d", word, period));
    if (reg_ack_high > PERIOD_STEPS * (period + 1) + TABLE_WRITE_OPEN) begin
      fail($sformatf("the reads after the table writes of period %0d ended after the next writes began", period));
    end
  endtask

  // An exact write holds the symbol link until every word taken has been stepped.
  task automatic run_events(input bit exact);
    for (int index = 0; index < event_count; index++) begin
      if (exact) begin
        in_limit = case_inputs;
        for (int later = index; later < event_count; later++) begin
          if (event_kind[later] == EVENT_WRITE || event_kind[later] == EVENT_TOGGLE) begin
            in_limit = event_step[later];
            break;
          end
        end
      end
      case (event_kind[index])
        EVENT_WRITE, EVENT_TOGGLE: begin
          bit reached;
          activity = $sformatf("FREEZE write near step %0d", event_step[index]);
          if (exact) begin
            wait_steps(event_step[index], reached);
            if (steps_passed != event_step[index]) fail($sformatf("steps at the exact write: %0d, not %0d", steps_passed, event_step[index]));
          end else begin
            while (in_sent < event_step[index]) @(posedge clk);
          end
          write_control(event_kind[index] == EVENT_TOGGLE ? !control_now : event_value[index]);
          $display("FREEZE %0d written, reg_ack rose between steps %0d and %0d", control_now, write_low[write_count - 1],
                   write_high[write_count - 1]);
        end
        EVENT_STATUS: check_handover(event_period[index], exact);
        default: check_table_writes(event_period[index]);
      endcase
    end
    in_limit = case_inputs;
  endtask

  task automatic add_period_checks();
    for (int period = 0; period < case_targets; period++) begin
      add_event(PERIOD_STEPS * period + SOLVER_START + HANDOVER_STEPS + 1, EVENT_STATUS, period, 1'b0);
      if (PERIOD_STEPS * period + TABLE_WRITE_CLOSE < case_inputs) add_event(PERIOD_STEPS * period + TABLE_WRITE_CLOSE, EVENT_WRITTEN, period, 1'b0);
    end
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
    cycle_limit = 24000;
    prepare_case("swap", '0);
    start_traffic(case_inputs, LINK_ALWAYS, LINK_ALWAYS);
    for (int period = 0; 512 * period + 1900 < case_inputs; period++) check_solver_write(period);
    wait_outputs(case_inputs);
    expect_quiet(300);
    expect_final_solver(case_inputs);
    test_freeze_exact(case_a_init);
  endtask

  // The case's FREEZE pattern, set during the table initialization for period 0 and then by writes with the
  // symbol link held, alternately just before a period's window and just after the previous one.
  task automatic test_freeze_exact(input logic [31:0] a_init_now);
    int changes;
    restart_freeze_case(a_init_now);
    start_freeze_case(1'b0);
    if (case_freeze.getc(0) == "1") begin
      write_control(1'b1);
      if (reg_ack_ready) fail("the FREEZE write for period 0 was acknowledged after the table initialization");
    end
    reg_expect(ADDR_CONTROL, {31'd0, control_now}, "CONTROL before traffic");
    wait_sym_ready();
    expect_status(0);
    reg_expect(ADDR_WRITTEN, case_a_init, "WRITTEN after the table initialization");
    event_count = 0;
    add_period_checks();
    changes = 0;
    for (int period = 1; period < case_freeze.len() && period < case_targets; period++) begin
      if (case_freeze.getc(period) != case_freeze.getc(period - 1)) begin
        add_event(changes % 2 == 0 ? PERIOD_STEPS * period + SOLVER_START
                                   : PERIOD_STEPS * (period - 1) + SOLVER_START + HANDOVER_STEPS + ack_cycles + 1,
                  EVENT_WRITE, period, case_freeze.getc(period) == "1");
        changes++;
      end
    end
    start_traffic(case_inputs, LINK_ALWAYS, LINK_ALWAYS);
    run_events(1'b1);
    wait_outputs(case_inputs);
    expect_quiet(300);

    // A core reset clears FREEZE and HELD.
    core_reset(RESET_CYCLES);
    reg_expect(ADDR_CONTROL, '0, "CONTROL after a core reset");
    wait_sym_ready();
    expect_status(0);
    reg_expect(ADDR_WRITTEN, case_a_init, "WRITTEN after a core reset");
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
    cycle_limit = 40000;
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
    test_freeze_random(case_a_init);
  endtask

  // FREEZE written at random times under random stalls: even periods get a change inside their window,
  // odd ones a random value anywhere around it, the table writes included.
  task automatic test_freeze_random(input logic [31:0] a_init_now);
    restart_freeze_case(a_init_now);
    wait_sym_ready();
    start_freeze_case(1'b1);
    event_count = 0;
    add_period_checks();
    for (int period = 0; period + 1 < case_targets; period++) begin
      if (period % 2 == 0) begin
        add_event(PERIOD_STEPS * period + SOLVER_START + random_range(3, -24, HANDOVER_STEPS + ack_cycles), EVENT_TOGGLE, period, 1'b0);
      end else begin
        add_event(PERIOD_STEPS * period + SOLVER_START + random_range(3, -240, 440), EVENT_WRITE, period, random_next(3) % 2 == 1);
      end
    end
    start_traffic(case_inputs, LINK_RANDOM, LINK_RANDOM);
    run_events(1'b0);
    $display("FREEZE was open at the hand-over of %0d of %0d periods", either_periods, case_targets);
    if (either_periods == 0) fail("no FREEZE write fell inside the window of a period");
    wait_outputs(case_inputs);
    expect_quiet(300);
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

  // Core reset in every reg_clk cycle of a table read, then once in mid-traffic, and at the end in every clk
  // cycle of a record read.
  task automatic test_core_reset();
    int length;
    int reset_word;
    logic [31:0] data;
    cycle_limit = 18000;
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

    // Core reset with FREEZE set: FREEZE reads 0, generations 0 to 2 run on A_INIT and 3 on period 0's target.
    // The reset follows a CONTROL write directly, and no access follows it until the tables are initialized,
    // so the register domain still presents that write to the core when the core leaves its reset.
    in_limit = 0;
    load_case("freeze", "freeze.txt");
    reg_write_word(ADDR_A_INIT, case_a_init);
    reg_write_word(ADDR_CONTROL, 32'h0000_0001);
    reg_expect(ADDR_CONTROL, 32'h0000_0001, "CONTROL before the core reset");
    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFF);
    core_reset(RESET_CYCLES);
    wait_sym_ready();
    reg_expect(ADDR_CONTROL, '0, "CONTROL after a core reset with FREEZE set");
    expect_status(0);
    start_freeze_case(1'b1);
    for (int generation = 3; generation < 5; generation++) expect_generation(generation, generation - 2);
    start_traffic(3000, LINK_ALWAYS, LINK_RANDOM);
    wait_outputs(3000);
    expect_quiet(300);
    reg_expect(ADDR_STATUS, {16'(targets_after(3000)), 15'd0, 1'b1}, "STATUS after the periods with FREEZE cleared by the reset");
    reg_expect(ADDR_TARGET, target_words[targets_after(3000) - 1][31:0], "TARGET of the last period solved");

    // The last period's table writes fall after the last step.
    reg_expect(ADDR_WRITTEN, target_words[targets_after(3000) - 2][31:0], "WRITTEN of the last period whose tables were written");
    test_record_reset(3000);
  endtask

  function automatic logic [11:0] record_address(input int block, input int index);
    int address;
    address = 64 * ((block / 64) % 2) + block % 64;
    return (index < 2 ? ADDR_RECORDS_0 : ADDR_RECORDS_1) + 12'(2 * address + index % 2);
  endfunction

  function automatic logic [31:0] record_part(input int block, input int index);
    case (index)
      0: return record_s0i[block];
      1: return record_s0q[block];
      2: return record_s1r[block];
      default: return record_s1i[block];
    endcase
  endfunction

  // Core reset in every clk cycle of a record read, each followed at once by a read of another record.
  // The memories keep their records through a core reset and no step runs, so both reads return the
  // case's records whether the first was answered before the reset or served again after it.
  task automatic test_record_reset(input int steps_done);
    int blocks [2];
    int found;
    int length;
    int allowed;
    int delayed;
    int slowest_cut;
    int slowest_next;
    in_limit = 0;
    activity = "core resets during record reads";

    // Two settled records that differ in every word
    found = 0;
    for (int attempt = 0; attempt < 256 && found < 2; attempt++) begin
      int block;
      bit differs;
      block = random_range(3, 0, record_count - 1);
      differs = 1'b1;
      if (found == 1) for (int index = 0; index < 4; index++) differs &= record_part(block, index) != record_part(blocks[0], index);
      if (differs && record_write_step(block) + 128 < steps_done && record_write_step(block + 128) > steps_done + 128) begin
        blocks[found] = block;
        found++;
      end
    end
    if (found < 2) begin
      fail($sformatf("no two settled records that differ after %0d steps", steps_done));
      return;
    end

    reg_expect(record_address(blocks[0], 0), record_part(blocks[0], 0), $sformatf("S0I of sub-block %0d before the core resets", blocks[0]));
    length = reg_cycles_last;

    // The reset, its four flops to the south band and the access guard hold a read back by at most
    // 28 clk cycles, rounded up to reg_clk cycles; one more covers where the crossings fall.
    allowed = length + int'($ceil((RESET_CYCLES + 4 + 16) * period_ns / reg_period_ns - 1.0e-3)) + 1;
    delayed = 0;
    slowest_cut = 0;
    slowest_next = 0;
    for (int offset = 0; offset <= 4 * length; offset++) begin
      int index;
      index = offset % 4;
      fork
        reg_expect(record_address(blocks[0], index), record_part(blocks[0], index),
                   $sformatf("record word %0d of sub-block %0d with a core reset %0d clk cycles into the read", index, blocks[0], offset));
        begin
          @(negedge reg_clk);
          repeat (offset) @(posedge clk);
          core_reset(RESET_CYCLES);
        end
      join
      if (reg_cycles_last > length) delayed++;
      if (reg_cycles_last > slowest_cut) slowest_cut = reg_cycles_last;
      if (reg_cycles_last > allowed) fail($sformatf("record read with a core reset %0d clk cycles into it took %0d reg_clk cycles", offset, reg_cycles_last));
      reg_expect(record_address(blocks[1], index), record_part(blocks[1], index),
                 $sformatf("record word %0d of sub-block %0d right after a core reset %0d clk cycles into a read", index, blocks[1], offset));
      if (reg_cycles_last > slowest_next) slowest_next = reg_cycles_last;
      if (reg_cycles_last > allowed) fail($sformatf("record read right after a core reset took %0d reg_clk cycles", reg_cycles_last));
    end
    $display("record reads under a core reset in %0d clk cycles: %0d served again, %0d and %0d reg_clk cycles at most (%0d alone, %0d allowed)",
             4 * length + 1, delayed, slowest_cut, slowest_next, length, allowed);
    if (delayed == 0) fail("no record read was served again after a core reset");
    wait_sym_ready();
  endtask

  // Register-port reset in every reg_clk cycle of an access, while traffic runs.
  task automatic test_reg_reset();
    int length;
    int abandoned;
    cycle_limit = 14000;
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
    test_control_reset();
  endtask

  // Register-port reset in every reg_clk cycle of a CONTROL write that flips FREEZE. An acknowledged write
  // stands, any other may be lost, and CONTROL reads only 0 or 1.
  task automatic test_control_reset();
    int length;
    int flipped;
    int kept;
    int abandoned;
    bit freeze_bit;
    reg_write_word(ADDR_CONTROL, 32'h0000_0001);
    length = reg_cycles_last;
    reg_expect(ADDR_CONTROL, 32'h0000_0001, "CONTROL before the register-port resets");
    freeze_bit = 1'b1;
    flipped = 0;
    kept = 0;
    abandoned = 0;
    activity = "register-port resets during CONTROL writes";
    for (int offset = 0; offset <= length; offset++) begin
      bit done;
      logic [31:0] data;
      fork
        reg_access(1'b1, ADDR_CONTROL, freeze_bit ? 32'hFFFF_FFFE : 32'hFFFF_FFFF, data, done);
        begin
          repeat (offset) @(posedge reg_clk);
          reg_reset(REG_RESET_CYCLES);
        end
      join
      reg_read(ADDR_CONTROL, data);
      if (data[31:1] != '0) begin
        fail($sformatf("CONTROL reads %08h after a register-port reset %0d cycles into its write", data, offset));
      end else if (done && data[0] == freeze_bit) begin
        fail($sformatf("an acknowledged CONTROL write was lost to a register-port reset %0d cycles into it", offset));
      end
      if (!done) abandoned++;
      if (data[0] != freeze_bit) flipped++;
      else kept++;
      freeze_bit = data[0];
    end
    $display("%0d of %0d CONTROL writes under a register-port reset took effect, %0d were not acknowledged", flipped, length + 1, abandoned);
    if (abandoned == 0) fail("no CONTROL write was cut by a register-port reset");

    // A request raised and dropped while the port is held in reset never reaches the core.
    @(posedge reg_clk);
    #(0.3 * reg_period_ns);
    reg_rst_n = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_CONTROL;
    reg_wdata = freeze_bit ? 32'hFFFF_FFFE : 32'hFFFF_FFFF;
    repeat (2) @(negedge reg_clk);
    reg_req = 1'b0;
    @(posedge reg_clk);
    #(0.3 * reg_period_ns);
    reg_rst_n = 1'b1;
    reg_expect(ADDR_CONTROL, {31'd0, freeze_bit}, "CONTROL after a write dropped during a register-port reset");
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
    reg_expect(ADDR_CONTROL, '0, "CONTROL after reset");
    reg_expect(12'h009, '0, "unlisted address 009");
    reg_expect(12'h00F, '0, "unlisted address 00F");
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

    // WRITTEN reads 0 until the initialization has written the tables; CONTROL holds bit 0 alone.
    fork
      core_reset(RESET_CYCLES);
      begin
        wait (!rst_n);
        reg_expect(ADDR_WRITTEN, '0, "WRITTEN during the table initialization");
        if (reg_ack_ready) fail("the WRITTEN read was acknowledged after the table initialization");
      end
    join
    wait_sym_ready();
    reg_expect(ADDR_WRITTEN, case_a_init, "WRITTEN after the table initialization");
    reg_write_word(ADDR_WRITTEN, 32'h0555_0555);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_WRITTEN, case_a_init, "WRITTEN after a write");
    expect_status(0);
    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONTROL, 32'h0000_0001, "CONTROL after writing all ones");
    expect_status(0);
    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CONTROL, '0, "CONTROL after writing all bits but bit 0");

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
    $display("test %s, seed %0d, clk period %0.3f ns, reg_clk period %0.3f ns, FREEZE acknowledged within %0d clk cycles",
             test_name, seed, period_ns, reg_period_ns, ack_cycles);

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
