// Reset synchronizer that turns an asynchronous active-low reset into a synchronous active-high reset.
module mlse_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  // Both flops sample rst_n_in, so assertion and release each reach rst on the second rising edge.
  // They have no reset pins: the kit's scan flops have none.
  (* async_reg = "true" *) logic stage1_q;
  (* async_reg = "true" *) logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  // In test mode the reset input acts directly, so that the tester controls reset during scan.
  assign rst = test_mode ? !rst_n_in : !stage2_q;

endmodule
