// Solver: sums the 64 records of a period, divides, and writes the new target into the tables.
module mlse_solver (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         half,          // period P mod 2
  input  logic         write_window,
  // record reads
  output logic         read_req,
  output logic [6:0]   read_addr,
  input  logic         read_grant,
  input  logic         read_ready,
  input  logic [127:0] record,
  // table writes
  output logic         write_req,
  output logic [5:0]   write_addr,
  input  logic         write_grant,
  // new target for the constant generator
  output logic         target_load,
  output logic [11:0]  target_r,
  output logic [11:0]  target_i,
  // registers
  output logic [31:0]  r0,
  output logic [31:0]  r1r,
  output logic [31:0]  r1i,
  output logic [15:0]  solved_count,
  output logic         solved
);

  typedef enum logic [2:0] {
    IDLE,
    SUM,
    DIVIDE_R,
    DIVIDE_I,
    WRITE
  } state_t;

  state_t      state;
  logic        table_set;
  logic [6:0]  issued;
  logic [6:0]  summed;
  logic [3:0]  written;
  logic        divide_start;
  logic        divide_done;
  logic [11:0] quotient;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      solved_count <= '0;
      solved <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SUM;
          end
        end
        SUM: begin
          if (summed[6]) begin
            state <= DIVIDE_R;
          end
        end
        DIVIDE_R: begin
          if (divide_done) begin
            state <= DIVIDE_I;
          end
        end
        DIVIDE_I: begin
          if (divide_done) begin
            state <= WRITE;
            solved_count <= solved_count + 16'd1;
            solved <= 1'b1;
          end
        end
        WRITE: begin
          if (write_grant && &written) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      table_set <= !half;
    end
  end

  // RECORD READS
  // Records are read in address order, one per free cycle, well ahead of the overwrites of period P+2.
  always_ff @(posedge clk) begin
    if (start) begin
      issued <= '0;
      read_addr <= {half, 6'd0};
    end else if (read_grant) begin
      issued <= issued + 7'd1;
      read_addr[5:0] <= read_addr[5:0] + 6'd1;
    end
  end

  assign read_req = state == SUM && !issued[6];

  // SUMS
  // S0I + S0Q is registered ahead of the running sum to keep each addition to two operands. The
  // count follows R0, the last sum to complete.
  logic        pair_valid;
  logic [31:0] lag0_pair;
  logic [31:0] sum_r0;
  logic [31:0] sum_r1r;
  logic [31:0] sum_r1i;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= read_ready;
    end
  end

  // The 32-bit sums use lookahead adders: a plain chain misses the period at SS.
  logic [31:0] lag0_pair_next;
  logic [31:0] sum_r0_next;
  logic [31:0] sum_r1r_next;
  logic [31:0] sum_r1i_next;

  mlse_adder #(.WIDTH(32)) u_add_pair (
    .first  (record[31:0]),
    .second (record[63:32]),
    .sum    (lag0_pair_next)
  );

  mlse_adder #(.WIDTH(32)) u_add_r0 (
    .first  (sum_r0),
    .second (lag0_pair),
    .sum    (sum_r0_next)
  );

  mlse_adder #(.WIDTH(32)) u_add_r1r (
    .first  (sum_r1r),
    .second (record[95:64]),
    .sum    (sum_r1r_next)
  );

  mlse_adder #(.WIDTH(32)) u_add_r1i (
    .first  (sum_r1i),
    .second (record[127:96]),
    .sum    (sum_r1i_next)
  );

  always_ff @(posedge clk) begin
    if (read_ready) begin
      lag0_pair <= lag0_pair_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      summed <= '0;
      sum_r0 <= '0;
    end else if (pair_valid) begin
      summed <= summed + 7'd1;
      sum_r0 <= sum_r0_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sum_r1r <= '0;
      sum_r1i <= '0;
    end else if (read_ready) begin
      sum_r1r <= sum_r1r_next;
      sum_r1i <= sum_r1i_next;
    end
  end

  // Registers show the last period solved, so they load once the sums are complete.
  always_ff @(posedge clk) begin
    if (rst) begin
      r0 <= '0;
      r1r <= '0;
      r1i <= '0;
    end else if (state == SUM && summed[6]) begin
      r0 <= sum_r0;
      r1r <= sum_r1r;
      r1i <= sum_r1i;
    end
  end

  // DIVISION
  // One divider serves both components, A_r first. The divider samples its numerator only at start.
  assign divide_start = (state == SUM && summed[6]) || (state == DIVIDE_R && divide_done);

  mlse_divider u_divider (
    .clk      (clk),
    .rst      (rst),
    .start    (divide_start),
    .lag1     (state == SUM ? sum_r1r : sum_r1i),
    .lag0     (sum_r0),
    .done     (divide_done),
    .quotient (quotient)
  );

  always_ff @(posedge clk) begin
    if (state == DIVIDE_R && divide_done) begin
      target_r <= quotient;
    end
  end

  assign target_load = state == DIVIDE_I && divide_done;
  assign target_i = quotient;

  // TABLE WRITES
  // The 16 words of set (P+1) mod 2 go in between the last load of generation P+1 and the first
  // load of generation P+3.
  always_ff @(posedge clk) begin
    if (start) begin
      written <= '0;
    end else if (write_grant) begin
      written <= written + 4'd1;
    end
  end

  assign write_req = state == WRITE && write_window;
  assign write_addr = {1'b0, table_set, written};

endmodule
