// ---------------------------------------------------------------
// llr_tile.v  Link-layer tile top of eight port partitions
// ---------------------------------------------------------------

module llr_tile (
  // clocks, resets, scan
  input  wire         clk,
  input  wire         rst_n,
  input  wire         rclk,
  input  wire         rrst_n,
  input  wire         scan_en,
  input  wire [36:0]  scan_in,
  output wire [36:0]  scan_out,

  // port 0
  input  wire         pcs0_rx_valid,
  input  wire         pcs0_rx_sof,
  input  wire [159:0] pcs0_rx_data,
  input  wire         pcs0_tx_ready,
  output wire         pcs0_tx_valid,
  output wire         pcs0_tx_sof,
  output wire [159:0] pcs0_tx_data,
  output wire         xbi0_valid,
  output wire [1:0]   xbi0_vl,
  output wire [127:0] xbi0_flit,
  output wire         xbi0_cw_id,
  output wire         xbi0_cw_valid,
  output wire         xbi0_cw_good,
  input  wire         xbi0_ready,
  input  wire         xbe0_valid,
  input  wire [1:0]   xbe0_vl,
  input  wire [127:0] xbe0_flit,
  output wire [3:0]   xbe0_ready,

  // port 1
  input  wire         pcs1_rx_valid,
  input  wire         pcs1_rx_sof,
  input  wire [159:0] pcs1_rx_data,
  input  wire         pcs1_tx_ready,
  output wire         pcs1_tx_valid,
  output wire         pcs1_tx_sof,
  output wire [159:0] pcs1_tx_data,
  output wire         xbi1_valid,
  output wire [1:0]   xbi1_vl,
  output wire [127:0] xbi1_flit,
  output wire         xbi1_cw_id,
  output wire         xbi1_cw_valid,
  output wire         xbi1_cw_good,
  input  wire         xbi1_ready,
  input  wire         xbe1_valid,
  input  wire [1:0]   xbe1_vl,
  input  wire [127:0] xbe1_flit,
  output wire [3:0]   xbe1_ready,

  // port 2
  input  wire         pcs2_rx_valid,
  input  wire         pcs2_rx_sof,
  input  wire [159:0] pcs2_rx_data,
  input  wire         pcs2_tx_ready,
  output wire         pcs2_tx_valid,
  output wire         pcs2_tx_sof,
  output wire [159:0] pcs2_tx_data,
  output wire         xbi2_valid,
  output wire [1:0]   xbi2_vl,
  output wire [127:0] xbi2_flit,
  output wire         xbi2_cw_id,
  output wire         xbi2_cw_valid,
  output wire         xbi2_cw_good,
  input  wire         xbi2_ready,
  input  wire         xbe2_valid,
  input  wire [1:0]   xbe2_vl,
  input  wire [127:0] xbe2_flit,
  output wire [3:0]   xbe2_ready,

  // port 3
  input  wire         pcs3_rx_valid,
  input  wire         pcs3_rx_sof,
  input  wire [159:0] pcs3_rx_data,
  input  wire         pcs3_tx_ready,
  output wire         pcs3_tx_valid,
  output wire         pcs3_tx_sof,
  output wire [159:0] pcs3_tx_data,
  output wire         xbi3_valid,
  output wire [1:0]   xbi3_vl,
  output wire [127:0] xbi3_flit,
  output wire         xbi3_cw_id,
  output wire         xbi3_cw_valid,
  output wire         xbi3_cw_good,
  input  wire         xbi3_ready,
  input  wire         xbe3_valid,
  input  wire [1:0]   xbe3_vl,
  input  wire [127:0] xbe3_flit,
  output wire [3:0]   xbe3_ready,

  // port 4
  input  wire         pcs4_rx_valid,
  input  wire         pcs4_rx_sof,
  input  wire [159:0] pcs4_rx_data,
  input  wire         pcs4_tx_ready,
  output wire         pcs4_tx_valid,
  output wire         pcs4_tx_sof,
  output wire [159:0] pcs4_tx_data,
  output wire         xbi4_valid,
  output wire [1:0]   xbi4_vl,
  output wire [127:0] xbi4_flit,
  output wire         xbi4_cw_id,
  output wire         xbi4_cw_valid,
  output wire         xbi4_cw_good,
  input  wire         xbi4_ready,
  input  wire         xbe4_valid,
  input  wire [1:0]   xbe4_vl,
  input  wire [127:0] xbe4_flit,
  output wire [3:0]   xbe4_ready,

  // port 5
  input  wire         pcs5_rx_valid,
  input  wire         pcs5_rx_sof,
  input  wire [159:0] pcs5_rx_data,
  input  wire         pcs5_tx_ready,
  output wire         pcs5_tx_valid,
  output wire         pcs5_tx_sof,
  output wire [159:0] pcs5_tx_data,
  output wire         xbi5_valid,
  output wire [1:0]   xbi5_vl,
  output wire [127:0] xbi5_flit,
  output wire         xbi5_cw_id,
  output wire         xbi5_cw_valid,
  output wire         xbi5_cw_good,
  input  wire         xbi5_ready,
  input  wire         xbe5_valid,
  input  wire [1:0]   xbe5_vl,
  input  wire [127:0] xbe5_flit,
  output wire [3:0]   xbe5_ready,

  // port 6
  input  wire         pcs6_rx_valid,
  input  wire         pcs6_rx_sof,
  input  wire [159:0] pcs6_rx_data,
  input  wire         pcs6_tx_ready,
  output wire         pcs6_tx_valid,
  output wire         pcs6_tx_sof,
  output wire [159:0] pcs6_tx_data,
  output wire         xbi6_valid,
  output wire [1:0]   xbi6_vl,
  output wire [127:0] xbi6_flit,
  output wire         xbi6_cw_id,
  output wire         xbi6_cw_valid,
  output wire         xbi6_cw_good,
  input  wire         xbi6_ready,
  input  wire         xbe6_valid,
  input  wire [1:0]   xbe6_vl,
  input  wire [127:0] xbe6_flit,
  output wire [3:0]   xbe6_ready,

  // port 7
  input  wire         pcs7_rx_valid,
  input  wire         pcs7_rx_sof,
  input  wire [159:0] pcs7_rx_data,
  input  wire         pcs7_tx_ready,
  output wire         pcs7_tx_valid,
  output wire         pcs7_tx_sof,
  output wire [159:0] pcs7_tx_data,
  output wire         xbi7_valid,
  output wire [1:0]   xbi7_vl,
  output wire [127:0] xbi7_flit,
  output wire         xbi7_cw_id,
  output wire         xbi7_cw_valid,
  output wire         xbi7_cw_good,
  input  wire         xbi7_ready,
  input  wire         xbe7_valid,
  input  wire [1:0]   xbe7_vl,
  input  wire [127:0] xbe7_flit,
  output wire [3:0]   xbe7_ready,

  // crossbar credit return
  input  wire [31:0]  xbc_ret,

  // register port
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [9:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata
);

  localparam PORTS = 8;

  // ---------------------------------------------------------------
  // resets
  // ---------------------------------------------------------------

  wire             core_sync_rst_n;
  wire             register_rst_n;
  reg              core_stage_rst_n;
  reg  [PORTS-1:0] port_rst_n;
  reg              top_rst_n;

  llr_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n_out   (core_sync_rst_n)
  );

  llr_reset_sync u_register_reset_sync (
    .clk         (rclk),
    .async_rst_n (rrst_n),
    .rst_n_out   (register_rst_n)
  );

  // Two more stages after the synchronizer; the last is copied per
  // partition and for the top's own logic to split the fanout.
  always @(posedge clk) begin
    core_stage_rst_n <= core_sync_rst_n;
    port_rst_n       <= {PORTS{core_stage_rst_n}};
    top_rst_n        <= core_stage_rst_n;
  end

  // ---------------------------------------------------------------
  // scan: top chains are stitched in layout
  // ---------------------------------------------------------------

  assign scan_out[36:32] = 5'd0;

  // ---------------------------------------------------------------
  // credit pool
  // ---------------------------------------------------------------

  wire [159:0] crd_req;
  wire [159:0] crd_gnt;
  wire [43:0]  pool_cap;
  wire [7:0]   pool_reserve;
  wire [43:0]  pool_free;

  llr_credit_pool u_credit_pool (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .crd_req      (crd_req),
    .crd_gnt      (crd_gnt),
    .xbc_ret      (xbc_ret),
    .pool_cap     (pool_cap),
    .pool_reserve (pool_reserve),
    .pool_free    (pool_free)
  );

  // ---------------------------------------------------------------
  // register port
  // ---------------------------------------------------------------

  wire         cross_req;
  wire         cross_write;
  wire [9:0]   cross_addr;
  wire [31:0]  cross_wdata;
  wire         cross_ack;
  wire [31:0]  cross_rdata;
  wire [7:0]   csr_req;
  wire         csr_write;
  wire [4:0]   csr_addr;
  wire [31:0]  csr_wdata;
  wire [7:0]   csr_ack;
  wire [255:0] csr_rdata;

  llr_reg_front u_reg_front (
    .rclk        (rclk),
    .rrst_n      (register_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .cross_req   (cross_req),
    .cross_write (cross_write),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata)
  );

  llr_reg_core u_reg_core (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .cross_req    (cross_req),
    .cross_write  (cross_write),
    .cross_addr   (cross_addr),
    .cross_wdata  (cross_wdata),
    .cross_ack    (cross_ack),
    .cross_rdata  (cross_rdata),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .pool_cap     (pool_cap),
    .pool_reserve (pool_reserve),
    .pool_free    (pool_free)
  );

  // ---------------------------------------------------------------
  // port 0
  // ---------------------------------------------------------------

  wire         port0_xbi_valid;
  wire [1:0]   port0_xbi_vl;
  wire [127:0] port0_xbi_flit;
  wire         port0_xbi_cw_id;
  wire         port0_xbi_cw_valid;
  wire         port0_xbi_cw_good;
  wire         port0_xbi_ready;
  wire         port0_xbe_valid;
  wire [1:0]   port0_xbe_vl;
  wire [127:0] port0_xbe_flit;
  wire [3:0]   port0_xbe_ready;

  llr_port u_port0 (
    .clk          (clk),
    .rst_n        (port_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4 * 0 +: 4]),
    .scan_out     (scan_out[4 * 0 +: 4]),
    .pcs_rx_valid (pcs0_rx_valid),
    .pcs_rx_sof   (pcs0_rx_sof),
    .pcs_rx_data  (pcs0_rx_data),
    .pcs_tx_ready (pcs0_tx_ready),
    .pcs_tx_valid (pcs0_tx_valid),
    .pcs_tx_sof   (pcs0_tx_sof),
    .pcs_tx_data  (pcs0_tx_data),
    .xbi_valid    (port0_xbi_valid),
    .xbi_vl       (port0_xbi_vl),
    .xbi_flit     (port0_xbi_flit),
    .xbi_cw_id    (port0_xbi_cw_id),
    .xbi_cw_valid (port0_xbi_cw_valid),
    .xbi_cw_good  (port0_xbi_cw_good),
    .xbi_ready    (port0_xbi_ready),
    .xbe_valid    (port0_xbe_valid),
    .xbe_vl       (port0_xbe_vl),
    .xbe_flit     (port0_xbe_flit),
    .xbe_ready    (port0_xbe_ready),
    .crd_req      (crd_req[20 * 0 +: 20]),
    .crd_gnt      (crd_gnt[20 * 0 +: 20]),
    .csr_req      (csr_req[0]),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack[0]),
    .csr_rdata    (csr_rdata[32 * 0 +: 32])
  );

  llr_ingress_slice u_ingress0 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .port_valid    (port0_xbi_valid),
    .port_vl       (port0_xbi_vl),
    .port_flit     (port0_xbi_flit),
    .port_cw_id    (port0_xbi_cw_id),
    .port_cw_valid (port0_xbi_cw_valid),
    .port_cw_good  (port0_xbi_cw_good),
    .port_ready    (port0_xbi_ready),
    .tile_valid    (xbi0_valid),
    .tile_vl       (xbi0_vl),
    .tile_flit     (xbi0_flit),
    .tile_cw_id    (xbi0_cw_id),
    .tile_cw_valid (xbi0_cw_valid),
    .tile_cw_good  (xbi0_cw_good),
    .tile_ready    (xbi0_ready)
  );

  llr_egress_slice u_egress0 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .tile_valid (xbe0_valid),
    .tile_vl    (xbe0_vl),
    .tile_flit  (xbe0_flit),
    .tile_ready (xbe0_ready),
    .port_valid (port0_xbe_valid),
    .port_vl    (port0_xbe_vl),
    .port_flit  (port0_xbe_flit),
    .port_ready (port0_xbe_ready)
  );

  // ---------------------------------------------------------------
  // port 1
  // ---------------------------------------------------------------

  wire         port1_xbi_valid;
  wire [1:0]   port1_xbi_vl;
  wire [127:0] port1_xbi_flit;
  wire         port1_xbi_cw_id;
  wire         port1_xbi_cw_valid;
  wire         port1_xbi_cw_good;
  wire         port1_xbi_ready;
  wire         port1_xbe_valid;
  wire [1:0]   port1_xbe_vl;
  wire [127:0] port1_xbe_flit;
  wire [3:0]   port1_xbe_ready;

  llr_port u_port1 (
    .clk          (clk),
    .rst_n        (port_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4 * 1 +: 4]),
    .scan_out     (scan_out[4 * 1 +: 4]),
    .pcs_rx_valid (pcs1_rx_valid),
    .pcs_rx_sof   (pcs1_rx_sof),
    .pcs_rx_data  (pcs1_rx_data),
    .pcs_tx_ready (pcs1_tx_ready),
    .pcs_tx_valid (pcs1_tx_valid),
    .pcs_tx_sof   (pcs1_tx_sof),
    .pcs_tx_data  (pcs1_tx_data),
    .xbi_valid    (port1_xbi_valid),
    .xbi_vl       (port1_xbi_vl),
    .xbi_flit     (port1_xbi_flit),
    .xbi_cw_id    (port1_xbi_cw_id),
    .xbi_cw_valid (port1_xbi_cw_valid),
    .xbi_cw_good  (port1_xbi_cw_good),
    .xbi_ready    (port1_xbi_ready),
    .xbe_valid    (port1_xbe_valid),
    .xbe_vl       (port1_xbe_vl),
    .xbe_flit     (port1_xbe_flit),
    .xbe_ready    (port1_xbe_ready),
    .crd_req      (crd_req[20 * 1 +: 20]),
    .crd_gnt      (crd_gnt[20 * 1 +: 20]),
    .csr_req      (csr_req[1]),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack[1]),
    .csr_rdata    (csr_rdata[32 * 1 +: 32])
  );

  llr_ingress_slice u_ingress1 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .port_valid    (port1_xbi_valid),
    .port_vl       (port1_xbi_vl),
    .port_flit     (port1_xbi_flit),
    .port_cw_id    (port1_xbi_cw_id),
    .port_cw_valid (port1_xbi_cw_valid),
    .port_cw_good  (port1_xbi_cw_good),
    .port_ready    (port1_xbi_ready),
    .tile_valid    (xbi1_valid),
    .tile_vl       (xbi1_vl),
    .tile_flit     (xbi1_flit),
    .tile_cw_id    (xbi1_cw_id),
    .tile_cw_valid (xbi1_cw_valid),
    .tile_cw_good  (xbi1_cw_good),
    .tile_ready    (xbi1_ready)
  );

  llr_egress_slice u_egress1 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .tile_valid (xbe1_valid),
    .tile_vl    (xbe1_vl),
    .tile_flit  (xbe1_flit),
    .tile_ready (xbe1_ready),
    .port_valid (port1_xbe_valid),
    .port_vl    (port1_xbe_vl),
    .port_flit  (port1_xbe_flit),
    .port_ready (port1_xbe_ready)
  );

  // ---------------------------------------------------------------
  // port 2
  // ---------------------------------------------------------------

  wire         port2_xbi_valid;
  wire [1:0]   port2_xbi_vl;
  wire [127:0] port2_xbi_flit;
  wire         port2_xbi_cw_id;
  wire         port2_xbi_cw_valid;
  wire         port2_xbi_cw_good;
  wire         port2_xbi_ready;
  wire         port2_xbe_valid;
  wire [1:0]   port2_xbe_vl;
  wire [127:0] port2_xbe_flit;
  wire [3:0]   port2_xbe_ready;

  llr_port u_port2 (
    .clk          (clk),
    .rst_n        (port_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4 * 2 +: 4]),
    .scan_out     (scan_out[4 * 2 +: 4]),
    .pcs_rx_valid (pcs2_rx_valid),
    .pcs_rx_sof   (pcs2_rx_sof),
    .pcs_rx_data  (pcs2_rx_data),
    .pcs_tx_ready (pcs2_tx_ready),
    .pcs_tx_valid (pcs2_tx_valid),
    .pcs_tx_sof   (pcs2_tx_sof),
    .pcs_tx_data  (pcs2_tx_data),
    .xbi_valid    (port2_xbi_valid),
    .xbi_vl       (port2_xbi_vl),
    .xbi_flit     (port2_xbi_flit),
    .xbi_cw_id    (port2_xbi_cw_id),
    .xbi_cw_valid (port2_xbi_cw_valid),
    .xbi_cw_good  (port2_xbi_cw_good),
    .xbi_ready    (port2_xbi_ready),
    .xbe_valid    (port2_xbe_valid),
    .xbe_vl       (port2_xbe_vl),
    .xbe_flit     (port2_xbe_flit),
    .xbe_ready    (port2_xbe_ready),
    .crd_req      (crd_req[20 * 2 +: 20]),
    .crd_gnt      (crd_gnt[20 * 2 +: 20]),
    .csr_req      (csr_req[2]),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack[2]),
    .csr_rdata    (csr_rdata[32 * 2 +: 32])
  );

  llr_ingress_slice u_ingress2 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .port_valid    (port2_xbi_valid),
    .port_vl       (port2_xbi_vl),
    .port_flit     (port2_xbi_flit),
    .port_cw_id    (port2_xbi_cw_id),
    .port_cw_valid (port2_xbi_cw_valid),
    .port_cw_good  (port2_xbi_cw_good),
    .port_ready    (port2_xbi_ready),
    .tile_valid    (xbi2_valid),
    .tile_vl       (xbi2_vl),
    .tile_flit     (xbi2_flit),
    .tile_cw_id    (xbi2_cw_id),
    .tile_cw_valid (xbi2_cw_valid),
    .tile_cw_good  (xbi2_cw_good),
    .tile_ready    (xbi2_ready)
  );

  llr_egress_slice u_egress2 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .tile_valid (xbe2_valid),
    .tile_vl    (xbe2_vl),
    .tile_flit  (xbe2_flit),
    .tile_ready (xbe2_ready),
    .port_valid (port2_xbe_valid),
    .port_vl    (port2_xbe_vl),
    .port_flit  (port2_xbe_flit),
    .port_ready (port2_xbe_ready)
  );

  // ---------------------------------------------------------------
  // port 3
  // ---------------------------------------------------------------

  wire         port3_xbi_valid;
  wire [1:0]   port3_xbi_vl;
  wire [127:0] port3_xbi_flit;
  wire         port3_xbi_cw_id;
  wire         port3_xbi_cw_valid;
  wire         port3_xbi_cw_good;
  wire         port3_xbi_ready;
  wire         port3_xbe_valid;
  wire [1:0]   port3_xbe_vl;
  wire [127:0] port3_xbe_flit;
  wire [3:0]   port3_xbe_ready;

  llr_port u_port3 (
    .clk          (clk),
    .rst_n        (port_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4 * 3 +: 4]),
    .scan_out     (scan_out[4 * 3 +: 4]),
    .pcs_rx_valid (pcs3_rx_valid),
    .pcs_rx_sof   (pcs3_rx_sof),
    .pcs_rx_data  (pcs3_rx_data),
    .pcs_tx_ready (pcs3_tx_ready),
    .pcs_tx_valid (pcs3_tx_valid),
    .pcs_tx_sof   (pcs3_tx_sof),
    .pcs_tx_data  (pcs3_tx_data),
    .xbi_valid    (port3_xbi_valid),
    .xbi_vl       (port3_xbi_vl),
    .xbi_flit     (port3_xbi_flit),
    .xbi_cw_id    (port3_xbi_cw_id),
    .xbi_cw_valid (port3_xbi_cw_valid),
    .xbi_cw_good  (port3_xbi_cw_good),
    .xbi_ready    (port3_xbi_ready),
    .xbe_valid    (port3_xbe_valid),
    .xbe_vl       (port3_xbe_vl),
    .xbe_flit     (port3_xbe_flit),
    .xbe_ready    (port3_xbe_ready),
    .crd_req      (crd_req[20 * 3 +: 20]),
    .crd_gnt      (crd_gnt[20 * 3 +: 20]),
    .csr_req      (csr_req[3]),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack[3]),
    .csr_rdata    (csr_rdata[32 * 3 +: 32])
  );

  llr_ingress_slice u_ingress3 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .port_valid    (port3_xbi_valid),
    .port_vl       (port3_xbi_vl),
    .port_flit     (port3_xbi_flit),
    .port_cw_id    (port3_xbi_cw_id),
    .port_cw_valid (port3_xbi_cw_valid),
    .port_cw_good  (port3_xbi_cw_good),
    .port_ready    (port3_xbi_ready),
    .tile_valid    (xbi3_valid),
    .tile_vl       (xbi3_vl),
    .tile_flit     (xbi3_flit),
    .tile_cw_id    (xbi3_cw_id),
    .tile_cw_valid (xbi3_cw_valid),
    .tile_cw_good  (xbi3_cw_good),
    .tile_ready    (xbi3_ready)
  );

  llr_egress_slice u_egress3 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .tile_valid (xbe3_valid),
    .tile_vl    (xbe3_vl),
    .tile_flit  (xbe3_flit),
    .tile_ready (xbe3_ready),
    .port_valid (port3_xbe_valid),
    .port_vl    (port3_xbe_vl),
    .port_flit  (port3_xbe_flit),
    .port_ready (port3_xbe_ready)
  );

  // ---------------------------------------------------------------
  // port 4
  // ---------------------------------------------------------------

  wire         port4_xbi_valid;
  wire [1:0]   port4_xbi_vl;
  wire [127:0] port4_xbi_flit;
  wire         port4_xbi_cw_id;
  wire         port4_xbi_cw_valid;
  wire         port4_xbi_cw_good;
  wire         port4_xbi_ready;
  wire         port4_xbe_valid;
  wire [1:0]   port4_xbe_vl;
  wire [127:0] port4_xbe_flit;
  wire [3:0]   port4_xbe_ready;

  llr_port u_port4 (
    .clk          (clk),
    .rst_n        (port_rst_n[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4 * 4 +: 4]),
    .scan_out     (scan_out[4 * 4 +: 4]),
    .pcs_rx_valid (pcs4_rx_valid),
    .pcs_rx_sof   (pcs4_rx_sof),
    .pcs_rx_data  (pcs4_rx_data),
    .pcs_tx_ready (pcs4_tx_ready),
    .pcs_tx_valid (pcs4_tx_valid),
    .pcs_tx_sof   (pcs4_tx_sof),
    .pcs_tx_data  (pcs4_tx_data),
    .xbi_valid    (port4_xbi_valid),
    .xbi_vl       (port4_xbi_vl),
    .xbi_flit     (port4_xbi_flit),
    .xbi_cw_id    (port4_xbi_cw_id),
    .xbi_cw_valid (port4_xbi_cw_valid),
    .xbi_cw_good  (port4_xbi_cw_good),
    .xbi_ready    (port4_xbi_ready),
    .xbe_valid    (port4_xbe_valid),
    .xbe_vl       (port4_xbe_vl),
    .xbe_flit     (port4_xbe_flit),
    .xbe_ready    (port4_xbe_ready),
    .crd_req      (crd_req[20 * 4 +: 20]),
    .crd_gnt      (crd_gnt[20 * 4 +: 20]),
    .csr_req      (csr_req[4]),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack[4]),
    .csr_rdata    (csr_rdata[32 * 4 +: 32])
  );

  llr_ingress_slice u_ingress4 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .port_valid    (port4_xbi_valid),
    .port_vl       (port4_xbi_vl),
    .port_flit     (port4_xbi_flit),
    .port_cw_id    (port4_xbi_cw_id),
    .port_cw_valid (port4_xbi_cw_valid),
    .port_cw_good  (port4_xbi_cw_good),
    .port_ready    (port4_xbi_ready),
    .tile_valid    (xbi4_valid),
    .tile_vl       (xbi4_vl),
    .tile_flit     (xbi4_flit),
    .tile_cw_id    (xbi4_cw_id),
    .tile_cw_valid (xbi4_cw_valid),
    .tile_cw_good  (xbi4_cw_good),
    .tile_ready    (xbi4_ready)
  );

  llr_egress_slice u_egress4 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .tile_valid (xbe4_valid),
    .tile_vl    (xbe4_vl),
    .tile_flit  (xbe4_flit),
    .tile_ready (xbe4_ready),
    .port_valid (port4_xbe_valid),
    .port_vl    (port4_xbe_vl),
    .port_flit  (port4_xbe_flit),
    .port_ready (port4_xbe_ready)
  );

  // ---------------------------------------------------------------
  // port 5
  // ---------------------------------------------------------------

  wire         port5_xbi_valid;
  wire [1:0]   port5_xbi_vl;
  wire [127:0] port5_xbi_flit;
  wire         port5_xbi_cw_id;
  wire         port5_xbi_cw_valid;
  wire         port5_xbi_cw_good;
  wire         port5_xbi_ready;
  wire         port5_xbe_valid;
  wire [1:0]   port5_xbe_vl;
  wire [127:0] port5_xbe_flit;
  wire [3:0]   port5_xbe_ready;

  llr_port u_port5 (
    .clk          (clk),
    .rst_n        (port_rst_n[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4 * 5 +: 4]),
    .scan_out     (scan_out[4 * 5 +: 4]),
    .pcs_rx_valid (pcs5_rx_valid),
    .pcs_rx_sof   (pcs5_rx_sof),
    .pcs_rx_data  (pcs5_rx_data),
    .pcs_tx_ready (pcs5_tx_ready),
    .pcs_tx_valid (pcs5_tx_valid),
    .pcs_tx_sof   (pcs5_tx_sof),
    .pcs_tx_data  (pcs5_tx_data),
    .xbi_valid    (port5_xbi_valid),
    .xbi_vl       (port5_xbi_vl),
    .xbi_flit     (port5_xbi_flit),
    .xbi_cw_id    (port5_xbi_cw_id),
    .xbi_cw_valid (port5_xbi_cw_valid),
    .xbi_cw_good  (port5_xbi_cw_good),
    .xbi_ready    (port5_xbi_ready),
    .xbe_valid    (port5_xbe_valid),
    .xbe_vl       (port5_xbe_vl),
    .xbe_flit     (port5_xbe_flit),
    .xbe_ready    (port5_xbe_ready),
    .crd_req      (crd_req[20 * 5 +: 20]),
    .crd_gnt      (crd_gnt[20 * 5 +: 20]),
    .csr_req      (csr_req[5]),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack[5]),
    .csr_rdata    (csr_rdata[32 * 5 +: 32])
  );

  llr_ingress_slice u_ingress5 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .port_valid    (port5_xbi_valid),
    .port_vl       (port5_xbi_vl),
    .port_flit     (port5_xbi_flit),
    .port_cw_id    (port5_xbi_cw_id),
    .port_cw_valid (port5_xbi_cw_valid),
    .port_cw_good  (port5_xbi_cw_good),
    .port_ready    (port5_xbi_ready),
    .tile_valid    (xbi5_valid),
    .tile_vl       (xbi5_vl),
    .tile_flit     (xbi5_flit),
    .tile_cw_id    (xbi5_cw_id),
    .tile_cw_valid (xbi5_cw_valid),
    .tile_cw_good  (xbi5_cw_good),
    .tile_ready    (xbi5_ready)
  );

  llr_egress_slice u_egress5 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .tile_valid (xbe5_valid),
    .tile_vl    (xbe5_vl),
    .tile_flit  (xbe5_flit),
    .tile_ready (xbe5_ready),
    .port_valid (port5_xbe_valid),
    .port_vl    (port5_xbe_vl),
    .port_flit  (port5_xbe_flit),
    .port_ready (port5_xbe_ready)
  );

  // ---------------------------------------------------------------
  // port 6
  // ---------------------------------------------------------------

  wire         port6_xbi_valid;
  wire [1:0]   port6_xbi_vl;
  wire [127:0] port6_xbi_flit;
  wire         port6_xbi_cw_id;
  wire         port6_xbi_cw_valid;
  wire         port6_xbi_cw_good;
  wire         port6_xbi_ready;
  wire         port6_xbe_valid;
  wire [1:0]   port6_xbe_vl;
  wire [127:0] port6_xbe_flit;
  wire [3:0]   port6_xbe_ready;

  llr_port u_port6 (
    .clk          (clk),
    .rst_n        (port_rst_n[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4 * 6 +: 4]),
    .scan_out     (scan_out[4 * 6 +: 4]),
    .pcs_rx_valid (pcs6_rx_valid),
    .pcs_rx_sof   (pcs6_rx_sof),
    .pcs_rx_data  (pcs6_rx_data),
    .pcs_tx_ready (pcs6_tx_ready),
    .pcs_tx_valid (pcs6_tx_valid),
    .pcs_tx_sof   (pcs6_tx_sof),
    .pcs_tx_data  (pcs6_tx_data),
    .xbi_valid    (port6_xbi_valid),
    .xbi_vl       (port6_xbi_vl),
    .xbi_flit     (port6_xbi_flit),
    .xbi_cw_id    (port6_xbi_cw_id),
    .xbi_cw_valid (port6_xbi_cw_valid),
    .xbi_cw_good  (port6_xbi_cw_good),
    .xbi_ready    (port6_xbi_ready),
    .xbe_valid    (port6_xbe_valid),
    .xbe_vl       (port6_xbe_vl),
    .xbe_flit     (port6_xbe_flit),
    .xbe_ready    (port6_xbe_ready),
    .crd_req      (crd_req[20 * 6 +: 20]),
    .crd_gnt      (crd_gnt[20 * 6 +: 20]),
    .csr_req      (csr_req[6]),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack[6]),
    .csr_rdata    (csr_rdata[32 * 6 +: 32])
  );

  llr_ingress_slice u_ingress6 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .port_valid    (port6_xbi_valid),
    .port_vl       (port6_xbi_vl),
    .port_flit     (port6_xbi_flit),
    .port_cw_id    (port6_xbi_cw_id),
    .port_cw_valid (port6_xbi_cw_valid),
    .port_cw_good  (port6_xbi_cw_good),
    .port_ready    (port6_xbi_ready),
    .tile_valid    (xbi6_valid),
    .tile_vl       (xbi6_vl),
    .tile_flit     (xbi6_flit),
    .tile_cw_id    (xbi6_cw_id),
    .tile_cw_valid (xbi6_cw_valid),
    .tile_cw_good  (xbi6_cw_good),
    .tile_ready    (xbi6_ready)
  );

  llr_egress_slice u_egress6 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .tile_valid (xbe6_valid),
    .tile_vl    (xbe6_vl),
    .tile_flit  (xbe6_flit),
    .tile_ready (xbe6_ready),
    .port_valid (port6_xbe_valid),
    .port_vl    (port6_xbe_vl),
    .port_flit  (port6_xbe_flit),
    .port_ready (port6_xbe_ready)
  );

  // ---------------------------------------------------------------
  // port 7
  // ---------------------------------------------------------------

  wire         port7_xbi_valid;
  wire [1:0]   port7_xbi_vl;
  wire [127:0] port7_xbi_flit;
  wire         port7_xbi_cw_id;
  wire         port7_xbi_cw_valid;
  wire         port7_xbi_cw_good;
  wire         port7_xbi_ready;
  wire         port7_xbe_valid;
  wire [1:0]   port7_xbe_vl;
  wire [127:0] port7_xbe_flit;
  wire [3:0]   port7_xbe_ready;

  llr_port u_port7 (
    .clk          (clk),
    .rst_n        (port_rst_n[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4 * 7 +: 4]),
    .scan_out     (scan_out[4 * 7 +: 4]),
    .pcs_rx_valid (pcs7_rx_valid),
    .pcs_rx_sof   (pcs7_rx_sof),
    .pcs_rx_data  (pcs7_rx_data),
    .pcs_tx_ready (pcs7_tx_ready),
    .pcs_tx_valid (pcs7_tx_valid),
    .pcs_tx_sof   (pcs7_tx_sof),
    .pcs_tx_data  (pcs7_tx_data),
    .xbi_valid    (port7_xbi_valid),
    .xbi_vl       (port7_xbi_vl),
    .xbi_flit     (port7_xbi_flit),
    .xbi_cw_id    (port7_xbi_cw_id),
    .xbi_cw_valid (port7_xbi_cw_valid),
    .xbi_cw_good  (port7_xbi_cw_good),
    .xbi_ready    (port7_xbi_ready),
    .xbe_valid    (port7_xbe_valid),
    .xbe_vl       (port7_xbe_vl),
    .xbe_flit     (port7_xbe_flit),
    .xbe_ready    (port7_xbe_ready),
    .crd_req      (crd_req[20 * 7 +: 20]),
    .crd_gnt      (crd_gnt[20 * 7 +: 20]),
    .csr_req      (csr_req[7]),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack[7]),
    .csr_rdata    (csr_rdata[32 * 7 +: 32])
  );

  llr_ingress_slice u_ingress7 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .port_valid    (port7_xbi_valid),
    .port_vl       (port7_xbi_vl),
    .port_flit     (port7_xbi_flit),
    .port_cw_id    (port7_xbi_cw_id),
    .port_cw_valid (port7_xbi_cw_valid),
    .port_cw_good  (port7_xbi_cw_good),
    .port_ready    (port7_xbi_ready),
    .tile_valid    (xbi7_valid),
    .tile_vl       (xbi7_vl),
    .tile_flit     (xbi7_flit),
    .tile_cw_id    (xbi7_cw_id),
    .tile_cw_valid (xbi7_cw_valid),
    .tile_cw_good  (xbi7_cw_good),
    .tile_ready    (xbi7_ready)
  );

  llr_egress_slice u_egress7 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .tile_valid (xbe7_valid),
    .tile_vl    (xbe7_vl),
    .tile_flit  (xbe7_flit),
    .tile_ready (xbe7_ready),
    .port_valid (port7_xbe_valid),
    .port_vl    (port7_xbe_vl),
    .port_flit  (port7_xbe_flit),
    .port_ready (port7_xbe_ready)
  );

endmodule
