// Shifts random patterns through every scan chain around one capture and checks what comes out.
module scan_check #(
  parameter int CHAINS = 4,
  parameter int MARGIN = 200,   // cycles checked past the longest chain
  parameter int DEPTH = 8192
) (
  input  logic              clk,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int unsigned length [CHAINS];
  logic [DEPTH-1:0] loaded [CHAINS];
  logic [DEPTH-1:0] unloaded [CHAINS];
  int errors [CHAINS];
  int changed [CHAINS];
  int unknown [CHAINS];
  int longest;
  int cycles;
  string path;

  // A chain inverts once per flop, because every scan flop drives it from QN.
  function automatic logic expected_bit(int chain, logic value);
    return value ^ length[chain][0];
  endfunction

  task automatic compare(int chain, int cycle, logic value, string phase);
    if (scan_out[chain] !== value) begin
      if (errors[chain] < 5) begin
        $display("chain %0d, %s cycle %0d: scan_out %b, expected %b", chain, phase, cycle, scan_out[chain], value);
      end
      errors[chain]++;
    end
  endtask

  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;

    // EXPECTED LENGTHS
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain lengths given (+chains=FILE)");
    end
    foreach (length[chain]) begin
      length[chain] = 0;
    end
    $readmemh(path, length);
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] == 0) begin
        $fatal(1, "%s gives no length for chain %0d", path, chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + MARGIN;
    if (cycles > DEPTH) begin
      $fatal(1, "chains of %0d flops need a DEPTH of %0d", longest, cycles);
    end
    $display("shifting %0d chains of %0d to %0d flops", CHAINS, length.min()[0], longest);

    // LOAD
    // Each cycle the output is sampled before the next bit is driven, so the bit driven in cycle c
    // appears in cycle c + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compare(chain, cycle, expected_bit(chain, loaded[chain][cycle - length[chain]]), "load");
        end
        loaded[chain][cycle] = 1'($urandom);
        scan_in[chain] = loaded[chain][cycle];
      end
    end

    // CAPTURE
    @(negedge clk);
    scan_en = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;

    // UNLOAD
    // The captured state comes out first, then the new pattern, which shows that the chains still
    // shift after a capture.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain]) begin
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected_bit(chain, loaded[chain][cycles - length[chain] + cycle])) begin
            changed[chain]++;
          end
        end else begin
          compare(chain, cycle, expected_bit(chain, unloaded[chain][cycle - length[chain]]), "unload");
        end
        unloaded[chain][cycle] = 1'($urandom);
        scan_in[chain] = unloaded[chain][cycle];
      end
    end

    // VERDICT
    foreach (errors[chain]) begin
      $display("chain %0d: %0d flops, %0d mismatches, capture changed %0d and left %0d unknown",
               chain, length[chain], errors[chain], changed[chain], unknown[chain]);
    end
    if (errors.sum() != 0) begin
      $error("%0d scan mismatches", errors.sum());
    end
    if (changed.sum() == 0) begin
      $error("the capture cycle changed no flop");
    end
    if (errors.sum() == 0 && changed.sum() != 0) begin
      $display("scan shift passed: %0d chains, %0d cycles each way", CHAINS, cycles);
    end
    $finish;
  end

endmodule
