// ---------------------------------------------------------------
// llr_tb_env.svh  Per-port models, clocking and shared runs
// ---------------------------------------------------------------

// Models
llr_tb_report     report;
llr_rs_code       code;
llr_tb_random     random;
llr_link_peer     peer [PORTS];
llr_crossbar_port xbar [PORTS];
bit               started;
longint           cycle;
longint           watchdog_cycles;
bit               reset_window;
longint           reset_fall_cycle;
longint           reset_rise_cycle;
int               init_window [PORTS];
bit [PORTS-1:0]   active;
bit [PORTS-1:0]   counter_ports;
bit               resets_in_run;
bit               forced_exact;
bit               counters_exact;
int               run_seed;
int               link_latency;

// Egress offers, decided at each clock from the models
bit [3:0]         egress_want  [PORTS];
int               egress_start [PORTS];
logic [127:0]     egress_flits [PORTS][4];

// Port bench: the tile's egress register each way, so that a ready of
// cycle k brings its flit to the partition in k + 2
bit               egress_registered;
logic [3:0]       ready_seen   [PORTS];
logic [3:0]       ready_held   [PORTS];
logic             offer_valid  [PORTS];
logic [1:0]       offer_vl     [PORTS];
logic [127:0]     offer_flit   [PORTS];
logic             held_valid   [PORTS];
logic [1:0]       held_vl      [PORTS];
logic [127:0]     held_flit    [PORTS];

// Decoder patterns from the pattern file
logic [31:0]      pattern_words [0:32 * 1024 - 1];
int               patterns_loaded;

initial begin
  started           = 0;
  cycle             = 0;
  watchdog_cycles   = 200000;
  reset_window      = 1;
  resets_in_run     = 0;
  forced_exact      = 0;
  counters_exact    = 1;
  active            = '1;
  counter_ports     = '1;
  egress_registered = 0;
  link_latency      = 0;
  for (int p = 0; p < PORTS; p++) begin
    egress_want[p]  = 0;
    egress_start[p] = 0;
    init_window[p]  = 128;
    ready_held[p]   = 0;
    held_valid[p]   = 0;
    held_vl[p]      = 0;
    held_flit[p]    = 0;
  end
end

