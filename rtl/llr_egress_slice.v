// ---------------------------------------------------------------
// llr_egress_slice.v  Crossbar egress register stage of one port
// ---------------------------------------------------------------

module llr_egress_slice (
  input  wire         clk,
  input  wire         rst_n,

  // tile side
  input  wire         tile_valid,
  input  wire [1:0]   tile_vl,
  input  wire [127:0] tile_flit,
  output reg  [3:0]   tile_ready,

  // partition side
  output reg          port_valid,
  output reg  [1:0]   port_vl,
  output reg  [127:0] port_flit,
  input  wire [3:0]   port_ready
);

  // control
  always @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_vl    <= 2'd0;
      tile_ready <= 4'd0;
    end else begin
      port_valid <= tile_valid;
      port_vl    <= tile_vl;
      tile_ready <= port_ready;
    end
  end

  // flit
  always @(posedge clk) begin
    port_flit <= tile_flit;
  end

endmodule
