// Core side of the register port: serves one crossed request at a time and holds its read data.
module mlse_south_access (
  input  logic         clk,
  input  logic         rst,
  input  logic         request,        // synchronized
  input  logic [11:0]  addr,           // held by the register domain while the request is up
  input  logic         write,
  input  logic         wbit,           // bit 0 of the write data, held with the address
  output logic         ack,
  output logic [31:0]  rdata,          // held while ack is up
  // core registers
  input  logic         init_done,
  input  logic         solved,
  input  logic         held,
  input  logic [11:0]  computed_r,
  input  logic [11:0]  computed_i,
  input  logic [11:0]  written_r,
  input  logic [11:0]  written_i,
  input  logic [15:0]  solved_count,
  input  logic [31:0]  r0,
  input  logic [31:0]  r1r,
  input  logic [31:0]  r1i,
  output logic         freeze,
  // tables
  output logic         table_req,
  input  logic         table_grant,
  input  logic         table_ready,
  input  logic [255:0] table_i,
  input  logic [255:0] table_q,
  // autocorrelation memories
  output logic         stats_req,
  input  logic         stats_grant,
  input  logic         stats_ready,
  input  logic [127:0] record
);

  typedef enum logic [2:0] {
    IDLE,
    TABLE_REQ,
    TABLE_WAIT,
    STATS_REQ,
    STATS_WAIT,
    DONE
  } state_t;

  state_t state;

  // DECODE
  logic is_register;
  logic is_table;
  logic is_stats;

  assign is_register = addr[11:10] == 2'b00;
  assign is_table = addr[11:10] == 2'b01;
  assign is_stats = addr[11:9] == 3'b100;

  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (addr[9:4] == '0) begin
      case (addr[3:0])
        4'd2: register_value = solved ? {4'b0000, computed_i, 4'b0000, computed_r} : '0;
        4'd3: register_value = {solved_count, 14'd0, solved && held, init_done};
        4'd4: register_value = r0;
        4'd5: register_value = r1r;
        4'd6: register_value = r1i;
        4'd7: register_value = {31'd0, freeze};
        4'd8: register_value = init_done ? {4'b0000, written_i, 4'b0000, written_r} : '0;
        default: register_value = '0;
      endcase
    end
  end

  // The table word is taken straight from the macro output: the bus capture register must keep
  // its word through any stall, so it cannot serve the port.
  logic [255:0] table_word;
  logic [31:0]  table_value;
  logic [63:0]  record_word;
  logic [31:0]  record_value;

  assign table_word = addr[9] ? table_q : table_i;
  assign table_value = table_word[32*addr[2:0] +: 32];
  assign record_word = addr[8] ? record[127:64] : record[63:0];
  assign record_value = addr[0] ? record_word[63:32] : record_word[31:0];

  // GUARD AFTER RESET
  // An acknowledge raised just before a core reset can still reach the register domain through its
  // synchronizer after the reset. The engine waits 16 cycles before it serves a request, so rdata
  // stays as it was while the register domain may still take it.
  logic [3:0] guard;

  always_ff @(posedge clk) begin
    if (rst) begin
      guard <= '1;
    end else if (guard != '0) begin
      guard <= guard - 4'd1;
    end
  end

  // SEQUENCE
  // A request that falls before it is served is dropped: every core access is a read without side
  // effects, and a new request cannot follow within the time the register domain needs to see the
  // acknowledge low.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request && guard == '0) begin
            if (write || !(is_table || is_stats)) begin
              ack <= 1'b1;
              state <= DONE;
            end else if (is_table) begin
              state <= TABLE_REQ;
            end else begin
              state <= STATS_REQ;
            end
          end
        end
        TABLE_REQ: begin
          if (!request) begin
            state <= IDLE;
          end else if (table_grant) begin
            state <= TABLE_WAIT;
          end
        end
        TABLE_WAIT: begin
          if (!request) begin
            state <= IDLE;
          end else if (table_ready) begin
            ack <= 1'b1;
            state <= DONE;
          end
        end
        STATS_REQ: begin
          if (!request) begin
            state <= IDLE;
          end else if (stats_grant) begin
            state <= STATS_WAIT;
          end
        end
        STATS_WAIT: begin
          if (!request) begin
            state <= IDLE;
          end else if (stats_ready) begin
            ack <= 1'b1;
            state <= DONE;
          end
        end
        DONE: begin
          if (!request) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign table_req = state == TABLE_REQ;
  assign stats_req = state == STATS_REQ;

  // CONTROL
  // FREEZE is written in the cycle that acknowledges the write.
  always_ff @(posedge clk) begin
    if (rst) begin
      freeze <= 1'b0;
    end else if (state == IDLE && request && guard == '0 && write && addr == 12'h007) begin
      freeze <= wbit;
    end
  end

  // READ DATA
  // Not reset: after a core reset the register domain may still be sampling it.
  always_ff @(posedge clk) begin
    if (state == IDLE && request && guard == '0 && !is_table && !is_stats) begin
      rdata <= is_register ? register_value : '0;
    end else if (state == TABLE_WAIT && table_ready) begin
      rdata <= table_value;
    end else if (state == STATS_WAIT && stats_ready) begin
      rdata <= record_value;
    end
  end

endmodule
