// Behavioural model of the kit's 256-word by 128-bit single-port SRAM macro fakeram_256x128, read data registered.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0] addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  // Contents start unknown; a four-state simulator shows x, a two-state one its random start values.
  reg [127:0] mem [0:255];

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
      for (i = 0; i < 256; i = i + 1) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
