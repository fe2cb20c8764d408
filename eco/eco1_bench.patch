diff --git a/designs/llr_port.json b/designs/llr_port.json
index d497a3f..7659dce 100644
--- a/designs/llr_port.json
+++ b/designs/llr_port.json
@@ -39,7 +39,8 @@
       "+test=decoder",
       "+test=protocol",
       "+test=link_latency",
-      "+test=replay"
+      "+test=replay",
+      "+test=egress"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/designs/llr_tile.json b/designs/llr_tile.json
index 65ef971..a3b24aa 100644
--- a/designs/llr_tile.json
+++ b/designs/llr_tile.json
@@ -54,7 +54,8 @@
       "+test=decoder",
       "+test=protocol",
       "+test=link_latency",
-      "+test=replay"
+      "+test=replay",
+      "+test=egress"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/tb/llr_port_tb.sv b/tb/llr_port_tb.sv
index 4aba4f8..b95a61b 100644
--- a/tb/llr_port_tb.sv
+++ b/tb/llr_port_tb.sv
@@ -4,6 +4,7 @@
 `timescale 1ns/1ps
 
 `include "llr_tb_code.svh"
+`include "llr_tb_ack.svh"
 `include "llr_tb_peer.svh"
 `include "llr_tb_crossbar.svh"
 
@@ -410,9 +411,10 @@ module llr_port_tb;
     reset_cases();
   endtask
 
-  // The R14 case, then the whole bank of one VL replayed
+  // The R14 case, the staging read boundary, then the whole bank of one VL replayed
   task automatic run_replay();
     run_nak_next();
+    staging_boundary_case();
     port_write(0, 'h10, 255);
     init_window[0] = 255;
     replay_capacity_case();
@@ -437,6 +439,7 @@ module llr_port_tb;
     reset_from  = 0;
     reset_until = 8;
     peer[0].count_from = reset_until + 1;
+    ack[0].core_reset(peer[0].count_from);
     xbar[0].settle_until = reset_until + RESET_SETTLE;
     if ($value$plusargs("link_latency=%d", latency))
       set_link_latency(latency);
@@ -452,8 +455,10 @@ module llr_port_tb;
       "protocol": run_protocol();
       "link_latency": run_link_latency();
       "replay":   run_replay();
+      "egress":   run_egress();
       default:    report.error($sformatf("unknown test %s", test));
     endcase
+    check_ack_model(active);
     finish_run();
   end
 
diff --git a/tb/llr_tb_ack.svh b/tb/llr_tb_ack.svh
new file mode 100644
index 0000000..91700db
--- /dev/null
+++ b/tb/llr_tb_ack.svh
@@ -0,0 +1,282 @@
+// ---------------------------------------------------------------
+// llr_tb_ack.svh  Reference model of acknowledge and duplicate counts
+// ---------------------------------------------------------------
+
+typedef class llr_sent_codeword;
+
+// Reset hold of the port, in cycles after its reset
+localparam int LINK_HOLD_CYCLES = 1024;
+
+// Staging read of the NAK in slot v, in cycles after the sof
+localparam int STAGING_OFFSET = 40;
+
+// ---------------------------------------------------------------
+// Sender rules for a NAK
+// ---------------------------------------------------------------
+// Release 1.0: a NAK during a replay of its own VL restarts that replay
+// from its own number. The rule is chosen by name, separately for the
+// port (+sender_rule) and for the bench's peer (+peer_sender_rule).
+localparam int SENDER_RULE_1_0 = 0;
+
+localparam int NAK_DROPPED  = 0;
+localparam int NAK_IGNORED  = 1;
+localparam int NAK_ACCEPTED = 2;
+
+function automatic int sender_rule_by_name(string name);
+  if (name == "1.0")
+    return SENDER_RULE_1_0;
+  return -1;
+endfunction
+
+// Outcome of a NAK at acceptance. A valid NAK whose flit was already in
+// its bank when it was staged starts a replay, or restarts the replay
+// that runs on its VL.
+function automatic int nak_outcome(int rule, bit valid, bit written, bit replay_running);
+  int outcome;
+  outcome = NAK_DROPPED;
+  if (valid && !written)
+    outcome = NAK_IGNORED;
+  else if (valid)
+    case (rule)
+      SENDER_RULE_1_0: outcome = NAK_ACCEPTED;
+    endcase
+  return outcome;
+endfunction
+
+// ---------------------------------------------------------------
+// Port model: link state, acknowledge handling and duplicate drops
+// ---------------------------------------------------------------
+class llr_ack_model;
+  int       rule;
+
+  // Link state of the port from the codewords it accepted
+  int       link_state;
+  bit       state_known;
+  longint   hold_until;
+
+  // Transmit side
+  bit [8:0] next_seq[4];
+  bit [8:0] ack_ptr[4];
+  longint   pull_cycle[4][512];
+  longint   last_new_pull[4];
+  bit       replay_running[4];
+
+  // Receive side
+  bit [8:0] committed[4];
+
+  // Predicted counters since they were last 0 or taken from the port
+  int       duplicates;
+  int       acks_dropped;
+  int       naks_dropped;
+  int       naks_accepted;
+  int       naks_ignored;
+
+  // Statistics, and NAKs whose flit was pulled two or one cycles before
+  // its staging read
+  int       acks_valid;
+  int       naks_in_replay;
+  int       staged_after_write;
+  int       staged_before_write;
+
+  // The model is exact until a codeword's verdict is uncertain
+  bit       sure;
+  string    doubt;
+
+  function new(int sender_rule);
+    rule = sender_rule;
+    core_reset(0);
+  endfunction
+
+  function void clear_session();
+    for (int v = 0; v < 4; v++) begin
+      next_seq[v]       = 0;
+      ack_ptr[v]        = 0;
+      committed[v]      = 0;
+      last_new_pull[v]  = -1000;
+      replay_running[v] = 0;
+      for (int s = 0; s < 512; s++)
+        pull_cycle[v][s] = -1000;
+    end
+  endfunction
+
+  // Core reset: INIT, the counters at 0, codewords ignored for the hold
+  function void core_reset(longint out_of_reset);
+    link_state  = LINK_INIT;
+    state_known = 1;
+    hold_until  = out_of_reset + LINK_HOLD_CYCLES;
+    clear_session();
+
+    duplicates          = 0;
+    acks_dropped        = 0;
+    naks_dropped        = 0;
+    naks_accepted       = 0;
+    naks_ignored        = 0;
+    acks_valid          = 0;
+    naks_in_replay      = 0;
+    staged_after_write  = 0;
+    staged_before_write = 0;
+    sure                = 1;
+    doubt               = "";
+  endfunction
+
+  function void lose_certainty(string reason);
+    if (sure)
+      doubt = reason;
+    sure = 0;
+  endfunction
+
+  // ---------------------------------------------------------------
+  // Flit slot pulled by the PCS
+  // ---------------------------------------------------------------
+  // Returns whether it was a new flit
+  function bit flit_pulled(longint cycle, int lane, bit [8:0] seq);
+    if (seq == next_seq[lane]) begin
+      pull_cycle[lane][seq] = cycle;
+      last_new_pull[lane]   = cycle;
+      next_seq[lane]        = next_seq[lane] + 1;
+      return 1;
+    end
+    if (replay_running[lane] && seq == next_seq[lane] - 9'd1)
+      replay_running[lane] = 0;
+    return 0;
+  endfunction
+
+  // ---------------------------------------------------------------
+  // Acceptance of a codeword sent to the port
+  // ---------------------------------------------------------------
+  // Returns the VLs whose NAK starts or restarts a replay.
+  function bit [3:0] accept(longint cycle, llr_sent_codeword record, bit verdict_unsure);
+    int state_before;
+    int state_after;
+    bit clear;
+    bit has_flit;
+    bit [3:0] accepted;
+    bit [8:0] number;
+    bit [8:0] sent;
+    bit [8:0] behind;
+    bit written;
+    bit valid;
+    int lane;
+
+    accepted = 0;
+    if (cycle < hold_until || !state_known)
+      return 0;
+
+    // Next link state
+    state_before = link_state;
+    state_after  = link_state;
+    clear        = 0;
+    case (link_state)
+      LINK_INIT:
+        if (record.control == LINK_INIT || record.control == LINK_INIT_DONE) begin
+          state_after = LINK_INIT_DONE;
+          clear = 1;
+        end
+      LINK_INIT_DONE:
+        if (record.control == LINK_INIT_DONE || record.control == LINK_UP)
+          state_after = LINK_UP;
+      default:
+        if (record.control == LINK_INIT) begin
+          state_after = LINK_INIT_DONE;
+          clear = 1;
+        end
+    endcase
+
+    // A verdict the bench cannot be sure of
+    has_flit = 0;
+    for (int s = 0; s < 16; s++)
+      if (record.slot_valid[s])
+        has_flit = 1;
+    if (verdict_unsure) begin
+      if (state_after != state_before) begin
+        state_known = 0;
+        lose_certainty($sformatf("link state after the codeword sent at %0d", record.sof));
+      end
+      else if (state_before == LINK_UP && (has_flit || record.nak_mask != 0))
+        lose_certainty($sformatf("verdict of the codeword sent at %0d", record.sof));
+      return 0;
+    end
+    if (record.must_fail())
+      return 0;
+
+    // Slots were checked before the state change: forwarded or duplicate
+    if (state_before == LINK_UP)
+      for (int s = 0; s < 16; s++)
+        if (record.slot_valid[s]) begin
+          lane   = record.slot_lane[s];
+          number = 9'(record.slot_seq[s]);
+          behind = committed[lane] - number;
+          if (behind == 0)
+            committed[lane] = committed[lane] + 1;
+          else if (behind <= 256)
+            duplicates++;
+        end
+
+    link_state = state_after;
+    if (clear)
+      clear_session();
+    if (state_after != LINK_UP || clear)
+      return 0;
+
+    // Tags, each VL's NAK before its last ACK
+    for (int v = 0; v < 4; v++) begin
+      // A new flit pulled in this cycle is numbered next_seq
+      sent = last_new_pull[v] == cycle ? next_seq[v] - 9'd1 : next_seq[v];
+      if (record.nak_mask[v]) begin
+        number  = 9'(record.nak_seq[v]);
+        valid   = 9'(number - ack_ptr[v]) <= 9'(sent - ack_ptr[v]);
+        // In its bank at the staging read: pulled two or more cycles before it
+        written = number != sent && pull_cycle[v][number] <= record.sof + STAGING_OFFSET + v - 2;
+        if (valid && number != sent && pull_cycle[v][number] == record.sof + STAGING_OFFSET + v - 2)
+          staged_after_write++;
+        if (valid && number != sent && pull_cycle[v][number] == record.sof + STAGING_OFFSET + v - 1)
+          staged_before_write++;
+        case (nak_outcome(rule, valid, written, replay_running[v]))
+          NAK_DROPPED:
+            naks_dropped++;
+          NAK_IGNORED:
+            naks_ignored++;
+          NAK_ACCEPTED: begin
+            if (replay_running[v])
+              naks_in_replay++;
+            naks_accepted++;
+            accepted[v]       = 1;
+            ack_ptr[v]        = number;
+            replay_running[v] = 1;
+          end
+        endcase
+      end
+      number = 9'(record.ack_seq[12 + v]);
+      if (9'(number - (ack_ptr[v] - 9'd1)) <= 9'(sent - ack_ptr[v])) begin
+        ack_ptr[v] = number + 9'd1;
+        acks_valid++;
+      end
+      else
+        acks_dropped++;
+    end
+    return accepted;
+  endfunction
+
+  // ---------------------------------------------------------------
+  // After a drain: the port's counters taken as they are, and its
+  // session as the peer sees it
+  // ---------------------------------------------------------------
+  function void adopt(int duplicate_count, int dropped_count, int accepted_count, int ignored_count,
+                      bit [8:0] peer_next[4], bit [8:0] peer_expected[4]);
+    duplicates    = duplicate_count;
+    acks_dropped  = dropped_count;
+    naks_dropped  = 0;
+    naks_accepted = accepted_count;
+    naks_ignored  = ignored_count;
+    link_state    = LINK_UP;
+    state_known   = 1;
+    for (int v = 0; v < 4; v++) begin
+      committed[v]      = peer_next[v];
+      next_seq[v]       = peer_expected[v];
+      ack_ptr[v]        = peer_expected[v];
+      replay_running[v] = 0;
+    end
+    sure  = 1;
+    doubt = "";
+  endfunction
+endclass
diff --git a/tb/llr_tb_code.svh b/tb/llr_tb_code.svh
index 2b316d2..d934ea7 100644
--- a/tb/llr_tb_code.svh
+++ b/tb/llr_tb_code.svh
@@ -27,6 +27,14 @@ localparam int ACCEPT_OFFSET     = 40 + CHIEN_CYCLES;
 localparam int FEC_LATENCY_LIMIT    = 44;
 localparam int REPLAY_LATENCY_LIMIT = 5;
 
+// Worst replay latency of a legal pull pattern, at most one idle cycle
+// between pulls; the benches reach it at CHIEN_POSITIONS = 16
+localparam int REPLAY_LATENCY_WORST = CODEWORD_INTERVAL - 14 > 4 ? CODEWORD_INTERVAL - 14 : 4;
+
+// A flit offered to the port that heads its egress queue is shown in a
+// flit slot within this many cycles
+localparam int EGRESS_SHOW_CYCLES = 4;
+
 // Peer hold after its restart, before the link's own latency
 localparam int RESTART_HOLD = 300;
 
diff --git a/tb/llr_tb_crossbar.svh b/tb/llr_tb_crossbar.svh
index e4b9a88..abe3a94 100644
--- a/tb/llr_tb_crossbar.svh
+++ b/tb/llr_tb_crossbar.svh
@@ -319,6 +319,7 @@ class llr_crossbar_port;
     if (valid && !in_reset) begin
       if (!ready_seen[lane])
         report.error($sformatf("port %0d: egress flit offered on VL %0d without ready", port, lane));
+      peer.egress_waiting.push_back(cycle - 1);
       egress_next[lane]++;
       peer.egress_offered[lane] = egress_next[lane];
       egress_flit[lane]         = code.flit(1, port, lane, egress_next[lane]);
diff --git a/tb/llr_tb_env.svh b/tb/llr_tb_env.svh
index 0e201ad..47f3a9b 100644
--- a/tb/llr_tb_env.svh
+++ b/tb/llr_tb_env.svh
@@ -8,6 +8,7 @@ llr_rs_code       code;
 llr_tb_random     random;
 llr_link_peer     peer [PORTS];
 llr_crossbar_port xbar [PORTS];
+llr_ack_model     ack  [PORTS];
 bit               started;
 longint           cycle;
 longint           watchdog_cycles;
@@ -142,16 +143,37 @@ end
 // ---------------------------------------------------------------
 task automatic create_models(int seed);
   logic [31:0] header;
+  string port_rule_name;
+  string peer_rule_name;
+  int port_rule;
+  int peer_rule;
   run_seed = seed;
   report   = new();
   code     = new();
   random   = new(seed);
   if (code.self_test(random) != 0)
     report.error("bench encoder self test failed");
+
+  // Sender rules of the port's model and of the peer
+  port_rule_name = "1.0";
+  peer_rule_name = "1.0";
+  void'($value$plusargs("sender_rule=%s", port_rule_name));
+  void'($value$plusargs("peer_sender_rule=%s", peer_rule_name));
+  port_rule = sender_rule_by_name(port_rule_name);
+  peer_rule = sender_rule_by_name(peer_rule_name);
+  if (port_rule < 0 || peer_rule < 0) begin
+    report.fatal($sformatf("unknown sender rule: port %s, peer %s", port_rule_name, peer_rule_name));
+    finish_run();
+  end
+  $display("sender rule %s at the port, %s at the peer", port_rule_name, peer_rule_name);
+
   for (int p = 0; p < PORTS; p++) begin
     peer[p] = new(p, code, report, seed);
     xbar[p] = new(p, code, report, peer[p], seed, FLIT_OFFSET, TILE);
-    peer[p].crossbar = xbar[p];
+    ack[p]  = new(port_rule);
+    peer[p].crossbar    = xbar[p];
+    peer[p].ack_model   = ack[p];
+    peer[p].sender_rule = peer_rule;
     peer[p].hold_new      = 1;
     xbar[p].egress_budget = 0;
     xbar[p].trace    = $test$plusargs("trace");
@@ -372,6 +394,7 @@ task automatic check_counters(bit [PORTS-1:0] mask);
              peer[p].naks_sent_good, peer[p].dut_nak_codewords);
     if (seen_sum != expected_sum)
       report.fatal($sformatf("port %0d: codeword counters add to %0d, %0d codewords received", p, seen_sum, expected_sum));
+    compare_ack_model(p, value[5], value[6], value[8], value[9], 1);
     if (counters_exact) begin
       if (int'(value[1]) != peer[p].tally_clean)
         report.fatal($sformatf("port %0d CW_GOOD %0d, expected %0d", p, value[1], peer[p].tally_clean));
@@ -396,6 +419,55 @@ task automatic check_counters(bit [PORTS-1:0] mask);
   end
 endtask
 
+// ---------------------------------------------------------------
+// Acknowledge and duplicate counters against the reference model
+// ---------------------------------------------------------------
+// After a drain every flit has crossed both ways, so the model's
+// sequence numbers must also match the peer's. A model that lost
+// certainty takes the port's counters and the drained session as they
+// are, and is exact again from there.
+function automatic void compare_ack_model(int p, logic [31:0] duplicates, logic [31:0] dropped, logic [31:0] accepted,
+                                          logic [31:0] ignored, bit drained);
+  llr_ack_model model;
+  model = ack[p];
+  $display("port %0d ack model: duplicate %0d ack dropped %0d accepted %0d ignored %0d, %0d valid ACKs, %0d NAKs in a replay of their VL",
+           p, model.duplicates, model.acks_dropped + model.naks_dropped, model.naks_accepted, model.naks_ignored,
+           model.acks_valid, model.naks_in_replay);
+  if (!model.sure) begin
+    $display("port %0d ack model takes the port's counters, unsure of the %s", p, model.doubt);
+    if (drained)
+      model.adopt(int'(duplicates), int'(dropped), int'(accepted), int'(ignored), peer[p].next_seq, peer[p].expected);
+    return;
+  end
+  if (duplicates !== 32'(model.duplicates))
+    report.fatal($sformatf("port %0d FLIT_DUPLICATE %0d, model %0d", p, duplicates, model.duplicates));
+  if (dropped !== 32'(model.acks_dropped + model.naks_dropped))
+    report.fatal($sformatf("port %0d ACK_DROPPED %0d, model %0d (%0d ACKs, %0d NAKs)", p, dropped,
+                           model.acks_dropped + model.naks_dropped, model.acks_dropped, model.naks_dropped));
+  if (accepted !== 32'(model.naks_accepted))
+    report.fatal($sformatf("port %0d NAK_ACCEPTED %0d, model %0d", p, accepted, model.naks_accepted));
+  if (ignored !== 32'(model.naks_ignored))
+    report.fatal($sformatf("port %0d NAK_IGNORED %0d, model %0d", p, ignored, model.naks_ignored));
+  if (drained && model.link_state == LINK_UP && peer[p].state == LINK_UP)
+    for (int v = 0; v < 4; v++) begin
+      if (model.next_seq[v] != peer[p].expected[v])
+        report.fatal($sformatf("port %0d VL %0d: model next_seq %0d, the peer expects %0d", p, v, model.next_seq[v], peer[p].expected[v]));
+      if (model.committed[v] != peer[p].next_seq[v])
+        report.fatal($sformatf("port %0d VL %0d: model committed %0d, the peer sent up to %0d", p, v, model.committed[v], peer[p].next_seq[v]));
+    end
+endfunction
+
+// At the end of a run, with the links quiet
+task automatic check_ack_model(bit [PORTS-1:0] mask);
+  logic [31:0] value [10];
+  for (int p = 0; p < PORTS; p++)
+    if (mask[p] && counter_ports[p]) begin
+      for (int r = 5; r < 10; r++)
+        port_read(p, r, value[r]);
+      compare_ack_model(p, value[5], value[6], value[8], value[9], 0);
+    end
+endtask
+
 // ---------------------------------------------------------------
 // Port register map: read-write, read-only and unmapped words
 // ---------------------------------------------------------------
@@ -467,6 +539,10 @@ task automatic print_figures(bit [PORTS-1:0] mask);
   $display("FIGURE rx_line_gbps %0.2f", lowest);
   $display("FIGURE fec_latency_cycles %0d", fec);
   $display("FIGURE replay_latency_cycles %0d", replay);
+  // The PCS pulls in the worst legal pattern around expected NAKs
+  if (replay != REPLAY_LATENCY_WORST)
+    report.error($sformatf("replay latency at most %0d cycles in the workload, %0d expected from the worst legal pull pattern",
+                           replay, REPLAY_LATENCY_WORST));
 endtask
 
 // Largest latencies of the run so far, over every port
@@ -729,6 +805,57 @@ task automatic run_starve();
   check_pool(active);
 endtask
 
+// Egress queue through its fill levels: no flit slot leaves empty while a
+// flit heads the queue, and three session clears each find a new flit
+// pulled in the clear cycle and the queue full behind it
+task automatic run_egress();
+  int clear_pulls [PORTS];
+  for (int p = 0; p < PORTS; p++) begin
+    peer[p].interval          = CODEWORD_INTERVAL;
+    peer[p].pull_idle_percent = 30;
+    peer[p].worst_pull        = 0;
+  end
+  egress_registered = !TILE;
+  bring_up(active, 3000);
+  set_traffic(active, 4'hF, 0, 0, 0);
+  wait_cycles(300);
+
+  // Offer rates and PCS pauses that move the queue through every level
+  for (int phase = 0; phase < 4; phase++) begin
+    for (int p = 0; p < PORTS; p++) begin
+      peer[p].empty_slot_check   = 1;
+      peer[p].pull_pause_percent = 4 * phase;
+      xbar[p].egress_percent     = phase == 0 ? 100 : 100 - 20 * phase;
+    end
+    wait_cycles(600);
+  end
+  for (int p = 0; p < PORTS; p++) begin
+    peer[p].empty_slot_check   = 0;
+    peer[p].pull_pause_percent = 0;
+    xbar[p].egress_percent     = 100;
+  end
+
+  // The peer restarts; the port clears its session at the first INIT
+  for (int k = 0; k < 3; k++) begin
+    for (int p = 0; p < PORTS; p++) begin
+      clear_pulls[p]     = peer[p].clear_pulls_new;
+      peer[p].clear_pull = 1;
+      if (active[p])
+        peer[p].restart(cycle);
+    end
+    bring_up(active, 3000);
+    wait_cycles(300 + 2 * link_latency);
+    for (int p = 0; p < PORTS; p++)
+      if (active[p] && peer[p].clear_pulls_new == clear_pulls[p])
+        report.error($sformatf("port %0d: no new flit pulled in the cycle of session clear %0d", p, k));
+  end
+  for (int p = 0; p < PORTS; p++)
+    peer[p].clear_pull = 0;
+  drain(active, 6000);
+  check_counters(active);
+  check_pool(active);
+endtask
+
 // Cases found by the link protocol model
 task automatic run_protocol();
   // A flit offered as soon as the port goes UP reaches the peer
@@ -893,6 +1020,87 @@ task automatic run_nak_next();
   check_pool(active);
 endtask
 
+// Staging read boundary: the peer NAKs the next number of the idle VL 2
+// in every codeword, and that flit is pulled at another phase of those
+// codewords in each of 17 steps. Pulled two cycles before a staging read
+// it is in its bank there, one cycle before it is not.
+task automatic staging_boundary_case();
+  bit [PORTS-1:0] done;
+  longint last_sof [PORTS];
+  int after_write [PORTS];
+  int before_write [PORTS];
+  longint start;
+  for (int p = 0; p < PORTS; p++) begin
+    peer[p].interval = CODEWORD_INTERVAL;
+    after_write[p]   = ack[p].staged_after_write;
+    before_write[p]  = ack[p].staged_before_write;
+  end
+  bring_up(active, 3000);
+  set_traffic(active, 4'b0100, 0, 0, 0);
+
+  // The PCS pulls every cycle, so the port's codewords keep their phase
+  for (int p = 0; p < PORTS; p++) begin
+    peer[p].interval_jitter    = 0;
+    peer[p].pull_idle_percent  = 0;
+    peer[p].pull_pause_percent = 0;
+    peer[p].worst_pull         = 0;
+    xbar[p].egress_budget      = 0;
+  end
+  wait_cycles(300 + 2 * link_latency);
+
+  for (int step = 0; step < 17; step++) begin
+    for (int p = 0; p < PORTS; p++)
+      if (active[p]) begin
+        if (peer[p].expected[2] != peer[p].dut_next_seq[2])
+          report.error($sformatf("port %0d: VL 2 not idle, %0d sent and %0d received", p,
+                                 peer[p].dut_next_seq[2], peer[p].expected[2]));
+        peer[p].nak_pending[2] = 1;
+        peer[p].nak_number[2]  = peer[p].expected[2];
+      end
+    wait_cycles(3 * CODEWORD_INTERVAL + link_latency);
+
+    // One flit of VL 2, offered at slot 3 of the port's codeword
+    done  = ~active;
+    start = cycle;
+    while (done != '1 && cycle - start < 100) begin
+      wait_cycles(1);
+      for (int p = 0; p < PORTS; p++)
+        if (!done[p] && peer[p].shown_slot == 3) begin
+          xbar[p].egress_budget = 1;
+          done[p]               = 1;
+        end
+    end
+    wait_cycles(6 * CODEWORD_INTERVAL + 2 * link_latency);
+
+    // The peer's codewords one cycle later from here on
+    for (int p = 0; p < PORTS; p++) begin
+      peer[p].interval = CODEWORD_INTERVAL + 1;
+      last_sof[p]      = peer[p].last_sof_sent;
+    end
+    done  = 0;
+    start = cycle;
+    while (done != '1 && cycle - start < 100) begin
+      wait_cycles(1);
+      for (int p = 0; p < PORTS; p++)
+        if (!done[p] && peer[p].last_sof_sent != last_sof[p]) begin
+          peer[p].interval = CODEWORD_INTERVAL;
+          done[p]          = 1;
+        end
+    end
+  end
+
+  for (int p = 0; p < PORTS; p++)
+    if (active[p]) begin
+      $display("port %0d: %0d NAKs of a flit pulled two cycles before the staging read, %0d one cycle before", p,
+               ack[p].staged_after_write - after_write[p], ack[p].staged_before_write - before_write[p]);
+      if (ack[p].sure && (ack[p].staged_after_write == after_write[p] || ack[p].staged_before_write == before_write[p]))
+        report.error($sformatf("port %0d: the flit was not pulled both two and one cycles before a staging read", p));
+    end
+  drain(active, 4000);
+  check_counters(active);
+  check_pool(active);
+endtask
+
 // Replay capacity: all 256 entries of VL 1's bank unacknowledged, then
 // replayed from the oldest
 task automatic replay_capacity_case();
diff --git a/tb/llr_tb_peer.svh b/tb/llr_tb_peer.svh
index 7557b3f..9093828 100644
--- a/tb/llr_tb_peer.svh
+++ b/tb/llr_tb_peer.svh
@@ -24,6 +24,7 @@ class llr_sent_codeword;
   logic [127:0]     slot_flit[16];
   bit [3:0]         nak_mask;
   int               nak_seq[4];
+  int               ack_seq[16];
 
   function new();
     dropped  = 0;
@@ -84,6 +85,8 @@ class llr_link_peer;
   llr_tb_random     random;
   llr_tb_report     report;
   llr_crossbar_port crossbar;
+  llr_ack_model     ack_model;
+  int               sender_rule;
 
   // Codewords toward the port
   bit       enable;
@@ -123,6 +126,15 @@ class llr_link_peer;
   int       pause_left;
   bit       worst_pull;
 
+  // Egress queue of the port: offer cycles of the flits not yet pulled,
+  // and a pull of a new flit in the cycle of a session clear
+  longint   egress_waiting[$];
+  bit       empty_slot_check;
+  bit       clear_pull;
+  bit       clear_pull_armed;
+  longint   clear_target;
+  int       clear_pulls_new;
+
   // Decoder patterns from the pattern file
   int       pattern_count;
   int       pattern_errors[$];
@@ -247,6 +259,9 @@ class llr_link_peer;
     random   = new(seed * 131 + port_number * 7919 + 17);
     crossbar = null;
 
+    ack_model   = null;
+    sender_rule = SENDER_RULE_1_0;
+
     enable                = 0;
     quiet_from            = 0;
     quiet_until           = 0;
@@ -275,6 +290,11 @@ class llr_link_peer;
     pull_pause_percent = 0;
     pause_left         = 0;
     worst_pull         = 1;
+    empty_slot_check   = 0;
+    clear_pull         = 0;
+    clear_pull_armed   = 0;
+    clear_target       = -1000;
+    clear_pulls_new    = 0;
     for (int v = 0; v < 4; v++) begin
       window[v]       = 128;
       starve_grace[v] = 0;
@@ -427,9 +447,10 @@ class llr_link_peer;
   // so that no codeword sent before the peer saw the restart is taken for the new session.
   function void restart(longint cycle);
     clear_session();
-    state      = LINK_INIT;
-    up_cycle   = 0;
-    hold_until = cycle + RESTART_HOLD + 2 * link_latency;
+    state            = LINK_INIT;
+    up_cycle         = 0;
+    hold_until       = cycle + RESTART_HOLD + 2 * link_latency;
+    clear_pull_armed = clear_pull;
   endfunction
 
   function void reset_tallies();
@@ -459,6 +480,8 @@ class llr_link_peer;
     ignore_until = cycle + 1100;
     reset_start  = cycle;
     count_from   = counted_from;
+    ack_model.core_reset(counted_from);
+    egress_waiting.delete();
     foreach (history[i]) begin
       if (history[i].sof > cycle - 80 && history[i].sof < count_from)
         history[i].counted = 0;
@@ -596,6 +619,7 @@ class llr_link_peer;
       end
       tag[31:24] = grant_total[s % 4];
       groups[s]  = {tag, record.slot_flit[s]};
+      record.ack_seq[s] = int'(tag[20:12]);
     end
     groups[16]        = 0;
     groups[16][1:0]   = 2'(state);
@@ -641,6 +665,12 @@ class llr_link_peer;
     if (record.nak_mask != 0 && record.outcome != OUTCOME_FAILED)
       pull_targets.push_back(record.sof + ACCEPT_OFFSET);
 
+    // The port clears its session at the acceptance of the first INIT
+    if (clear_pull_armed && record.control == LINK_INIT) begin
+      clear_target     = record.sof + ACCEPT_OFFSET;
+      clear_pull_armed = 0;
+    end
+
     if (crossbar != null && crossbar.trace)
       $display("trace port %0d cycle %0d: sof, control %0d, outcome %0d, first VL %0d index %0d seq %0d, nak mask %b",
                port, cycle, record.control, record.outcome, record.slot_lane[0], record.slot_index[0], record.slot_seq[0], record.nak_mask);
@@ -917,6 +947,9 @@ class llr_link_peer;
         index = code.flit_index(flit);
         if (flit != code.flit(1, port, lane, index))
           report.error($sformatf("port %0d VL %0d seq %0d: flit %h is not an egress flit of this VL", port, lane, seq, flit));
+        else if (index <= rx_skip_limit[lane])
+          report.error($sformatf("port %0d VL %0d: egress flit %0d was offered before this session, whose first is %0d",
+                                 port, lane, index, rx_skip_limit[lane] + 1));
         else if (index != rx_index[lane] && !(index > rx_index[lane] && index <= rx_skip_limit[lane] + 1))
           report.error($sformatf("port %0d VL %0d: egress flit %0d arrived, %0d expected", port, lane, index, rx_index[lane]));
         received_session[lane]++;
@@ -962,7 +995,7 @@ class llr_link_peer;
         offset = number - ack_ptr[lane];
         if (offset > span)
           report.error($sformatf("port %0d NAK VL %0d n %0d outside [%0d, %0d]", port, lane, number, ack_ptr[lane], next_seq[lane]));
-        else if (number != next_seq[lane]) begin
+        else if (nak_outcome(sender_rule, 1, number != next_seq[lane], replaying[lane]) == NAK_ACCEPTED) begin
           ack_ptr[lane]    = number;
           replay_ptr[lane] = number;
           replaying[lane]  = 1;
@@ -985,7 +1018,10 @@ class llr_link_peer;
         dut_credit_total[lane] = tag[31:24];
         credit_known[lane]     = 1;
       end
-      else if (credit_step >= 128)
+      // A step of 128 or more is forward only while the unspent credits
+      // stay within the window, as when the grant of a new session's
+      // window comes after its first UP codewords
+      else if (credit_step >= 128 && credits_available(lane) + int'(credit_step) > dut_window)
         report.error($sformatf("port %0d VL %0d credit total went back from %0d to %0d", port, lane, dut_credit_total[lane], tag[31:24]));
       else
         dut_credit_total[lane] = tag[31:24];
@@ -998,45 +1034,65 @@ class llr_link_peer;
   // ---------------------------------------------------------------
   // Pull decision for this cycle
   // ---------------------------------------------------------------
-  function bit pull_feasible(int cycles, bit previous_idle, int needed);
-    int idle_places;
-    int fewest;
-    int count;
+  // Fewest pulls in the given cycles with at most one idle cycle between pulls
+  function int fewest_pulls(int cycles, bit previous_idle);
+    int open;
     if (cycles <= 0)
-      return needed % 17 == 0;
-    idle_places = previous_idle ? cycles - 2 : cycles - 1;
-    if (idle_places < 0)
-      idle_places = 0;
-    fewest = cycles - (idle_places + 1) / 2;
-    count  = fewest + ((needed - fewest) % 17 + 17) % 17;
-    return count <= cycles;
+      return 0;
+    open = previous_idle ? cycles - 1 : cycles;
+    return cycles - (open + 1) / 2;
+  endfunction
+
+  // Some number of pulls, equal to needed modulo 17, fits in the given cycles
+  function bit pulls_fit(int cycles, bit previous_idle, int needed);
+    int fewest;
+    fewest = fewest_pulls(cycles, previous_idle);
+    return fewest + ((needed - fewest) % 17 + 17) % 17 <= cycles;
+  endfunction
+
+  // Pull or idle now, so that the given slot is shown in the target cycle
+  function bit steer_pull(longint cycle, int slot_now, longint target, int slot);
+    int cycles;
+    int needed;
+    cycles = int'(target - cycle);
+    needed = ((slot - slot_now) % 17 + 17) % 17;
+    if (pulls_fit(cycles - 1, 0, needed - 1))
+      return 1;
+    if (!last_idle && pulls_fit(cycles - 1, 1, needed))
+      return 0;
+    return 1;
   endfunction
 
   function bit pull_decision(longint cycle, int slot_now);
     longint target;
-    int remaining;
-    int needed;
-    while (pull_targets.size() > 0 && pull_targets[0] + 5 < cycle)
+    while (pull_targets.size() > 0 && pull_targets[0] + 4 < cycle)
       void'(pull_targets.pop_front());
     if (!pull_enable)
       return 0;
+
+    // Session clear: the queue fills in a pause of six cycles, and slot 8
+    // with a new flit is pulled in the clear cycle itself
+    if (clear_target >= cycle && clear_target - cycle <= 46) begin
+      if (cycle == clear_target)
+        return 1;
+      if (clear_target - cycle <= 6)
+        return 0;
+      return steer_pull(cycle, slot_now, clear_target - 6, 8);
+    end
+
+    // Worst legal pattern around the acceptance cycle A of an expected NAK:
+    // the last flit slot pulled in A, one idle cycle, the control slot, one
+    // idle cycle, then slot 0 with the replayed flit in A + 4
     if (worst_pull && pull_targets.size() > 0) begin
       target = pull_targets[0];
-      // idle, last flit slot, control slot, idle, then the replay can go
-      if (cycle == target + 1 || cycle == target + 4)
-        return last_idle ? 1 : 0;
-      if (cycle >= target + 2 && cycle <= target + 5)
-        return 1;
-      remaining = int'(target - cycle + 1);
-      if (remaining <= 40) begin
-        needed = ((15 - slot_now) % 17 + 17) % 17;
-        if (pull_feasible(remaining - 1, 0, needed - 1))
-          return 1;
-        if (!last_idle && pull_feasible(remaining - 1, 1, needed))
-          return 0;
+      if (cycle == target + 1 || cycle == target + 3)
+        return 0;
+      if (cycle == target + 2 || cycle == target + 4)
         return 1;
-      end
+      if (target - cycle <= 40)
+        return steer_pull(cycle, slot_now, target, 15);
     end
+
     // Pauses of several cycles let the replay reads run ahead
     if (pause_left > 0) begin
       pause_left--;
@@ -1066,6 +1122,8 @@ class llr_link_peer;
     int slot_next;
     bit unclear;
     bit in_session;
+    bit [3:0] model_lanes;
+    int model_state_before;
 
     pulled_cycle = cycle - 1;
     in_session   = state == LINK_UP && dut_control == LINK_UP && pulled_cycle > up_cycle + 100 + 2 * link_latency;
@@ -1106,10 +1164,21 @@ class llr_link_peer;
               staged_maybe[v] = 0;
               replay_known[v] = 0;
             end
+          // A flit slot pulled empty while a flit heads the egress queue
+          if (!tag[11] && empty_slot_check && egress_waiting.size() > 0
+              && egress_waiting[0] <= pulled_cycle - EGRESS_SHOW_CYCLES)
+            report.error($sformatf("port %0d: flit slot %0d pulled empty at %0d, a flit offered at %0d waits in the egress queue",
+                                   port, slot, pulled_cycle, egress_waiting[0]));
           if (tag[11]) begin
             flits_pulled++;
             lane = int'(tag[10:9]);
             seq  = tag[8:0];
+            if (ack_model.flit_pulled(pulled_cycle, lane, seq)) begin
+              if (egress_waiting.size() > 0)
+                void'(egress_waiting.pop_front());
+              if (pulled_cycle == clear_target)
+                clear_pulls_new++;
+            end
             if (crossbar.trace)
               $display("trace port %0d cycle %0d: pulled slot %0d VL %0d seq %0d%s", port, pulled_cycle, slot, lane, seq,
                        seq == dut_next_seq[lane] ? "" : " replay");
@@ -1177,16 +1246,6 @@ class llr_link_peer;
         process_received(beat.arrival);
     end
 
-    // A staging read of a later codeword drops a waiting staged flit of
-    // another number; a failed codeword's tag is not known
-    foreach (history[i])
-      for (int v = 0; v < 4; v++)
-        if (history[i].sof + 40 + v == pulled_cycle && staged_due[v] && staged_accept[v] < pulled_cycle && !history[i].lost
-            && (history[i].outcome == OUTCOME_FAILED || (history[i].nak_mask[v] && 9'(history[i].nak_seq[v]) != staged_seq[v]))) begin
-          staged_due[v]   = 0;
-          staged_maybe[v] = 1;
-        end
-
     // Acceptance of codewords sent: expected counters, NAK watches
     foreach (history[i])
       if (history[i].sof + ACCEPT_OFFSET == pulled_cycle && !in_reset && !history[i].lost) begin
@@ -1198,6 +1257,12 @@ class llr_link_peer;
           measure_count++;
         end
         apply_link_state(history[i], pulled_cycle);
+        model_state_before = ack_model.link_state;
+        model_lanes        = ack_model.accept(pulled_cycle, history[i], crossbar.unsure(pulled_cycle));
+        // A clear empties the egress queue, and flits that reach it before
+        // the port is UP again are dropped
+        if (ack_model.link_state != model_state_before)
+          egress_waiting.delete();
         if (history[i].counted) begin
           if (history[i].dropped)
             tally_dropped++;
@@ -1217,18 +1282,25 @@ class llr_link_peer;
           watch.sof          = history[i].sof;
           watch.lanes        = 0;
           unclear = 0;
-          for (int v = 0; v < 4; v++)
-            if (history[i].nak_mask[v]) begin
-              seq = 9'(history[i].nak_seq[v]);
-              // Ignored: nothing to resend, or sent since the staging read;
-              // a pull close to the staging read may count either way
-              if (seq != dut_next_seq[v] && new_pull_cycle[v][seq] <= history[i].sof + 35) begin
-                watch.lanes[v] = 1;
-                watch.seq[v]   = history[i].nak_seq[v];
-              end
-              else if (seq != dut_next_seq[v] && new_pull_cycle[v][seq] < history[i].sof + 44)
-                unclear = 1;
+          if (ack_model.sure) begin
+            for (int v = 0; v < 4; v++) begin
+              watch.lanes[v] = model_lanes[v];
+              watch.seq[v]   = history[i].nak_seq[v];
             end
+          end
+          else begin
+            // Without the model: a pull close to the staging read may count either way
+            for (int v = 0; v < 4; v++)
+              if (history[i].nak_mask[v]) begin
+                seq = 9'(history[i].nak_seq[v]);
+                if (seq != dut_next_seq[v] && new_pull_cycle[v][seq] <= history[i].sof + 35) begin
+                  watch.lanes[v] = 1;
+                  watch.seq[v]   = history[i].nak_seq[v];
+                end
+                else if (seq != dut_next_seq[v] && new_pull_cycle[v][seq] < history[i].sof + 44)
+                  unclear = 1;
+              end
+          end
           for (int v = 0; v < 4; v++) begin
             if (unclear) begin
               staged_due[v]   = 0;
@@ -1253,6 +1325,17 @@ class llr_link_peer;
                      history[i].nak_mask, history[i].sof, watch.lanes, history[i].nak_seq[0], dut_next_seq[0]);
         end
       end
+    // A staging read of a later codeword, from the acceptance cycle on,
+    // drops a waiting staged flit of another number; a failed codeword's
+    // tag is not known
+    foreach (history[i])
+      for (int v = 0; v < 4; v++)
+        if (history[i].sof + 40 + v == pulled_cycle && staged_due[v] && staged_accept[v] <= pulled_cycle && !history[i].lost
+            && (history[i].outcome == OUTCOME_FAILED || (history[i].nak_mask[v] && 9'(history[i].nak_seq[v]) != staged_seq[v]))) begin
+          staged_due[v]   = 0;
+          staged_maybe[v] = 1;
+        end
+
     for (int i = watches.size() - 1; i >= 0; i--)
       if (watches[i].accept_cycle + 40 < pulled_cycle) begin
         report.error($sformatf("port %0d: NAK of codeword sent at cycle %0d accepted at %0d was not replayed",
diff --git a/tb/llr_tile_tb.sv b/tb/llr_tile_tb.sv
index 92cc834..92173fa 100644
--- a/tb/llr_tile_tb.sv
+++ b/tb/llr_tile_tb.sv
@@ -4,6 +4,7 @@
 `timescale 1ns/1ps
 
 `include "llr_tb_code.svh"
+`include "llr_tb_ack.svh"
 `include "llr_tb_peer.svh"
 `include "llr_tb_crossbar.svh"
 
