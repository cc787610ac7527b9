// Behavioural model of the kit's 128-word by 64-bit single-port SRAM macro fakeram7_128x64, read data registered.
module fakeram7_128x64 (
  output reg  [63:0] rd_out,
  input  wire [6:0] addr_in,
  input  wire         we_in,
  input  wire [63:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  // Contents start unknown; a four-state simulator shows x, a two-state one its random start values.
  reg [63:0] mem [0:127];

  integer i;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      // A write replaces the whole word, and the read port shows no data in that cycle.
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b0) begin
      // The output is not held after a cycle without an access.
      rd_out <= 'x;
    end else begin
      // An unknown enable, write enable or address may have written any word.
      for (i = 0; i < 128; i = i + 1) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
