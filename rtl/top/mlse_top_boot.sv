// Step count since the core reset, held once it reaches its top value.
module mlse_top_boot (
  input  logic       clk,
  input  logic       rst,
  input  logic       step,
  output logic [9:0] count
);
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (step && !(&count)) begin
      count <= count + 10'd1;
    end
  end
endmodule
