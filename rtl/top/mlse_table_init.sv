// Copy of A_INIT from the register domain after a core reset, then the initialization of both tables.
module mlse_table_init (
  input  logic       clk,
  input  logic       rst,
  output logic       copy_req,
  input  logic       copy_ack,    // synchronized
  output logic       copy_take,   // loads the constant generator from the frozen copy
  output logic       write_req,
  output logic [5:0] write_addr,
  input  logic       write_grant,
  output logic       init_done
);

  typedef enum logic [2:0] {
    WAIT_IDLE,
    REQUEST,
    SETTLE,
    WRITE,
    DONE
  } state_t;

  state_t state;

  // A new request waits for the acknowledge of the previous one to fall.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_IDLE;
      copy_req <= 1'b0;
      init_done <= 1'b0;
    end else begin
      case (state)
        WAIT_IDLE: begin
          if (!copy_ack) begin
            copy_req <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (copy_ack) begin
            copy_req <= 1'b0;
            state <= SETTLE;
          end
        end
        SETTLE: begin
          state <= WRITE;
        end
        WRITE: begin
          if (write_grant && &write_addr) begin
            state <= DONE;
            init_done <= 1'b1;
          end
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

  assign copy_take = state == REQUEST && copy_ack;
  assign write_req = state == WRITE;

  // The generator's words are final two cycles after the copy, when the first write is registered.
  always_ff @(posedge clk) begin
    if (state == SETTLE) begin
      write_addr <= '0;
    end else if (write_grant) begin
      write_addr <= write_addr + 6'd1;
    end
  end

endmodule
