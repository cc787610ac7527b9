// Lane feeder: read requests, hold register and serializers of one tile's streams.
module mlse_top_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         step,
  input  logic         test_mode,
  input  logic [9:0]   boot,
  output logic         read_req,
  output logic         second_req,
  output logic [5:0]   read_macro,
  output logic [7:0]   read_addr,
  output logic [5:0]   second_macro,
  output logic [7:0]   second_addr,
  input  logic         read_load,
  input  logic [111:0] read_word,
  output logic         second_take,    // second serializer of this lane's parity loads this step, registered
  input  logic [13:0]  second_symbol,
  output logic [13:0]  sym_a,
  output logic         start_a,
  output logic [13:0]  sym_b,
  output logic         start_b
);
  localparam logic [9:0] START = 10'(65 * LANE + 380);  // four steps before T_g
  localparam logic [1:0] QUARTER = 2'(LANE % 4);
  localparam logic [7:0] BASE = {QUARTER, 6'd0};

  logic         gated_clk;
  logic         hold_clk;
  logic         live_q;
  logic         live;
  logic         prev_q;
  logic [8:0]   phase;           // stream position + 4, modulo 512
  logic [2:0]   block;           // macro that holds word 64s
  logic [2:0]   block_before;
  logic [2:0]   block_two_before;
  logic [5:0]   word_index;
  logic [2:0]   second_index;
  logic [2:0]   normal_block;
  logic [2:0]   second_block;
  logic         warm_zero;
  logic         second_on;
  logic         load;
  logic [111:0] hold;
  logic [97:0]  shifter;
  logic [13:0]  next_a;

  mlse_clock_gate u_gate (
    .clk         (clk),
    .enable      (step | rst),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // LANE PHASE
  assign live = live_q | (boot == START);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      live_q <= 1'b0;
      prev_q <= 1'b0;
      phase <= '0;
      block <= (LANE >= 4) ? 3'd1 : 3'd0;
    end else if (live) begin
      live_q <= 1'b1;
      phase <= phase + 9'd1;
      if (&phase) begin
        prev_q <= 1'b1;
        block <= (block >= 3'd4) ? block - 3'd4 : block + 3'd2;
      end
    end
  end

  assign block_before = (block == 3'd0) ? 3'd5 : block - 3'd1;
  assign block_two_before = (block >= 3'd2) ? block - 3'd2 : block + 3'd4;

  // NORMAL READ
  // Stream word k (global word 64s-4+k) is requested when phase = 8k, one
  // step ahead of its read step, so that the word reaches the hold register
  // before position 8k whatever the stalls.
  assign word_index = phase[8:3];
  assign warm_zero = (LANE == 0) && !prev_q && (word_index < 6'd4);
  assign normal_block = (QUARTER == 2'd0 && word_index < 6'd4) ? block_before : block;

  always_comb begin
    read_req = live && (phase[2:0] == 3'd0);
    read_addr = read_req ? BASE + {2'b0, word_index} - 8'd4 : 8'd0;
    read_macro = '0;
    if (read_req && !warm_zero) begin
      read_macro[normal_block] = 1'b1;
    end
  end

  // SECOND READ
  // Stream words 64 to 71 of the super-block before; word 64 is requested at
  // phase 509, still in that super-block's own period.
  assign second_index = phase[5:3] + 3'd1;
  assign second_block = (phase == 9'd509) ? block : ((QUARTER == 2'd3 && second_index >= 3'd4) ? block_before : block_two_before);

  always_comb begin
    second_req = (phase[2:0] == 3'd5) && ((live && phase[8:3] == 6'd63) || (prev_q && phase[8:6] == 3'd0 && phase[5:3] != 3'd7));
    second_addr = second_req ? BASE + 8'd60 + {5'b0, second_index} : 8'd0;
    second_macro = '0;
    if (second_req) begin
      second_macro[second_block] = 1'b1;
    end
  end

  // HOLD
  // A word reaches the lane once in eight steps, and the hold register is clocked only then.
  mlse_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= read_word;
  end

  // SERIALIZERS
  assign load = phase[2:0] == 3'd4;
  assign second_on = prev_q && (phase >= 9'd4) && (phase <= 9'd67);
  assign next_a = load ? hold[13:0] : shifter[13:0];

  always_ff @(posedge gated_clk) begin
    if (load) begin
      shifter <= hold[111:14];
    end else begin
      shifter <= {shifter[97:84], shifter[97:14]};
    end
    sym_a <= next_a;
    sym_b <= second_on ? second_symbol : next_a;
  end

  // The shared serializer's load is decided one step ahead, to keep the path
  // through the other lanes of the same parity short.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      start_a <= 1'b0;
      start_b <= 1'b0;
      second_take <= 1'b0;
    end else begin
      start_a <= phase[6:0] == 7'd4;
      start_b <= phase[6:0] == 7'd68;
      second_take <= prev_q && (phase >= 9'd3) && (phase <= 9'd66) && (phase[2:0] == 3'd3);
    end
  end
endmodule
