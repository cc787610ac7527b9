// Access arbiter of the two autocorrelation memories and the capture of the words read from them.
module mlse_stats_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  // requesters, highest priority first
  input  logic         record_req,
  input  logic [6:0]   record_addr,
  input  logic         solve_req,
  input  logic [6:0]   solve_addr,
  input  logic         port_req,
  input  logic [6:0]   port_addr,
  output logic         solve_grant,
  output logic         port_grant,
  output logic         solve_ready,  // the solver's record is in the capture register
  output logic         port_ready,
  // macro inputs, shared by both memories
  output logic         ce,
  output logic         we,
  output logic [6:0]   addr,
  // macro outputs and their capture
  input  logic [63:0]  rdata_lag0,
  input  logic [63:0]  rdata_lag1,
  output logic [127:0] record
);

  // ARBITRATION
  assign solve_grant = solve_req && !record_req;
  assign port_grant = port_req && !record_req && !solve_req;

  // MACRO INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      ce <= 1'b0;
    end else begin
      ce <= record_req || solve_grant || port_grant;
    end
  end

  always_ff @(posedge clk) begin
    we <= record_req;
    if (record_req) begin
      addr <= record_addr;
    end else if (solve_grant) begin
      addr <= solve_addr;
    end else if (port_grant) begin
      addr <= port_addr;
    end
  end

  // READ STROBES
  logic solve_read;
  logic solve_capture;
  logic port_read;
  logic port_capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      solve_read <= 1'b0;
      solve_capture <= 1'b0;
      solve_ready <= 1'b0;
      port_read <= 1'b0;
      port_capture <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      solve_read <= solve_grant;
      solve_capture <= solve_read;
      solve_ready <= solve_capture;
      port_read <= port_grant;
      port_capture <= port_read;
      port_ready <= port_capture;
    end
  end

  // CAPTURE
  logic record_clk;

  mlse_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (solve_capture || port_capture),
    .test_enable (test_mode),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= {rdata_lag1, rdata_lag0};
  end

endmodule
