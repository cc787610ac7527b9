// Output word FIFO and the decision link registers.
module mlse_top_output #(
  parameter int DEPTH = 16   // even
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_link,   // synchronized reset, drops dec_valid first
  input  logic        test_mode,
  input  logic        push,       // two words, lower half first
  input  logic [63:0] push_word,
  output logic        dec_valid,
  output logic [31:0] dec_data,
  input  logic        dec_ready,
  output logic        pop_q
);
  localparam int AW = $clog2(DEPTH);

  logic [31:0]   words [DEPTH];
  logic [AW-1:0] write_ptr;      // always even
  logic [AW-1:0] read_ptr;
  logic          write_lap;
  logic          read_lap;
  logic          empty;
  logic          primed;
  logic          take;
  logic          pop;

  // STORE
  // A push writes an even entry and the odd one above it, so each such pair is clocked only when
  // it is written.
  for (genvar k = 0; k < DEPTH; k += 2) begin : g_pair
    logic        pair_clk;
    logic [63:0] pair;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == AW'(k)),
      .test_enable (test_mode),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair <= push_word;
    end

    assign words[k] = pair[31:0];
    assign words[k + 1] = pair[63:32];
  end

  // LINK
  // The reorder reads leave a two-step gap once every 128 steps, so after a
  // reset the link starts one cycle late and carries a spare word across it.
  assign empty = (write_ptr == read_ptr) && (write_lap == read_lap);
  assign take = ~dec_valid | dec_ready;
  assign pop = take & ~empty & primed & ~rst_link;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      write_lap <= 1'b0;
      read_lap <= 1'b0;
      primed <= 1'b0;
      pop_q <= 1'b0;
    end else begin
      primed <= primed | ~empty;
      if (push) begin
        write_ptr <= (write_ptr == AW'(DEPTH - 2)) ? '0 : write_ptr + AW'(2);
        write_lap <= write_lap ^ (write_ptr == AW'(DEPTH - 2));
      end
      if (pop) begin
        read_ptr <= (read_ptr == AW'(DEPTH - 1)) ? '0 : read_ptr + AW'(1);
        read_lap <= read_lap ^ (read_ptr == AW'(DEPTH - 1));
      end
      pop_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_link) begin
      dec_valid <= 1'b0;
    end else if (take) begin
      dec_valid <= ~empty & primed;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      dec_data <= words[read_ptr[AW-1:0]];
    end
  end
endmodule
