// South band of the top level: register port, target tables, statistics store, solver and constants bus.
module mlse_south (
  input  logic         clk,
  input  logic         rst,
  input  logic         step,
  input  logic         test_mode,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         init_done,
  output logic [63:0]  cst_i,
  output logic [63:0]  cst_q,
  output logic [7:0]   cst_load_a,
  output logic [7:0]   cst_load_b,
  output logic [7:0]   acc_take,
  input  logic [7:0]   acc_valid,
  input  logic [255:0] acc_data
);

  // STEP CLOCK
  logic step_clk;

  mlse_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step || rst),
    .test_enable (test_mode),
    .gated_clk   (step_clk)
  );

  // SCHEDULE
  logic       load_due;
  logic [5:0] load_addr;
  logic       beat_due;
  logic [1:0] beat_sel;
  logic [7:0] load_a_next;
  logic [7:0] load_b_next;
  logic [7:0] take_next;
  logic [3:0] record_beat;
  logic       record_due;
  logic [6:0] record_addr;
  logic       solve_due;
  logic       solve_half;
  logic       write_window;

  mlse_south_sched u_sched (
    .step_clk     (step_clk),
    .rst          (rst),
    .load_due     (load_due),
    .load_addr    (load_addr),
    .beat_due     (beat_due),
    .beat_sel     (beat_sel),
    .load_a_next  (load_a_next),
    .load_b_next  (load_b_next),
    .take_next    (take_next),
    .record_beat  (record_beat),
    .record_due   (record_due),
    .record_addr  (record_addr),
    .solve_due    (solve_due),
    .solve_half   (solve_half),
    .write_window (write_window)
  );

  // The solver starts in the cycle after the step that writes the period's last record.
  logic solve_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      solve_start <= 1'b0;
    end else begin
      solve_start <= step && solve_due;
    end
  end

  // REGISTER PORT
  logic        core_req;
  logic [11:0] core_addr;
  logic        core_write;
  logic        core_wbit;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        copy_req;
  logic        copy_ack;
  logic [23:0] copy_value;

  mlse_reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .test_mode  (test_mode),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_req   (core_req),
    .core_addr  (core_addr),
    .core_write (core_write),
    .core_wbit  (core_wbit),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .copy_req   (copy_req),
    .copy_ack   (copy_ack),
    .copy_value (copy_value)
  );

  logic core_req_sync;
  logic copy_ack_sync;

  mlse_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk (clk),
    .d   ({core_req, copy_ack}),
    .q   ({core_req_sync, copy_ack_sync})
  );

  // TABLE INITIALIZATION
  logic       copy_take;
  logic       init_req;
  logic [5:0] init_addr;
  logic       init_grant;

  mlse_table_init u_table_init (
    .clk         (clk),
    .rst         (rst),
    .copy_req    (copy_req),
    .copy_ack    (copy_ack_sync),
    .copy_take   (copy_take),
    .write_req   (init_req),
    .write_addr  (init_addr),
    .write_grant (init_grant),
    .init_done   (init_done)
  );

  // SOLVER
  logic         stats_solve_req;
  logic [6:0]   stats_solve_addr;
  logic         stats_solve_grant;
  logic         stats_solve_ready;
  logic [127:0] record;
  logic         table_solve_req;
  logic [5:0]   table_solve_addr;
  logic         table_solve_grant;
  logic         target_load;
  logic [11:0]  solve_r;
  logic [11:0]  solve_i;
  logic [31:0]  r0;
  logic [31:0]  r1r;
  logic [31:0]  r1i;
  logic [15:0]  solved_count;
  logic         solved;

  mlse_solver u_solver (
    .clk          (clk),
    .rst          (rst),
    .start        (solve_start),
    .half         (solve_half),
    .write_window (write_window),
    .read_req     (stats_solve_req),
    .read_addr    (stats_solve_addr),
    .read_grant   (stats_solve_grant),
    .read_ready   (stats_solve_ready),
    .record       (record),
    .write_req    (table_solve_req),
    .write_addr   (table_solve_addr),
    .write_grant  (table_solve_grant),
    .target_load  (target_load),
    .target_r     (solve_r),
    .target_i     (solve_i),
    .r0           (r0),
    .r1r          (r1r),
    .r1i          (r1i),
    .solved_count (solved_count),
    .solved       (solved)
  );

  // TARGET FREEZE
  // FREEZE decides in the cycle that the solver hands over its target: while it is set, the
  // constant generator keeps its target, and the solver's table writes repeat it.
  logic        freeze;
  logic        held;
  logic [11:0] computed_r;
  logic [11:0] computed_i;
  logic [11:0] written_r;
  logic [11:0] written_i;

  always_ff @(posedge clk) begin
    if (target_load) begin
      computed_r <= solve_r;
      computed_i <= solve_i;
      held <= freeze;
    end
  end

  // CONSTANT GENERATOR
  // Loaded from the A_INIT copy after a reset and from the solver once a period; its outputs are
  // the write data of both tables.
  logic [11:0]  target_r;
  logic [11:0]  target_i;
  logic [251:0] new_i;
  logic [251:0] new_q;

  mlse_const_gen u_const_gen (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .load      (copy_take || (target_load && !freeze)),
    .load_a_r  (copy_take ? copy_value[11:0] : solve_r),
    .load_a_i  (copy_take ? copy_value[23:12] : solve_i),
    .a_r       (target_r),
    .a_i       (target_i),
    .word_i    (new_i),
    .word_q    (new_q)
  );

  // PORT ACCESS
  logic         table_port_req;
  logic         table_port_grant;
  logic         table_port_ready;
  logic         stats_port_req;
  logic         stats_port_grant;
  logic         stats_port_ready;
  logic [255:0] table_i_rdata;
  logic [255:0] table_q_rdata;

  mlse_south_access u_access (
    .clk          (clk),
    .rst          (rst),
    .request      (core_req_sync),
    .addr         (core_addr),
    .write        (core_write),
    .wbit         (core_wbit),
    .ack          (core_ack),
    .rdata        (core_rdata),
    .init_done    (init_done),
    .solved       (solved),
    .held         (held),
    .computed_r   (computed_r),
    .computed_i   (computed_i),
    .written_r    (written_r),
    .written_i    (written_i),
    .solved_count (solved_count),
    .r0           (r0),
    .r1r          (r1r),
    .r1i          (r1i),
    .freeze       (freeze),
    .table_req    (table_port_req),
    .table_grant  (table_port_grant),
    .table_ready  (table_port_ready),
    .table_i      (table_i_rdata),
    .table_q      (table_q_rdata),
    .stats_req    (stats_port_req),
    .stats_grant  (stats_port_grant),
    .stats_ready  (stats_port_ready),
    .record       (record)
  );

  // TARGET TABLES
  logic         table_ce_i;
  logic         table_ce_q;
  logic         table_we;
  logic [5:0]   table_addr;
  logic         table_conflict;
  logic [251:0] bus_i;
  logic [251:0] bus_q;

  mlse_table_ctrl u_table_ctrl (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .init_done    (init_done),
    .load_req     (step && load_due),
    .load_addr    (load_addr),
    .init_req     (init_req),
    .init_addr    (init_addr),
    .solve_req    (table_solve_req),
    .solve_addr   (table_solve_addr),
    .port_req     (table_port_req),
    .port_table_q (core_addr[9]),
    .port_addr    (core_addr[8:3]),
    .init_grant   (init_grant),
    .solve_grant  (table_solve_grant),
    .port_grant   (table_port_grant),
    .port_ready   (table_port_ready),
    .ce_i         (table_ce_i),
    .ce_q         (table_ce_q),
    .we           (table_we),
    .addr         (table_addr),
    .conflict     (table_conflict),
    .rdata_i      (table_i_rdata[251:0]),
    .rdata_q      (table_q_rdata[251:0]),
    .word_i       (bus_i),
    .word_q       (bus_q)
  );

  // Every table write carries the generator's target, so the last one written is kept for the port.
  always_ff @(posedge clk) begin
    if (table_we) begin
      written_r <= target_r;
      written_i <= target_i;
    end
  end

  mlse_sram_64x256 u_table_i (
    .clk      (clk),
    .rst      (rst),
    .ce       (table_ce_i),
    .we       (table_we),
    .addr     (table_addr),
    .wdata    ({4'b0000, new_i}),
    .conflict (table_conflict),
    .rdata    (table_i_rdata)
  );

  mlse_sram_64x256 u_table_q (
    .clk      (clk),
    .rst      (rst),
    .ce       (table_ce_q),
    .we       (table_we),
    .addr     (table_addr),
    .wdata    ({4'b0000, new_q}),
    .conflict (table_conflict),
    .rdata    (table_q_rdata)
  );

  // CONSTANTS BUS
  mlse_cst_bus u_cst_bus (
    .step_clk    (step_clk),
    .rst         (rst),
    .beat_due    (beat_due),
    .beat_sel    (beat_sel),
    .load_a_next (load_a_next),
    .load_b_next (load_b_next),
    .take_next   (take_next),
    .word_i      (bus_i),
    .word_q      (bus_q),
    .cst_i       (cst_i),
    .cst_q       (cst_q),
    .cst_load_a  (cst_load_a),
    .cst_load_b  (cst_load_b),
    .acc_take    (acc_take)
  );

  // STATISTICS STORE
  logic [63:0]  lag0_wdata;
  logic [63:0]  lag1_wdata;
  logic         stats_ce;
  logic         stats_we;
  logic [6:0]   stats_addr;
  logic [63:0]  lag0_rdata;
  logic [63:0]  lag1_rdata;

  mlse_stats_capture u_stats_capture (
    .step_clk    (step_clk),
    .record_beat (record_beat),
    .acc_valid   (acc_valid),
    .acc_data    (acc_data),
    .lag0_data   (lag0_wdata),
    .lag1_data   (lag1_wdata)
  );

  mlse_stats_ctrl u_stats_ctrl (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .record_req  (step && record_due),
    .record_addr (record_addr),
    .solve_req   (stats_solve_req),
    .solve_addr  (stats_solve_addr),
    .port_req    (stats_port_req),
    .port_addr   (core_addr[7:1]),
    .solve_grant (stats_solve_grant),
    .port_grant  (stats_port_grant),
    .solve_ready (stats_solve_ready),
    .port_ready  (stats_port_ready),
    .ce          (stats_ce),
    .we          (stats_we),
    .addr        (stats_addr),
    .rdata_lag0  (lag0_rdata),
    .rdata_lag1  (lag1_rdata),
    .record      (record)
  );

  // Each memory has one datapath requester, the record write, so the schedule cannot collide on it.
  mlse_sram_128x64 u_acc_lag0 (
    .clk      (clk),
    .rst      (rst),
    .ce       (stats_ce),
    .we       (stats_we),
    .addr     (stats_addr),
    .wdata    (lag0_wdata),
    .conflict (1'b0),
    .rdata    (lag0_rdata)
  );

  mlse_sram_128x64 u_acc_lag1 (
    .clk      (clk),
    .rst      (rst),
    .ce       (stats_ce),
    .we       (stats_we),
    .addr     (stats_addr),
    .wdata    (lag1_wdata),
    .conflict (1'b0),
    .rdata    (lag1_rdata)
  );

endmodule
