// Step counter of the south band and the schedule events decoded from it.
module mlse_south_sched (
  input  logic       step_clk,
  input  logic       rst,
  output logic       load_due,     // the next step issues a table read
  output logic [5:0] load_addr,
  output logic       beat_due,     // the next step loads a constants beat
  output logic [1:0] beat_sel,
  output logic [7:0] load_a_next,
  output logic [7:0] load_b_next,
  output logic [7:0] take_next,
  output logic [3:0] record_beat,  // the next step captures record beat b
  output logic       record_due,   // the next step writes the record
  output logic [6:0] record_addr,
  output logic       solve_due,    // the next step is the last record write of a period
  output logic       solve_half,
  output logic       write_window  // the solver may write the tables in this cycle
);

  // STEP COUNTER
  // The count wraps every 1,024 steps, a multiple of every period of the schedule, and the epoch
  // saturates once the last start-up event (the first solver run) is behind.
  logic [9:0]  count;
  logic [1:0]  epoch;
  logic        steady;
  logic [10:0] elapsed;

  always_ff @(posedge step_clk) begin
    if (rst) begin
      count <= '0;
      epoch <= '0;
    end else begin
      count <= count + 10'd1;
      if (&count && !epoch[1]) begin
        epoch <= epoch + 2'd1;
      end
    end
  end

  assign steady = epoch[1];
  assign elapsed = {epoch[0], count};

  // TABLE READS
  // Lane g reads at R = 320 + 72g + 64k, issued one step ahead. The index is k mod 16: bit 3 is the
  // table set and bit 0 the pair.
  logic [6:0]  load_slot;
  logic [2:0]  load_lane;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  load_index;   // only the set and pair bits are used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] load_first;

  assign load_slot = count[9:3] + 7'd1;
  assign load_lane = load_slot[2:0];
  assign load_index = load_slot[6:3] - 4'd5 - {1'b0, load_lane};
  assign load_first = 11'd319 + {2'b00, load_lane, 6'b000000} + {5'b00000, load_lane, 3'b000};
  assign load_due = (&count[2:0]) && (steady || elapsed >= load_first);
  assign load_addr = {1'b0, load_index[3], load_lane, load_index[0]};

  // CONSTANTS BEATS
  logic       load_valid;
  logic [2:0] load_lane_q;
  logic       load_pair_q;

  always_ff @(posedge step_clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else if (&count[2:0]) begin
      load_valid <= load_due;
    end
  end

  always_ff @(posedge step_clk) begin
    if (&count[2:0]) begin
      load_lane_q <= load_lane;
      load_pair_q <= load_index[0];
    end
  end

  assign beat_due = load_valid && (count[2] ^ count[1]);
  assign beat_sel = {~count[1], count[0]};
  assign load_a_next = (beat_due && !load_pair_q) ? 8'(1) << load_lane_q : '0;
  assign load_b_next = (beat_due && load_pair_q) ? 8'(1) << load_lane_q : '0;

  // RECORD COLLECTION
  // Lane g's records are taken at C = 484 + 72g + 64k.
  logic [2:0]  take_lane;
  logic [3:0]  take_index;
  logic [10:0] take_first;
  logic        take_due;

  assign take_lane = {~count[5], count[4:3]};
  assign take_index = count[9:6] - 4'd7 - {1'b0, take_lane} - {3'b000, take_lane[2]};
  assign take_first = 11'd484 + {2'b00, take_lane, 6'b000000} + {5'b00000, take_lane, 3'b000};
  assign take_due = (count[2:0] == 3'd4) && (steady || elapsed >= take_first);
  assign take_next = take_due ? 8'(1) << take_lane : '0;

  logic record_valid;

  always_ff @(posedge step_clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else if (count[2:0] == 3'd4) begin
      record_valid <= take_due;
    end
  end

  always_ff @(posedge step_clk) begin
    if (count[2:0] == 3'd4) begin
      record_addr <= {take_index[3], take_lane, take_index[2:0]};
    end
  end

  // Beats are captured at C+3 to C+6 and written at C+7.
  assign record_beat[0] = record_valid && count[2:0] == 3'd7;
  assign record_beat[1] = record_valid && count[2:0] == 3'd0;
  assign record_beat[2] = record_valid && count[2:0] == 3'd1;
  assign record_beat[3] = record_valid && count[2:0] == 3'd2;
  assign record_due = record_valid && count[2:0] == 3'd3;

  // SOLVER
  // Period P ends with the write at step 512P + 1443, and its target goes into the tables after
  // step 512P + 1784 and before step 512P + 1856.
  assign solve_due = count[8:0] == 9'd419 && (steady || elapsed >= 11'd1443);
  assign solve_half = count[9];
  assign write_window = count[8:0] >= 9'd249 && count[8:0] <= 9'd319;

endmodule
