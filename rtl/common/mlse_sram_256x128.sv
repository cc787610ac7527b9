// Wrapper around one 256-word by 128-bit single-port SRAM macro, checked against two requesters in one cycle.
module mlse_sram_256x128 (
  input  logic clk,
  input  logic rst,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  input  logic conflict,
  output logic [127:0] rdata
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // The user's arbiter raises conflict when more than one requester asks for this macro in the same cycle.
  // Nothing is judged before the first reset: the conflict flops start at random in simulation. The flag
  // feeds only the assertion, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    a_no_conflict: assert (!reset_seen || conflict !== 1'b1);
  end

endmodule
