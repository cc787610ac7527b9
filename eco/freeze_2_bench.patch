diff -ruN a/model/mlse_model.py b/model/mlse_model.py
--- a/model/mlse_model.py	2026-12-24 00:49:05.000000000 +0000
+++ b/model/mlse_model.py	2026-12-24 01:44:30.412315884 +0000
@@ -238,7 +238,8 @@
     r0: int
     r1r: int
     r1i: int
-    target: tuple
+    target: tuple  # as computed, whether or not it was held
+    held: bool = False  # generation index + 3 kept the target of index + 2
 
 
 @dataclass
@@ -273,11 +274,23 @@
         g = len(result.generation_targets)
         if g < SOLVER_DELAY:
             result.generation_targets.append(tuple(a_init))
+        elif result.periods[g - SOLVER_DELAY].held:
+            result.generation_targets.append(result.generation_targets[g - 1])
         else:
             result.generation_targets.append(result.periods[g - SOLVER_DELAY].target)
 
 
-def run(words, a_init=(0, 0)):
+def detect_sub_block(samples_i, samples_q, j, target):
+    first = SUB_BLOCK * j - WARM_UP
+    lead = max(0, -first)
+    window_i = [0] * lead + samples_i[first + lead:first + WINDOW]
+    window_q = [0] * lead + samples_q[first + lead:first + WINDOW]
+    return detect_window(window_i, window_q, target)
+
+
+def run(words, a_init=(0, 0), freeze=()):
+    # freeze[P] true: FREEZE was set when period P was handed over, so generation P + 3 keeps the
+    # target of generation P + 2. Periods past the end of freeze are not held.
     if isinstance(a_init, int):
         a_init = unpack_target(a_init)
     symbols = words_to_symbols(words)
@@ -291,11 +304,7 @@
         _extend_targets(result, a_init, generation + 1)
         target = result.generation_targets[generation]
 
-        first = SUB_BLOCK * j - WARM_UP
-        lead = max(0, -first)
-        window_i = [0] * lead + samples_i[first + lead:first + WINDOW]
-        window_q = [0] * lead + samples_q[first + lead:first + WINDOW]
-        decisions, record = detect_window(window_i, window_q, target)
+        decisions, record = detect_sub_block(samples_i, samples_q, j, target)
         result.sub_blocks.append(SubBlockRecord(j, generation, target, record, decisions))
 
         for k in range(0, SUB_BLOCK, SYMBOLS_PER_WORD):
@@ -305,7 +314,8 @@
             period = j // SUB_BLOCKS_PER_PERIOD
             records = [b.record for b in result.sub_blocks[-SUB_BLOCKS_PER_PERIOD:]]
             r0, r1r, r1i, solved = solve(records)
-            result.periods.append(PeriodResult(period, r0, r1r, r1i, solved))
+            held = period < len(freeze) and bool(freeze[period])
+            result.periods.append(PeriodResult(period, r0, r1r, r1i, solved, held))
 
     # every generation whose target is known
     _extend_targets(result, a_init, len(result.periods) + SOLVER_DELAY)
diff -ruN a/tb/mlse_tb.sv b/tb/mlse_tb.sv
--- a/tb/mlse_tb.sv	2026-12-24 01:40:24.664623451 +0000
+++ b/tb/mlse_tb.sv	2026-12-24 07:14:27.255156694 +0000
@@ -10,6 +10,8 @@
   localparam logic [11:0] ADDR_R0 = 12'h004;
   localparam logic [11:0] ADDR_R1R = 12'h005;
   localparam logic [11:0] ADDR_R1I = 12'h006;
+  localparam logic [11:0] ADDR_CONTROL = 12'h007;
+  localparam logic [11:0] ADDR_WRITTEN = 12'h008;
   localparam logic [11:0] ADDR_TABLE_I = 12'h400;
   localparam logic [11:0] ADDR_TABLE_Q = 12'h600;
   localparam logic [11:0] ADDR_RECORDS_0 = 12'h800;
@@ -27,6 +29,17 @@
   localparam int MAX_TARGETS = 32;
   localparam int MAX_ERRORS = 10;
 
+  // Target freeze
+  localparam int PERIOD_STEPS = 512;
+  localparam int SOLVER_START = 1443;    // period P's last record is written at step 512P + 1443
+  localparam int HANDOVER_STEPS = 109;   // N, from that step to the hand-over with no stall, as simulated
+  localparam int ACK_CYCLES = 16;        // most clk cycles from the core's write to reg_ack rising
+  localparam int TABLE_WRITE_OPEN = 1784;
+  localparam int TABLE_WRITE_CLOSE = 1856;
+  localparam int MAX_ALTERNATIVES = 32768;
+  localparam int MAX_WRITES = 32;
+  localparam int MAX_EVENTS = 64;
+
   // Link modes
   localparam int LINK_OFF = 0;
   localparam int LINK_ALWAYS = 1;
@@ -164,6 +177,8 @@
   logic [32:0] out_words [MAX_WORDS];
   logic [32:0] target_words [MAX_TARGETS];
   int outputs_after [MAX_WORDS + 1];
+  string case_freeze = "";
+  logic [32:0] alt_words [MAX_ALTERNATIVES];
 
   function automatic string clean_hex(input string text);
     string result = "";
@@ -207,36 +222,46 @@
     for (int words = 1; words <= MAX_WORDS; words++) outputs_after[words] += outputs_after[words - 1];
   endtask
 
-  task automatic load_case(input string name);
+  // The freeze cases list their FREEZE pattern after A_INIT and come with the words of every target.
+  task automatic load_case(input string name, input string index = "cases.txt");
     int file;
     int found = 0;
     int loaded;
+    int count;
     string line;
     string hex_text;
     string words [8];
     case_name = name;
-    file = $fopen("tests/cases/cases.txt", "r");
+    case_freeze = "";
+    file = $fopen({"tests/cases/", index}, "r");
     if (file == 0) begin