// ---------------------------------------------------------------
// Egress offer: a VL only in a cycle where the port shows ready for it
// ---------------------------------------------------------------
always_comb begin
  for (int p = 0; p < PORTS; p++) begin
    ready_seen[p]  = egress_registered ? ready_held[p] : xbe_ready[p];
    offer_valid[p] = 1'b0;
    offer_vl[p]    = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (!offer_valid[p] && egress_want[p][(egress_start[p] + k) % 4] && ready_seen[p][(egress_start[p] + k) % 4] === 1'b1) begin
        offer_valid[p] = 1'b1;
        offer_vl[p]    = 2'((egress_start[p] + k) % 4);
      end
    end
    offer_flit[p] = egress_flits[p][offer_vl[p]];
    xbe_valid[p]  = egress_registered ? held_valid[p] : offer_valid[p];
    xbe_vl[p]     = egress_registered ? held_vl[p] : offer_vl[p];
    xbe_flit[p]   = egress_registered ? held_flit[p] : offer_flit[p];
  end
end

always @(posedge clk)
  for (int p = 0; p < PORTS; p++) begin
    ready_held[p] <= xbe_ready[p];
    held_valid[p] <= offer_valid[p];
    held_vl[p]    <= offer_vl[p];
    held_flit[p]  <= offer_flit[p];
  end

// ---------------------------------------------------------------
// One clock of every model
// ---------------------------------------------------------------
always @(posedge clk) begin
  bit rx_valid;
  bit rx_sof;
  logic [159:0] rx_data;
  bit tx_ready;
  bit ready;
  bit [3:0] returned;
  if (started) begin
    cycle       = cycle + 1;
    report.cycle = cycle;
    for (int p = 0; p < PORTS; p++) begin
      peer[p].dut_window = init_window[p];
      peer[p].step(cycle, reset_window, pcs_tx_valid[p] === 1'b1, pcs_tx_sof[p] === 1'b1, pcs_tx_data[p],
                   rx_valid, rx_sof, rx_data, tx_ready);
      pcs_rx_valid[p] <= rx_valid;
      pcs_rx_sof[p]   <= rx_sof;
      pcs_rx_data[p]  <= rx_data;
      pcs_tx_ready[p] <= tx_ready;

      xbar[p].ingress_step(cycle, reset_window, xbi_valid[p] === 1'b1, int'(xbi_vl[p]), xbi_flit[p], xbi_cw_id[p] === 1'b1,
                           xbi_cw_valid[p] === 1'b1, xbi_cw_good[p] === 1'b1, ready, returned);
      xbi_ready[p]  <= ready;
      xbc_return[p] <= returned;

      xbar[p].egress_step(cycle, reset_window, offer_valid[p], int'(offer_vl[p]), ready_seen[p]);
      egress_want[p]  <= xbar[p].want_mask;
      egress_start[p] <= xbar[p].priority_start;
      for (int v = 0; v < 4; v++)
        egress_flits[p][v] <= xbar[p].egress_flit[v];
    end
    bench_clock();
    if (cycle > watchdog_cycles) begin
      report.fatal($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
      finish_run();
    end
  end
end

// ---------------------------------------------------------------
// Set-up
// ---------------------------------------------------------------
task automatic create_models(int seed);
  logic [31:0] header;
  run_seed = seed;
  report   = new();
  code     = new();
  random   = new(seed);
  if (code.self_test(random) != 0)
    report.error("bench encoder self test failed");
  for (int p = 0; p < PORTS; p++) begin
    peer[p] = new(p, code, report, seed);
    xbar[p] = new(p, code, report, peer[p], seed, FLIT_OFFSET, TILE);
    peer[p].crossbar = xbar[p];
    peer[p].hold_new      = 1;
    xbar[p].egress_budget = 0;
    xbar[p].trace    = $test$plusargs("trace");
    for (int v = 0; v < 4; v++)
      egress_flits[p][v] = xbar[p].egress_flit[v];
  end
  started = 1;
endtask

// PCS and channel latency each way; the channels must be empty
task automatic set_link_latency(int cycles);
  link_latency = cycles;
  for (int p = 0; p < PORTS; p++)
    peer[p].link_latency = cycles;
endtask

task automatic load_patterns();
  int count;
  int base;
  int errors;
  int index_list[$];
  int value_list[$];
  for (int i = 0; i < 32 * 1024; i++)
    pattern_words[i] = 32'hFFFF_FFFF;
  $readmemh("tests/cases/rs_patterns.hex", pattern_words);
  count = int'(pattern_words[0]);
  if (pattern_words[0] === 32'hFFFF_FFFF || count <= 0 || count > 1000) begin
    report.error("decoder patterns: tests/cases/rs_patterns.hex is missing or has no patterns");
    patterns_loaded = 0;
    return;
  end
  for (int p = 0; p < PORTS; p++) begin
    peer[p].pattern_count = count;
    for (int k = 0; k < count; k++) begin
      base   = 32 * (k + 1);
      errors = int'(pattern_words[base]);
      index_list.delete();
      value_list.delete();
      for (int e = 0; e < errors && e < 15; e++) begin
        index_list.push_back(int'(pattern_words[base + 3 + e][31:16]));
        value_list.push_back(int'(pattern_words[base + 3 + e][9:0]));
      end
      peer[p].pattern_errors.push_back(errors);
      peer[p].pattern_outcome.push_back(int'(pattern_words[base + 1]));
      peer[p].pattern_index.push_back(index_list);
      peer[p].pattern_value.push_back(value_list);
    end
  end
  patterns_loaded = count;
endtask

task automatic wait_cycles(int count);
  repeat (count)
    @(posedge clk);
endtask

// ---------------------------------------------------------------
// Link bring-up
// ---------------------------------------------------------------
task automatic bring_up(bit [PORTS-1:0] mask, int limit);
  bit all_up;
  longint start;
  start = cycle;
  for (int p = 0; p < PORTS; p++)
    if (mask[p])
      peer[p].enable = 1;
  do begin
    wait_cycles(1);
    all_up = 1;
    for (int p = 0; p < PORTS; p++)
      if (mask[p] && !(peer[p].state == LINK_UP && peer[p].dut_control == LINK_UP))
        all_up = 0;
  end while (!all_up && cycle - start < limit);
  if (!all_up) begin
    for (int p = 0; p < PORTS; p++)
      if (mask[p] && !(peer[p].state == LINK_UP && peer[p].dut_control == LINK_UP))
        report.fatal($sformatf("port %0d: link not up after %0d cycles (peer %0d, port sends %0d)",
                               p, limit, peer[p].state, peer[p].dut_control));
    finish_run();
  end
endtask

// The peers see the reset ports send INIT
task automatic wait_link_down(bit [PORTS-1:0] mask, int limit);
  bit all_down;
  longint start;
  start = cycle;
  do begin
    wait_cycles(1);
    all_down = 1;
    for (int p = 0; p < PORTS; p++)
      if (mask[p] && peer[p].enable && peer[p].dut_control != LINK_INIT)
        all_down = 0;
  end while (!all_down && cycle - start < limit + 2 * link_latency);
  for (int p = 0; p < PORTS; p++)
    if (mask[p] && peer[p].enable && peer[p].dut_control != LINK_INIT)
      report.fatal($sformatf("port %0d: no INIT seen %0d cycles after the core reset", p, limit + 2 * link_latency));
endtask

// ---------------------------------------------------------------
// Traffic profiles
// ---------------------------------------------------------------
task automatic set_traffic(bit [PORTS-1:0] mask, bit [3:0] lanes, int correctable, int uncorrectable, int loss);
  for (int p = 0; p < PORTS; p++)
    if (mask[p]) begin
      peer[p].lane_mask             = lanes;
      peer[p].hold_new              = 0;
      peer[p].fill_percent          = 100;
      peer[p].correctable_percent   = correctable;
      peer[p].uncorrectable_percent = uncorrectable;
      peer[p].inject_enable         = correctable > 0 || uncorrectable > 0;
      peer[p].loss_percent          = loss;
      xbar[p].egress_mask           = lanes;
      xbar[p].egress_budget         = -1;
      xbar[p].egress_percent        = 100;
    end
endtask

// ---------------------------------------------------------------
// Drain both directions, then stop the peers' codewords
// ---------------------------------------------------------------
function automatic bit port_drained(int p, output string why);
  why = "";
  if (!peer[p].transmit_drained())
    why = "flits toward the port not all acknowledged";
  else if (!xbar[p].drained())
    why = "crossbar not empty";
  for (int v = 0; v < 4 && why == ""; v++) begin
    if (peer[p].rx_index[v] < xbar[p].egress_next[v] && xbar[p].egress_next[v] - 1 > peer[p].rx_skip_limit[v])
      why = $sformatf("egress flits of VL %0d not all received (%0d of %0d)", v, peer[p].rx_index[v], xbar[p].egress_next[v]);
    else if (peer[p].credits_available(v) != init_window[p])
      why = $sformatf("VL %0d: the port advertises %0d unspent credits, window %0d",
                      v, peer[p].credits_available(v), init_window[p]);
    else if (peer[p].credit_due[v].size() != 0)
      why = "peer credits still due";
  end
  return why == "";
endfunction

task automatic drain(bit [PORTS-1:0] mask, int limit);
  bit all_done;
  string why;
  longint start;
  for (int p = 0; p < PORTS; p++) begin
    peer[p].hold_new      = 1;
    peer[p].inject_enable = 0;
    peer[p].loss_percent  = 0;
    peer[p].losses_due    = 0;
    peer[p].starve_mask   = 0;
    peer[p].ack_freeze    = 0;
    peer[p].pattern_queue.delete();
    xbar[p].egress_budget = 0;
    xbar[p].stall_mode    = 0;
    xbar[p].drain_stop    = 0;
  end
  start = cycle;
  do begin
    wait_cycles(8);
    all_done = 1;
    for (int p = 0; p < PORTS; p++)
      if (mask[p] && !port_drained(p, why))
        all_done = 0;
  end while (!all_done && cycle - start < limit);
  for (int p = 0; p < PORTS; p++)
    if (mask[p] && !port_drained(p, why))
      report.fatal($sformatf("port %0d not drained after %0d cycles: %s", p, limit, why));

  // Traffic of the run
  for (int p = 0; p < PORTS; p++)
    if (mask[p])
      $display("port %0d: %0d codewords sent, %0d received (%0d taken as lost), flits %0d in and %0d out, %0d replayed out, %0d duplicates, %0d good and %0d failed statuses, %0d beats dropped",
               p, peer[p].codewords_sent, peer[p].codewords_received, peer[p].codewords_lost,
               xbar[p].committed[0] + xbar[p].committed[1] + xbar[p].committed[2] + xbar[p].committed[3],
               peer[p].flits_received, peer[p].replays_seen, peer[p].duplicates_received,
               xbar[p].statuses_good, xbar[p].statuses_failed, xbar[p].dropped_beats);

  // Every flit toward the port delivered once
  for (int p = 0; p < PORTS; p++)
    if (mask[p])
      for (int v = 0; v < 4; v++)
        if (peer[p].session_new[v] > 0 && xbar[p].xb_next[v] != peer[p].next_index[v])
          report.error($sformatf("port %0d VL %0d: %0d flits sent, crossbar got up to %0d",
                                 p, v, peer[p].next_index[v], xbar[p].xb_next[v]));

  // Stop sending so that the counters hold still
  for (int p = 0; p < PORTS; p++)
    peer[p].enable = 0;
  wait_cycles(100 + link_latency);
endtask

// ---------------------------------------------------------------
// Port counters against the models
// ---------------------------------------------------------------
task automatic check_counters(bit [PORTS-1:0] mask);
  logic [31:0] value [16];
  int expected_sum;
  int seen_sum;
  int naks_before;
  int naks_after;
  for (int p = 0; p < PORTS; p++) begin
    if (!mask[p] || !counter_ports[p])
      continue;
    for (int r = 0; r < 10; r++) begin
      if (r == 7)
        naks_before = peer[p].dut_nak_codewords;
      port_read(p, r, value[r]);
      if (r == 7)
        naks_after = peer[p].dut_nak_codewords;
    end
    if (value[0][1:0] !== 2'd2)
      report.fatal($sformatf("port %0d LINK_STATE reads %h, UP expected", p, value[0]));
    expected_sum = peer[p].tally_clean + peer[p].tally_corrected + peer[p].tally_failed + peer[p].tally_dropped;
    seen_sum     = int'(value[1] + value[2] + value[3] + value[4]);
    $display("port %0d counters: good %0d corrected %0d failed %0d forced %0d duplicate %0d ack dropped %0d nak codewords %0d accepted %0d ignored %0d",
             p, value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8], value[9]);
    $display("port %0d expected: good %0d corrected %0d failed %0d forced %0d, NAKs sent %0d, NAK codewords received %0d",
             p, peer[p].tally_clean, peer[p].tally_corrected, peer[p].tally_failed, peer[p].tally_dropped,
             peer[p].naks_sent_good, peer[p].dut_nak_codewords);
    if (seen_sum != expected_sum)
      report.fatal($sformatf("port %0d: codeword counters add to %0d, %0d codewords received", p, seen_sum, expected_sum));
    if (counters_exact) begin
      if (int'(value[1]) != peer[p].tally_clean)
        report.fatal($sformatf("port %0d CW_GOOD %0d, expected %0d", p, value[1], peer[p].tally_clean));
      if (int'(value[2]) != peer[p].tally_corrected)
        report.fatal($sformatf("port %0d CW_CORRECTED %0d, expected %0d", p, value[2], peer[p].tally_corrected));
      if (int'(value[3]) != peer[p].tally_failed)
        report.fatal($sformatf("port %0d CW_FAILED %0d, expected %0d", p, value[3], peer[p].tally_failed));
    end
    if ((counters_exact || forced_exact) && int'(value[4]) != peer[p].tally_dropped)
      report.fatal($sformatf("port %0d CW_FORCED %0d, expected %0d", p, value[4], peer[p].tally_dropped));
    if (!resets_in_run) begin
      if (value[6] != 0)
        report.fatal($sformatf("port %0d ACK_DROPPED %0d, the peer never left the window", p, value[6]));
      if (int'(value[8] + value[9]) != peer[p].naks_sent_good)
        report.fatal($sformatf("port %0d NAK_ACCEPTED + NAK_IGNORED %0d, %0d NAKs sent in good codewords",
                               p, value[8] + value[9], peer[p].naks_sent_good));
      // Codewords keep going out while the read crosses
      if (int'(value[7]) < naks_before || int'(value[7]) > naks_after + 1)
        report.fatal($sformatf("port %0d NAK_SENT_CODEWORDS %0d, %0d to %0d codewords with a NAK received",
                               p, value[7], naks_before, naks_after));
    end
  end
endtask

// ---------------------------------------------------------------
// Port register map: read-write, read-only and unmapped words
// ---------------------------------------------------------------
task automatic check_port_registers(int p);
  logic [31:0] value;
  logic [31:0] earlier;
  port_write(p, 'h11, 32'hC3A5_5A3C);
  port_read(p, 'h11, value);
  if (value !== 32'hC3A5_5A3C)
    report.fatal($sformatf("port %0d SCRATCH reads %h, C3A55A3C written", p, value));
  port_write(p, 'h11, 32'h3C5A_A5C3);
  port_read(p, 'h11, value);
  if (value !== 32'h3C5A_A5C3)
    report.fatal($sformatf("port %0d SCRATCH reads %h, 3C5AA5C3 written", p, value));
  port_write(p, 'h10, 32'h0000_01F0);
  port_read(p, 'h10, value);
  if (value !== 32'h0000_00F0)
    report.fatal($sformatf("port %0d INIT_WINDOW reads %h after writing 1F0, 8 bits F0 expected", p, value));
  port_write(p, 'h10, init_window[p]);
  port_read(p, 'h10, value);
  if (int'(value) != init_window[p])
    report.fatal($sformatf("port %0d INIT_WINDOW reads %h, %0d written", p, value, init_window[p]));
  port_read(p, 'h01, earlier);
  port_write(p, 'h01, ~earlier);
  port_read(p, 'h01, value);
  if (value !== earlier)
    report.fatal($sformatf("port %0d CW_GOOD changed from %h to %h on a write", p, earlier, value));
  port_write(p, 'h0C, 32'hFFFF_FFFF);
  port_read(p, 'h0C, value);
  if (value !== 0)
    report.fatal($sformatf("port %0d unmapped word 0C reads %h", p, value));
  port_read(p, 'h1F, value);
  if (value !== 0)
    report.fatal($sformatf("port %0d unmapped word 1F reads %h", p, value));
endtask

// ---------------------------------------------------------------
// Figures of the sustained workload
// ---------------------------------------------------------------
task automatic print_figures(bit [PORTS-1:0] mask);
  real line_gbps;
  real lowest;
  int fec;
  int replay;
  lowest = 1.0e9;
  fec    = 0;
  replay = 0;
  for (int p = 0; p < PORTS; p++) begin
    if (!mask[p])
      continue;
    // Codewords decoded over the time between the first and the last of them
    line_gbps = 0.0;
    if (peer[p].measure_count > 1)
      line_gbps = 2720.0 * (peer[p].measure_count - 1) / ((peer[p].measure_last - peer[p].measure_first) * period_ns);
    $display("port %0d: %0d codewords decoded in %0d cycles, %0.2f Gb/s, FEC latency %0d (%0d samples), replay latency %0d (%0d samples)",
             p, peer[p].measure_count, peer[p].measure_last - peer[p].measure_first, line_gbps, xbar[p].fec_latency_max,
             xbar[p].fec_latency_count, peer[p].replay_latency_max, peer[p].replay_latency_count);
    if (line_gbps < lowest)
      lowest = line_gbps;
    if (xbar[p].fec_latency_max > fec)
      fec = xbar[p].fec_latency_max;
    if (peer[p].replay_latency_max > replay)
      replay = peer[p].replay_latency_max;
    if (xbar[p].fec_latency_count == 0)
      report.error($sformatf("port %0d: no slot 0 flit forwarded, no FEC latency measured", p));
    if (peer[p].replay_latency_count == 0)
      report.error($sformatf("port %0d: no accepted NAK, no replay latency measured", p));
  end
  $display("FIGURE rx_line_gbps %0.2f", lowest);
  $display("FIGURE fec_latency_cycles %0d", fec);
  $display("FIGURE replay_latency_cycles %0d", replay);
endtask

// Largest latencies of the run so far, over every port
function automatic void print_latencies(string label);
  int fec;
  int fec_count;
  int replay;
  int replay_count;
  fec          = 0;
  fec_count    = 0;
  replay       = 0;
  replay_count = 0;
  for (int p = 0; p < PORTS; p++) begin
    if (xbar[p].fec_latency_max > fec)
      fec = xbar[p].fec_latency_max;
    if (peer[p].replay_latency_max > replay)
      replay = peer[p].replay_latency_max;
    fec_count    += xbar[p].fec_latency_count;
    replay_count += peer[p].replay_latency_count;
  end
  $display("latency %s: FEC at most %0d cycles over %0d codewords, replay at most %0d cycles over %0d NAKs, link latency %0d",
           label, fec, fec_count, replay, replay_count, link_latency);
endfunction

// Codewords decoded from now for the given number of cycles
task automatic measure_decoding(int cycles);
  for (int p = 0; p < PORTS; p++) begin
    peer[p].measure_from  = cycle;
    peer[p].measure_to    = cycle + cycles;
    peer[p].measure_count = 0;
  end
  wait_cycles(cycles);
endtask


// ---------------------------------------------------------------
// End of a run
// ---------------------------------------------------------------
task automatic finish_run();
  print_latencies("of the run");
  if (report.errors == 0)
    $display("BENCH PASS");
  else begin
    $display("BENCH FAIL %0d errors", report.errors);
    $error("bench failed");
  end
  $finish(0);
endtask

// ---------------------------------------------------------------
// Runs shared by both benches
// ---------------------------------------------------------------

// Sustained workload: every port at the shortest codeword interval, with
// failures and losses mixed in so that replays run under load
task automatic run_workload(int measure_cycles = 2400, bit figures = 1);
  int pulled_start [PORTS];
  int replays_start [PORTS];
  int failed_start [PORTS];
  real lowest;
  for (int p = 0; p < PORTS; p++) begin
    peer[p].interval         = CODEWORD_INTERVAL;
    peer[p].pull_idle_percent = 30;
    xbar[p].drain_percent    = 95;
  end
  bring_up(active, 3000);
  set_traffic(active, 4'hF, 15, 3, 5);
  wait_cycles(300);
  for (int p = 0; p < PORTS; p++) begin
    pulled_start[p]  = peer[p].flits_pulled;
    replays_start[p] = peer[p].replay_latency_count;
    failed_start[p]  = peer[p].tally_failed;
    peer[p].schedule_failure(8 + 5 * p);
    peer[p].losses_due = 1;
  end
  measure_decoding(measure_cycles);
  for (int p = 0; p < PORTS; p++)
    if (active[p]) begin
      if (peer[p].tally_failed == failed_start[p])
        report.error($sformatf("port %0d: no failed codeword in the measured workload", p));
      if (peer[p].replay_latency_count == replays_start[p])
        report.error($sformatf("port %0d: no replay measured in the workload at line rate", p));
    end
  if (figures)
    print_figures(active);

  // Flits sent per cycle, the PCS pulling at line rate
  lowest = 1.0;
  for (int p = 0; p < PORTS; p++)
    if (active[p] && real'(peer[p].flits_pulled - pulled_start[p]) / real'(measure_cycles) < lowest)
      lowest = real'(peer[p].flits_pulled - pulled_start[p]) / real'(measure_cycles);
  if (figures)
    $display("FIGURE tx_flits_per_cycle %0.3f", lowest);
  else
    $display("tx flits per cycle %0.3f", lowest);
  drain(active, 4000);
  check_counters(active);
  check_pool(active);
  print_latencies("of the workload");
endtask

// Uncorrectable codewords: the same VL continued, corrupted tags, a steady rate
task automatic run_failures(int repeats = 12, int phase_cycles = 800);
  for (int p = 0; p < PORTS; p++)
    peer[p].interval = CODEWORD_INTERVAL;
  bring_up(active, 3000);

  // A failed codeword, then a good one continuing VLs 0 and 1 at the shortest interval
  set_traffic(active, 4'h3, 0, 0, 0);
  for (int p = 0; p < PORTS; p++)
    for (int k = 0; k < repeats; k++)
      peer[p].schedule_failure(4);
  wait_cycles(repeats * 5 * CODEWORD_INTERVAL + 100);

  // Failed codewords with their tags corrupted
  set_traffic(active, 4'hF, 0, 12, 0);
  for (int p = 0; p < PORTS; p++)
    peer[p].corrupt_tags = 1;
  wait_cycles(phase_cycles);

  // Failures at a set rate with correctable codewords and losses, intervals
  // up to two cycles over the shortest, and the PCS pausing for up to six
  // cycles at a time
  for (int p = 0; p < PORTS; p++) begin
    peer[p].corrupt_tags       = 0;
    peer[p].interval_jitter    = 2;
    peer[p].pull_pause_percent = 8;
    peer[p].worst_pull         = 0;
  end
  set_traffic(active, 4'hF, 20, 8, 4);
  wait_cycles(phase_cycles);
  for (int p = 0; p < PORTS; p++) begin
    peer[p].interval_jitter    = 0;
    peer[p].pull_pause_percent = 0;
    peer[p].worst_pull         = 1;
  end

  drain(active, 4000);
  check_counters(active);
  check_pool(active);
  print_latencies("after the failures");
endtask

// One VL starved of credit in each direction while the others run
task automatic run_starve();
  int slots_start [PORTS];
  int flits_start [PORTS];
  int committed_start [PORTS][4];
  int received_start [PORTS];
  int granted_left [PORTS];
  int credits_left [PORTS][4];
  int received_from [PORTS][4];
  int grace;
  real share_before [PORTS];
  real rate_before [PORTS];
  real share;
  real rate;
  int committed;
  longint start;
  for (int p = 0; p < PORTS; p++) begin
    peer[p].interval          = CODEWORD_INTERVAL;
    peer[p].pull_idle_percent = 0;
    peer[p].worst_pull        = 0;
    xbar[p].drain_percent     = 100;
  end
  egress_registered = !TILE;
  bring_up(active, 3000);
  set_traffic(active, 4'hF, 0, 0, 0);
  wait_cycles(200);

  // The PCS pulling every cycle: a new flit in every flit slot
  for (int p = 0; p < PORTS; p++) begin
    slots_start[p] = peer[p].flit_slots_pulled;
    flits_start[p] = peer[p].flits_pulled;
  end
  wait_cycles(400);
  for (int p = 0; p < PORTS; p++) begin
    share = real'(peer[p].flits_pulled - flits_start[p]) / real'(peer[p].flit_slots_pulled - slots_start[p]);
    $display("port %0d: egress flits in %0.3f of the flit slots, the PCS pulling every cycle", p, share);
    if (share < 0.95)
      report.error($sformatf("port %0d: egress flits fill only %0.3f of the flit slots with the PCS pulling every cycle", p, share));
  end
  for (int p = 0; p < PORTS; p++)
    peer[p].pull_idle_percent = 30;

  // Throughput of VLs 0, 1 and 3 with every VL running, then with VL 2 starved
  for (int phase = 0; phase < 2; phase++) begin
    if (phase == 1) begin
      // The peer keeps its buffer full, the crossbar keeps its VL 2 queue
      for (int p = 0; p < PORTS; p++) begin
        peer[p].starve_mask = 4'b0100;
        xbar[p].drain_stop  = 4'b0100;
        granted_left[p]     = int'(8'(peer[p].grant_total[2] - 8'(peer[p].expected[2]))) + peer[p].credit_due[2].size();
        received_start[p]   = peer[p].measure_lanes_flits[2];
      end
      wait_cycles(300);
    end
    start = cycle;
    for (int p = 0; p < PORTS; p++) begin
      slots_start[p] = peer[p].flit_slots_pulled;
      flits_start[p] = peer[p].flits_pulled;
      for (int v = 0; v < 4; v++)
        committed_start[p][v] = xbar[p].committed[v];
    end
    wait_cycles(500);
    for (int p = 0; p < PORTS; p++) begin
      share     = real'(peer[p].flits_pulled - flits_start[p]) / real'(peer[p].flit_slots_pulled - slots_start[p]);
      committed = 0;
      for (int v = 0; v < 4; v++)
        committed += xbar[p].committed[v] - committed_start[p][v];
      rate = real'(committed) / real'(cycle - start);
      if (phase == 0) begin
        share_before[p] = share;
        rate_before[p]  = rate;
        continue;
      end
      $display("port %0d: egress flits in %0.3f of the slots (%0.3f earlier), ingress %0.3f flits per cycle (%0.3f earlier)",
               p, share, share_before[p], rate, rate_before[p]);
      if (share < 0.9 * share_before[p])
        report.error($sformatf("port %0d: with VL 2 starved the egress fills %0.3f of the slots, %0.3f earlier", p, share, share_before[p]));
      if (rate < 0.9 * 16.0 / CODEWORD_INTERVAL)
        report.error($sformatf("port %0d: with VL 2 starved VLs 0, 1, 3 bring %0.3f flits per cycle", p, rate));
      if (peer[p].measure_lanes_flits[2] - received_start[p] > granted_left[p])
        report.error($sformatf("port %0d: %0d flits on VL 2 with %0d credits left", p,
                               peer[p].measure_lanes_flits[2] - received_start[p], granted_left[p]));
    end
  end

  // Every VL starved: the port sends exactly the credits that it holds.
  // Each VL still returns the credits of up to three more flits, so that
  // its last total has a set pattern in bits 1:0, other for each VL and
  // port, and a total bit stuck at either value shows.
  for (int p = 0; p < PORTS; p++) begin
    peer[p].starve_mask       = 4'h0;
    peer[p].pull_idle_percent = 0;
    xbar[p].drain_stop        = 0;
  end
  wait_cycles(2);
  for (int p = 0; p < PORTS; p++)
    for (int v = 0; v < 4; v++) begin
      grace = ((3 - v + p - int'(peer[p].grant_total[v]) - peer[p].credit_due[v].size()) % 4 + 4) % 4;
      peer[p].starve_grace[v] = grace;
      peer[p].starve_mask[v]  = 1;
      credits_left[p][v]      = int'(8'(peer[p].grant_total[v] - 8'(peer[p].expected[v]))) + peer[p].credit_due[v].size() + grace;
      received_from[p][v]     = peer[p].measure_lanes_flits[v];
    end
  wait_cycles(STARVE_ALL_CYCLES);
  for (int p = 0; p < PORTS; p++)
    if (active[p])
      $display("port %0d: %0d %0d %0d %0d flits on VLs 0 to 3 with every VL starved", p,
               peer[p].measure_lanes_flits[0] - received_from[p][0], peer[p].measure_lanes_flits[1] - received_from[p][1],
               peer[p].measure_lanes_flits[2] - received_from[p][2], peer[p].measure_lanes_flits[3] - received_from[p][3]);
  for (int p = 0; p < PORTS; p++)
    for (int v = 0; v < 4; v++)
      if (active[p] && peer[p].measure_lanes_flits[v] - received_from[p][v] != credits_left[p][v])
        report.error($sformatf("port %0d VL %0d: %0d flits sent with every VL starved, %0d credits held", p, v,
                               peer[p].measure_lanes_flits[v] - received_from[p][v], credits_left[p][v]));
  drain(active, 6000);
  check_counters(active);
  check_pool(active);
endtask

// Cases found by the link protocol model
task automatic run_protocol();
  // A flit offered as soon as the port goes UP reaches the peer
  for (int p = 0; p < PORTS; p++) begin
    peer[p].interval      = CODEWORD_INTERVAL;
    xbar[p].egress_mask   = 4'h1;
    xbar[p].egress_budget = 1;
  end
  bring_up(active, 3000);
  wait_cycles(300);
  for (int p = 0; p < PORTS; p++)
    if (active[p] && peer[p].rx_index[0] != 1)
      report.error($sformatf("port %0d: the flit offered at link start never reached the peer", p));

  // The peer restarts while the egress queue is full: no flit without credit
  set_traffic(active, 4'hF, 0, 0, 0);
  wait_cycles(300);
  for (int p = 0; p < PORTS; p++)
    if (active[p])
      peer[p].restart(cycle);
  bring_up(active, 3000);
  wait_cycles(300);

  // The peer restarts three times in a row: the port never advertises more than its window
  for (int k = 0; k < 3; k++) begin
    for (int p = 0; p < PORTS; p++)
      if (active[p])
        peer[p].restart(cycle);
    wait_cycles(60);
  end
  bring_up(active, 3000);
  wait_cycles(300);

  // Repeated NAKs of VL 0 with the PCS pulling every cycle: replays carry the data first sent
  set_traffic(active, 4'h1, 0, 0, 12);
  for (int p = 0; p < PORTS; p++) begin
    peer[p].pull_idle_percent = 0;
    peer[p].worst_pull        = 0;
  end
  wait_cycles(700);
  for (int p = 0; p < PORTS; p++) begin
    peer[p].loss_percent      = 0;
    peer[p].pull_idle_percent = 30;
    peer[p].worst_pull        = 1;
  end
  protocol_reset_case();
  drain(active, 6000);
  check_pool(active);
endtask

// Every pattern of the pattern file, each codeword alone
task automatic run_decoder();
  int count;
  load_patterns();
  if (patterns_loaded == 0)
    finish_run();
  count = patterns_loaded;
  // One cycle over the shortest interval, so that no codeword is failed by rollback
  for (int p = 0; p < PORTS; p++)
    peer[p].interval = CODEWORD_INTERVAL + 1;
  bring_up(active, 6000);
  set_traffic(active, 4'hF, 0, 0, 0);
  // Pattern k + p first on port p, so that every port sees every pattern
  for (int p = 0; p < PORTS; p++) begin
    for (int k = 0; k < count; k++)
      peer[p].schedule_pattern((k + p) % count);
    peer[p].schedule_field_errors(FIELD_ERROR_CODEWORDS);
  end
  wait_cycles((2 * count + FIELD_ERROR_CODEWORDS) * (CODEWORD_INTERVAL + 1) + 200);
  for (int p = 0; p < PORTS; p++)
    peer[p].interval = CODEWORD_INTERVAL;
  drain(active, 6000);
  check_counters(active);
  check_pool(active);
endtask

// Review row R14: an idle VL gets a repeated NAK naming its next number,
// the named flit is pulled after the staging read, and uncorrectable
// codewords come back to back with the NAK codewords
task automatic run_nak_next();
  int hits [PORTS];
  int number [PORTS];
  bit wrapped;
  longint start;
  longint pulled;
  for (int p = 0; p < PORTS; p++) begin
    peer[p].interval          = CODEWORD_INTERVAL;
    peer[p].pull_idle_percent = 30;
    hits[p]                   = 0;
  end
  bring_up(active, 3000);

  // VL 2 goes round its bank once, so that every entry holds an older flit
  set_traffic(active, 4'b0100, 0, 0, 0);
  start = cycle;
  do begin
    wait_cycles(8);
    wrapped = 1;
    for (int p = 0; p < PORTS; p++)
      if (active[p] && peer[p].dut_next_seq[2] < 260)
        wrapped = 0;
  end while (!wrapped && cycle - start < 2000);
  if (!wrapped)
    report.error("VL 2 did not send 260 flits");

  // VL 2 falls idle and is acknowledged while the other VLs run
  set_traffic(active, 4'hF, 0, 0, 0);
  for (int p = 0; p < PORTS; p++)
    xbar[p].egress_mask = 4'b1011;
  wait_cycles(300 + 2 * link_latency);

  for (int k = 0; k < 6; k++) begin
    // The peer NAKs the number not yet sent in every codeword, and every
    // third codeword is uncorrectable
    for (int p = 0; p < PORTS; p++)
      if (active[p]) begin
        number[p]              = int'(peer[p].dut_next_seq[2]);
        peer[p].nak_pending[2] = 1;
        peer[p].nak_number[2]  = peer[p].expected[2];
        if (peer[p].expected[2] != peer[p].dut_next_seq[2])
          report.error($sformatf("port %0d: VL 2 not idle, %0d sent and %0d received", p,
                                 peer[p].dut_next_seq[2], peer[p].expected[2]));
        for (int c = 0; c < 3; c++)
          peer[p].schedule_failure(2);
      end
    wait_cycles(4 * CODEWORD_INTERVAL + 7 * k);

    // One flit of VL 2, taken under a NAK that names it
    for (int p = 0; p < PORTS; p++) begin
      xbar[p].egress_mask   = 4'b0100;
      xbar[p].egress_budget = 0;
    end
    wait_cycles(2);
    for (int p = 0; p < PORTS; p++)
      xbar[p].egress_budget = 1;
    wait_cycles(3 * CODEWORD_INTERVAL);
    for (int p = 0; p < PORTS; p++) begin
      xbar[p].egress_mask   = 4'b1011;
      xbar[p].egress_budget = -1;
    end
    wait_cycles(300 + 2 * link_latency);

    // The pull fell between the staging read and the acceptance of a good NAK codeword
    for (int p = 0; p < PORTS; p++)
      if (active[p]) begin
        pulled = peer[p].new_pull_cycle[2][number[p]];
        foreach (peer[p].history[i])
          if (peer[p].history[i].nak_mask[2] && peer[p].history[i].nak_seq[2] == number[p] && !peer[p].history[i].must_fail()
              && !peer[p].history[i].lost && pulled >= peer[p].history[i].sof + 39 && pulled < peer[p].history[i].sof + ACCEPT_OFFSET)
            hits[p]++;
      end
  end
  for (int p = 0; p < PORTS; p++)
    if (active[p]) begin
      $display("port %0d: %0d of 6 flits of VL 2 pulled under a NAK that named them, %0d replayed flits checked",
               p, hits[p], peer[p].replays_checked);
      if (hits[p] == 0)
        report.error($sformatf("port %0d: no flit of VL 2 was pulled between a staging read and the acceptance that named it", p));
    end
  drain(active, 4000);
  check_counters(active);
  check_pool(active);
endtask

// Replay capacity: all 256 entries of VL 1's bank unacknowledged, then
// replayed from the oldest
task automatic replay_capacity_case();
  int held [PORTS];
  int replays_start [PORTS];
  bit [8:0] oldest [PORTS];
  bit full;
  longint start;
  for (int p = 0; p < PORTS; p++) begin
    peer[p].interval          = CODEWORD_INTERVAL;
    peer[p].pull_idle_percent = 0;
    peer[p].worst_pull        = 0;
    for (int v = 0; v < 4; v++)
      peer[p].window[v] = 255;
  end

  // A new session at both ends takes up the windows
  for (int p = 0; p < PORTS; p++)
    if (active[p])
      peer[p].restart(cycle);
  bring_up(active, 3000);
  set_traffic(active, 4'b0010, 0, 0, 0);
  for (int p = 0; p < PORTS; p++) begin
    peer[p].hold_new   = 1;
    peer[p].ack_freeze = 1;
  end

  // The peer takes every flit and returns its credit, but acknowledges none
  start = cycle;
  do begin
    wait_cycles(8);
    full = 1;
    for (int p = 0; p < PORTS; p++)
      if (active[p]) begin
        held[p] = int'(9'(peer[p].dut_next_seq[1] - peer[p].frozen_expected[1]));
        if (held[p] < 256)
          full = 0;
      end
  end while (!full && cycle - start < 1500);
  wait_cycles(200);
  for (int p = 0; p < PORTS; p++)
    if (active[p]) begin
      held[p] = int'(9'(peer[p].dut_next_seq[1] - peer[p].frozen_expected[1]));
      $display("port %0d: %0d flits of VL 1 unacknowledged", p, held[p]);
      if (held[p] != 256)
        report.error($sformatf("port %0d: VL 1 holds %0d flits unacknowledged, the bank holds 256", p, held[p]));
    end

  // One NAK of the oldest; the whole bank is replayed
  for (int p = 0; p < PORTS; p++)
    if (active[p]) begin
      oldest[p]              = peer[p].frozen_expected[1];
      replays_start[p]       = peer[p].replays_lane[1];
      peer[p].nak_pending[1] = 1;
      peer[p].nak_number[1]  = oldest[p];
    end
  start = cycle;
  do begin
    wait_cycles(1);
    full = 1;
    for (int p = 0; p < PORTS; p++)
      if (active[p] && peer[p].nak_pending[1]) begin
        if (peer[p].last_sent != null && peer[p].last_sent.nak_mask[1])
          peer[p].nak_pending[1] = 0;
        else
          full = 0;
      end
  end while (!full && cycle - start < 100);
  wait_cycles(3 * 256 + 200 + 2 * link_latency);
  for (int p = 0; p < PORTS; p++)
    if (active[p]) begin
      $display("port %0d: %0d flits of VL 1 replayed from %0d", p, peer[p].replays_lane[1] - replays_start[p], oldest[p]);
      if (peer[p].replays_lane[1] - replays_start[p] != held[p] || held[p] == 0)
        report.error($sformatf("port %0d: %0d flits of VL 1 replayed, %0d held", p, peer[p].replays_lane[1] - replays_start[p], held[p]));
    end
  for (int p = 0; p < PORTS; p++) begin
    peer[p].ack_freeze = 0;
    peer[p].worst_pull = 1;
  end
  drain(active, 6000);
  check_counters(active);
  check_pool(active);
endtask
