// Step decision from the input words on hand and the output room.
module mlse_top_step #(
  parameter int DEPTH_IN = 4,
  parameter int DEPTH_OUT = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic push,      // word written into the input FIFO
  input  logic pop_out,   // word taken from the output FIFO
  output logic step
);
  localparam logic [9:0] FIRST_READ = 10'd914;
  localparam int IW = $clog2(DEPTH_IN + 1);
  localparam int OW = $clog2(DEPTH_OUT + 1) + 1;

  logic [IW-1:0] avail;
  logic [OW-1:0] room;
  logic          allow;
  logic [9:0]    boot;
  logic          live_q;
  logic          live;
  logic [9:0]    phase;
  logic          reads;

  // OUTPUT READ FORECAST
  // A copy of the output reader's schedule, advanced by the decision, tells
  // whether the step being decided will push two words.
  assign live = live_q | (boot == FIRST_READ);
  assign reads = live & (phase[0] == phase[6]);

  always_ff @(posedge clk) begin
    if (rst) begin
      boot <= '0;
      live_q <= 1'b0;
      phase <= '0;
    end else if (allow) begin
      if (!(&boot)) begin
        boot <= boot + 10'd1;
      end
      if (live) begin
        live_q <= 1'b1;
        phase <= phase + 10'd1;
      end
    end
  end

  // DECISION
  assign allow = (push | (avail != '0)) & (room >= OW'(2));

  always_ff @(posedge clk) begin
    if (rst) begin
      avail <= '0;
      room <= OW'(DEPTH_OUT);
      step <= 1'b0;
    end else begin
      avail <= avail + IW'(push) - IW'(allow);
      room <= room - OW'({allow & reads, 1'b0}) + OW'(pop_out);
      step <= allow;
    end
  end
endmodule