-      fail("tests/cases/cases.txt cannot be opened");
+      fail($sformatf("tests/cases/%s cannot be opened", index));
       finish_run();
     end
     while (!$feof(file)) begin
       line = "";
       void'($fgets(line, file));
       if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
-      if (split_words(line, words) >= 4 && words[0] == name) begin
+      count = split_words(line, words);
+      if (count >= 4 && words[0] == name) begin
         case_inputs = words[1].atoi();
         case_outputs = words[2].atoi();
         hex_text = clean_hex(words[3]);
         case_a_init = hex_text.atohex();
+        if (index != "cases.txt" && count >= 5) case_freeze = words[4];
         found = 1;
       end
     end
     $fclose(file);
     if (found == 0) begin
-      fail($sformatf("case %s is not in tests/cases/cases.txt", name));
+      fail($sformatf("case %s is not in tests/cases/%s", name, index));
       finish_run();
     end
+    if (index != "cases.txt") begin
+      for (int entry = 0; entry < MAX_ALTERNATIVES; entry++) alt_words[entry] = {1'b1, 32'd0};
+      $readmemh($sformatf("tests/cases/%s.alt.hex", name), alt_words);
+      if (case_freeze.len() == 0) fail($sformatf("case %s has no FREEZE pattern", name));
+    end
 
     // An entry that no line fills keeps its top bit set.
     for (int index = 0; index < MAX_WORDS; index++) begin
@@ -269,7 +294,8 @@
                      case_inputs, name, case_targets));
     end
     compute_statistics();
-    $display("case %s: %0d inputs, %0d outputs, %0d targets, a_init %08h", name, case_inputs, case_outputs, case_targets, case_a_init);
+    $display("case %s: %0d inputs, %0d outputs, %0d targets, a_init %08h%s", name, case_inputs, case_outputs, case_targets, case_a_init,
+             case_freeze.len() > 0 ? {", freeze ", case_freeze} : "");
   endtask
 
   // SPECIFICATION ARITHMETIC
@@ -483,7 +509,9 @@
   end
 
   // OUTPUT LINK
+  // Each output word that leaves shows that its read step has run, which bounds the steps done from below.
   int out_index = 0;
+  int steps_passed = 0;
   int out_total = 0;
   longint first_out_cycle = -1;
   longint last_out_cycle = -1;
@@ -495,6 +523,12 @@
     dec_ready <= link_on(ready_mode, ready_percent, 1);
   end
 
+  function automatic int output_read_step(input int word);
+    int superblock;
+    superblock = word / 64;
+    return 64 * superblock + OUTPUT_OFFSET + superblock % 2 + 2 * ((word % 64) / 2);
+  endfunction
+
   function automatic string describe_word(input logic [31:0] expected, input logic [31:0] seen);
     string text = "";
     for (int symbol = 0; symbol < 8; symbol++) begin
@@ -513,6 +547,7 @@
       out_restart = 1'b1;
     end else if (out_restart) begin
       out_index = 0;
+      steps_passed = 0;
       out_restart = 1'b0;
     end
     if (monitors_on) begin
@@ -530,6 +565,7 @@
         if (out_index >= outputs_after[in_sent + 1 > MAX_WORDS ? MAX_WORDS : in_sent + 1]) begin
           fail($sformatf("output word %0d left after only %0d input words", out_index, in_sent));
         end
+        if (output_read_step(out_index) + 1 > steps_passed) steps_passed = output_read_step(out_index) + 1;
         out_index = out_index + 1;
         out_total = out_total + 1;
         if (first_out_cycle < 0) first_out_cycle = cycle;
@@ -720,6 +756,22 @@
   // REGISTER PORT
   int reg_cycles_last = 0;
 
+  // Steps done when reg_ack last rose lie between these bounds: the last sample is taken at the edge that raises it.
+  int ack_steps_low = 0;
+  int ack_steps_high = 0;
+  int reg_ack_low = 0;
+  int reg_ack_high = 0;
+  bit ack_ready = 1'b0;
+  bit reg_ack_ready = 1'b0;
+
+  always @(posedge reg_clk) begin
+    if (!reg_ack) begin
+      ack_steps_low = steps_passed;
+      ack_steps_high = in_sent;
+      ack_ready = sym_ready;
+    end
+  end
+
   // Requests change on the falling edge of reg_clk, so the port never samples them in the cycle they change.
   // Returns done = 0 when a register-port reset abandoned the access before its acknowledge.
   task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
@@ -743,7 +795,12 @@
         reg_req = 1'b0;
         return;
       end
-      if (reg_ack) break;
+      if (reg_ack) begin
+        reg_ack_low = ack_steps_low;
+        reg_ack_high = ack_steps_high;
+        reg_ack_ready = ack_ready;
+        break;
+      end
       if (waited > REG_TIMEOUT) begin
         fail($sformatf("no reg_ack within %0d reg_clk cycles for the %s of %03h", REG_TIMEOUT, write ? "write" : "read", address));
         reg_req = 1'b0;
@@ -943,6 +1000,221 @@
     check_solver(count, target, r0, r1r, r1i);
   endtask
 