@@ -786,10 +787,12 @@ module llr_tile_tb;
     core_reset_cases();
   endtask
 
-  // The R14 case, then the whole bank of one VL replayed. The pool grows
-  // so that every port can take a window of 255 on every VL.
+  // The R14 case, the staging read boundary, then the whole bank of one
+  // VL replayed. The pool grows so that every port can take a window of
+  // 255 on every VL.
   task automatic run_replay();
     run_nak_next();
+    staging_boundary_case();
     for (int v = 0; v < 4; v++) begin
       reg_write_word('h004 + v, 2047);
       pool_cap[v] = 2047;
@@ -823,6 +826,7 @@ module llr_tile_tb;
     // Both resets at their shortest from the start state
     for (int p = 0; p < PORTS; p++) begin
       peer[p].count_from   = core_until + RESET_SETTLE;
+      ack[p].core_reset(peer[p].count_from);
       xbar[p].settle_until = core_until + RESET_SETTLE;
     end
     if ($value$plusargs("link_latency=%d", latency))
@@ -846,8 +850,10 @@ module llr_tile_tb;
       "protocol":       run_protocol();
       "link_latency":   run_link_latency();
       "replay":         run_replay();
+      "egress":         run_egress();
       default:          report.error($sformatf("unknown test %s", test));
     endcase
+    check_ack_model(active);
     finish_run();
   end
 
