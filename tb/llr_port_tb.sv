// ---------------------------------------------------------------
// llr_port_tb.sv  Self-checking testbench of the port partition
// ---------------------------------------------------------------
`timescale 1ns/1ps

`include "llr_tb_code.svh"
`include "llr_tb_peer.svh"
`include "llr_tb_crossbar.svh"

class llr_csr_request;
  bit          write;
  int          address;
  logic [31:0] write_data;
  logic [31:0] read_data;
  bit          done;
  longint      issue_cycle;
endclass

module llr_port_tb;

  localparam int PORTS       = 1;
  localparam int FLIT_OFFSET = 41;
  localparam bit TILE        = 0;

  // Codewords with errors on the acknowledge fields in the decoder run
  localparam int FIELD_ERROR_CODEWORDS = 40;

  // Cycles for a port to spend its credits with every VL starved
  localparam int STARVE_ALL_CYCLES = 660;

  // Clock
  real  period_ns;
  logic clk;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Port signals, indexed by port as in the tile bench
  logic         rst_n;
  logic         pcs_rx_valid [PORTS];
  logic         pcs_rx_sof   [PORTS];
  logic [159:0] pcs_rx_data  [PORTS];
  logic         pcs_tx_ready [PORTS];
  logic         pcs_tx_valid [PORTS];
  logic         pcs_tx_sof   [PORTS];
  logic [159:0] pcs_tx_data  [PORTS];
  logic         xbi_valid    [PORTS];
  logic [1:0]   xbi_vl       [PORTS];
  logic [127:0] xbi_flit     [PORTS];
  logic         xbi_cw_id    [PORTS];
  logic         xbi_cw_valid [PORTS];
  logic         xbi_cw_good  [PORTS];
  logic         xbi_ready    [PORTS];
  logic         xbe_valid    [PORTS];
  logic [1:0]   xbe_vl       [PORTS];
  logic [127:0] xbe_flit     [PORTS];
  logic [3:0]   xbe_ready    [PORTS];
  logic [3:0]   xbc_return   [PORTS];
  logic [19:0]  crd_req;
  logic [19:0]  crd_gnt;
  logic         csr_req;
  logic         csr_write;
  logic [4:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [3:0]   scan_out;

  initial begin
    rst_n           = 1'b0;
    pcs_rx_valid[0] = 1'b0;
    pcs_rx_sof[0]   = 1'b0;
    pcs_rx_data[0]  = '0;
    pcs_tx_ready[0] = 1'b0;
    xbi_ready[0]    = 1'b1;
    xbc_return[0]   = '0;
    crd_gnt         = '0;
    csr_req         = 1'b0;
    csr_write       = 1'b0;
    csr_addr        = '0;
    csr_wdata       = '0;
  end

  llr_port dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'b0),
    .scan_out     (scan_out),
    .pcs_rx_valid (pcs_rx_valid[0]),
    .pcs_rx_sof   (pcs_rx_sof[0]),
    .pcs_rx_data  (pcs_rx_data[0]),
    .pcs_tx_ready (pcs_tx_ready[0]),
    .pcs_tx_valid (pcs_tx_valid[0]),
    .pcs_tx_sof   (pcs_tx_sof[0]),
    .pcs_tx_data  (pcs_tx_data[0]),
    .xbi_valid    (xbi_valid[0]),
    .xbi_vl       (xbi_vl[0]),
    .xbi_flit     (xbi_flit[0]),
    .xbi_cw_id    (xbi_cw_id[0]),
    .xbi_cw_valid (xbi_cw_valid[0]),
    .xbi_cw_good  (xbi_cw_good[0]),
    .xbi_ready    (xbi_ready[0]),
    .xbe_valid    (xbe_valid[0]),
    .xbe_vl       (xbe_vl[0]),
    .xbe_flit     (xbe_flit[0]),
    .xbe_ready    (xbe_ready[0]),
    .crd_req      (crd_req),
    .crd_gnt      (crd_gnt),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata)
  );

  `include "llr_tb_env.svh"

  // ---------------------------------------------------------------
  // Core reset schedule, in cycles: rst_n is low from reset_from to reset_until - 1
  // ---------------------------------------------------------------
  localparam int RESET_SETTLE = 2;
  longint         reset_from;
  longint         reset_until;
  llr_pool_model  pool;
  llr_csr_request csr_queue [$];
  llr_csr_request csr_current;
  bit             csr_busy;
  llr_csr_request csr_after_reset;

  initial begin
    reset_from      = 0;
    reset_until     = 8;
    csr_current     = null;
    csr_busy        = 0;
    csr_after_reset = null;
  end

  // Bench part of each clock: reset, register bus, credit pool
  task automatic bench_clock();
    longint sampled;
    bit [19:0] grant;
    bit in_reset_next;
    sampled = cycle - 1;

    // Outputs stay quiet while the reset holds
    if (sampled >= reset_from + 2 && sampled < reset_until) begin
      if (pcs_tx_valid[0] !== 1'b0 || xbi_valid[0] !== 1'b0 || xbi_cw_valid[0] !== 1'b0 || xbe_ready[0] !== 4'b0
          || crd_req !== 20'b0 || csr_ack !== 1'b0)
        report.error("an output is active while rst_n is low");
    end

    // Reset at the cycle boundaries of the schedule
    in_reset_next = cycle >= reset_from && cycle < reset_until;
    rst_n <= !in_reset_next;
    if (cycle == reset_from) begin
      reset_window = 1;
      peer[0].port_reset(cycle, reset_until + 1);
      peer[0].reset_tallies();
      // The decoder leaves reset one cycle after rst_n rises: no sof in the first cycle
      peer[0].quiet_from  = reset_until;
      peer[0].quiet_until = reset_until + 1;
      xbar[0].core_reset();
      xbar[0].settle_until = reset_until + RESET_SETTLE;
      pool.reset();
      init_window[0] = 128;
    end
    if (cycle == reset_until + RESET_SETTLE) begin
      reset_window = 0;
      peer[0].last_sent = null;
    end

    // Register bus: one request at a time, acknowledge 1 to 4 cycles later
    if (csr_ack === 1'b1 && sampled >= reset_until) begin
      if (!csr_busy)
        report.error("csr_ack without a request");
      else begin
        if (sampled - csr_current.issue_cycle < 1 || sampled - csr_current.issue_cycle > 4)
          report.error($sformatf("csr_ack %0d cycles after the request", sampled - csr_current.issue_cycle));
        csr_current.read_data = csr_rdata;
        csr_current.done      = 1;
        csr_busy              = 0;
      end
    end
    else if (csr_busy && sampled - csr_current.issue_cycle >= 4) begin
      report.error($sformatf("no csr_ack for the request to %h", csr_current.address));
      csr_current.read_data = 'x;
      csr_current.done      = 1;
      csr_busy              = 0;
    end
    csr_req <= 1'b0;
    if (!csr_busy && !in_reset_next) begin
      // An access queued during the reset goes in the first cycle after it
      if (csr_after_reset != null && cycle == reset_until) begin
        csr_current     = csr_after_reset;
        csr_after_reset = null;
        csr_busy        = 1;
      end
      else if (csr_queue.size() > 0 && csr_after_reset == null) begin
        csr_current = csr_queue.pop_front();
        csr_busy    = 1;
      end
      if (csr_busy) begin
        csr_current.issue_cycle = cycle;
        csr_req   <= 1'b1;
        csr_write <= csr_current.write;
        csr_addr  <= 5'(csr_current.address);
        csr_wdata <= csr_current.write_data;
      end
    end

    // The crossbar never holds more entries than the pool granted
    for (int v = 0; v < 4; v++)
      if (xbar[0].occupancy[v] > pool.outstanding[v])
        report.error($sformatf("VL %0d: %0d crossbar entries in use, %0d credits out", v, xbar[0].occupancy[v], pool.outstanding[v]));

    // Credit pool and the crossbar's returns
    pool.step(reset_window && cycle < reset_until, crd_req, xbc_return[0], grant);
    crd_gnt <= grant;
  endtask

  task automatic csr_access(bit write, int address, logic [31:0] write_data, output logic [31:0] read_data);
    llr_csr_request request;
    request            = new();
    request.write      = write;
    request.address    = address;
    request.write_data = write_data;
    request.done       = 0;
    csr_queue.push_back(request);
    while (!request.done)
      @(posedge clk);
    read_data = request.read_data;
  endtask

  task automatic port_read(int p, int r, output logic [31:0] value);
    csr_access(0, r, 0, value);
  endtask

  task automatic port_write(int p, int r, logic [31:0] value);
    logic [31:0] ignored;
    csr_access(1, r, value, ignored);
  endtask

  task automatic check_pool(bit [PORTS-1:0] mask);
    for (int v = 0; v < 4; v++) begin
      if (pool.pending[v] != 0)
        report.fatal($sformatf("pool VL %0d: %0d credits still asked for", v, pool.pending[v]));
      if (pool.outstanding[v] != init_window[0])
        report.fatal($sformatf("pool VL %0d: %0d credits out after draining, window %0d", v, pool.outstanding[v], init_window[0]));
    end
  endtask

  // Credits of a new session come from the pool, the window on every VL
  task automatic check_initial_credits();
    wait_cycles(150 + link_latency);
    for (int v = 0; v < 4; v++)
      if (peer[0].credits_available(v) != init_window[0])
        report.error($sformatf("VL %0d: %0d credits advertised at the start of the session, window %0d",
                               v, peer[0].credits_available(v), init_window[0]));
    check_pool(1'b1);
  endtask

  // Core reset of the given length, with a register read in the first cycle after it
  task automatic core_reset(int length, bit read_after);
    llr_csr_request request;
    if (read_after) begin
      request         = new();
      request.write   = 0;
      request.address = 'h10;
      request.done    = 0;
      csr_after_reset = request;
    end
    reset_from  = cycle + 2;
    reset_until = cycle + 2 + length;
    wait_cycles(length + RESET_SETTLE + 3);
    wait_link_down(active, 400);
    if (read_after) begin
      while (!request.done)
        @(posedge clk);
      if (request.issue_cycle != reset_until)
        report.error($sformatf("register read went in cycle %0d, the reset ended at %0d", request.issue_cycle, reset_until));
      if (request.read_data !== 32'd128)
        report.error($sformatf("INIT_WINDOW reads %h in the first cycle after the reset, 128 expected", request.read_data));
    end
  endtask

  // ---------------------------------------------------------------
  // Runs of the port alone
  // ---------------------------------------------------------------

  // Beats not taken: short bursts with an exact forced count, then long bursts
  task automatic run_stalls();
    for (int p = 0; p < PORTS; p++)
      peer[p].interval = CODEWORD_INTERVAL;
    bring_up(active, 3000);
    set_traffic(active, 4'hF, 0, 0, 0);
    wait_cycles(200);
    xbar[0].stall_mode = 1;
    forced_exact       = 1;
    wait_cycles(1700);
    drain(active, 4000);
    check_counters(active);
    if (peer[0].tally_dropped == 0)
      report.error("no beat was dropped by the short bursts");

    peer[0].enable = 1;
    set_traffic(active, 4'hF, 0, 0, 0);
    xbar[0].stall_mode = 2;
    forced_exact       = 0;
    counters_exact     = 0;
    wait_cycles(1700);
    drain(active, 6000);
    check_counters(active);
    check_pool(active);
  endtask

  // Core reset with 200 flits unacknowledged, then a restart from the peer
  task automatic run_resets();
    logic [31:0] value;
    port_write(0, 'h10, 100);
    init_window[0] = 100;
    port_read(0, 'h10, value);
    if (value !== 32'd100)
      report.error($sformatf("INIT_WINDOW reads %h after writing 100", value));
    check_port_registers(0);
    peer[0].interval = CODEWORD_INTERVAL;
    bring_up(active, 3000);
    check_initial_credits();
    reset_cases();
  endtask

  // Core reset with 200 flits unacknowledged, recovery, then a restart from the peer
  task automatic reset_cases();
    int unacknowledged;
    longint start;
    set_traffic(active, 4'hF, 10, 2, 0);
    wait_cycles(500);

    // The peer stops acknowledging until 200 flits are outstanding
    peer[0].inject_enable = 0;
    peer[0].ack_freeze    = 1;
    start = cycle;
    do begin
      wait_cycles(1);
      unacknowledged = 0;
      for (int v = 0; v < 4; v++)
        unacknowledged += int'(9'(peer[0].expected[v] - peer[0].frozen_expected[v]));
    end while (unacknowledged < 200 && cycle - start < 3000);
    if (unacknowledged < 200)
      report.error($sformatf("only %0d flits unacknowledged before the reset", unacknowledged));
    resets_in_run = 1;
    core_reset(8, 1);
    peer[0].ack_freeze = 0;

    // Traffic recovers with the default window
    peer[0].hold_new      = 1;
    xbar[0].egress_budget = 0;
    bring_up(active, 3000);
    check_initial_credits();
    set_traffic(active, 4'hF, 10, 2, 2);
    wait_cycles(800);
    drain(active, 4000);
    check_counters(active);
    check_pool(active);

    // The peer starts a new session while the port is up
    peer[0].enable = 1;
    set_traffic(active, 4'hF, 0, 0, 0);
    wait_cycles(300);
    peer[0].restart(cycle);
    bring_up(active, 3000);
    wait_cycles(400);
    drain(active, 4000);
    check_pool(active);
  endtask

  // Core reset as soon as the port is seen UP while the peer may still send INIT_DONE
  task automatic protocol_reset_case();
    longint start;
    resets_in_run = 1;
    set_traffic(active, 4'hF, 0, 0, 0);
    for (int p = 0; p < PORTS; p++)
      if (active[p])
        peer[p].restart(cycle);
    start = cycle;
    while (peer[0].dut_control == LINK_UP && cycle - start < 2000)
      wait_cycles(1);
    while (peer[0].dut_control != LINK_UP && cycle - start < 2000)
      wait_cycles(1);
    core_reset(8, 0);
    bring_up(active, 3000);
    wait_cycles(400);
  endtask

  // Workload, failures and resets over the longest link
  task automatic run_link_latency();
    set_link_latency(LONG_LINK_LATENCY);
    run_workload(1200, 0);
    run_failures(6, 400);
    bring_up(active, 3000);
    resets_in_run = 1;
    reset_cases();
  endtask

  // The R14 case, then the whole bank of one VL replayed
  task automatic run_replay();
    run_nak_next();
    port_write(0, 'h10, 255);
    init_window[0] = 255;
    replay_capacity_case();
  endtask

  // ---------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------
  initial begin
    string test;
    int seed;
    int latency;
    seed = 1;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    create_models(seed);
    pool = new(report, seed);
    watchdog_cycles = 60000;

    // Reset at its shortest from the start state
    reset_from  = 0;
    reset_until = 8;
    peer[0].count_from = reset_until + 1;
    xbar[0].settle_until = reset_until + RESET_SETTLE;
    if ($value$plusargs("link_latency=%d", latency))
      set_link_latency(latency);
    wait_cycles(12);

    case (test)
      "workload": run_workload();
      "failures": run_failures();
      "stalls":   run_stalls();
      "starve":   run_starve();
      "resets":   run_resets();
      "decoder":  run_decoder();
      "protocol": run_protocol();
      "link_latency": run_link_latency();
      "replay":   run_replay();
      default:    report.error($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
