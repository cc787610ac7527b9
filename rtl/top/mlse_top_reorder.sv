// Reorder buffer ports, write arbitration and output reader.
module mlse_top_reorder (
  input  logic              clk,
  input  logic              test_mode,
  input  logic              rst,
  input  logic              step,
  input  logic [9:0]        boot,
  input  logic [7:0]        write_req,      // lane g writes buffer g mod 2
  input  logic [7:0][7:0]   write_addr,
  input  logic [7:0][63:0]  write_data,
  output logic [1:0]        ce,
  output logic [1:0]        we,
  output logic [1:0][7:0]   addr,
  output logic [63:0]       wdata,
  output logic [1:0]        conflict,
  input  logic [1:0][63:0]  rdata,
  output logic              push,
  output logic [63:0]       push_word
);
  localparam logic [9:0] START = 10'd914;  // first output read

  logic              gated_clk;
  logic              live_q;
  logic              live;
  logic [9:0]        phase;                 // steps after the first read, modulo 1024
  logic              read_req;
  logic [7:0]        read_addr;
  logic [1:0]        want_read;
  logic [1:0]        want_write;
  logic [7:0]        lane_addr;
  logic [63:0]       lane_data;
  logic [1:0]        strobe;
  logic [1:0]        pushing;
  logic [63:0]       capture [2];

  mlse_clock_gate u_gate (
    .clk         (clk),
    .enable      (step | rst),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // OUTPUT READER
  // Super-block s = phase / 64 is read on even phases for even s and on odd
  // phases for odd s, word k = (phase mod 64) / 2.
  assign live = live_q | (boot == START);

  always_ff @(posedge clk) begin
    if (rst) begin
      live_q <= 1'b0;
      phase <= '0;
    end else if (step && live) begin
      live_q <= 1'b1;
      phase <= phase + 10'd1;
    end
  end

  assign read_req = live && (phase[0] == phase[6]);
  assign read_addr = {phase[9:7], phase[5:1]};
  assign want_read = {read_req & phase[6], read_req & ~phase[6]};

  // WRITE ARBITRATION
  always_comb begin
    lane_addr = '0;
    lane_data = '0;
    for (int g = 0; g < 8; g++) begin
      lane_addr = lane_addr | write_addr[g];
      lane_data = lane_data | write_data[g];
    end
  end

  assign want_write = {|(write_req & 8'hAA), |(write_req & 8'h55)};

  // MACRO PORTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ce <= '0;
      conflict <= '0;
    end else begin
      ce <= {2{step}} & (want_write | want_read);
      conflict <= {2{step}} & want_write & want_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    we <= want_write;
    wdata <= lane_data;
    for (int b = 0; b < 2; b++) begin
      addr[b] <= want_write[b] ? lane_addr : read_addr;
    end
  end

  // READ CAPTURE
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe <= '0;
      pushing <= '0;
    end else begin
      strobe <= ce & ~we;
      pushing <= strobe;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_capture
    logic        capture_clk;
    logic [63:0] entry;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (strobe[b]),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      entry <= rdata[b];
    end

    assign capture[b] = entry;
  end

  assign push = |pushing;
  assign push_word = (pushing[0] ? capture[0] : 64'd0) | (pushing[1] ? capture[1] : 64'd0);
endmodule
