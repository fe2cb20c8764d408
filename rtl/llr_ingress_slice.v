// ---------------------------------------------------------------
// llr_ingress_slice.v  Two-entry crossbar ingress skid buffer
// ---------------------------------------------------------------

module llr_ingress_slice (
  input  wire         clk,
  input  wire         rst_n,

  // partition side
  input  wire         port_valid,
  input  wire [1:0]   port_vl,
  input  wire [127:0] port_flit,
  input  wire         port_cw_id,
  input  wire         port_cw_valid,
  input  wire         port_cw_good,
  output reg          port_ready,

  // tile side
  output reg          tile_valid,
  output reg  [1:0]   tile_vl,
  output reg  [127:0] tile_flit,
  output reg          tile_cw_id,
  output reg          tile_cw_valid,
  output reg          tile_cw_good,
  input  wire         tile_ready
);

  // skid entry
  reg         skid_valid;
  reg         skid_cw_valid;
  reg [1:0]   skid_vl;
  reg [127:0] skid_flit;
  reg         skid_cw_id;
  reg         skid_cw_good;

  wire port_beat;
  wire take;
  wire output_full;
  wire skid_full;
  wire output_free;
  wire load_output;
  wire load_skid;
  wire skid_full_next;

  assign port_beat   = port_valid | port_cw_valid;
  assign take        = port_beat & port_ready;
  assign output_full = tile_valid | tile_cw_valid;
  assign skid_full   = skid_valid | skid_cw_valid;
  assign output_free = ~output_full | tile_ready;

  // The output entry always holds the older beat, so order is kept.
  assign load_output    = output_free & (skid_full | take);
  assign load_skid      = ~output_free & ~skid_full & take;
  assign skid_full_next = (skid_full & ~output_free) | load_skid;

  // output entry, control
  always @(posedge clk) begin
    if (!rst_n) begin
      tile_valid    <= 1'b0;
      tile_cw_valid <= 1'b0;
    end else if (output_free) begin
      if (skid_full) begin
        tile_valid    <= skid_valid;
        tile_cw_valid <= skid_cw_valid;
      end else begin
        tile_valid    <= port_valid & take;
        tile_cw_valid <= port_cw_valid & take;
      end
    end
  end

  // output entry, beat fields; reset so that no output is unknown
  always @(posedge clk) begin
    if (!rst_n) begin
      tile_vl      <= 2'd0;
      tile_cw_id   <= 1'b0;
      tile_cw_good <= 1'b0;
    end else if (load_output) begin
      if (skid_full) begin
        tile_vl      <= skid_vl;
        tile_cw_id   <= skid_cw_id;
        tile_cw_good <= skid_cw_good;
      end else begin
        tile_vl      <= port_vl;
        tile_cw_id   <= port_cw_id;
        tile_cw_good <= port_cw_good;
      end
    end
  end

  // output entry, flit
  always @(posedge clk) begin
    if (load_output) begin
      if (skid_full) begin
        tile_flit <= skid_flit;
      end else begin
        tile_flit <= port_flit;
      end
    end
  end

  // skid entry, control
  always @(posedge clk) begin
    if (!rst_n) begin
      skid_valid    <= 1'b0;
      skid_cw_valid <= 1'b0;
    end else if (load_skid) begin
      skid_valid    <= port_valid;
      skid_cw_valid <= port_cw_valid;
    end else if (output_free) begin
      skid_valid    <= 1'b0;
      skid_cw_valid <= 1'b0;
    end
  end

  // skid entry, data
  always @(posedge clk) begin
    if (load_skid) begin
      skid_vl      <= port_vl;
      skid_flit    <= port_flit;
      skid_cw_id   <= port_cw_id;
      skid_cw_good <= port_cw_good;
    end
  end

  // room for one more beat; held low in reset
  always @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= ~skid_full_next;
    end
  end

endmodule
