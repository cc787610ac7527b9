// Access arbiter of the two target tables and the capture of the words read for the constants bus.
module mlse_table_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         init_done,
  // requesters, highest priority first
  input  logic         load_req,
  input  logic [5:0]   load_addr,
  input  logic         init_req,
  input  logic [5:0]   init_addr,
  input  logic         solve_req,
  input  logic [5:0]   solve_addr,
  input  logic         port_req,
  input  logic         port_table_q,
  input  logic [5:0]   port_addr,
  output logic         init_grant,
  output logic         solve_grant,
  output logic         port_grant,
  output logic         port_ready,   // the port's word is on the macro outputs in this cycle
  // macro inputs
  output logic         ce_i,
  output logic         ce_q,
  output logic         we,
  output logic [5:0]   addr,
  output logic         conflict,
  // macro outputs and their capture
  input  logic [251:0] rdata_i,   // bits 255..252 are always zero
  input  logic [251:0] rdata_q,
  output logic [251:0] word_i,
  output logic [251:0] word_q
);

  // ARBITRATION
  logic any_write;
  logic read_i;
  logic read_q;

  assign init_grant = init_req && !load_req;
  assign solve_grant = solve_req && !load_req && !init_req;
  assign port_grant = port_req && init_done && !load_req && !init_req && !solve_req;
  assign any_write = init_grant || solve_grant;
  assign read_i = load_req || (port_grant && !port_table_q);
  assign read_q = load_req || (port_grant && port_table_q);

  // MACRO INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_i <= 1'b0;
      ce_q <= 1'b0;
      conflict <= 1'b0;
    end else begin
      ce_i <= any_write || read_i;
      ce_q <= any_write || read_q;
      conflict <= load_req && !init_done;
    end
  end

  always_ff @(posedge clk) begin
    we <= any_write;
    if (load_req) begin
      addr <= load_addr;
    end else if (init_grant) begin
      addr <= init_addr;
    end else if (solve_grant) begin
      addr <= solve_addr;
    end else if (port_grant) begin
      addr <= port_addr;
    end
  end

  // READ STROBES
  logic load_read;
  logic load_capture;
  logic port_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_read <= 1'b0;
      load_capture <= 1'b0;
      port_read <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      load_read <= load_req;
      load_capture <= load_read;
      port_read <= port_grant;
      port_ready <= port_read;
    end
  end

  // CAPTURE
  // Clocked by the read strobe rather than the step, since the macro output is gone after a cycle
  // without an access.
  logic word_i_clk;
  logic word_q_clk;

  mlse_clock_gate u_word_i_gate (
    .clk         (clk),
    .enable      (load_capture),
    .test_enable (test_mode),
    .gated_clk   (word_i_clk)
  );

  mlse_clock_gate u_word_q_gate (
    .clk         (clk),
    .enable      (load_capture),
    .test_enable (test_mode),
    .gated_clk   (word_q_clk)
  );

  always_ff @(posedge word_i_clk) begin
    word_i <= rdata_i;
  end

  always_ff @(posedge word_q_clk) begin
    word_q <= rdata_q;
  end

endmodule
