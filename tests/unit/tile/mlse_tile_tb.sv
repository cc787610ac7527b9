// Unit testbench of mlse_tile against a behavioural model of the windows.
module mlse_tile_tb;

  parameter int ENGINES = 2;
  parameter int LANE = 7;
  parameter int WINDOWS = 14;
  parameter int FIRST_START = 200;   // step that loads window 0's first symbol
  parameter int SEED = 1;

  localparam int POSITIONS = 64 * WINDOWS + 64;
  localparam int LAST_STEP = FIRST_START + 64 * (WINDOWS - 1) + 140 + 7 * LANE;

  logic        clk;
  logic        rst = 1'b1;
  logic        step = 1'b0;
  logic [13:0] sym_a = '0;
  logic        start_a = 1'b0;
  logic [13:0] sym_b = '0;
  logic        start_b = 1'b0;
  logic [63:0] cst_i = '0;
  logic [63:0] cst_q = '0;
  logic        cst_load_a = 1'b0;
  logic        cst_load_b = 1'b0;
  logic        acc_take = 1'b0;
  logic [3:0]  dec;
  logic        acc_valid;
  logic [31:0] acc_data;
  logic [3:0]  scan_out;

  mlse_tile #(.ENGINES(ENGINES)) dut (
    .clk        (clk),
    .rst        (rst),
    .step       (step),
    .sym_a      (sym_a),
    .start_a    (start_a),
    .sym_b      (sym_b),
    .start_b    (start_b),
    .cst_i      (cst_i),
    .cst_q      (cst_q),
    .cst_load_a (cst_load_a),
    .cst_load_b (cst_load_b),
    .acc_take   (acc_take),
    .dec        (dec),
    .acc_valid  (acc_valid),
    .acc_data   (acc_data),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'b0000),
    .scan_out   (scan_out)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // STIMULUS DATA
  int stream_i [POSITIONS];
  int stream_q [POSITIONS];
  int target_real [WINDOWS];
  int target_imag [WINDOWS];
  logic [255:0] word_i [WINDOWS];
  logic [255:0] word_q [WINDOWS];

  // EXPECTED RESULTS
  int decided_i [WINDOWS][128];
  int decided_q [WINDOWS][128];
  logic [31:0] record [WINDOWS][4];
  int metric_i [WINDOWS][128][4];
  int metric_q [WINDOWS][128][4];

  // STATE METRICS OF EACH PAIR
  logic [ENGINES-1:0][3:0][9:0] probe_i;
  logic [ENGINES-1:0][3:0][9:0] probe_q;

  for (genvar pair = 0; pair < ENGINES; pair++) begin : g_probe
    assign probe_i[pair] = dut.g_pair[pair].u_pair.u_engine_i.u_acs.metric;
    assign probe_q[pair] = dut.g_pair[pair].u_pair.u_engine_q.u_acs.metric;
  end

  int passed = 0;
  int failed = 0;

  function automatic int level(input int index);
    return 32 * index - 48;
  endfunction

  function automatic int slice(input int sample);
    if (sample < -32) return 0;
    if (sample < 0) return 1;
    if (sample < 32) return 2;
    return 3;
  endfunction

  function automatic int floor_div(input int numerator, input int divisor);
    int quotient;
    quotient = numerator / divisor;
    if (numerator % divisor != 0 && numerator < 0) quotient -= 1;
    return quotient;
  endfunction

  function automatic int round_256(input int numerator);
    int magnitude;
    magnitude = numerator < 0 ? -numerator : numerator;
    magnitude = (magnitude + 128) / 256;
    return numerator < 0 ? -magnitude : magnitude;
  endfunction

  function automatic logic modulo_less(input int first, input int second);
    return ((first - second) & 1023) >= 512;
  endfunction

  function automatic int tournament(input int value [4]);
    int low;
    int high;
    low = modulo_less(value[1], value[0]) ? 1 : 0;
    high = modulo_less(value[3], value[2]) ? 3 : 2;
    return modulo_less(value[high], value[low]) ? high : low;
  endfunction

  // CONSTANT WORDS
  task automatic make_words(input int window);
    logic [255:0] first;
    logic [255:0] second;
    int expected;
    first = '0;
    second = '0;
    for (int previous = 0; previous < 4; previous++) begin
      for (int current = 0; current < 4; current++) begin
        expected = 4 * level(current) + round_256(target_real[window] * level(previous));
        first[12*(4*previous+current) +: 12] = 12'(expected);
        second[12*(4*previous+current) +: 12] = 12'(expected);
      end
    end
    for (int other = 0; other < 4; other++) begin
      first[12*(16+other) +: 12] = 12'(round_256(-target_imag[window] * level(other)));
      second[12*(16+other) +: 12] = 12'(round_256(target_imag[window] * level(other)));
    end
    first[251:240] = 12'(target_real[window]);
    second[251:240] = 12'(target_imag[window]);
    word_i[window] = first;
    word_q[window] = second;
  endtask

  // REFERENCE DETECTION OF ONE WINDOW
  task automatic detect(input int window);
    int sample_i [128];
    int sample_q [128];
    int metric [2][4];
    int path [2][4][32];
    int last_i;
    int last_q;
    int filtered [2];
    int cross_term [2];
    logic [255:0] word;
    int branch;
    int distance;
    int steps;
    int candidate [4];
    int metric_new [4];
    int chosen [4];
    int path_new [4][32];
    int best;
    int error_i;
    int error_q;
    int last_error_i;
    int last_error_q;
    int sums [4];

    for (int index = 0; index < 128; index++) begin
      sample_i[index] = stream_i[64 * window + index];
      sample_q[index] = stream_q[64 * window + index];
    end

    for (int dimension = 0; dimension < 2; dimension++) begin
      for (int state = 0; state < 4; state++) begin
        metric[dimension][state] = 0;
        for (int entry = 0; entry < 32; entry++) path[dimension][state][entry] = 0;
      end
    end

    for (int index = 0; index < 128; index++) begin
      last_i = index == 0 ? 0 : sample_i[index - 1];
      last_q = index == 0 ? 0 : sample_q[index - 1];
      filtered[0] = floor_div(1024 * sample_i[index] + target_real[window] * last_i - target_imag[window] * last_q, 256);
      filtered[1] = floor_div(1024 * sample_q[index] + target_real[window] * last_q + target_imag[window] * last_i, 256);
      cross_term[0] = index == 0 ? 0 : $signed(word_i[window][12*(16+slice(last_q)) +: 12]);
      cross_term[1] = index == 0 ? 0 : $signed(word_q[window][12*(16+slice(last_i)) +: 12]);

      for (int dimension = 0; dimension < 2; dimension++) begin
        word = dimension == 0 ? word_i[window] : word_q[window];
        for (int current = 0; current < 4; current++) begin
          for (int previous = 0; previous < 4; previous++) begin
            distance = filtered[dimension] - $signed(word[12*(4*previous+current) +: 12]) - cross_term[dimension];
            steps = (distance < 0 ? -distance : distance) / 8;
            branch = steps >= 32 ? 255 : steps * steps / 4;
            candidate[previous] = ((index == 0 ? 0 : metric[dimension][previous]) + branch) % 1024;
          end
          chosen[current] = tournament(candidate);
          metric_new[current] = candidate[chosen[current]];
          for (int entry = 0; entry < 31; entry++) path_new[current][entry] = path[dimension][chosen[current]][entry + 1];
          path_new[current][31] = current;
        end
        best = tournament(metric_new);
        for (int state = 0; state < 4; state++) begin
          if (dimension == 0) metric_i[window][index][state] = metric_new[state];
          else metric_q[window][index][state] = metric_new[state];
          metric[dimension][state] = metric_new[state];
          path[dimension][state] = path_new[state];
        end
        if (index >= 63 && index <= 126) begin
          if (dimension == 0) decided_i[window][index - 31] = path_new[best][0];
          else decided_q[window][index - 31] = path_new[best][0];
        end
      end
    end

    for (int field = 0; field < 4; field++) sums[field] = 0;
    for (int index = 32; index < 96; index++) begin
      error_i = sample_i[index] - level(slice(sample_i[index]));
      error_q = sample_q[index] - level(slice(sample_q[index]));
      last_error_i = sample_i[index - 1] - level(slice(sample_i[index - 1]));
      last_error_q = sample_q[index - 1] - level(slice(sample_q[index - 1]));
      sums[0] += error_i * error_i;
      sums[1] += error_q * error_q;
      sums[2] += error_i * last_error_i + error_q * last_error_q;
      sums[3] += error_q * last_error_i - error_i * last_error_q;
    end
    for (int field = 0; field < 4; field++) record[window][field] = 32'(sums[field]);
  endtask

  // STREAM
  function automatic int clip(input int value);
    return value < -64 ? -64 : (value > 63 ? 63 : value);
  endfunction

  task automatic make_stream();
    int symbol_i [POSITIONS];
    int symbol_q [POSITIONS];
    for (int position = 0; position < POSITIONS; position++) begin
      symbol_i[position] = int'($urandom_range(3, 0));
      symbol_q[position] = int'($urandom_range(3, 0));
    end
    for (int position = 0; position < POSITIONS; position++) begin
      if ($urandom_range(19, 0) == 0) begin
        stream_i[position] = int'($urandom_range(127, 0)) - 64;
        stream_q[position] = int'($urandom_range(127, 0)) - 64;
      end else begin
        stream_i[position] = level(symbol_i[position]) + int'($urandom_range(24, 0)) - 12;
        stream_q[position] = level(symbol_q[position]) + int'($urandom_range(24, 0)) - 12;
        if (position > 0) begin
          stream_i[position] += floor_div(300 * level(symbol_i[position - 1]) + 100 * level(symbol_q[position - 1]), 1024);
          stream_q[position] += floor_div(300 * level(symbol_q[position - 1]) - 100 * level(symbol_i[position - 1]), 1024);
        end
        stream_i[position] = clip(stream_i[position]);
        stream_q[position] = clip(stream_q[position]);
      end
    end
  endtask

  // PIN VALUES LOADED AT A STEP
  function automatic int window_start(input int window);
    return FIRST_START + 64 * window;
  endfunction

  task automatic drive(input int loaded);
    int position;
    int beat;
    int table_read;
    position = loaded - FIRST_START;
    if (position >= 0 && position < POSITIONS) begin
      sym_a = {7'(stream_q[position]), 7'(stream_i[position])};
    end else begin
      sym_a = 14'($urandom);
    end
    sym_b = sym_a;
    start_a = 1'b0;
    start_b = 1'b0;
    cst_load_a = 1'b0;
    cst_load_b = 1'b0;
    cst_i = 64'($urandom);
    cst_q = 64'($urandom);
    acc_take = 1'b0;
    for (int window = 0; window < WINDOWS; window++) begin
      if (loaded == window_start(window)) begin
        if (window % 2 == 0) start_a = 1'b1;
        else start_b = 1'b1;
      end
      table_read = window_start(window) - 64 + 7 * LANE;
      beat = loaded - table_read - 2;
      if (beat >= 0 && beat < 4) begin
        cst_i = word_i[window][64*beat +: 64];
        cst_q = word_q[window][64*beat +: 64];
        if (window % 2 == 0) cst_load_a = 1'b1;
        else cst_load_b = 1'b1;
      end
      if (loaded == window_start(window) + 100 + 7 * LANE && (ENGINES > 1 || window % 2 == 0)) acc_take = 1'b1;
    end
  endtask

  function automatic logic [1:0] gray(input int index);
    return {1'(index >> 1), 1'((index >> 1) ^ index)};
  endfunction

  task automatic check(input logic condition, input string what, input int loaded);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) $display("FAIL step %0d: %s (dec %h acc_valid %b acc_data %h)", loaded, what, dec, acc_valid, acc_data);
    end
  endtask

  // OUTPUTS LOADED AT A STEP
  task automatic compare(input int loaded);
    int decided;
    int beat;
    logic beat_due;
    beat_due = 1'b0;
    for (int window = 0; window < WINDOWS; window++) begin
      if (ENGINES > 1 || window % 2 == 0) begin
        decided = loaded - window_start(window) - 8 - 31;
        if (decided >= 32 && decided < 96) begin
          check(dec == {gray(decided_q[window][decided]), gray(decided_i[window][decided])},
                $sformatf("decision of window %0d index %0d", window, decided), loaded);
        end
        decided = loaded - window_start(window) - 6;
        if (decided >= 0 && decided < 127) begin
          for (int pair = window % 2; pair < ENGINES; pair += 2) begin
            for (int state = 0; state < 4; state++) begin
              check(int'(probe_i[pair][state]) == metric_i[window][decided][state]
                    && int'(probe_q[pair][state]) == metric_q[window][decided][state],
                    $sformatf("metric of state %0d, window %0d index %0d", state, window, decided), loaded);
            end
          end
        end
        beat = loaded - (window_start(window) + 100 + 7 * LANE) - 2;
        if (beat >= 0 && beat < 4) begin
          beat_due = 1'b1;
          check(acc_valid && acc_data == record[window][beat],
                $sformatf("record beat %0d of window %0d, expected %h", beat, window, record[window][beat]), loaded);
        end
      end
    end
    if (!beat_due && loaded > FIRST_START) check(!acc_valid, "acc_valid outside a record", loaded);
  endtask

  // RUN
  int next_step;
  int seed_value;

  initial begin
    seed_value = $urandom(SEED);
    make_stream();
    for (int window = 0; window < WINDOWS; window++) begin
      target_real[window] = window % 3 == 0 ? int'($urandom_range(4095, 0)) - 2048 : 250 + int'($urandom_range(100, 0));
      target_imag[window] = window % 3 == 0 ? int'($urandom_range(4095, 0)) - 2048 : 50 + int'($urandom_range(100, 0));
      make_words(window);
      detect(window);
    end

    repeat (6) begin
      @(negedge clk);
      step = 1'($urandom);
      drive(-1);
    end
    rst = 1'b0;
    step = 1'b0;
    repeat (2) @(negedge clk);

    next_step = 0;
    drive(-1);
    step = 1'b1;
    while (next_step <= LAST_STEP) begin
      @(negedge clk);
      if (step) begin
        compare(next_step);
        next_step++;
        drive(next_step - 1);
      end
      step = $urandom_range(9, 0) < 7;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "tile unit test failed");
    $finish;
  end

endmodule
