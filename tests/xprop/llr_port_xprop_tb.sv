// ---------------------------------------------------------------
// llr_port_xprop_tb.sv  Known control outputs after a minimum reset
// ---------------------------------------------------------------

`timescale 1ns/1ps

module llr_port_xprop_tb;

  localparam PERIOD       = 1.0;
  localparam RESET_CYCLES = 8;
  localparam IDLE_CYCLES  = 200;
  localparam REPORTED     = 20;

  reg          clk;
  reg          rst_n;
  reg          pcs_rx_valid;
  reg          pcs_rx_sof;
  reg  [159:0] pcs_rx_data;
  reg          pcs_tx_ready;
  reg          xbi_ready;
  reg          xbe_valid;
  reg  [1:0]   xbe_vl;
  reg  [127:0] xbe_flit;
  reg  [19:0]  crd_gnt;
  reg          csr_req;
  reg          csr_write;
  reg  [4:0]   csr_addr;
  reg  [31:0]  csr_wdata;

  wire [3:0]   scan_out;
  wire         pcs_tx_valid;
  wire         pcs_tx_sof;
  wire [159:0] pcs_tx_data;
  wire         xbi_valid;
  wire [1:0]   xbi_vl;
  wire [127:0] xbi_flit;
  wire         xbi_cw_id;
  wire         xbi_cw_valid;
  wire         xbi_cw_good;
  wire [3:0]   xbe_ready;
  wire [19:0]  crd_req;
  wire         csr_ack;
  wire [31:0]  csr_rdata;

  integer      cycle;
  integer      failures;
  reg          data_unknown;

  llr_port dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'b0),
    .scan_out     (scan_out),
    .pcs_rx_valid (pcs_rx_valid),
    .pcs_rx_sof   (pcs_rx_sof),
    .pcs_rx_data  (pcs_rx_data),
    .pcs_tx_ready (pcs_tx_ready),
    .pcs_tx_valid (pcs_tx_valid),
    .pcs_tx_sof   (pcs_tx_sof),
    .pcs_tx_data  (pcs_tx_data),
    .xbi_valid    (xbi_valid),
    .xbi_vl       (xbi_vl),
    .xbi_flit     (xbi_flit),
    .xbi_cw_id    (xbi_cw_id),
    .xbi_cw_valid (xbi_cw_valid),
    .xbi_cw_good  (xbi_cw_good),
    .xbi_ready    (xbi_ready),
    .xbe_valid    (xbe_valid),
    .xbe_vl       (xbe_vl),
    .xbe_flit     (xbe_flit),
    .xbe_ready    (xbe_ready),
    .crd_req      (crd_req),
    .crd_gnt      (crd_gnt),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata)
  );

  task check(input [255:0] name, input [31:0] value);
    if (^value === 1'bx) begin
      failures = failures + 1;
      if (failures <= REPORTED) begin
        $display("XPROP unknown %0s = %b in cycle %0d after reset", name, value, cycle);
      end
    end
  endtask

  // Idle inputs; with +data_unknown the data buses stay X
  initial begin
    data_unknown = $test$plusargs("data_unknown");
    failures     = 0;
    clk          = 1'b0;
    rst_n        = 1'b0;
    pcs_rx_valid = 1'b0;
    pcs_rx_sof   = 1'b0;
    pcs_tx_ready = 1'b0;
    xbi_ready    = 1'b1;
    xbe_valid    = 1'b0;
    crd_gnt      = 20'b0;
    csr_req      = 1'b0;
    csr_write    = 1'b0;
    if (!data_unknown) begin
      pcs_rx_data = 160'b0;
      xbe_vl      = 2'b0;
      xbe_flit    = 128'b0;
      csr_addr    = 5'b0;
      csr_wdata   = 32'b0;
    end
  end

  always #(PERIOD / 2) clk = ~clk;

  // Minimum reset, then idle cycles with the PCS pulling 16 of 17 slots
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    for (cycle = 0; cycle < IDLE_CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      pcs_tx_ready <= (cycle % 17) != 5;
      @(negedge clk);
      check("pcs_tx_valid", pcs_tx_valid);
      check("pcs_tx_sof",   pcs_tx_sof);
      check("xbi_valid",    xbi_valid);
      check("xbi_cw_valid", xbi_cw_valid);
      check("xbi_cw_good",  xbi_cw_good);
      check("xbe_ready",    xbe_ready);
      check("crd_req",      crd_req);
      check("csr_ack",      csr_ack);
    end
    if (failures == 0) begin
      $display("XPROP PASS llr_port %0d cycles", IDLE_CYCLES);
    end else begin
      $display("XPROP FAIL llr_port %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
