// Logic that the target-freeze ECO adds to the routed 1.1 top, written against that layout's registers.
// Inputs ending in _n are the inverting outputs of the layout's scan flops; inputs ending in _old are
// the nets that the changed registers' D pins have in the 1.1 layout.
module mlse_freeze_eco (
  input  logic        clk,
  input  logic        reg_clk,
  // register port, reg_clk
  input  logic        reset_first,
  input  logic        reset_rest_n,
  input  logic        reg_req,
  input  logic [11:1] reg_addr,
  input  logic        reg_wdata0,
  input  logic        reg_ack_n,
  input  logic        core_req_n,
  input  logic        core_ack_sync_n,
  input  logic        core_write_n,
  input  logic [11:0] core_addr_n,
  // solver and table initialization
  input  logic        rst_n,
  input  logic [2:0]  solver_state_n,
  input  logic        divide_done_n,
  input  logic        divide_negative_n,
  input  logic [13:0] divide_bits_n,
  input  logic [31:0] sum_r0_n,
  input  logic [11:0] solver_target_r_n,
  input  logic        solved_n,
  input  logic [2:0]  init_state_n,
  input  logic        copy_ack_sync_n,
  input  logic        init_done_n,
  input  logic        table_we_n,
  // constant generator
  input  logic [11:0] gen_a_r_n,
  input  logic [11:0] gen_a_i_n,
  input  logic [11:0] gen_a_r_old,
  input  logic [11:0] gen_a_i_old,
  output logic [11:0] gen_a_r_new,
  output logic [11:0] gen_a_i_new,
  // core-side access
  input  logic [2:0]  access_state_n,
  input  logic        request_n,
  input  logic [3:0]  guard_n,
  input  logic [11:0] rdata_low_old,
  input  logic [11:0] rdata_high_old,
  output logic [11:0] rdata_low_new,
  output logic [11:0] rdata_high_new
);

  // WRITTEN BIT
  logic start_core;
  logic core_wbit;

  assign start_core = !reset_first && reset_rest_n && reg_req && reg_ack_n && core_req_n && core_ack_sync_n
                      && reg_addr[11:1] != '0;

  always_ff @(posedge reg_clk) begin
    if (start_core) begin
      core_wbit <= reg_wdata0;
    end
  end

  // HAND-OVER
  // The solver's state DIVIDE_I is 3 and the table initialization's state REQUEST is 1.
  logic target_load;
  logic copy_take;

  assign target_load = ~solver_state_n == 3'd3 && !divide_done_n;
  assign copy_take = ~init_state_n == 3'd1 && !copy_ack_sync_n;

  // The divider's result, as the divider forms it from its registers.
  logic [12:0] rounded;
  logic        negative;
  logic        high;
  logic [11:0] quotient;

  assign negative = !divide_negative_n;
  assign rounded = {1'b0, ~divide_bits_n[12:1]} + {12'd0, !divide_bits_n[0]};
  assign high = !divide_bits_n[13] || rounded > (negative ? 13'd2048 : 13'd2047);

  always_comb begin
    if (sum_r0_n == '1) begin
      quotient = '0;
    end else if (high) begin
      quotient = negative ? 12'h800 : 12'h7FF;
    end else if (negative) begin
      quotient = -rounded[11:0];
    end else begin
      quotient = rounded[11:0];
    end
  end

  // CONTROL
  logic freeze;
  logic serve;

  assign serve = ~access_state_n == 3'd0 && !request_n && guard_n == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freeze <= 1'b0;
    end else if (serve && !core_write_n && ~core_addr_n == 12'h007) begin
      freeze <= core_wbit;
    end
  end

  // COMPUTED TARGET
  logic [11:0] computed_r;
  logic [11:0] computed_i;
  logic        held;

  always_ff @(posedge clk) begin
    if (target_load) begin
      computed_r <= ~solver_target_r_n;
      computed_i <= quotient;
      held <= freeze;
    end
  end

  // CONSTANT GENERATOR
  // A frozen hand-over keeps the generator's target.
  logic keep_target;

  assign keep_target = target_load && freeze && !copy_take;
  assign gen_a_r_new = keep_target ? ~gen_a_r_n : gen_a_r_old;
  assign gen_a_i_new = keep_target ? ~gen_a_i_n : gen_a_i_old;

  // WRITTEN TARGET
  logic [11:0] written_r;
  logic [11:0] written_i;

  always_ff @(posedge clk) begin
    if (!table_we_n) begin
      written_r <= ~gen_a_r_n;
      written_i <= ~gen_a_i_n;
    end
  end

  // READ DATA
  // Registers 2, 3, 7 and 8 are read in the cycle that serves the request. The 1.1 logic gives zero
  // for 7 and 8 and for bit 1 of 3, and its value for 2 is replaced.
  logic read_target;
  logic read_status;
  logic read_control;
  logic read_written;
  logic solved;

  assign solved = !solved_n;
  assign read_target = serve && ~core_addr_n == 12'h002;
  assign read_status = serve && ~core_addr_n == 12'h003;
  assign read_control = serve && ~core_addr_n == 12'h007;
  assign read_written = serve && ~core_addr_n == 12'h008;

  always_comb begin
    rdata_low_new = rdata_low_old | ({12{read_written && !init_done_n}} & written_r);
    rdata_high_new = rdata_high_old | ({12{read_written && !init_done_n}} & written_i);
    rdata_low_new[0] = rdata_low_new[0] | (read_control && freeze);
    rdata_low_new[1] = rdata_low_new[1] | (read_status && solved && held);
    if (read_target) begin
      rdata_low_new = {12{solved}} & computed_r;
      rdata_high_new = {12{solved}} & computed_i;
    end
  end

endmodule
