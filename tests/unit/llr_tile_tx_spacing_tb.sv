// ---------------------------------------------------------------
// llr_tile_tx_spacing_tb.sv  PCS transmit framing and sof spacing
// ---------------------------------------------------------------
`timescale 1ns/1ps

module llr_tile_tx_spacing_tb;

  `include "llr_params.vh"

  // ===============================================================
  // Settings
  // ===============================================================
  localparam int PORTS           = 8;
  localparam int SLOTS           = 17;
  localparam int CHIEN_CYCLES    = (272 + CHIEN_POSITIONS - 1) / CHIEN_POSITIONS;
  localparam int INTERVAL        = CHIEN_CYCLES > SLOTS ? CHIEN_CYCLES : SLOTS;
  localparam int RESET_CYCLES    = 8;
  localparam int FIRST_RUN       = 2000;
  localparam int SECOND_RUN      = 2000;
  localparam int LATE_START      = 600;
  localparam int MIN_SOFS        = 8;
  localparam int PRINT_LIMIT     = 20;
  localparam int WATCHDOG_CYCLES = 10000;

  // The cycle at which rst_n reaches the ports is not given, so valid
  // is checked low only where every port must be in reset. That is from
  // the last cycle of the minimum low time, which has to reach every
  // register, to the fourth cycle after the rise, before the earliest
  // release in the top.
  localparam int HELD_CYCLES     = 4;

  // The link layer leaves reset 5 or 6 cycles after rst_n rises, and
  // its registered valid can follow one cycle later. Each port counts as
  // out of reset from its first valid cycle after the rise, which must
  // come within this bound and show slot 0.
  localparam int RELEASE_CYCLES  = 8;

  // Check groups
  localparam int IN_RESET      = 0;
  localparam int RESET_RELEASE = 1;
  localparam int SLOT_ORDER    = 2;
  localparam int SLOT_VALID    = 3;
  localparam int SLOT0_WAIT    = 4;
  localparam int SOF_SPACING   = 5;
  localparam int EVERY_CYCLE   = 6;
  localparam int SLOT16_ZERO   = 7;
  localparam int SOF_COUNT     = 8;
  localparam int GROUPS        = 9;

  string group_name [GROUPS] = '{"valid_in_reset", "reset_release", "slot_order", "slot_valid",
                                 "slot0_wait", "sof_spacing", "valid_every_cycle",
                                 "slot16_zero", "sof_count"};

  string pattern_name [PORTS] = '{"every_cycle", "random_half", "bursts", "ready_held",
                                  "late_start", "random_quarter", "random_three_quarters",
                                  "random_most"};

  // ===============================================================
  // Clocks, resets and the tile
  // ===============================================================
  logic clk    = 1'b0;
  logic rclk   = 1'b0;
  logic rst_n  = 1'b0;
  logic rrst_n = 1'b0;

  always #0.5 clk = ~clk;
  always #2.5 rclk = ~rclk;

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    #25;
    rrst_n = 1'b1;
  end

  logic         tx_ready [PORTS];
  wire          tx_valid [PORTS];
  wire          tx_sof   [PORTS];
  wire  [159:0] tx_data  [PORTS];
  wire  [36:0]  scan_out;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  initial
    for (int p = 0; p < PORTS; p++)
      tx_ready[p] = 1'b0;

  llr_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .rclk             (rclk),
    .rrst_n           (rrst_n),
    .scan_en          (1'b0),
    .scan_in          (37'd0),
    .scan_out         (scan_out),

    .pcs0_rx_valid    (1'b0),
    .pcs0_rx_sof      (1'b0),
    .pcs0_rx_data     (160'd0),
    .pcs0_tx_ready    (tx_ready[0]),
    .pcs0_tx_valid    (tx_valid[0]),
    .pcs0_tx_sof      (tx_sof[0]),
    .pcs0_tx_data     (tx_data[0]),
    .xbi0_valid       (),
    .xbi0_vl          (),
    .xbi0_flit        (),
    .xbi0_cw_id       (),
    .xbi0_cw_valid    (),
    .xbi0_cw_good     (),
    .xbi0_ready       (1'b1),
    .xbe0_valid       (1'b0),
    .xbe0_vl          (2'd0),
    .xbe0_flit        (128'd0),
    .xbe0_ready       (),

    .pcs1_rx_valid    (1'b0),
    .pcs1_rx_sof      (1'b0),
    .pcs1_rx_data     (160'd0),
    .pcs1_tx_ready    (tx_ready[1]),
    .pcs1_tx_valid    (tx_valid[1]),
    .pcs1_tx_sof      (tx_sof[1]),
    .pcs1_tx_data     (tx_data[1]),
    .xbi1_valid       (),
    .xbi1_vl          (),
    .xbi1_flit        (),
    .xbi1_cw_id       (),
    .xbi1_cw_valid    (),
    .xbi1_cw_good     (),
    .xbi1_ready       (1'b1),
    .xbe1_valid       (1'b0),
    .xbe1_vl          (2'd0),
    .xbe1_flit        (128'd0),
    .xbe1_ready       (),

    .pcs2_rx_valid    (1'b0),
    .pcs2_rx_sof      (1'b0),
    .pcs2_rx_data     (160'd0),
    .pcs2_tx_ready    (tx_ready[2]),
    .pcs2_tx_valid    (tx_valid[2]),
    .pcs2_tx_sof      (tx_sof[2]),
    .pcs2_tx_data     (tx_data[2]),
    .xbi2_valid       (),
    .xbi2_vl          (),
    .xbi2_flit        (),
    .xbi2_cw_id       (),
    .xbi2_cw_valid    (),
    .xbi2_cw_good     (),
    .xbi2_ready       (1'b1),
    .xbe2_valid       (1'b0),
    .xbe2_vl          (2'd0),
    .xbe2_flit        (128'd0),
    .xbe2_ready       (),

    .pcs3_rx_valid    (1'b0),
    .pcs3_rx_sof      (1'b0),
    .pcs3_rx_data     (160'd0),
    .pcs3_tx_ready    (tx_ready[3]),
    .pcs3_tx_valid    (tx_valid[3]),
    .pcs3_tx_sof      (tx_sof[3]),
    .pcs3_tx_data     (tx_data[3]),
    .xbi3_valid       (),
    .xbi3_vl          (),
    .xbi3_flit        (),
    .xbi3_cw_id       (),
    .xbi3_cw_valid    (),
    .xbi3_cw_good     (),
    .xbi3_ready       (1'b1),
    .xbe3_valid       (1'b0),
    .xbe3_vl          (2'd0),
    .xbe3_flit        (128'd0),
    .xbe3_ready       (),

    .pcs4_rx_valid    (1'b0),
    .pcs4_rx_sof      (1'b0),
    .pcs4_rx_data     (160'd0),
    .pcs4_tx_ready    (tx_ready[4]),
    .pcs4_tx_valid    (tx_valid[4]),
    .pcs4_tx_sof      (tx_sof[4]),
    .pcs4_tx_data     (tx_data[4]),
    .xbi4_valid       (),
    .xbi4_vl          (),
    .xbi4_flit        (),
    .xbi4_cw_id       (),
    .xbi4_cw_valid    (),
    .xbi4_cw_good     (),
    .xbi4_ready       (1'b1),
    .xbe4_valid       (1'b0),
    .xbe4_vl          (2'd0),
    .xbe4_flit        (128'd0),
    .xbe4_ready       (),

    .pcs5_rx_valid    (1'b0),
    .pcs5_rx_sof      (1'b0),
    .pcs5_rx_data     (160'd0),
    .pcs5_tx_ready    (tx_ready[5]),
    .pcs5_tx_valid    (tx_valid[5]),
    .pcs5_tx_sof      (tx_sof[5]),
    .pcs5_tx_data     (tx_data[5]),
    .xbi5_valid       (),
    .xbi5_vl          (),
    .xbi5_flit        (),
    .xbi5_cw_id       (),
    .xbi5_cw_valid    (),
    .xbi5_cw_good     (),
    .xbi5_ready       (1'b1),
    .xbe5_valid       (1'b0),
    .xbe5_vl          (2'd0),
    .xbe5_flit        (128'd0),
    .xbe5_ready       (),

    .pcs6_rx_valid    (1'b0),
    .pcs6_rx_sof      (1'b0),
    .pcs6_rx_data     (160'd0),
    .pcs6_tx_ready    (tx_ready[6]),
    .pcs6_tx_valid    (tx_valid[6]),
    .pcs6_tx_sof      (tx_sof[6]),
    .pcs6_tx_data     (tx_data[6]),
    .xbi6_valid       (),
    .xbi6_vl          (),
    .xbi6_flit        (),
    .xbi6_cw_id       (),
    .xbi6_cw_valid    (),
    .xbi6_cw_good     (),
    .xbi6_ready       (1'b1),
    .xbe6_valid       (1'b0),
    .xbe6_vl          (2'd0),
    .xbe6_flit        (128'd0),
    .xbe6_ready       (),

    .pcs7_rx_valid    (1'b0),
    .pcs7_rx_sof      (1'b0),
    .pcs7_rx_data     (160'd0),
    .pcs7_tx_ready    (tx_ready[7]),
    .pcs7_tx_valid    (tx_valid[7]),
    .pcs7_tx_sof      (tx_sof[7]),
    .pcs7_tx_data     (tx_data[7]),
    .xbi7_valid       (),
    .xbi7_vl          (),
    .xbi7_flit        (),
    .xbi7_cw_id       (),
    .xbi7_cw_valid    (),
    .xbi7_cw_good     (),
    .xbi7_ready       (1'b1),
    .xbe7_valid       (1'b0),
    .xbe7_vl          (2'd0),
    .xbe7_flit        (128'd0),
    .xbe7_ready       (),

    .xbc_ret          (32'd0),
    .reg_req          (1'b0),
    .reg_write        (1'b0),
    .reg_addr         (10'd0),
    .reg_wdata        (32'd0),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata)
  );

  // ===============================================================
  // Random streams
  // ===============================================================
  // One xorshift stream per port and one for the reset point
  int unsigned seed;
  bit [31:0]   random_state [PORTS + 1];

  function automatic bit [31:0] draw(int stream);
    bit [31:0] x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic void seed_streams();
    for (int i = 0; i <= PORTS; i++) begin
      random_state[i] = 32'(seed) * 32'h9E3779B9 + 32'(i + 1) * 32'h85EBCA6B;
      if (random_state[i] == 0)
        random_state[i] = 32'h1;
      repeat (8) void'(draw(i));
    end
  endfunction

  // ===============================================================
  // Pull patterns
  // ===============================================================
  int since_release = 0;
  int burst_left    = 0;
  int gap_left      = 0;

  always @(posedge clk) begin
    since_release <= rst_n ? since_release + 1 : 0;

    // Every cycle, and random at three densities
    tx_ready[0] <= 1'b1;
    tx_ready[1] <= draw(1) % 2 == 0;
    tx_ready[5] <= draw(5) % 4 == 0;
    tx_ready[6] <= draw(6) % 4 != 0;
    tx_ready[7] <= draw(7) % 16 != 0;

    // Bursts of up to 40 cycles, gaps longer than the interval
    if (burst_left == 0 && gap_left == 0)
      burst_left = 1 + draw(2) % 40;
    if (burst_left > 0) begin
      tx_ready[2] <= 1'b1;
      burst_left--;
      if (burst_left == 0)
        gap_left = INTERVAL + 1 + draw(2) % (2 * INTERVAL);
    end else begin
      tx_ready[2] <= 1'b0;
      gap_left--;
    end

    // Ready raised at random and held until a pull
    if (tx_ready[3] && tx_valid[3] !== 1'b1)
      tx_ready[3] <= 1'b1;
    else if (tx_ready[3])
      tx_ready[3] <= draw(3) % 4 != 0;
    else
      tx_ready[3] <= draw(3) % 2 == 0;

    // Idle after each release, then every cycle
    tx_ready[4] <= since_release >= LATE_START;
  end

  // ===============================================================
  // Error log
  // ===============================================================
  int errors = 0;
  int group_errors [GROUPS];
  int port_errors  [PORTS];

  function automatic void fail(int group, int port, string text);
    errors++;
    group_errors[group]++;
    port_errors[port]++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR %0d port %0d %s: %s", cycle, port, group_name[group], text);
  endfunction

  // ===============================================================
  // Framing checks
  // ===============================================================
  // A sof pulled in cycle t is taken to leave slot 0 invalid through
  // t + I - 1 and valid from t + I. Sofs in t and t + I then match the
  // least receive spacing, and at P = 16 slot 0 is never held.
  bit     tracking      [PORTS];
  int     slot          [PORTS];
  bit     sof_seen      [PORTS];
  longint last_sof      [PORTS];
  int     sofs          [PORTS];
  int     ready_cycles  [PORTS];
  int     min_sofs      [PORTS];
  int     release_delay [PORTS];
  int     ignored_ready [PORTS];
  int     low_cycles  = 0;
  int     high_cycles = 0;

  // Every codeword takes 17 pulls and leaves slot 0 invalid for at
  // most I - 17 cycles, so ready cycles bound the sofs of a phase from
  // below.
  function automatic void close_phase();
    for (int p = 0; p < PORTS; p++) begin
      min_sofs[p] += (ready_cycles[p] + INTERVAL - 1) / INTERVAL;
      ready_cycles[p] = 0;
      tracking[p] = 1'b0;
    end
  endfunction

  function automatic void check_port(int p);
    bit     expected;
    longint gap;

    // Release
    if (!tracking[p]) begin
      if (tx_valid[p] === 1'b1 && high_cycles <= HELD_CYCLES) begin
        fail(IN_RESET, p, $sformatf("valid in cycle %0d after the release", high_cycles));
        return;
      end else if (tx_valid[p] === 1'b1) begin
        tracking[p]      = 1'b1;
        slot[p]          = 0;
        sof_seen[p]      = 1'b0;
        release_delay[p] = high_cycles;
        if (high_cycles > RELEASE_CYCLES)
          fail(RESET_RELEASE, p, $sformatf("first valid slot %0d cycles after the release", high_cycles));
      end else begin
        if (tx_valid[p] !== 1'b0)
          fail(RESET_RELEASE, p, $sformatf("valid %b after the release", tx_valid[p]));
        else if (high_cycles == RELEASE_CYCLES + 1)
          fail(RESET_RELEASE, p, $sformatf("no valid slot %0d cycles after the release", RELEASE_CYCLES));
        return;
      end
    end

    if (tx_ready[p] === 1'b1)
      ready_cycles[p]++;
    if (tx_ready[p] === 1'b1 && tx_valid[p] === 1'b0)
      ignored_ready[p]++;

    // Slot shown
    if (tx_sof[p] !== (slot[p] == 0))
      fail(SLOT_ORDER, p, $sformatf("sof %b on slot %0d", tx_sof[p], slot[p]));
    if (slot[p] != 0 && tx_valid[p] !== 1'b1)
      fail(SLOT_VALID, p, $sformatf("valid %b on slot %0d", tx_valid[p], slot[p]));
    if (slot[p] == 16 && tx_data[p][159:10] !== '0)
      fail(SLOT16_ZERO, p, "slot 16 bits 159 to 10 not 0");
    if (CHIEN_POSITIONS == 16 && tx_valid[p] !== 1'b1)
      fail(EVERY_CYCLE, p, $sformatf("valid %b on slot %0d", tx_valid[p], slot[p]));

    // Slot 0 wait
    if (slot[p] == 0) begin
      expected = !sof_seen[p] || cycle - last_sof[p] >= INTERVAL;
      if (tx_valid[p] !== expected && !sof_seen[p])
        fail(SLOT0_WAIT, p, $sformatf("slot 0 valid %b before any pulled sof", tx_valid[p]));
      else if (tx_valid[p] !== expected)
        fail(SLOT0_WAIT, p, $sformatf("slot 0 valid %b %0d cycles after the last pulled sof", tx_valid[p],
                                      cycle - last_sof[p]));
    end

    if (tx_ready[p] !== 1'b1 || tx_valid[p] !== 1'b1)
      return;

    // Pulled sof
    if (slot[p] == 0) begin
      if (sof_seen[p]) begin
        gap = cycle - last_sof[p];
        if (gap < INTERVAL)
          fail(SOF_SPACING, p, $sformatf("pulled sofs %0d cycles apart, at least %0d", gap, INTERVAL));
        else if (p == 0 && gap != INTERVAL)
          fail(SOF_SPACING, p, $sformatf("pulled sofs %0d cycles apart at full pull rate, not %0d", gap, INTERVAL));
      end
      sof_seen[p] = 1'b1;
      last_sof[p] = cycle;
      sofs[p]++;
    end

    slot[p] = slot[p] == SLOTS - 1 ? 0 : slot[p] + 1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (low_cycles == 0)
        close_phase();
      low_cycles++;
      high_cycles = 0;
      for (int p = 0; p < PORTS; p++)
        if (low_cycles >= RESET_CYCLES && tx_valid[p] !== 1'b0)
          fail(IN_RESET, p, $sformatf("valid %b in cycle %0d of reset", tx_valid[p], low_cycles));
    end else begin
      low_cycles = 0;
      high_cycles++;
      for (int p = 0; p < PORTS; p++)
        check_port(p);
    end
  end

  // ===============================================================
  // Report
  // ===============================================================
  function automatic void report();
    int total;

    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      total += sofs[p];
      if (sofs[p] < min_sofs[p] || sofs[p] < MIN_SOFS)
        fail(SOF_COUNT, p, $sformatf("%0d sofs pulled, at least %0d", sofs[p],
                                     min_sofs[p] > MIN_SOFS ? min_sofs[p] : MIN_SOFS));
    end

    for (int g = 0; g < GROUPS; g++)
      $display("CASE %s %s violations %0d", group_name[g], group_errors[g] == 0 ? "PASS" : "FAIL",
               group_errors[g]);

    for (int p = 0; p < PORTS; p++)
      $display("CASE port%0d_%s %s sofs %0d min %0d ready_on_wait %0d release %0d violations %0d", p,
               pattern_name[p], port_errors[p] == 0 ? "PASS" : "FAIL", sofs[p], min_sofs[p],
               ignored_ready[p], release_delay[p], port_errors[p]);

    if (errors == 0) begin
      $display("BENCH PASS P %0d I %0d sofs %0d cycles %0d seed %0d", CHIEN_POSITIONS, INTERVAL, total,
               cycle, seed);
    end else begin
      $display("BENCH FAIL P %0d I %0d sofs %0d cycles %0d seed %0d errors %0d", CHIEN_POSITIONS,
               INTERVAL, total, cycle, seed, errors);
      $fatal(1, "transmit spacing bench failed");
    end
  endfunction

  // ===============================================================
  // Sequence
  // ===============================================================
  // The mid-run reset lands on a seed-dependent slot of every port
  int reset_offset;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_streams();
    reset_offset = int'(draw(PORTS) % (2 * INTERVAL));

    // Reset at its minimum length
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (FIRST_RUN + reset_offset) @(negedge clk);

    // Core reset in mid-run
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (SECOND_RUN) @(negedge clk);

    close_phase();
    report();
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(negedge clk);
    $display("BENCH FAIL watchdog after %0d cycles", WATCHDOG_CYCLES);
    $fatal(1, "transmit spacing bench timed out");
  end

endmodule
