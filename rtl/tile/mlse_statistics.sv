// Slicer-error correlations of a pair over the decided part of each window.
module mlse_statistics (
  input  logic        clk,
  input  logic        rst,
  input  logic [4:0]  sample_i,     // low bits of the symbol
  input  logic [4:0]  sample_q,
  input  logic [6:0]  index,        // window index of symbol
  output logic        record_final, // the next accumulation completes the record
  output logic [31:0] power_i,      // S0I
  output logic [31:0] power_q,      // S0Q
  output logic [31:0] lag_real,     // S1R
  output logic [31:0] lag_imag      // S1I
);

  // Accumulator widths cover 64 products, so the 32-bit record is their extension.
  logic signed [4:0]  error_i;
  logic signed [4:0]  error_q;
  logic signed [4:0]  last_error_i;
  logic signed [4:0]  last_error_q;
  logic signed [10:0] wide_i;
  logic signed [10:0] wide_q;
  logic signed [10:0] last_wide_i;
  logic signed [10:0] last_wide_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [10:0] power_i_next;  // at most 256
  logic signed [10:0] power_q_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]         square_i;
  logic [8:0]         square_q;
  logic signed [10:0] cross_real;
  logic signed [10:0] cross_imag;
  logic               accumulate;
  logic               restart;
  logic [14:0]        sum_power_i;
  logic [14:0]        sum_power_q;
  logic signed [16:0] sum_lag_real;
  logic signed [15:0] sum_lag_imag;

  // SLICER ERRORS
  // Levels sit at 16 modulo 32, so the error is bit 4 inverted over bits 3..0.
  assign error_i = {~sample_i[4], sample_i[3:0]};
  assign error_q = {~sample_q[4], sample_q[3:0]};

  always_ff @(posedge clk) begin
    last_error_i <= error_i;
    last_error_q <= error_q;
  end

  // PRODUCTS
  assign wide_i = 11'(error_i);
  assign wide_q = 11'(error_q);
  assign last_wide_i = 11'(last_error_i);
  assign last_wide_q = 11'(last_error_q);
  assign power_i_next = wide_i * wide_i;
  assign power_q_next = wide_q * wide_q;

  always_ff @(posedge clk) begin
    square_i <= power_i_next[8:0];
    square_q <= power_q_next[8:0];
    cross_real <= wide_i * last_wide_i + wide_q * last_wide_q;
    cross_imag <= wide_q * last_wide_i - wide_i * last_wide_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate <= 1'b0;
      restart <= 1'b0;
      record_final <= 1'b0;
    end else begin
      accumulate <= index >= 7'd32 && index <= 7'd95;
      restart <= index == 7'd32;
      record_final <= index == 7'd95;
    end
  end

  // ACCUMULATORS
  always_ff @(posedge clk) begin
    if (accumulate) begin
      sum_power_i <= (restart ? 15'd0 : sum_power_i) + 15'(square_i);
      sum_power_q <= (restart ? 15'd0 : sum_power_q) + 15'(square_q);
      sum_lag_real <= (restart ? 17'sd0 : sum_lag_real) + 17'(cross_real);
      sum_lag_imag <= (restart ? 16'sd0 : sum_lag_imag) + 16'(cross_imag);
    end
  end

  assign power_i = 32'(sum_power_i);
  assign power_q = 32'(sum_power_q);
  assign lag_real = 32'(sum_lag_real);
  assign lag_imag = 32'(sum_lag_imag);

endmodule
