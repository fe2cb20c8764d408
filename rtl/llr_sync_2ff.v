// ---------------------------------------------------------------
// llr_sync_2ff.v  Two-flop synchronizer with a reset value
// ---------------------------------------------------------------

module llr_sync_2ff (
  input  wire clk,
  input  wire rst_n,
  input  wire reset_value,
  input  wire d,
  output wire q
);

  reg stage_first;
  reg stage_second;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_first  <= reset_value;
      stage_second <= reset_value;
    end else begin
      stage_first  <= d;
      stage_second <= stage_first;
    end
  end

  assign q = stage_second;

endmodule
