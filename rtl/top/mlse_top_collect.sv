// Decision collector and pack register of one lane.
module mlse_top_collect #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        step,
  input  logic        test_mode,
  input  logic [9:0]  boot,
  input  logic [3:0]  dec,
  output logic        write_req,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data
);
  localparam logic [9:0] START = 10'(65 * LANE + 473);  // T_g + 89, first word written
  localparam logic [1:0] SLOT = 2'(LANE / 2);

  logic        gated_clk;
  logic        live_q;
  logic        live;
  logic [8:0]  phase;      // steps after T_s + 89, modulo 512
  logic        parity;     // super-block count on this lane, modulo 2
  logic [3:0]  dec_q;
  logic [63:0] pack;

  mlse_clock_gate u_gate (
    .clk         (clk),
    .enable      (step | rst),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // PACK
  always_ff @(posedge gated_clk) begin
    dec_q <= dec;
    pack <= {dec_q, pack[63:4]};
  end

  // WORD PHASE
  assign live = live_q | (boot == START);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      live_q <= 1'b0;
      phase <= '0;
      parity <= 1'b0;
    end else if (live) begin
      live_q <= 1'b1;
      phase <= phase + 9'd1;
      if (&phase) begin
        parity <= ~parity;
      end
    end
  end

  // REORDER WRITE
  always_comb begin
    write_req = live && (phase[3:0] == 4'd0);
    write_addr = write_req ? {parity, SLOT, phase[8:4]} : 8'd0;
    write_data = write_req ? pack : 64'd0;
  end
endmodule
