// Four-state add-compare-select on modulo-1024 state metrics.
module mlse_acs (
  input  logic                 clk,
  input  logic                 clear,        // the next branches open a window
  input  logic [3:0][3:0][7:0] branch,       // [previous][current]
  input  logic [3:0][5:0][8:0] branch_diff,  // [current][contest]
  output logic [3:0][9:0]      metric,
  output logic [3:0][1:0]      select
);

  // Contest k compares previous states CHALLENGER[k] against DEFENDER[k].
  localparam int CHALLENGER [6] = '{1, 3, 2, 3, 2, 3};
  localparam int DEFENDER [6] = '{0, 2, 0, 0, 1, 1};

  logic [3:0][3:0][9:0] candidate;  // [current][previous]
  logic [3:0][5:0]      less;
  logic [3:0]           low_winner;
  logic [3:0]           high_winner;
  logic [3:0]           high_wins;
  logic [3:0][9:0]      low_best;
  logic [3:0][9:0]      high_best;
  logic [3:0][9:0]      metric_next;
  logic [3:0][1:0]      select_next;

  for (genvar current = 0; current < 4; current++) begin : g_state

    // CANDIDATE SUMS
    for (genvar previous = 0; previous < 4; previous++) begin : g_add
      mlse_adder #(.WIDTH(10)) u_add (
        .first  (metric[previous]),
        .second ({2'b00, branch[previous][current]}),
        .sum    (candidate[current][previous])
      );
    end

    // MODULO COMPARES
    for (genvar contest = 0; contest < 6; contest++) begin : g_compare
      mlse_modulo_less u_less (
        .metric_first  (metric[CHALLENGER[contest]]),
        .metric_second (metric[DEFENDER[contest]]),
        .branch_diff   (branch_diff[current][contest]),
        .less          (less[current][contest])
      );
    end

    // TOURNAMENT
    assign low_winner[current] = less[current][0];
    assign high_winner[current] = less[current][1];
    assign high_wins[current] = low_winner[current]
                              ? (high_winner[current] ? less[current][5] : less[current][4])
                              : (high_winner[current] ? less[current][3] : less[current][2]);

    assign low_best[current] = low_winner[current] ? candidate[current][1] : candidate[current][0];
    assign high_best[current] = high_winner[current] ? candidate[current][3] : candidate[current][2];
    assign metric_next[current] = high_wins[current] ? high_best[current] : low_best[current];
    assign select_next[current] = high_wins[current] ? {1'b1, high_winner[current]} : {1'b0, low_winner[current]};

  end

  // Metrics restart from zero at the first branch of a window.
  always_ff @(posedge clk) begin
    metric <= clear ? '0 : metric_next;
    select <= select_next;
  end

endmodule
