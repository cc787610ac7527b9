// Restoring divider of the solver: Q(-R1, R0) = rnd(-R1 * 1024 / R0), saturated to 12 bits.
module mlse_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] lag1,      // R1R or R1I, held during the division
  input  logic [31:0] lag0,      // R0, held during the division
  output logic        done,
  output logic [11:0] quotient   // valid while done is high
);

  // LOOP CONTROL
  // One cycle takes the magnitude, one compares it with 4 R0 (saturation), and 13 give the bits of
  // floor(2048 |N| / R0) below 2^13.
  logic [3:0] remaining;
  logic       first;
  logic       last;

  assign last = remaining == 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
      done <= 1'b0;
    end else begin
      done <= last;
      if (start) begin
        remaining <= 4'd14;
      end else if (remaining != 4'd0) begin
        remaining <= remaining - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    first <= start;
  end

  // RESTORING STEP
  logic        negative;   // N = -R1 is negative
  logic [33:0] partial;
  logic [13:0] bits;
  logic [34:0] shifted;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] difference;   // bit 34 is zero whenever the difference is kept
  /* verilator lint_on UNUSEDSIGNAL */
  logic        fits;

  assign shifted = first ? {3'b000, partial[31:0]} : {partial, 1'b0};
  // The subtraction runs on a lookahead adder as shifted + ~divisor + 1; the carry-in rides on an extra
  // low bit that is 1 in both operands.
  logic [35:0] divisor;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [36:0] difference_sum;   // bit 0 is the carry-in's own bit
  /* verilator lint_on UNUSEDSIGNAL */

  assign divisor = {2'b00, lag0, 2'b00};

  mlse_adder #(.WIDTH(37)) u_subtract (
    .first  ({1'b0, shifted, 1'b1}),
    .second ({~divisor, 1'b1}),
    .sum    (difference_sum)
  );

  assign difference = difference_sum[36:1];
  assign fits = !difference[35];

  always_ff @(posedge clk) begin
    if (start) begin
      negative <= !lag1[31] && lag1 != 32'd0;
      partial <= {2'b00, lag1[31] ? -lag1 : lag1};
    end else if (remaining != 4'd0) begin
      partial <= fits ? difference[33:0] : shifted[33:0];
      bits <= {bits[12:0], fits};
    end
  end

  // ROUNDING AND SATURATION
  // Bit 13 is the saturation flag; below it the rounded magnitude is (q + 1) >> 1.
  // At 2048 the negative result is -2048, which is the 12-bit pattern of 2048 itself.
  logic [12:0] rounded;
  logic        zero;
  logic        high;

  assign rounded = {1'b0, bits[12:1]} + {12'd0, bits[0]};
  assign zero = lag0 == 32'd0;
  assign high = bits[13] || rounded > (negative ? 13'd2048 : 13'd2047);

  always_comb begin
    if (zero) begin
      quotient = '0;
    end else if (high) begin
      quotient = negative ? 12'h800 : 12'h7FF;
    end else if (negative) begin
      quotient = -rounded[11:0];
    end else begin
      quotient = rounded[11:0];
    end
  end

endmodule
