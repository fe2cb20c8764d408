// ---------------------------------------------------------------
// llr_tile_tb.sv  Self-checking testbench of the link-layer tile
// ---------------------------------------------------------------
`timescale 1ns/1ps

`include "llr_tb_code.svh"
`include "llr_tb_peer.svh"
`include "llr_tb_crossbar.svh"

class llr_reg_request;
  bit          write;
  int          address;
  logic [31:0] write_data;
  logic [31:0] read_data;
  bit          done;
  bit          aborted;
  longint      issue_cycle;
  longint      issue_core_cycle;
endclass

// Connections of port p
`define LLR_TB_PORT(p) \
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

module llr_tile_tb;

  localparam int PORTS       = 8;
  localparam int FLIT_OFFSET = 42;
  localparam bit TILE        = 1;

  // Codewords with errors on the acknowledge fields in the decoder run
  localparam int FIELD_ERROR_CODEWORDS = 40;

  // Cycles for a port to spend its credits with every VL starved
  localparam int STARVE_ALL_CYCLES = 680;

  // Register clock phase, not a multiple of the core period
  localparam real RCLK_PERIOD = 5.0;
  localparam real RCLK_PHASE  = 1.37;

  // Clocks
  real  period_ns;
  logic clk;
  logic rclk;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    rclk = 1'b0;
    #(RCLK_PHASE);
    forever begin
      rclk = 1'b1;
      #(RCLK_PERIOD / 2.0);
      rclk = 1'b0;
      #(RCLK_PERIOD / 2.0);
    end
  end

  // Port signals
  logic         rst_n;
  logic         rrst_n;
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
  logic [31:0]  xbc_ret;
  logic         reg_req;
  logic         reg_write;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [36:0]  scan_out;

  initial begin
    rst_n     = 1'b0;
    rrst_n    = 1'b0;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    for (int p = 0; p < PORTS; p++) begin
      pcs_rx_valid[p] = 1'b0;
      pcs_rx_sof[p]   = 1'b0;
      pcs_rx_data[p]  = '0;
      pcs_tx_ready[p] = 1'b0;
      xbi_ready[p]    = 1'b1;
      xbc_return[p]   = '0;
    end
  end

  always_comb
    for (int p = 0; p < PORTS; p++)
      xbc_ret[4 * p +: 4] = xbc_return[p];

  llr_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .rclk     (rclk),
    .rrst_n   (rrst_n),
    .scan_en  (1'b0),
    .scan_in  (37'b0),
    .scan_out (scan_out),
    `LLR_TB_PORT(0)
    `LLR_TB_PORT(1)
    `LLR_TB_PORT(2)
    `LLR_TB_PORT(3)
    `LLR_TB_PORT(4)
    `LLR_TB_PORT(5)
    `LLR_TB_PORT(6)
    `LLR_TB_PORT(7)
    .xbc_ret   (xbc_ret),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  `include "llr_tb_env.svh"

  // ---------------------------------------------------------------
  // Resets: rst_n low for clk cycles [core_from, core_until), rrst_n for rclk cycles [register_from, register_until)
  // ---------------------------------------------------------------
  localparam int RESET_SETTLE = 8;
  localparam int ID_VALUE     = 32'h4C4C5201;
  longint core_from;
  longint core_until;
  longint register_from;
  longint register_until;
  longint rcycle;
  int     pool_cap [4];
  int     pool_reserve;

  initial begin
    core_from      = 0;
    core_until     = 9;
    register_from  = 0;
    register_until = 4;
    rcycle         = 0;
    pool_reserve   = 32;
    for (int v = 0; v < 4; v++)
      pool_cap[v] = 1024;
  end

  // Both resets change between clock edges: they are asynchronous inputs
  always @(posedge clk) begin
    #(0.3 * period_ns);
    rst_n = !(cycle >= core_from && cycle < core_until);
  end

  always @(posedge rclk) begin
    #(1.1);
    rrst_n = !(rcycle >= register_from && rcycle < register_until);
  end

  // Bench part of each core clock
  task automatic bench_clock();
    longint sampled;
    int occupied;
    sampled = cycle - 1;

    // Outputs stay quiet while the core reset holds
    if (sampled >= core_from + 8 && sampled < core_until)
      for (int p = 0; p < PORTS; p++)
        if (pcs_tx_valid[p] !== 1'b0 || xbi_valid[p] !== 1'b0 || xbi_cw_valid[p] !== 1'b0 || xbe_ready[p] !== 4'b0)
          report.error($sformatf("port %0d: an output is active while rst_n is low", p));

    if (cycle == core_from) begin
      reset_window = 1;
      for (int p = 0; p < PORTS; p++) begin
        peer[p].port_reset(cycle, core_until + RESET_SETTLE);
        peer[p].reset_tallies();
        peer[p].quiet_from   = core_until;
        peer[p].quiet_until  = core_until + RESET_SETTLE;
        xbar[p].core_reset();
        xbar[p].settle_until = core_until + RESET_SETTLE;
        init_window[p]       = 128;
      end
      pool_reserve = 32;
      for (int v = 0; v < 4; v++)
        pool_cap[v] = 1024;
    end
    if (cycle == core_until + RESET_SETTLE) begin
      reset_window = 0;
      for (int p = 0; p < PORTS; p++)
        peer[p].last_sent = null;
    end

    // The crossbar never holds more entries of a VL than the pool's capacity
    for (int v = 0; v < 4; v++) begin
      occupied = 0;
      for (int p = 0; p < PORTS; p++)
        occupied += xbar[p].occupancy[v];
      if (occupied > pool_cap[v])
        report.error($sformatf("VL %0d: %0d crossbar entries in use, capacity %0d", v, occupied, pool_cap[v]));
    end
  endtask

  // ---------------------------------------------------------------
  // Four-phase register port on rclk
  // ---------------------------------------------------------------
  llr_reg_request reg_queue [$];
  llr_reg_request reg_current;
  int             reg_state;
  bit             reg_ack_seen;
  bit             reg_first_after_reset;
  bit             reg_hold_in_reset;

  initial begin
    reg_state             = 0;
    reg_ack_seen          = 0;
    reg_first_after_reset = 0;
    reg_hold_in_reset     = 0;
  end

  always @(posedge rclk) begin
    bit in_register_reset;
    rcycle = rcycle + 1;
    in_register_reset = rcycle >= register_from && rcycle < register_until;

    // The front end shows no acknowledge once its reset has acted
    if (rcycle >= register_from + 4 && rcycle < register_until + 2 && reg_ack !== 1'b0 && started)
      report.error("reg_ack is 1 during the register reset");
    if (reg_state == 0 && reg_ack === 1'b1 && rcycle >= register_until + 2 && started)
      report.error("reg_ack is 1 without a request");

    // An access raised while the core is in reset completes only after it
    if (reg_ack === 1'b1 && !reg_ack_seen && reg_state == 1 && reg_current.issue_core_cycle >= core_from
        && cycle <= core_until + 4 && started)
      report.error("reg_ack rises for an access raised while the core is in reset");
    reg_ack_seen = reg_ack === 1'b1;

    if (in_register_reset && !reg_hold_in_reset) begin
      // The requester is reset with the front end: the transfer is dropped
      if (reg_state != 0) begin
        reg_current.aborted = 1;
        reg_current.done    = 1;
      end
      reg_state <= 0;
      reg_state  = 0;
      reg_req   <= 1'b0;
    end
    else begin
      case (reg_state)
        0: begin
          if (reg_queue.size() > 0) begin
            reg_current             = reg_queue.pop_front();
            reg_current.issue_cycle      = rcycle;
            reg_current.issue_core_cycle = cycle;
            reg_req   <= 1'b1;
            reg_write <= reg_current.write;
            reg_addr  <= 10'(reg_current.address);
            reg_wdata <= reg_current.write_data;
            reg_state  = 1;
          end
        end
        1: begin
          if (reg_ack === 1'b1) begin
            reg_current.read_data = reg_rdata;
            reg_req  <= 1'b0;
            reg_state = 2;
          end
          else if (rcycle - reg_current.issue_cycle > 300) begin
            report.error($sformatf("no reg_ack for the request to %h", reg_current.address));
            reg_current.aborted = 1;
            reg_current.done    = 1;
            reg_req  <= 1'b0;
            reg_state = 2;
          end
        end
        default: begin
          if (reg_ack === 1'b0) begin
            reg_current.done = 1;
            reg_state        = 0;
          end
          else if (rcycle - reg_current.issue_cycle > 600) begin
            report.error($sformatf("reg_ack stays 1 after the request to %h ended", reg_current.address));
            reg_current.done = 1;
            reg_state        = 0;
          end
        end
      endcase
    end
  end

  function automatic llr_reg_request reg_post(bit write, int address, logic [31:0] write_data);
    llr_reg_request request;
    request            = new();
    request.write      = write;
    request.address    = address;
    request.write_data = write_data;
    request.done       = 0;
    request.aborted    = 0;
    reg_queue.push_back(request);
    return request;
  endfunction

  task automatic reg_access(bit write, int address, logic [31:0] write_data, output logic [31:0] read_data);
    llr_reg_request request;
    request = reg_post(write, address, write_data);
    while (!request.done)
      @(posedge rclk);
    read_data = request.read_data;
  endtask

  task automatic reg_read(int address, output logic [31:0] value);
    reg_access(0, address, 0, value);
  endtask

  task automatic reg_write_word(int address, logic [31:0] value);
    logic [31:0] ignored;
    reg_access(1, address, value, ignored);
  endtask

  task automatic port_read(int p, int r, output logic [31:0] value);
    reg_read('h100 + 32 * p + r, value);
  endtask

  task automatic port_write(int p, int r, logic [31:0] value);
    reg_write_word('h100 + 32 * p + r, value);
  endtask

  // Shared pool entries free against the windows that the ports hold
  task automatic check_pool(bit [PORTS-1:0] mask);
    logic [31:0] value;
    int expected;
    for (int v = 0; v < 4; v++) begin
      expected = pool_cap[v] - PORTS * pool_reserve;
      for (int p = 0; p < PORTS; p++)
        if (peer[p].state == LINK_UP && init_window[p] > pool_reserve)
          expected -= init_window[p] - pool_reserve;
      reg_read('h00C + v, value);
      if (int'(value) != expected)
        report.fatal($sformatf("POOL_FREE[%0d] reads %0d, %0d expected", v, value, expected));
    end
  endtask

  // Credits of a new session come from the pool, the window on every VL
  task automatic check_initial_credits(bit [PORTS-1:0] mask);
    wait_cycles(200 + link_latency);
    for (int p = 0; p < PORTS; p++)
      if (mask[p])
        for (int v = 0; v < 4; v++)
          if (peer[p].credits_available(v) != init_window[p])
            report.error($sformatf("port %0d VL %0d: %0d credits advertised at the start of the session, window %0d",
                                   p, v, peer[p].credits_available(v), init_window[p]));
    check_pool(mask);
  endtask

  // Core reset: rst_n low for the given number of clk cycles
  task automatic core_reset(int length);
    core_from  = cycle + 2;
    core_until = cycle + 2 + length;
    wait_cycles(length + 2);
  endtask

  // Register reset: rrst_n low for the given number of rclk cycles
  task automatic register_reset(int length);
    register_from  = rcycle + 1;
    register_until = rcycle + 1 + length;
    repeat (length + 1)
      @(posedge rclk);
  endtask

  // ---------------------------------------------------------------
  // Runs of the tile
  // ---------------------------------------------------------------

  // Beats held at the tile's slice: exactly once and in order, forced failures counted
  task automatic run_stalls();
    logic [31:0] forced;
    int total;
    // Ports 4 and 5 hold a status in the slice's second entry with no
    // beat of the partition behind it, so nothing is dropped there
    for (int p = 0; p < PORTS; p++) begin
      peer[p].interval      = p == 4 || p == 5 ? CODEWORD_INTERVAL + 7 : CODEWORD_INTERVAL;
      peer[p].watch_enable  = 0;
      xbar[p].exact_timing  = 0;
    end
    counters_exact = 0;
    bring_up(active, 3000);
    set_traffic(active, 4'hF, 0, 0, 0);
    wait_cycles(200);
    for (int p = 0; p < PORTS; p++)
      xbar[p].stall_mode = p < 4 ? 2 : (p < 6 ? 7 : 4);
    wait_cycles(2000);
    drain(active, 6000);
    check_counters(active);
    total = 0;
    for (int p = 0; p < 4; p++) begin
      port_read(p, 4, forced);
      total += int'(forced);
    end
    if (total == 0)
      report.error("long bursts of xbi_ready low forced no codeword to fail");
    check_pool(active);
  endtask

  // Both values in every SCRATCH bit of the top and of each port, each
  // port with its own words, all written before any is read. Each word is
  // read three times, the last after one idle rclk cycle, so that a bit
  // that toggles instead of holding is seen at both parities.
  bit scratch_walk_done;

  function automatic logic [31:0] scratch_word(int p, int k);
    logic [31:0] word;
    word = 32'hA5C3_3C5A ^ (32'h1111_1111 * (p + 1));
    return k == 0 ? word : ~word;
  endfunction

  task automatic check_scratch_everywhere();
    logic [31:0] value;
    scratch_walk_done = 0;
    for (int k = 0; k < 2; k++) begin
      reg_write_word('h001, scratch_word(-1, k));
      for (int p = 0; p < PORTS; p++)
        port_write(p, 'h11, scratch_word(p, k));
      for (int p = -1; p < PORTS; p++)
        for (int r = 0; r < 3; r++) begin
          if (r == 2)
            @(posedge rclk);
          if (p < 0)
            reg_read('h001, value);
          else
            port_read(p, 'h11, value);
          if (value !== scratch_word(p, k))
            report.error($sformatf("SCRATCH of %0d reads %h, %h written", p, value, scratch_word(p, k)));
        end
    end
    scratch_walk_done = 1;
  endtask

  // All ports on one VL at the shortest interval: every port keeps line rate
  task automatic run_one_vl();
    longint start;
    int committed_start [PORTS];
    real payload_gbps;
    // The register walk runs beside the links' reset hold
    fork
      check_scratch_everywhere();
    join_none
    for (int p = 0; p < PORTS; p++) begin
      peer[p].interval          = CODEWORD_INTERVAL;
      peer[p].pull_idle_percent = 30;
      xbar[p].drain_percent     = 100;
    end
    bring_up(active, 3000);
    set_traffic(active, 4'h1, 0, 0, 0);
    wait_cycles(400);
    start = cycle;
    for (int p = 0; p < PORTS; p++)
      committed_start[p] = xbar[p].committed[0];
    measure_decoding(1500);
    for (int p = 0; p < PORTS; p++) begin
      payload_gbps = 2720.0 / 16.0 * (xbar[p].committed[0] - committed_start[p]) / ((cycle - start) * period_ns);
      $display("port %0d on VL 0: flits at %0.2f Gb/s of codeword line rate", p, payload_gbps);
      if (payload_gbps < 106.25)
        report.error($sformatf("port %0d: VL 0 flits at %0.2f Gb/s, under 106.25", p, payload_gbps));
    end
    print_rates(active);
    drain(active, 4000);
    while (!scratch_walk_done)
      wait_cycles(8);
    check_counters(active);
    check_pool(active);
  endtask

  // Core reset with 200 flits unacknowledged, registers in the first cycle after it
  task automatic run_core_reset();

    // Pool and windows set before the links start
    for (int v = 0; v < 4; v++) begin
      reg_write_word('h004 + v, 1400 + 16 * v);
      pool_cap[v] = 1400 + 16 * v;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_write(p, 'h10, 96 + 8 * p);
      init_window[p] = 96 + 8 * p;
    end
    active = 8'b0111_1111;
    bring_up(active, 3000);
    check_initial_credits(active);
    core_reset_cases();
  endtask

  // Core reset with 200 flits unacknowledged, recovery, then a peer restart
  task automatic core_reset_cases();
    logic [31:0] value;
    llr_reg_request pending;
    llr_reg_request first;
    int unacknowledged;
    longint start;
    set_traffic(active, 4'hF, 10, 2, 0);
    wait_cycles(400);

    // Peers stop acknowledging until 200 flits of each port are outstanding
    for (int p = 0; p < PORTS; p++) begin
      peer[p].inject_enable = 0;
      peer[p].ack_freeze    = 1;
    end
    start = cycle;
    do begin
      wait_cycles(1);
      unacknowledged = 1000;
      for (int p = 0; p < PORTS; p++)
        if (active[p]) begin
          int count;
          count = 0;
          for (int v = 0; v < 4; v++)
            count += int'(9'(peer[p].expected[v] - peer[p].frozen_expected[v]));
          if (count < unacknowledged)
            unacknowledged = count;
        end
    end while (unacknowledged < 200 && cycle - start < 3000);
    if (unacknowledged < 200)
      report.error($sformatf("only %0d flits unacknowledged before the reset", unacknowledged));

    // A register read waits across the reset; another goes in the first cycle after it
    resets_in_run = 1;
    pending = reg_post(0, 'h000, 0);
    core_reset(8);
    first = reg_post(0, 'h100 + 'h10, 0);
    wait_link_down(active, 400);
    for (int p = 0; p < PORTS; p++)
      peer[p].ack_freeze = 0;
    while (!pending.done || !first.done)
      @(posedge rclk);
    if (pending.read_data !== ID_VALUE)
      report.error($sformatf("ID read across the core reset gave %h", pending.read_data));
    if (first.read_data !== 32'd128)
      report.error($sformatf("INIT_WINDOW of port 0 read right after the core reset gave %h, 128 expected", first.read_data));
    reg_read('h004, value);
    if (value !== 32'd1024)
      report.error($sformatf("POOL_CAP[0] reads %0d after the core reset, 1024 expected", value));

    // Links come back with the default window, every credit from the pool
    for (int p = 0; p < PORTS; p++) begin
      peer[p].hold_new      = 1;
      xbar[p].egress_budget = 0;
    end
    bring_up(active, 3000);
    check_initial_credits(active);
    set_traffic(active, 4'hF, 10, 2, 2);
    wait_cycles(800);
    drain(active, 4000);
    check_counters(active);
    check_pool(active);

    // A peer starts a new session while its port is up: no credit leaks
    for (int p = 0; p < PORTS; p++)
      peer[p].enable = active[p];
    set_traffic(active, 4'hF, 0, 0, 0);
    wait_cycles(300);
    peer[1].restart(cycle);
    bring_up(active, 3000);
    wait_cycles(400);
    drain(active, 4000);
    check_pool(active);
  endtask

  // Top register map
  task automatic check_top_registers();
    logic [31:0] value;
    reg_write_word('h000, 32'h0);
    reg_read('h000, value);
    if (value !== ID_VALUE)
      report.fatal($sformatf("ID reads %h after a write", value));
    reg_write_word('h008, 32'h0000_0117);
    reg_read('h008, value);
    if (value !== 32'h17)
      report.fatal($sformatf("POOL_RESERVE reads %h after writing 117, 8 bits 17 expected", value));
    reg_write_word('h008, 32);
    reg_write_word('h005, 32'h0000_0C10);
    reg_read('h005, value);
    if (value !== 32'h410)
      report.fatal($sformatf("POOL_CAP[1] reads %h after writing C10, 11 bits 410 expected", value));
    reg_write_word('h005, 1024);
    reg_read('h00D, value);
    if (value !== 32'd768)
      report.fatal($sformatf("POOL_FREE[1] reads %0d with every link down, 768 expected", value));
    reg_write_word('h00D, 32'h5);
    reg_read('h00D, value);
    if (value !== 32'd768)
      report.fatal($sformatf("POOL_FREE[1] reads %0d after a write, 768 expected", value));
    reg_read('h002, value);
    if (value !== 0)
      report.fatal($sformatf("unmapped word 002 reads %h", value));
    reg_write_word('h2A5, 32'hFFFF_FFFF);
    reg_read('h2A5, value);
    if (value !== 0)
      report.fatal($sformatf("unmapped word 2A5 reads %h", value));
    check_port_registers(5);
  endtask

  // Register reset in mid-transfer, then an access in its first cycle
  task automatic run_register_reset();
    logic [31:0] value;
    llr_reg_request request;
    check_top_registers();
    bring_up(8'b0000_0011, 3000);

    reg_write_word('h001, 32'h1234_5678);
    for (int k = 0; k < 6; k++) begin
      request = reg_post(0, 'h000, 0);
      repeat (1 + k)
        @(posedge rclk);
      register_reset(4);
      reg_read('h000, value);
      if (value !== ID_VALUE)
        report.error($sformatf("ID read in the first cycle after a register reset gave %h", value));
      if (!request.done)
        report.error("the transfer cut by the register reset never ended");
      reg_read('h001, value);
      if (value !== 32'h1234_5678)
        report.error($sformatf("SCRATCH reads %h after a register reset, the core keeps it", value));
    end

    // A requester that keeps its request up through a register reset, or
    // raises it inside one, is acknowledged only after the reset
    reg_hold_in_reset = 1;
    for (int k = 0; k < 3; k++) begin
      if (k > 0)
        request = reg_post(0, 'h001, 0);
      register_from  = rcycle + 1;
      register_until = rcycle + 11;
      if (k == 0) begin
        repeat (3)
          @(posedge rclk);
        request = reg_post(0, 'h001, 0);
      end
      while (!request.done)
        @(posedge rclk);
      if (request.read_data !== 32'h1234_5678)
        report.error($sformatf("SCRATCH read held through a register reset gave %h", request.read_data));
    end
    reg_hold_in_reset = 0;
    drain(8'b0000_0011, 4000);
    check_counters(8'b0000_0011);
  endtask

  // Shortest resets, alone and together, in every cycle of a transfer
  task automatic run_reset_sweep();
    logic [31:0] value;
    llr_reg_request request;
    llr_reg_request first;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 48; offset++) begin
        request = reg_post(offset % 2, offset % 2 ? 'h001 : 'h000, 32'hA500_0000 + offset);
        @(posedge rclk);
        wait_cycles(offset);
        resets_in_run = 1;
        if (kind == 0)
          core_from = cycle + 1;
        if (kind == 0)
          core_until = cycle + 9;
        if (kind != 0)
          register_from = rcycle + 1;
        if (kind != 0)
          register_until = rcycle + 5;
        if (kind == 2)
          core_from = cycle + 1;
        if (kind == 2)
          core_until = cycle + 9;
        if (kind == 0)
          wait_cycles(9);
        else
          repeat (5)
            @(posedge rclk);
        first = reg_post(0, 'h000, 0);
        while (!request.done || !first.done)
          @(posedge rclk);
        if (kind == 0 && request.aborted)
          report.error($sformatf("a transfer across a core reset at offset %0d did not complete", offset));
        if (kind == 0 && offset % 2 == 0 && request.read_data !== ID_VALUE)
          report.error($sformatf("ID read across a core reset at offset %0d gave %h", offset, request.read_data));
        if (first.read_data !== ID_VALUE)
          report.error($sformatf("ID read after reset kind %0d at offset %0d gave %h", kind, offset, first.read_data));
        wait_cycles(4);
      end
    reg_write_word('h001, 32'h0BAD_F00D);
    reg_read('h001, value);
    if (value !== 32'h0BAD_F00D)
      report.error($sformatf("SCRATCH reads %h after the sweep", value));
    bring_up(8'b0000_0001, 3000);
    check_initial_credits(8'b0000_0001);
  endtask

  function automatic void print_rates(bit [PORTS-1:0] mask);
    real line_gbps;
    for (int p = 0; p < PORTS; p++)
      if (mask[p]) begin
        line_gbps = 0.0;
        if (peer[p].measure_count > 1)
          line_gbps = 2720.0 * (peer[p].measure_count - 1) / ((peer[p].measure_last - peer[p].measure_first) * period_ns);
        $display("port %0d: rx_line_gbps %0.2f", p, line_gbps);
        if (line_gbps < 106.25)
          report.error($sformatf("port %0d: rx_line_gbps %0.2f under 106.25", p, line_gbps));
      end
  endfunction

  // A port whose crossbar output is blocked keeps the others from no credit
  task automatic protocol_blocked_port();
    int committed_start [PORTS];
    for (int p = 0; p < PORTS; p++)
      committed_start[p] = xbar[p].committed[0] + xbar[p].committed[1] + xbar[p].committed[2] + xbar[p].committed[3];
    xbar[0].drain_stop = 4'hF;
    wait_cycles(1200);
    for (int p = 1; p < PORTS; p++)
      if (active[p] && xbar[p].committed[0] + xbar[p].committed[1] + xbar[p].committed[2] + xbar[p].committed[3]
                       - committed_start[p] < 100)
        report.error($sformatf("port %0d: %0d flits in 1200 cycles while port 0's crossbar output is blocked", p,
                               xbar[p].committed[0] + xbar[p].committed[1] + xbar[p].committed[2] + xbar[p].committed[3]
                               - committed_start[p]));
    xbar[0].drain_stop = 0;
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
    core_reset(8);
    wait_link_down(active, 400);
    bring_up(active, 3000);
    wait_cycles(400);
    protocol_blocked_port();
  endtask

  // Workload, failures and resets over the longest link
  task automatic run_link_latency();
    set_link_latency(LONG_LINK_LATENCY);
    run_workload(1200, 0);
    run_failures(4, 300);
    bring_up(active, 3000);
    resets_in_run = 1;
    core_reset_cases();
  endtask

  // The R14 case, then the whole bank of one VL replayed. The pool grows
  // so that every port can take a window of 255 on every VL.
  task automatic run_replay();
    run_nak_next();
    for (int v = 0; v < 4; v++) begin
      reg_write_word('h004 + v, 2047);
      pool_cap[v] = 2047;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_write(p, 'h10, 255);
      init_window[p] = 255;
    end
    replay_capacity_case();
  endtask

  // ---------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------
  initial begin
    string test;
    int seed;
    int latency;
    logic [31:0] value;
    seed = 1;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    create_models(seed);
    watchdog_cycles = 60000;

    // Every port's counters in the workload; two ports elsewhere, to keep runs short
    if (test != "workload")
      counter_ports = 8'b0000_0011;

    // Both resets at their shortest from the start state
    for (int p = 0; p < PORTS; p++) begin
      peer[p].count_from   = core_until + RESET_SETTLE;
      xbar[p].settle_until = core_until + RESET_SETTLE;
    end
    if ($value$plusargs("link_latency=%d", latency))
      set_link_latency(latency);
    wait_cycles(30);
    reset_window = 0;
    reg_read('h000, value);
    if (value !== ID_VALUE)
      report.error($sformatf("ID reads %h", value));

    case (test)
      "workload":       run_workload();
      "failures":       run_failures();
      "stalls":         run_stalls();
      "starve":         run_starve();
      "one_vl":         run_one_vl();
      "core_reset":     run_core_reset();
      "register_reset": run_register_reset();
      "reset_sweep":    run_reset_sweep();
      "decoder":        run_decoder();
      "protocol":       run_protocol();
      "link_latency":   run_link_latency();
      "replay":         run_replay();
      default:          report.error($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
