// Checks one SRAM wrapper and the project's model of its macro: write, read, replacement and unknown read data.
module sram_unit_check #(
  parameter int AW = 8,
  parameter int DW = 128,
  parameter bit CONFLICT_TARGET = 0
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  logic          ce;
  logic          we;
  logic [AW-1:0] addr;
  logic [DW-1:0] wdata;
  logic          conflict;
  logic [DW-1:0] rdata;
  logic          rst;

  // The wrapper judges conflicts only after it has seen a reset.
  initial begin
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
  end

  if (AW == 8 && DW == 128) begin : g_256x128
    mlse_sram_256x128 u_sram (.clk(clk), .rst(rst), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .conflict(conflict), .rdata(rdata));
  end else if (AW == 8 && DW == 64) begin : g_256x64
    mlse_sram_256x64 u_sram (.clk(clk), .rst(rst), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .conflict(conflict), .rdata(rdata));
  end else if (AW == 6 && DW == 256) begin : g_64x256
    mlse_sram_64x256 u_sram (.clk(clk), .rst(rst), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .conflict(conflict), .rdata(rdata));
  end else begin : g_128x64
    mlse_sram_128x64 u_sram (.clk(clk), .rst(rst), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .conflict(conflict), .rdata(rdata));
  end

  // A word whose bits all depend on the seed, so that two patterns of different seeds differ in many bits.
  function automatic logic [DW-1:0] pattern(input int seed);
    logic [DW-1:0] word;
    for (int i = 0; i < DW; i += 32) begin
      word[i +: 32] = 32'h9e37_79b9 * (seed + 1) ^ (i * 32'h0101_0101);
    end
    return word;
  endfunction

  // Unknown read data: x in a four-state simulator, some value other than the last good word in a two-state one.
  function automatic bit looks_unknown(input logic [DW-1:0] value, input logic [DW-1:0] last_good);
    return $isunknown(value) || value != last_good;
  endfunction

  int cycle;
  int conflict_at;

  // One access, driven after a falling edge and taken by the next rising edge.
  task automatic access(input logic c, input logic w, input logic [AW-1:0] a, input logic [DW-1:0] d);
    @(negedge clk);
    cycle++;
    ce = c;
    we = w;
    addr = a;
    wdata = d;
    conflict = CONFLICT_TARGET && cycle == conflict_at;
  endtask

  // Read data of the access before, seen after the falling edge that follows its rising edge.
  task automatic expect_word(input logic [DW-1:0] want, input string what);
    @(negedge clk);
    if (rdata !== want) begin
      $display("ERROR %0dx%0d %s: read %h, expected %h", 1 << AW, DW, what, rdata, want);
      errors++;
    end
  endtask

  task automatic expect_unknown(input logic [DW-1:0] last_good, input string what);
    @(negedge clk);
    if (!looks_unknown(rdata, last_good)) begin
      $display("ERROR %0dx%0d %s: read data %h still holds the last word", 1 << AW, DW, what, rdata);
      errors++;
    end
  endtask

  logic [AW-1:0] top_addr;

  initial begin
    done = 0;
    errors = 0;
    cycle = 0;
    conflict_at = 0;
    void'($value$plusargs("conflict_at=%d", conflict_at));
    ce = 0;
    we = 0;
    addr = '0;
    wdata = '0;
    conflict = 0;
    top_addr = '1;
    // Write replaces: the second write clears bits that the first one set.
    access(1, 1, 5, pattern(1));
    access(1, 1, 5, ~pattern(1));
    access(1, 0, 5, '0);
    fork
      expect_word(~pattern(1), "write replaces the word");
      access(1, 1, top_addr, pattern(2));
    join
    // The write cycle leaves the read port unknown.
    fork
      expect_unknown(~pattern(1), "read data after a write cycle");
      access(1, 0, top_addr, '0);
    join
    // Read after write, at the last address, in back-to-back reads.
    fork
      expect_word(pattern(2), "read after write, last address");
      access(1, 0, 5, '0);
    join
    fork
      expect_word(~pattern(1), "second of two back-to-back reads");
      access(0, 0, 5, '0);
    join
    // A cycle without an access leaves the read port unknown.
    fork
      expect_unknown(~pattern(1), "read data after an idle cycle");
      access(0, 0, 5, '0);
    join
    // The word is still there after idle cycles.
    access(1, 0, top_addr, '0);
    fork
      expect_word(pattern(2), "read after idle cycles");
      access(0, 0, 0, '0);
    join
    done = 1;
  end

endmodule
