// Symbol writer and the port registers and read capture of the six symbol buffers.
module mlse_top_symbuf (
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic                  rst,
  input  logic                  step,
  input  logic [111:0]          word,
  input  logic [7:0]            read_req,     // normal read of lane g
  input  logic [7:0][5:0]       read_macro,   // one-hot, none for warm-up zeros
  input  logic [7:0][7:0]       read_addr,
  input  logic [7:0]            second_req,
  input  logic [7:0][5:0]       second_macro,
  input  logic [7:0][7:0]       second_addr,
  output logic [5:0]            ce,
  output logic [5:0]            we,
  output logic [5:0][7:0]       addr,
  output logic [111:0]          wdata,
  output logic [5:0]            conflict,
  input  logic [5:0][111:0]     rdata,
  output logic [7:0]            read_load,    // to lane g's hold register
  output logic [111:0]          read_word,
  output logic [1:0]            second_load,  // even and odd lanes
  output logic [111:0]          second_word
);
  logic             gated_clk;
  logic [7:0]       write_addr;
  logic [5:0]       write_macro;
  logic [5:0]       normal_macro_sel;
  logic [7:0]       normal_addr_sel;
  logic [5:0]       second_macro_sel;
  logic [7:0]       second_addr_sel;
  logic [5:0]       want_write;
  logic [5:0]       want_normal;
  logic [5:0]       want_second;
  logic [5:0]       strobe;
  logic [111:0]     capture [6];
  logic [2:0][7:0]  lane_tag;
  logic [2:0][5:0]  normal_tag;
  logic [2:0][5:0]  second_tag;
  logic [2:0][1:0]  second_parity;

  mlse_clock_gate u_gate (
    .clk         (clk),
    .enable      (step | rst),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // WRITER
  always_ff @(posedge clk) begin
    if (rst) begin
      write_addr <= '0;
      write_macro <= 6'b000001;
    end else if (step) begin
      write_addr <= write_addr + 8'd1;
      if (&write_addr) begin
        write_macro <= {write_macro[4:0], write_macro[5]};
      end
    end
  end

  // READ REQUESTS
  // At most one lane asks for each kind of read in a step, and an idle lane
  // drives zeros.
  always_comb begin
    normal_macro_sel = '0;
    normal_addr_sel = '0;
    second_macro_sel = '0;
    second_addr_sel = '0;
    for (int g = 0; g < 8; g++) begin
      normal_macro_sel = normal_macro_sel | read_macro[g];
      normal_addr_sel = normal_addr_sel | read_addr[g];
      second_macro_sel = second_macro_sel | second_macro[g];
      second_addr_sel = second_addr_sel | second_addr[g];
    end
  end

  assign want_write = write_macro;
  assign want_normal = normal_macro_sel;
  assign want_second = second_macro_sel;

  // MACRO PORTS
  // The port registers load at the step before the access step, and the
  // macro cycle follows in the next clock cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      ce <= '0;
      conflict <= '0;
    end else begin
      ce <= {6{step}} & (want_write | want_normal | want_second);
      conflict <= {6{step}} & ((want_write & want_normal) | (want_write & want_second) | (want_normal & want_second));
    end
  end

  always_ff @(posedge gated_clk) begin
    we <= want_write;
    wdata <= word;
    for (int m = 0; m < 6; m++) begin
      if (want_write[m]) begin
        addr[m] <= write_addr;
      end else if (want_normal[m]) begin
        addr[m] <= normal_addr_sel;
      end else begin
        addr[m] <= second_addr_sel;
      end
    end
  end

  // READ CAPTURE
  // The macro output is valid for one cycle only, so it is captured from the
  // registered read strobe whatever the step does.
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe <= '0;
    end else begin
      strobe <= ce & ~we;
    end
  end

  // Each macro's capture is clocked only after a read of that macro.
  for (genvar m = 0; m < 6; m++) begin : g_capture
    logic         capture_clk;
    logic [111:0] entry;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (strobe[m]),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      entry <= rdata[m];
    end

    assign capture[m] = entry;
  end

  // READ TAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_tag <= '0;
      normal_tag <= '0;
      second_tag <= '0;
      second_parity <= '0;
    end else begin
      lane_tag <= {lane_tag[1:0], step ? read_req : 8'b0};
      normal_tag <= {normal_tag[1:0], step ? normal_macro_sel : 6'b0};
      second_tag <= {second_tag[1:0], step ? second_macro_sel : 6'b0};
      second_parity <= {second_parity[1:0], step & (|(second_req & 8'hAA)), step & (|(second_req & 8'h55))};
    end
  end

  // WORD BUSES
  always_comb begin
    read_word = '0;
    second_word = '0;
    for (int m = 0; m < 6; m++) begin
      read_word = read_word | (normal_tag[2][m] ? capture[m] : 112'b0);
      second_word = second_word | (second_tag[2][m] ? capture[m] : 112'b0);
    end
  end

  assign read_load = lane_tag[2];
  assign second_load = second_parity[2];
endmodule
