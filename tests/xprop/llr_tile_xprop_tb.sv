// ---------------------------------------------------------------
// llr_tile_xprop_tb.sv  Known control outputs after minimum resets
// ---------------------------------------------------------------

`timescale 1ns/1ps

module llr_tile_xprop_tb;

  localparam PORTS              = 8;
  localparam CORE_PERIOD        = 1.0;
  localparam REGISTER_PERIOD    = 5.0;
  localparam CORE_RESET_CYCLES  = 8;
  localparam REG_RESET_CYCLES   = 4;
  localparam IDLE_CYCLES        = 200;
  localparam REPORTED           = 20;

  reg                        clk;
  reg                        rclk;
  reg                        rst_n;
  reg                        rrst_n;
  reg  [PORTS-1:0]           pcs_rx_valid;
  reg  [PORTS-1:0]           pcs_rx_sof;
  reg  [PORTS-1:0][159:0]    pcs_rx_data;
  reg  [PORTS-1:0]           pcs_tx_ready;
  reg  [PORTS-1:0]           xbi_ready;
  reg  [PORTS-1:0]           xbe_valid;
  reg  [PORTS-1:0][1:0]      xbe_vl;
  reg  [PORTS-1:0][127:0]    xbe_flit;
  reg  [31:0]                xbc_ret;
  reg                        reg_req;
  reg                        reg_write;
  reg  [9:0]                 reg_addr;
  reg  [31:0]                reg_wdata;

  wire [36:0]                scan_out;
  wire [PORTS-1:0]           pcs_tx_valid;
  wire [PORTS-1:0]           pcs_tx_sof;
  wire [PORTS-1:0][159:0]    pcs_tx_data;
  wire [PORTS-1:0]           xbi_valid;
  wire [PORTS-1:0][1:0]      xbi_vl;
  wire [PORTS-1:0][127:0]    xbi_flit;
  wire [PORTS-1:0]           xbi_cw_id;
  wire [PORTS-1:0]           xbi_cw_valid;
  wire [PORTS-1:0]           xbi_cw_good;
  wire [PORTS-1:0][3:0]      xbe_ready;
  wire                       reg_ack;
  wire [31:0]                reg_rdata;

  integer                    cycle;
  integer                    failures;
  integer                    core_done;
  integer                    register_done;
  reg                        data_unknown;

`define TILE_PORT(p) \
    .pcs``p``_rx_valid (pcs_rx_valid[p]), \
    .pcs``p``_rx_sof   (pcs_rx_sof[p]), \
    .pcs``p``_rx_data  (pcs_rx_data[p]), \
    .pcs``p``_tx_ready (pcs_tx_ready[p]), \
    .pcs``p``_tx_valid (pcs_tx_valid[p]), \
    .pcs``p``_tx_sof   (pcs_tx_sof[p]), \
    .pcs``p``_tx_data  (pcs_tx_data[p]), \
    .xbi``p``_valid    (xbi_valid[p]), \
    .xbi``p``_vl       (xbi_vl[p]), \
    .xbi``p``_flit     (xbi_flit[p]), \
    .xbi``p``_cw_id    (xbi_cw_id[p]), \
    .xbi``p``_cw_valid (xbi_cw_valid[p]), \
    .xbi``p``_cw_good  (xbi_cw_good[p]), \
    .xbi``p``_ready    (xbi_ready[p]), \
    .xbe``p``_valid    (xbe_valid[p]), \
    .xbe``p``_vl       (xbe_vl[p]), \
    .xbe``p``_flit     (xbe_flit[p]), \
    .xbe``p``_ready    (xbe_ready[p]),

  llr_tile dut (
    `TILE_PORT(0)
    `TILE_PORT(1)
    `TILE_PORT(2)
    `TILE_PORT(3)
    `TILE_PORT(4)
    `TILE_PORT(5)
    `TILE_PORT(6)
    `TILE_PORT(7)
    .clk       (clk),
    .rst_n     (rst_n),
    .rclk      (rclk),
    .rrst_n    (rrst_n),
    .scan_en   (1'b0),
    .scan_in   (37'b0),
    .scan_out  (scan_out),
    .xbc_ret   (xbc_ret),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  task check(input [255:0] name, input integer port, input [31:0] value);
    if (^value === 1'bx) begin
      failures = failures + 1;
      if (failures <= REPORTED) begin
        $display("XPROP unknown %0s of port %0d = %b at %0t", name, port, value, $time);
      end
    end
  endtask

  // Signals between the top and each partition
`define CHECK_PARTITION(p) \
      check("crd_req",   p, dut.u_port``p``.crd_req); \
      check("crd_gnt",   p, dut.u_port``p``.crd_gnt); \
      check("csr_req",   p, dut.u_port``p``.csr_req); \
      check("csr_ack",   p, dut.u_port``p``.csr_ack); \
      check("xbi_ready", p, dut.u_port``p``.xbi_ready); \
      check("xbe_valid", p, dut.u_port``p``.xbe_valid);

  // Idle inputs; with +data_unknown the data buses stay X
  initial begin
    data_unknown = $test$plusargs("data_unknown");
    failures     = 0;
    clk          = 1'b0;
    rclk         = 1'b0;
    rst_n        = 1'b0;
    rrst_n       = 1'b0;
    pcs_rx_valid = {PORTS{1'b0}};
    pcs_rx_sof   = {PORTS{1'b0}};
    pcs_tx_ready = {PORTS{1'b0}};
    xbi_ready    = {PORTS{1'b1}};
    xbe_valid    = {PORTS{1'b0}};
    xbc_ret      = 32'b0;
    reg_req      = 1'b0;
    reg_write    = 1'b0;
    if (!data_unknown) begin
      pcs_rx_data = '0;
      xbe_vl      = '0;
      xbe_flit    = '0;
      reg_addr    = 10'b0;
      reg_wdata   = 32'b0;
    end
  end

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(REGISTER_PERIOD / 2) rclk = ~rclk;

  // Core reset: minimum length, released between edges, then idle
  // cycles with the PCS pulling 16 of 17 slots
  initial begin
    core_done = 0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CORE_PERIOD / 4) rst_n = 1'b1;
    for (cycle = 0; cycle < IDLE_CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      pcs_tx_ready <= ((cycle % 17) != 5) ? {PORTS{1'b1}} : {PORTS{1'b0}};
      @(negedge clk);
      for (int port = 0; port < PORTS; port = port + 1) begin
        check("pcs_tx_valid", port, pcs_tx_valid[port]);
        check("pcs_tx_sof",   port, pcs_tx_sof[port]);
        check("xbi_valid",    port, xbi_valid[port]);
        check("xbi_cw_valid", port, xbi_cw_valid[port]);
        check("xbi_cw_good",  port, xbi_cw_good[port]);
        check("xbe_ready",    port, xbe_ready[port]);
      end
      `CHECK_PARTITION(0)
      `CHECK_PARTITION(1)
      `CHECK_PARTITION(2)
      `CHECK_PARTITION(3)
      `CHECK_PARTITION(4)
      `CHECK_PARTITION(5)
      `CHECK_PARTITION(6)
      `CHECK_PARTITION(7)
    end
    core_done = 1;
  end

  // Register reset: minimum length, then the same time idle
  initial begin
    register_done = 0;
    repeat (REG_RESET_CYCLES) @(posedge rclk);
    #(REGISTER_PERIOD / 4) rrst_n = 1'b1;
    repeat (IDLE_CYCLES * CORE_PERIOD / REGISTER_PERIOD) begin
      @(negedge rclk);
      check("reg_ack", 0, reg_ack);
    end
    register_done = 1;
  end

  initial begin
    wait (core_done && register_done);
    if (failures == 0) begin
      $display("XPROP PASS llr_tile %0d core cycles", IDLE_CYCLES);
    end else begin
      $display("XPROP FAIL llr_tile %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