+  // TARGET FREEZE
+  // Generation G runs on choice 0 (A_INIT) or on choice P + 1 (the target of period P <= G - 3).
+  int generation_choice [MAX_TARGETS + 3];
+  bit fill_outputs = 1'b0;
+  int write_count = 0;
+  bit write_value [MAX_WRITES];
+  int write_low [MAX_WRITES];
+  int write_high [MAX_WRITES];
+  bit control_now = 1'b0;
+  int either_periods = 0;
+  int event_count = 0;
+  int event_step [MAX_EVENTS];
+  int event_kind [MAX_EVENTS];
+  int event_period [MAX_EVENTS];
+  bit event_value [MAX_EVENTS];
+
+  localparam int EVENT_WRITE = 0;
+  localparam int EVENT_STATUS = 1;
+  localparam int EVENT_WRITTEN = 2;
+  localparam int EVENT_TOGGLE = 3;
+
+  function automatic int generation_choices(input int generation);
+    return (generation < 3) ? 1 : generation - 1;
+  endfunction
+
+  function automatic logic [31:0] generation_target(input int generation);
+    return (generation_choice[generation] == 0) ? case_a_init : target_words[generation_choice[generation] - 1][31:0];
+  endfunction
+
+  // The words of a generation follow those of every earlier, full generation, choice by choice.
+  task automatic expect_generation(input int generation, input int choice);
+    int base;
+    int first;
+    int count;
+    generation_choice[generation] = choice;
+    first = PERIOD_STEPS * generation;
+    if (!fill_outputs || first >= case_outputs) return;
+    count = (case_outputs - first < PERIOD_STEPS) ? case_outputs - first : PERIOD_STEPS;
+    base = 0;
+    for (int earlier = 0; earlier < generation; earlier++) base += generation_choices(earlier) * PERIOD_STEPS;
+    for (int word = 0; word < count; word++) begin
+      if (alt_words[base + choice * count + word][32]) fail($sformatf("%s.alt.hex ends before generation %0d choice %0d", case_name, generation, choice));
+      out_words[first + word] = alt_words[base + choice * count + word];
+    end
+  endtask
+
+  // A new stream of the freeze case, whatever ran before.
+  task automatic restart_freeze_case(input logic [31:0] a_init_now);
+    in_limit = 0;
+    load_case("freeze", "freeze.txt");
+    if (case_a_init != a_init_now) begin
+      reg_write_word(ADDR_A_INIT, case_a_init);
+      reg_expect(ADDR_A_INIT, case_a_init, "A_INIT after its write");
+    end
+    core_reset(RESET_CYCLES);
+  endtask
+
+  // Starts a freeze case after a core reset: FREEZE is 0 and generations 0 to 2 run on A_INIT.
+  task automatic start_freeze_case(input bit own_outputs);
+    write_count = 0;
+    control_now = 1'b0;
+    either_periods = 0;
+    fill_outputs = own_outputs;
+    if (own_outputs) for (int word = 0; word < MAX_WORDS; word++) out_words[word] = {1'b1, 32'd0};
+    for (int generation = 0; generation < 3; generation++) expect_generation(generation, 0);
+  endtask
+
+  // Writes FREEZE with its other bits set, so that only bit 0 can decide.
+  task automatic write_control(input bit value);
+    reg_write_word(ADDR_CONTROL, value ? 32'hFFFF_FFFF : 32'hFFFF_FFFE);
+    write_value[write_count] = value;
+    write_low[write_count] = reg_ack_low;
+    write_high[write_count] = reg_ack_high;
+    write_count++;
+    control_now = value;
+  endtask
+
+  // FREEZE at the hand-over of a period: bit 0 set if it may be 0, bit 1 if it may be 1.
+  function automatic int freeze_choices(input int period);
+    int choices;
+    choices = 1;
+    for (int index = 0; index < write_count; index++) begin
+      if (write_high[index] <= PERIOD_STEPS * period + SOLVER_START) begin
+        choices = write_value[index] ? 2 : 1;
+      end else if (write_low[index] > PERIOD_STEPS * period + SOLVER_START + HANDOVER_STEPS + ACK_CYCLES) begin
+        break;
+      end else begin
+        choices |= write_value[index] ? 2 : 1;
+      end
+    end
+    return choices;
+  endfunction
+
+  // Waits until the steps done reach a count. A stream held at its limit for 64 cycles with the output
+  // running has run every step it took; returns 0 if the stream ends short of the count.
+  task automatic wait_steps(input int steps, output bit reached);
+    int idle;
+    idle = 0;
+    reached = 1'b1;
+    while (steps_passed < steps) begin
+      @(posedge clk);
+      idle = (in_sent == in_limit) ? idle + 1 : 0;
+      if (in_sent == in_limit && in_limit == case_inputs) ready_mode = LINK_ALWAYS;
+      if (idle == 64 && ready_mode == LINK_ALWAYS && in_sent > steps_passed) steps_passed = in_sent;
+      if (idle > 64 && steps_passed < steps) begin
+        reached = 1'b0;
+        return;
+      end
+    end
+  endtask
+
+  task automatic add_event(input int step, input int kind, input int period, input bit value);
+    int slot;
+    slot = event_count;
+    while (slot > 0 && event_step[slot - 1] > step) begin
+      event_step[slot] = event_step[slot - 1];
+      event_kind[slot] = event_kind[slot - 1];
+      event_period[slot] = event_period[slot - 1];
+      event_value[slot] = event_value[slot - 1];
+      slot--;
+    end
+    event_step[slot] = step;
+    event_kind[slot] = kind;
+    event_period[slot] = period;
+    event_value[slot] = value;
+    event_count++;
+  endtask
+
+  // After the hand-over: count, HELD against the writes, TARGET as computed and CONTROL as written.
+  task automatic check_handover(input int period, input bit exact);
+    bit reached;
+    int choices;
+    bit held;
+    logic [31:0] status;
+    activity = $sformatf("hand-over of period %0d", period);
+    wait_steps(PERIOD_STEPS * period + SOLVER_START + HANDOVER_STEPS + 1, reached);
+    if (!reached) begin
+      if (in_limit != case_inputs) fail($sformatf("the stream stopped at word %0d before the hand-over of period %0d", in_sent, period));
+      wait_clk(2 * HANDOVER_STEPS);
+    end
+    reg_read(ADDR_STATUS, status);
+    if (status[31:16] != 16'(period + 1) || status[0] != 1'b1 || status[15:2] != '0) begin
+      fail($sformatf("STATUS after the hand-over of period %0d: %08h", period, status));
+    end
+    held = status[1];
+    choices = freeze_choices(period);
+    if (choices == 3) either_periods++;
+    if (exact && choices == 3) fail($sformatf("the writes before period %0d leave FREEZE open", period));
+    if (!choices[held]) fail($sformatf("period %0d %s, but FREEZE was %0d at its hand-over", period, held ? "held" : "loaded", choices[1]));
+    if (exact && case_freeze.len() > period && held != (case_freeze.getc(period) == "1")) begin
+      fail($sformatf("period %0d %s, the case's pattern says %s", period, held ? "held" : "loaded", case_freeze.substr(period, period)));
+    end
+    reg_expect(ADDR_TARGET, target_words[period][31:0], $sformatf("TARGET after the hand-over of period %0d", period));
+    reg_expect(ADDR_CONTROL, {31'd0, control_now}, $sformatf("CONTROL after the hand-over of period %0d", period));
+    expect_generation(period + 3, held ? generation_choice[period + 2] : period + 1);
+  endtask
+
+  // After the table writes: WRITTEN and both tables' word of one engine pair carry the generation's target.
+  task automatic check_table_writes(input int period);
+    bit reached;
+    int word;
+    logic [31:0] target;
+    target = generation_target(period + 3);
+    activity = $sformatf("table writes of period %0d", period);
+    wait_steps(PERIOD_STEPS * period + TABLE_WRITE_CLOSE, reached);
+    if (!reached) fail($sformatf("the stream stopped at word %0d before the table writes of period %0d", in_sent, period));
+    word = 16 * ((period + 1) % 2) + random_range(3, 0, 15);
+    reg_expect(ADDR_WRITTEN, target, $sformatf("WRITTEN after the table writes of period %0d", period));
+    reg_expect(ADDR_TABLE_I + 12'(8 * word + 7), table_part(target, 1'b0, 7), $sformatf("table I word %0d part 7 of period %0d", word, period));
+    reg_expect(ADDR_TABLE_Q + 12'(8 * word + 7), table_part(target, 1'b1, 7), $sformatf("table Q word %0d part 7 of period %0d", word, period));
+    if (reg_ack_high > PERIOD_STEPS * (period + 1) + TABLE_WRITE_OPEN) begin
+      fail($sformatf("the reads after the table writes of period %0d ended after the next writes began", period));
+    end
+  endtask
+
+  // An exact write holds the symbol link until every word taken has been stepped.
+  task automatic run_events(input bit exact);
+    for (int index = 0; index < event_count; index++) begin
+      if (exact) begin
+        in_limit = case_inputs;
+        for (int later = index; later < event_count; later++) begin
+          if (event_kind[later] == EVENT_WRITE || event_kind[later] == EVENT_TOGGLE) begin
+            in_limit = event_step[later];
+            break;
+          end
+        end
+      end
+      case (event_kind[index])
+        EVENT_WRITE, EVENT_TOGGLE: begin
+          bit reached;
+          activity = $sformatf("FREEZE write near step %0d", event_step[index]);
+          if (exact) begin
+            wait_steps(event_step[index], reached);
+            if (steps_passed != event_step[index]) fail($sformatf("steps at the exact write: %0d, not %0d", steps_passed, event_step[index]));
+          end else begin
+            while (in_sent < event_step[index]) @(posedge clk);
+          end
+          write_control(event_kind[index] == EVENT_TOGGLE ? !control_now : event_value[index]);
+          $display("FREEZE %0d written, reg_ack rose between steps %0d and %0d", control_now, write_low[write_count - 1],
+                   write_high[write_count - 1]);
+        end
+        EVENT_STATUS: check_handover(event_period[index], exact);
+        default: check_table_writes(event_period[index]);
+      endcase
+    end
+    in_limit = case_inputs;
+  endtask
+
+  task automatic add_period_checks();
+    for (int period = 0; period < case_targets; period++) begin
+      add_event(PERIOD_STEPS * period + SOLVER_START + HANDOVER_STEPS + 1, EVENT_STATUS, period, 1'b0);
+      if (PERIOD_STEPS * period + TABLE_WRITE_CLOSE < case_inputs) add_event(PERIOD_STEPS * period + TABLE_WRITE_CLOSE, EVENT_WRITTEN, period, 1'b0);
+    end
+  endtask
+
   // TESTS
   task automatic test_workload();
     real decisions_per_cycle;
@@ -955,13 +1227,52 @@
 
   // Reads a table word of the set that the solver rewrites for each period, during and after the writes.
   task automatic test_swap();
-    cycle_limit = 12000;
+    cycle_limit = 24000;
     prepare_case("swap", '0);
     start_traffic(case_inputs, LINK_ALWAYS, LINK_ALWAYS);
     for (int period = 0; 512 * period + 1900 < case_inputs; period++) check_solver_write(period);
     wait_outputs(case_inputs);
     expect_quiet(300);
     expect_final_solver(case_inputs);
+    test_freeze_exact(case_a_init);
+  endtask
+
+  // The case's FREEZE pattern, set during the table initialization for period 0 and then by writes with the
+  // symbol link held, alternately just before a period's window and just after the previous one.
+  task automatic test_freeze_exact(input logic [31:0] a_init_now);
+    int changes;
+    restart_freeze_case(a_init_now);
+    start_freeze_case(1'b0);
+    if (case_freeze.getc(0) == "1") begin
+      write_control(1'b1);
+      if (reg_ack_ready) fail("the FREEZE write for period 0 was acknowledged after the table initialization");
+    end
+    reg_expect(ADDR_CONTROL, {31'd0, control_now}, "CONTROL before traffic");
+    wait_sym_ready();
+    expect_status(0);
+    reg_expect(ADDR_WRITTEN, case_a_init, "WRITTEN after the table initialization");
+    event_count = 0;
+    add_period_checks();
+    changes = 0;
+    for (int period = 1; period < case_freeze.len() && period < case_targets; period++) begin
+      if (case_freeze.getc(period) != case_freeze.getc(period - 1)) begin
+        add_event(changes % 2 == 0 ? PERIOD_STEPS * period + SOLVER_START
+                                   : PERIOD_STEPS * (period - 1) + SOLVER_START + HANDOVER_STEPS + ACK_CYCLES + 1,
+                  EVENT_WRITE, period, case_freeze.getc(period) == "1");
+        changes++;
+      end
+    end
+    start_traffic(case_inputs, LINK_ALWAYS, LINK_ALWAYS);
+    run_events(1'b1);
+    wait_outputs(case_inputs);
+    expect_quiet(300);
+
+    // A core reset clears FREEZE and HELD.
+    core_reset(RESET_CYCLES);
+    reg_expect(ADDR_CONTROL, '0, "CONTROL after a core reset");
+    wait_sym_ready();
+    expect_status(0);
+    reg_expect(ADDR_WRITTEN, case_a_init, "WRITTEN after a core reset");
   endtask
 
   // Parts read while the solver writes may be old or new; parts read after must be new.
@@ -1009,7 +1320,7 @@
   // Also reads records of period 2 and later while the collector writes them.
   task automatic test_stalls();
     int checked;
-    cycle_limit = 14000;
+    cycle_limit = 40000;
     checked = 0;
     prepare_case("workload", '0);
     start_traffic(2200, LINK_RANDOM, LINK_RANDOM);
@@ -1030,6 +1341,30 @@
     wait_outputs(2200);
     expect_quiet(300);
     expect_final_solver(2200);
+    test_freeze_random(case_a_init);
+  endtask
+
+  // FREEZE written at random times under random stalls: even periods get a change inside their window,
+  // odd ones a random value anywhere around it, the table writes included.
+  task automatic test_freeze_random(input logic [31:0] a_init_now);
+    restart_freeze_case(a_init_now);
+    wait_sym_ready();
+    start_freeze_case(1'b1);
+    event_count = 0;
+    add_period_checks();
+    for (int period = 0; period + 1 < case_targets; period++) begin
+      if (period % 2 == 0) begin
+        add_event(PERIOD_STEPS * period + SOLVER_START + random_range(3, -24, HANDOVER_STEPS + ACK_CYCLES), EVENT_TOGGLE, period, 1'b0);
+      end else begin
+        add_event(PERIOD_STEPS * period + SOLVER_START + random_range(3, -240, 440), EVENT_WRITE, period, random_next(3) % 2 == 1);
+      end
+    end
+    start_traffic(case_inputs, LINK_RANDOM, LINK_RANDOM);
+    run_events(1'b0);
+    $display("FREEZE was open at the hand-over of %0d of %0d periods", either_periods, case_targets);
+    if (either_periods == 0) fail("no FREEZE write fell inside the window of a period");
+    wait_outputs(case_inputs);
+    expect_quiet(300);
   endtask
 
   // Each word may still hold the record of the same address two periods earlier.
@@ -1059,12 +1394,13 @@
     expect_final_solver(case_inputs);
   endtask
 
-  // Core reset in every reg_clk cycle of a table read, then once in mid-traffic.
+  // Core reset in every reg_clk cycle of a table read, then once in mid-traffic, and at the end in every clk
+  // cycle of a record read.
   task automatic test_core_reset();
     int length;
     int reset_word;
     logic [31:0] data;
-    cycle_limit = 12000;
+    cycle_limit = 18000;
     prepare_case("short", '0);
     reg_expect(ADDR_TABLE_Q + 12'(8 * 5 + 7), table_part(case_a_init, 1'b1, 7), "table Q word 5 part 7");
     length = reg_cycles_last;
@@ -1094,13 +1430,120 @@
     if (data != table_part(case_a_init, 1'b1, 0)) fail($sformatf("table Q word 63 part 0 right after a core reset: read %08h", data));
     wait_outputs(case_inputs);
     expect_quiet(300);
+
+    // Core reset with FREEZE set: FREEZE reads 0, generations 0 to 2 run on A_INIT and 3 on period 0's target.
+    // The reset follows a CONTROL write directly, and no access follows it until the tables are initialized,
+    // so the register domain still presents that write to the core when the core leaves its reset.
+    in_limit = 0;
+    load_case("freeze", "freeze.txt");
+    reg_write_word(ADDR_A_INIT, case_a_init);
+    reg_write_word(ADDR_CONTROL, 32'h0000_0001);
+    reg_expect(ADDR_CONTROL, 32'h0000_0001, "CONTROL before the core reset");
+    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFF);
+    core_reset(RESET_CYCLES);
+    wait_sym_ready();
+    reg_expect(ADDR_CONTROL, '0, "CONTROL after a core reset with FREEZE set");
+    expect_status(0);
+    start_freeze_case(1'b1);
+    for (int generation = 3; generation < 5; generation++) expect_generation(generation, generation - 2);
+    start_traffic(3000, LINK_ALWAYS, LINK_RANDOM);
+    wait_outputs(3000);
+    expect_quiet(300);
+    reg_expect(ADDR_STATUS, {16'(targets_after(3000)), 15'd0, 1'b1}, "STATUS after the periods with FREEZE cleared by the reset");
+    reg_expect(ADDR_TARGET, target_words[targets_after(3000) - 1][31:0], "TARGET of the last period solved");
+
+    // The last period's table writes fall after the last step.
+    reg_expect(ADDR_WRITTEN, target_words[targets_after(3000) - 2][31:0], "WRITTEN of the last period whose tables were written");
+    test_record_reset(3000);
+  endtask
+
+  function automatic logic [11:0] record_address(input int block, input int index);
+    int address;
+    address = 64 * ((block / 64) % 2) + block % 64;
+    return (index < 2 ? ADDR_RECORDS_0 : ADDR_RECORDS_1) + 12'(2 * address + index % 2);
+  endfunction
+
+  function automatic logic [31:0] record_part(input int block, input int index);
+    case (index)
+      0: return record_s0i[block];
+      1: return record_s0q[block];
+      2: return record_s1r[block];
+      default: return record_s1i[block];
+    endcase
+  endfunction
+
+  // Core reset in every clk cycle of a record read, each followed at once by a read of another record.
+  // The memories keep their records through a core reset and no step runs, so both reads return the
+  // case's records whether the first was answered before the reset or served again after it.
+  task automatic test_record_reset(input int steps_done);
+    int blocks [2];
+    int found;
+    int length;
+    int allowed;
+    int delayed;
+    int slowest_cut;
+    int slowest_next;
+    in_limit = 0;
+    activity = "core resets during record reads";
+
+    // Two settled records that differ in every word
+    found = 0;
+    for (int attempt = 0; attempt < 256 && found < 2; attempt++) begin
+      int block;
+      bit differs;
+      block = random_range(3, 0, record_count - 1);
+      differs = 1'b1;
+      if (found == 1) for (int index = 0; index < 4; index++) differs &= record_part(block, index) != record_part(blocks[0], index);
+      if (differs && record_write_step(block) + 128 < steps_done && record_write_step(block + 128) > steps_done + 128) begin
+        blocks[found] = block;
+        found++;
+      end
+    end
+    if (found < 2) begin
+      fail($sformatf("no two settled records that differ after %0d steps", steps_done));
+      return;
+    end
+
+    reg_expect(record_address(blocks[0], 0), record_part(blocks[0], 0), $sformatf("S0I of sub-block %0d before the core resets", blocks[0]));
+    length = reg_cycles_last;
+
+    // The reset, its four flops to the south band and the access guard hold a read back by at most
+    // 28 clk cycles, 7 reg_clk cycles; one more covers where the crossings fall.
+    allowed = length + (RESET_CYCLES + 4 + 16) / 4 + 1;
+    delayed = 0;
+    slowest_cut = 0;
+    slowest_next = 0;
+    for (int offset = 0; offset <= 4 * length; offset++) begin
+      int index;
+      index = offset % 4;
+      fork
+        reg_expect(record_address(blocks[0], index), record_part(blocks[0], index),
+                   $sformatf("record word %0d of sub-block %0d with a core reset %0d clk cycles into the read", index, blocks[0], offset));
+        begin
+          @(negedge reg_clk);
+          repeat (offset) @(posedge clk);
+          core_reset(RESET_CYCLES);
+        end
+      join
+      if (reg_cycles_last > length) delayed++;
+      if (reg_cycles_last > slowest_cut) slowest_cut = reg_cycles_last;
+      if (reg_cycles_last > allowed) fail($sformatf("record read with a core reset %0d clk cycles into it took %0d reg_clk cycles", offset, reg_cycles_last));
+      reg_expect(record_address(blocks[1], index), record_part(blocks[1], index),
+                 $sformatf("record word %0d of sub-block %0d right after a core reset %0d clk cycles into a read", index, blocks[1], offset));
+      if (reg_cycles_last > slowest_next) slowest_next = reg_cycles_last;
+      if (reg_cycles_last > allowed) fail($sformatf("record read right after a core reset took %0d reg_clk cycles", reg_cycles_last));
+    end
+    $display("record reads under a core reset in %0d clk cycles: %0d served again, %0d and %0d reg_clk cycles at most (%0d alone, %0d allowed)",
+             4 * length + 1, delayed, slowest_cut, slowest_next, length, allowed);
+    if (delayed == 0) fail("no record read was served again after a core reset");
+    wait_sym_ready();
   endtask
 
   // Register-port reset in every reg_clk cycle of an access, while traffic runs.
   task automatic test_reg_reset();
     int length;
     int abandoned;
-    cycle_limit = 10000;
+    cycle_limit = 14000;
     prepare_case("short", '0);
     reg_expect(ADDR_STATUS, 32'h0000_0001, "STATUS before traffic");
     length = reg_cycles_last;
@@ -1133,6 +1576,64 @@
     wait_outputs(case_inputs);
     expect_quiet(300);
     expect_final_solver(case_inputs);
+    test_control_reset();
+  endtask
+
+  // Register-port reset in every reg_clk cycle of a CONTROL write that flips FREEZE. An acknowledged write
+  // stands, any other may be lost, and CONTROL reads only 0 or 1.
+  task automatic test_control_reset();
+    int length;
+    int flipped;
+    int kept;
+    int abandoned;
+    bit freeze_bit;
+    reg_write_word(ADDR_CONTROL, 32'h0000_0001);
+    length = reg_cycles_last;
+    reg_expect(ADDR_CONTROL, 32'h0000_0001, "CONTROL before the register-port resets");
+    freeze_bit = 1'b1;
+    flipped = 0;
+    kept = 0;
+    abandoned = 0;
+    activity = "register-port resets during CONTROL writes";
+    for (int offset = 0; offset <= length; offset++) begin
+      bit done;
+      logic [31:0] data;
+      fork
+        reg_access(1'b1, ADDR_CONTROL, freeze_bit ? 32'hFFFF_FFFE : 32'hFFFF_FFFF, data, done);
+        begin
+          repeat (offset) @(posedge reg_clk);
+          reg_reset(REG_RESET_CYCLES);
+        end
+      join
+      reg_read(ADDR_CONTROL, data);
+      if (data[31:1] != '0) begin
+        fail($sformatf("CONTROL reads %08h after a register-port reset %0d cycles into its write", data, offset));
+      end else if (done && data[0] == freeze_bit) begin
+        fail($sformatf("an acknowledged CONTROL write was lost to a register-port reset %0d cycles into it", offset));
+      end
+      if (!done) abandoned++;
+      if (data[0] != freeze_bit) flipped++;
+      else kept++;
+      freeze_bit = data[0];
+    end
+    $display("%0d of %0d CONTROL writes under a register-port reset took effect, %0d were not acknowledged", flipped, length + 1, abandoned);
+    if (abandoned == 0) fail("no CONTROL write was cut by a register-port reset");
+
+    // A request raised and dropped while the port is held in reset never reaches the core.
+    @(posedge reg_clk);
+    #(0.3 * reg_period_ns);
+    reg_rst_n = 1'b0;
+    repeat (3) @(negedge reg_clk);
+    reg_req = 1'b1;
+    reg_write = 1'b1;
+    reg_addr = ADDR_CONTROL;
+    reg_wdata = freeze_bit ? 32'hFFFF_FFFE : 32'hFFFF_FFFF;
+    repeat (2) @(negedge reg_clk);
+    reg_req = 1'b0;
+    @(posedge reg_clk);
+    #(0.3 * reg_period_ns);
+    reg_rst_n = 1'b1;
+    reg_expect(ADDR_CONTROL, {31'd0, freeze_bit}, "CONTROL after a write dropped during a register-port reset");
   endtask
 
   // Random traffic and register activity, then both resets at their minimum lengths.
@@ -1207,7 +1708,9 @@
     expect_status(0);
     reg_expect(ADDR_TARGET, '0, "TARGET after reset");
     reg_expect(ADDR_R0, '0, "R0 after reset");
-    reg_expect(12'h007, '0, "unlisted address 007");
+    reg_expect(ADDR_CONTROL, '0, "CONTROL after reset");
+    reg_expect(12'h009, '0, "unlisted address 009");
+    reg_expect(12'h00F, '0, "unlisted address 00F");
     reg_expect(12'h3FF, '0, "unlisted address 3FF");
     reg_expect(12'hA00, '0, "unlisted address A00");
     reg_expect(12'hFFF, '0, "unlisted address FFF");
@@ -1228,6 +1731,27 @@
     expect_table_word(1'b0, 42, case_a_init);
     expect_status(0);
 
+    // WRITTEN reads 0 until the initialization has written the tables; CONTROL holds bit 0 alone.
+    fork
+      core_reset(RESET_CYCLES);
+      begin
+        wait (!rst_n);
+        reg_expect(ADDR_WRITTEN, '0, "WRITTEN during the table initialization");
+        if (reg_ack_ready) fail("the WRITTEN read was acknowledged after the table initialization");
+      end
+    join
+    wait_sym_ready();
+    reg_expect(ADDR_WRITTEN, case_a_init, "WRITTEN after the table initialization");
+    reg_write_word(ADDR_WRITTEN, 32'h0555_0555);
+    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
+    reg_expect(ADDR_WRITTEN, case_a_init, "WRITTEN after a write");
+    expect_status(0);
+    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFF);
+    reg_expect(ADDR_CONTROL, 32'h0000_0001, "CONTROL after writing all ones");
+    expect_status(0);
+    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFE);
+    reg_expect(ADDR_CONTROL, '0, "CONTROL after writing all bits but bit 0");
+
     // A write racing the copy after a core reset: the tables hold one value whole.
     reg_write_word(ADDR_A_INIT, other);
     fork
diff -ruN a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
--- a/tests/cases/gen_cases.py	2026-12-24 00:49:05.000000000 +0000
+++ b/tests/cases/gen_cases.py	2026-12-24 01:49:32.216998991 +0000
@@ -133,6 +133,110 @@
          ("ambiguous", ambiguous), ("ties", ties))
 
 
+# TARGET FREEZE
+
+FREEZE_CORRELATIONS = (0.7, -0.6, 0.6j, -0.55j, 0.45 + 0.45j, -0.5 + 0.3j, 0.35 - 0.55j,
+                       -0.3 - 0.5j, 0.55 - 0.2j, -0.65 + 0.1j)
+
+# FREEZE at the hand-over of periods 0 to 9 in the run with exact writes.
+FREEZE_PERIODS = (1, 1, 1, 0, 1, 0, 0, 1, 0, 1)
+
+
+def freeze():
+    # Strong noise whose correlation changes every period, so that any two of the targets give
+    # different decisions in every engine pair of every lane in each generation.
+    rng = random.Random(9009)
+
+    def correlation(index):
+        return FREEZE_CORRELATIONS[(index // 4096) % len(FREEZE_CORRELATIONS)]
+
+    symbols = noisy_symbols(rng, 6144 * 8, 7.5, correlation)
+    return to_words(symbols), (300, -200), "strong noise, correlation changing every period"
+
+
+def generation_candidates(a_init, targets, generation):
+    # Generation G runs on A_INIT or on a target of periods 0 to G - 3, by the FREEZE history.
+    return [tuple(a_init)] + list(targets[:max(0, generation - mlse_model.SOLVER_DELAY + 1)])
+
+
+def pair_outputs(decisions, first_block):
+    # Decisions of each engine pair (lane, pair) over one generation. Both tables are written at
+    # one address in one cycle, so the two engines of a pair always share a target.
+    pairs = {}
+    for offset, block in enumerate(decisions):
+        j = first_block + offset
+        pairs.setdefault(((j // 8) % 8, j % 2), []).append(block)
+    return pairs
+
+
+def render_freeze():
+    name = "freeze"
+    words, a_init, description = freeze()
+    inputs = len(words)
+    outputs = schedule.output_words_after(inputs)
+    periods = schedule.periods_solved_after(inputs)
+    held = mlse_model.run(words, a_init, FREEZE_PERIODS)
+    targets = [p.target for p in held.periods[:periods]]
+    if outputs > len(held.output_words) or periods > len(held.periods) or len(FREEZE_PERIODS) > periods:
+        raise RuntimeError(f"{name}: the model decides less than the schedule delivers")
+
+    # Output words of each generation under each target it may run on
+    symbols = mlse_model.words_to_symbols(words)
+    samples_i = [symbol[0] for symbol in symbols]
+    samples_q = [symbol[1] for symbol in symbols]
+    per_generation = mlse_model.SUB_BLOCKS_PER_PERIOD * mlse_model.SUB_BLOCK // mlse_model.SYMBOLS_PER_WORD
+    alternatives = []
+    for generation in range((outputs + per_generation - 1) // per_generation):
+        first_word = generation * per_generation
+        count = min(per_generation, outputs - first_word)
+        first_block = first_word * mlse_model.SYMBOLS_PER_WORD // mlse_model.SUB_BLOCK
+        words_per_block = mlse_model.SUB_BLOCK // mlse_model.SYMBOLS_PER_WORD
+        blocks = range(first_block, first_block + (count + words_per_block - 1) // words_per_block)
+        outcomes = []
+        for target in generation_candidates(a_init, targets, generation):
+            decisions = [mlse_model.detect_sub_block(samples_i, samples_q, j, target)[0] for j in blocks]
+            packed = [mlse_model.pack_decisions(block[k:k + mlse_model.SYMBOLS_PER_WORD])
+                      for block in decisions for k in range(0, mlse_model.SUB_BLOCK, mlse_model.SYMBOLS_PER_WORD)]
+            alternatives += packed[:count]
+            outcomes.append(pair_outputs(decisions, first_block))
+        if count == per_generation:
+            for first in range(len(outcomes)):
+                for second in range(first + 1, len(outcomes)):
+                    alike = [key for key in outcomes[first] if outcomes[first][key] == outcomes[second][key]]
+                    if alike:
+                        raise RuntimeError(f"{name}: generation {generation} decides alike under two targets in lane and pair {alike[0]}")
+
+    # The held run picks its words from the alternatives.
+    picked = []
+    offset = 0
+    for generation in range((outputs + per_generation - 1) // per_generation):
+        count = min(per_generation, outputs - generation * per_generation)
+        choices = generation_candidates(a_init, targets, generation)
+        index = choices.index(held.generation_targets[generation])
+        picked += alternatives[offset + index * count:offset + (index + 1) * count]
+        offset += len(choices) * count
+    if picked != held.output_words[:outputs]:
+        raise RuntimeError(f"{name}: the held run disagrees with the words of its targets")
+
+    pattern = "".join(str(bit) for bit in FREEZE_PERIODS)
+    files = {
+        f"{name}.in.hex": [f"{mlse_model.pack_word(word):028x}" for word in words],
+        f"{name}.out.hex": [f"{word:08x}" for word in held.output_words[:outputs]],
+        f"{name}.reg.hex": [f"{mlse_model.pack_target(*target):08x}" for target in targets],
+        f"{name}.alt.hex": [f"{word:08x}" for word in alternatives],
+    }
+    files = {path: "\n".join([HEADER] + lines) + "\n" for path, lines in files.items()}
+    files["freeze.txt"] = "\n".join([
+        HEADER,
+        "// name inputs outputs a_init freeze description",
+        "// freeze: FREEZE at the hand-over of periods 0, 1, ... in out.hex",
+        "// alt.hex: for each generation G, its output words under A_INIT, then under the targets of",
+        "// periods 0 to G - 3",
+        f"{name} {inputs} {outputs} {mlse_model.pack_target(*a_init):08x} {pattern} {description}",
+    ]) + "\n"
+    return files
+
+
 # FILES
 
 def render(name, build):
@@ -169,6 +273,7 @@
         lines.append(line)
         summary.append((line, targets))
     files["cases.txt"] = "\n".join(lines) + "\n"
+    files.update(render_freeze())
     return files, summary
 
 
diff -ruN a/tests/unit/model/test_model.py b/tests/unit/model/test_model.py
--- a/tests/unit/model/test_model.py	2026-12-24 00:49:05.000000000 +0000
+++ b/tests/unit/model/test_model.py	2026-12-24 02:16:32.499222952 +0000
@@ -203,5 +203,55 @@
         self.assertEqual(model.window_statistics(samples_i, samples_q), (4, 0, 10, -6))
 
 
+class FreezeTest(unittest.TestCase):
+
+    @classmethod
+    def setUpClass(cls):
+        rng = random.Random(9)
+
+        def sample():
+            return max(-64, min(63, rng.choice(model.LEVELS) + round(rng.gauss(0.0, 6.0))))
+
+        words = [[(sample(), sample()) for _ in range(8)] for _ in range(2100)]
+        cls.words = words
+        cls.a_init = (200, -100)
+        cls.loaded = model.run(words, cls.a_init)
+        cls.held = model.run(words, cls.a_init, (1, 0, 1))
+
+    def test_four_periods_solved(self):
+        self.assertEqual(len(self.loaded.periods), 4)
+
+    def test_solver_ignores_freeze(self):
+        for loaded, held in zip(self.loaded.periods, self.held.periods):
+            self.assertEqual((loaded.r0, loaded.r1r, loaded.r1i, loaded.target), (held.r0, held.r1r, held.r1i, held.target))
+        self.assertEqual([p.held for p in self.held.periods], [True, False, True, False])
+        self.assertEqual([p.held for p in self.loaded.periods], [False] * 4)
+
+    def test_held_generation_keeps_the_one_before(self):
+        targets = [p.target for p in self.loaded.periods]
+        self.assertNotIn(self.a_init, targets)
+        self.assertNotEqual(targets[1], targets[3])
+        self.assertEqual(self.loaded.generation_targets[:7], [self.a_init] * 3 + targets)
+        self.assertEqual(self.held.generation_targets[:7],
+                         [self.a_init] * 4 + [targets[1], targets[1], targets[3]])
+
+    def test_decisions_follow_the_generation(self):
+        symbols = model.words_to_symbols(self.words)
+        samples_i = [s[0] for s in symbols]
+        samples_q = [s[1] for s in symbols]
+        for block in self.held.sub_blocks:
+            target = self.held.generation_targets[block.generation]
+            self.assertEqual(block.target, target)
+            if block.index % 37 == 0 or block.generation == 3:
+                decisions, _ = model.detect_sub_block(samples_i, samples_q, block.index, target)
+                self.assertEqual(block.decisions, decisions)
+        first = 3 * 64 * 8
+        self.assertEqual(self.held.output_words[:first], self.loaded.output_words[:first])
+        self.assertNotEqual(self.held.output_words[first:first + 512], self.loaded.output_words[first:first + 512])
+
+    def test_no_freeze_is_the_release(self):
+        self.assertEqual(model.run(self.words, self.a_init, (0, 0, 0, 0)).output_words, self.loaded.output_words)
+
+
 if __name__ == "__main__":
     unittest.main()
