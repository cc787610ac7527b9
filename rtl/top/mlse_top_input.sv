// Symbol link capture and input word FIFO.
module mlse_top_input #(
  parameter int WIDTH = 112,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_link,   // synchronized reset, drops sym_ready first
  input  logic             test_mode,
  input  logic             init_done,
  input  logic             sym_valid,
  input  logic [WIDTH-1:0] sym_data,
  output logic             sym_ready,
  input  logic             pop,
  output logic             push,
  output logic [WIDTH-1:0] head
);
  localparam int AW = $clog2(DEPTH);

  logic             valid_q;
  logic             ready_q;
  logic [WIDTH-1:0] data_q;
  logic [WIDTH-1:0] words [DEPTH];
  logic [AW-1:0]    write_ptr;
  logic [AW-1:0]    read_ptr;
  logic [AW:0]      fill;
  logic [AW+1:0]    claim;

  // LINK CAPTURE
  always_ff @(posedge clk) begin
    valid_q <= sym_valid;
    data_q <= sym_data;
    ready_q <= sym_ready;
  end

  assign push = valid_q & ready_q;

  // WORD STORE
  // Each entry is clocked only when it is written.
  for (genvar k = 0; k < DEPTH; k++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] entry;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == AW'(k)),
      .test_enable (test_mode),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      entry <= data_q;
    end

    assign words[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == AW'(DEPTH - 1)) ? '0 : write_ptr + AW'(1);
      end
      if (pop) begin
        read_ptr <= (read_ptr == AW'(DEPTH - 1)) ? '0 : read_ptr + AW'(1);
      end
      fill <= fill + (AW+1)'(push) - (AW+1)'(pop);
    end
  end

  assign head = words[read_ptr];

  // READY
  // Room is kept for the word in the capture flops, one arriving now and one
  // arriving next cycle, because sym_valid is not looked at before its flop.
  assign claim = (AW+2)'(fill) + (AW+2)'(push) - (AW+2)'(pop) + (AW+2)'(sym_ready) + (AW+2)'(1);

  always_ff @(posedge clk) begin
    if (rst_link) begin
      sym_ready <= 1'b0;
    end else begin
      sym_ready <= init_done & ~rst & (claim <= (AW+2)'(DEPTH));
    end
  end
endmodule
