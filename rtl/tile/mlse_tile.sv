// Detector tile with ENGINES engine pairs sharing one symbol-link slot.
module mlse_tile #(
  parameter int ENGINES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        step,
  input  logic [13:0] sym_a,
  input  logic        start_a,
  input  logic [13:0] sym_b,
  input  logic        start_b,
  input  logic [63:0] cst_i,
  input  logic [63:0] cst_q,
  input  logic        cst_load_a,
  input  logic        cst_load_b,
  input  logic        acc_take,
  output logic [3:0]  dec,
  output logic        acc_valid,
  output logic [31:0] acc_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  logic                     reset;
  logic                     gated_clk;
  logic                     record_clk;
  logic [1:0][13:0]         symbol;
  logic [1:0]               start;
  logic [1:0]               constants_load;
  logic [63:0]              constants_i;
  logic [63:0]              constants_q;
  logic                     take;
  logic [ENGINES-1:0][3:0]  decision;
  logic [ENGINES-1:0]       decision_valid;
  logic [ENGINES-1:0]       record_final;
  logic [ENGINES-1:0][31:0] power_i;
  logic [ENGINES-1:0][31:0] power_q;
  logic [ENGINES-1:0][31:0] lag_real;
  logic [ENGINES-1:0][31:0] lag_imag;
  logic [ENGINES-1:0]       record_owner;
  logic [3:1]               beat;
  logic [3:0]               level_next;
  logic [31:0]              record_next;

  // Scan ports are stitched after synthesis.
  assign scan_out = '0;

  // RESET AND CLOCK GATE
  always_ff @(posedge clk) begin
    reset <= rst;
  end

  mlse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (step | reset),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // INPUT REGISTERS
  always_ff @(posedge gated_clk) begin
    symbol <= {sym_b, sym_a};
    constants_i <= cst_i;
    constants_q <= cst_q;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      start <= '0;
      constants_load <= '0;
      take <= 1'b0;
    end else begin
      start <= {start_b, start_a};
      constants_load <= {cst_load_b, cst_load_a};
      take <= acc_take;
    end
  end

  // PAIRS
  for (genvar pair = 0; pair < ENGINES; pair++) begin : g_pair
    mlse_pair u_pair (
      .clk            (gated_clk),
      .rst            (reset),
      .test_mode      (test_mode),
      .symbol         (symbol[pair % 2]),
      .start          (start[pair % 2]),
      .constants_load (constants_load[pair % 2]),
      .constants_i    (constants_i),
      .constants_q    (constants_q),
      .decision       (decision[pair]),
      .decision_valid (decision_valid[pair]),
      .record_final   (record_final[pair]),
      .power_i        (power_i[pair]),
      .power_q        (power_q[pair]),
      .lag_real       (lag_real[pair]),
      .lag_imag       (lag_imag[pair])
    );
  end

  // DECISION OUTPUT
  always_comb begin
    level_next = '0;
    for (int pair = 0; pair < ENGINES; pair++) begin
      level_next |= decision_valid[pair] ? decision[pair] : 4'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    dec <= {level_next[3], ^level_next[3:2], level_next[1], ^level_next[1:0]};
  end

  // RECORD OUTPUT
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      record_owner <= '0;
      beat <= '0;
      acc_valid <= 1'b0;
    end else begin
      if (|record_final) record_owner <= record_final;
      beat <= {beat[2:1], take};
      acc_valid <= take | (|beat);
    end
  end

  always_comb begin
    record_next = '0;
    for (int pair = 0; pair < ENGINES; pair++) begin
      if (record_owner[pair]) begin
        record_next |= ({32{take}} & power_i[pair])
                     | ({32{beat[1]}} & power_q[pair])
                     | ({32{beat[2]}} & lag_real[pair])
                     | ({32{beat[3]}} & lag_imag[pair]);
      end
    end
  end

  // The record register takes zero outside a record's beats, so it is clocked only at a beat or
  // while it holds something other than zero.
  mlse_clock_gate u_record_gate (
    .clk         (gated_clk),
    .enable      (take | (|beat) | (|acc_data)),
    .test_enable (test_mode),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    acc_data <= record_next;
  end

endmodule
