// ---------------------------------------------------------------
// llr_reset_sync.v  Reset synchronizer, synchronous output
// ---------------------------------------------------------------

module llr_reset_sync (
  input  wire clk,
  input  wire async_rst_n,
  output wire rst_n_out
);

  // The flops sample the asynchronous reset like any other input, so
  // both edges of rst_n_out follow clk and no flop has an asynchronous pin.
  reg stage_first;
  reg stage_second;

  always @(posedge clk) begin
    stage_first  <= async_rst_n;
    stage_second <= stage_first;
  end

  assign rst_n_out = stage_second;

endmodule
