// Register port in the reg_clk domain: ID and A_INIT, the crossing into the core, and the A_INIT copy.
module mlse_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,      // bits 31..28 and 15..12 are not stored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  // crossing into the core
  output logic        core_req,
  output logic [11:0] core_addr,
  output logic        core_write,
  output logic        core_wbit,     // bit 0 of the write data
  input  logic        core_ack,      // from the core domain
  input  logic [31:0] core_rdata,    // held by the core while its acknowledge is up
  // A_INIT copy
  input  logic        copy_req,      // from the core domain
  output logic        copy_ack,
  output logic [23:0] copy_value     // A_i, A_r, frozen while copy_ack is up
);

  localparam logic [31:0] ID = 32'h4D4C5345;

  // RESETS
  // The synchronized reset clears reg_ack first and the rest of the domain one cycle later.
  logic reset_first;
  logic reset_rest;
  logic live;

  mlse_reset_sync u_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst       (reset_first)
  );

  always_ff @(posedge reg_clk) begin
    reset_rest <= reset_first;
  end

  assign live = !reset_first && !reset_rest;

  // SYNCHRONIZERS
  logic core_ack_sync;
  logic copy_req_sync;

  mlse_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk (reg_clk),
    .d   ({core_ack, copy_req}),
    .q   ({core_ack_sync, copy_req_sync})
  );

  // TRANSFERS
  logic is_local;
  logic idle;
  logic start_local;
  logic start_core;
  logic finish_core;

  assign is_local = reg_addr[11:1] == '0;
  assign idle = live && reg_req && !reg_ack && !core_req;
  assign start_local = idle && is_local;
  assign start_core = idle && !is_local && !core_ack_sync;
  assign finish_core = core_req && core_ack_sync;

  always_ff @(posedge reg_clk) begin
    if (reset_first) begin
      reg_ack <= 1'b0;
    end else if (start_local || finish_core) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reset_rest) begin
      core_req <= 1'b0;
    end else if (start_core) begin
      core_req <= 1'b1;
    end else if (finish_core) begin
      core_req <= 1'b0;
    end
  end

  // Address, write flag and written bit stay put after a reset, so that a request the core has
  // already seen keeps a consistent address.
  always_ff @(posedge reg_clk) begin
    if (start_core) begin
      core_addr <= reg_addr;
      core_write <= reg_write;
      core_wbit <= reg_wdata[0];
    end
  end

  // A_INIT
  logic [23:0] a_init;

  always_ff @(posedge reg_clk) begin
    if (reset_rest) begin
      a_init <= '0;
    end else if (start_local && reg_write && reg_addr[0]) begin
      a_init <= {reg_wdata[27:16], reg_wdata[11:0]};
    end
  end

  always_ff @(posedge reg_clk) begin
    if (start_local) begin
      reg_rdata <= reg_addr[0] ? {4'b0000, a_init[23:12], 4'b0000, a_init[11:0]} : ID;
    end else if (finish_core) begin
      reg_rdata <= core_rdata;
    end
  end

  // A_INIT COPY
  // The copy follows A_INIT until the acknowledge rises and then stays frozen until it falls.
  always_ff @(posedge reg_clk) begin
    if (reset_rest) begin
      copy_ack <= 1'b0;
    end else if (live && copy_req_sync) begin
      copy_ack <= 1'b1;
    end else if (!copy_req_sync) begin
      copy_ack <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!copy_ack) begin
      copy_value <= a_init;
    end
  end

endmodule
