// Register-exchange survivors, best state and the oldest decision of one engine.
module mlse_survivor (
  input  logic            clk,
  input  logic [3:0][9:0] metric,
  input  logic [3:0][1:0] select,
  output logic [1:0]      decision
);

  // The newest entry of state c is c itself, so only the 31 older entries are stored.
  logic [3:0][30:0][1:0] path;
  logic [1:0]            best;
  logic                  low_winner;
  logic                  high_winner;
  logic                  high_wins;
  logic [1:0]            low_state;
  logic [1:0]            high_state;

  // PATH EXCHANGE
  always_ff @(posedge clk) begin
    for (int state = 0; state < 4; state++) begin
      path[state] <= {path[select[state]][29:0], select[state]};
    end
  end

  // BEST STATE
  function automatic logic modulo_less(input logic [9:0] first, input logic [9:0] second);
    return 1'((first - second) >> 9);
  endfunction

  assign low_winner = modulo_less(metric[1], metric[0]);
  assign high_winner = modulo_less(metric[3], metric[2]);
  assign low_state = {1'b0, low_winner};
  assign high_state = {1'b1, high_winner};
  assign high_wins = modulo_less(metric[high_state], metric[low_state]);

  always_ff @(posedge clk) begin
    best <= high_wins ? high_state : low_state;
  end

  assign decision = path[best][30];

endmodule
