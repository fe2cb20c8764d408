diff --git a/designs/llr_port.json b/designs/llr_port.json
index d497a3f..216afc1 100644
--- a/designs/llr_port.json
+++ b/designs/llr_port.json
@@ -14,6 +14,7 @@
     "rtl/llr_ram_256x64.v",
     "rtl/llr_ack_unit.v",
     "rtl/llr_xbi_out.v",
+    "rtl/llr_replay_hold.v",
     "rtl/llr_replay_store.v",
     "rtl/llr_egress_queue.v",
     "rtl/llr_tx_framer.v",
diff --git a/designs/llr_tile.json b/designs/llr_tile.json
index 65ef971..3652bbb 100644
--- a/designs/llr_tile.json
+++ b/designs/llr_tile.json
@@ -14,6 +14,7 @@
     "rtl/llr_ram_256x64.v",
     "rtl/llr_ack_unit.v",
     "rtl/llr_xbi_out.v",
+    "rtl/llr_replay_hold.v",
     "rtl/llr_replay_store.v",
     "rtl/llr_egress_queue.v",
     "rtl/llr_tx_framer.v",
diff --git a/model/link.py b/model/link.py
index f93edff..47d4fd0 100644
--- a/model/link.py
+++ b/model/link.py
@@ -8,6 +8,7 @@ WINDOW      = 256
 CREDIT_MOD  = 256
 VLS         = 4
 NAK_SLOTS   = 4
+REPLAY_HOLD = 1024
 
 INIT        = 0
 INIT_DONE   = 1
@@ -165,15 +166,95 @@ def ack_valid(ack_ptr, next_seq, n):
     return in_range(n, seq_sub(ack_ptr, 1), seq_sub(next_seq, 1))
 
 
-def nak_action(ack_ptr, next_seq, staged_next, n):
-    # 'dropped', 'ignored' or 'replay' for NAK(n) at acceptance
+def nak_action(ack_ptr, next_seq, staged_next, n, hold=False):
+    # 'dropped', 'ignored' or 'replay' for NAK(n) at acceptance, with the
+    # replay hold of the VL set or not
     if not in_range(n, ack_ptr, next_seq):
         return "dropped"
     if n == next_seq or n == staged_next:
         return "ignored"
+    if hold and n == ack_ptr:
+        return "ignored"
     return "replay"
 
 
+class ReplayHold:
+    # Replay hold of one VL. cycles is the register REPLAY_HOLD, and 0
+    # gives the release 1.0 rule.
+
+    def __init__(self, cycles=REPLAY_HOLD):
+        self.cycles  = cycles
+        self.active  = False
+        self.running = False
+        self.timer   = 0
+        self.first   = None
+
+    def end(self):
+        self.active  = False
+        self.running = False
+        self.timer   = 0
+
+    def clear(self):
+        # session clear or core reset, which also drops a waiting first flit
+        self.end()
+        self.first = None
+
+    def accept(self, ack_ptr, next_seq, staged_next, nak=None, ack=None):
+        # The VL's NAK and last ACK of one good codeword: the NAK's action
+        # (None without one) and the new ack pointer
+        action  = None
+        pointer = ack_ptr
+        if nak is not None:
+            action = nak_action(ack_ptr, next_seq, staged_next, nak, self.active)
+            if action != "dropped":
+                pointer = nak
+        if ack is not None and ack_valid(ack_ptr, next_seq, ack):
+            pointer = seq_add(ack, 1)
+
+        # The hold keys on the pointer after the NAK step and ends when the
+        # pointer takes another value.
+        if action == "replay":
+            self.first = nak
+        if action == "replay" and self.cycles != 0:
+            self.active  = pointer == nak
+            self.running = False
+            self.timer   = 0
+        elif self.active and pointer != ack_ptr:
+            self.end()
+        return action, pointer
+
+    def staging_read(self, n):
+        # Staging read of NAK(n), from a good or a failed codeword. Another
+        # number drops the first flit still waiting to be sent, and True is
+        # returned. A pull in the cycle of the read's drop comes after it.
+        if self.first is None or n == self.first:
+            return False
+        self.first = None
+        self.first_dropped()
+        return True
+
+    def first_dropped(self):
+        # the timer can no longer start, so the hold ends
+        if self.active:
+            self.end()
+
+    def pull_first(self):
+        # the replay's first flit is pulled, unless it was dropped
+        if self.first is None:
+            return
+        self.first = None
+        if self.active:
+            self.running = True
+
+    def tick(self):
+        # one cycle, from the cycle after the pull; the compare is against
+        # the value in force, so a lower value written ends the hold
+        if self.running:
+            self.timer += 1
+        if self.active and self.timer >= self.cycles:
+            self.end()
+
+
 def credit_available(peer_total, sent_new):
     return (peer_total - sent_new) % CREDIT_MOD
 
diff --git a/model/test_model.py b/model/test_model.py
index ca3b84f..aad9882 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -178,6 +178,129 @@ def test_transmit_rules():
     check(not link.egress_ready(10, 5, 0, 3, 5, 1, False, True, True), "credit covers queued and in flight")
     check(not link.egress_ready(10, 5, 0, 3, 0, 1, True, True, True), "no new flit during a replay")
     check(not link.egress_ready(10, 5, 0, 3, 0, 1, False, True, False), "no flit before the peer is up")
+    check(link.nak_action(12, 20, 20, 12, hold=True) == "ignored", "NAK of the ack pointer held")
+    check(link.nak_action(12, 20, 20, 14, hold=True) == "replay", "later NAK replays under the hold")
+    check(link.nak_action(12, 20, 20, 20, hold=True) == "ignored", "NAK of next_seq ignored under the hold")
+
+
+def test_replay_hold():
+    # one lost codeword: the first NAK replays, its repeats are held
+    hold = link.ReplayHold()
+    check(hold.accept(10, 20, 20, nak=12, ack=11) == ("replay", 12), "first NAK replays")
+    check(hold.active, "replay sets the hold")
+    for repeat in range(13):
+        check(hold.accept(12, 20, 20, nak=12, ack=11) == ("ignored", 12), "repeat %d held" % repeat)
+    check(hold.active, "held repeats keep the hold")
+    check(hold.accept(12, 20, 20, nak=15, ack=14) == ("replay", 15), "NAK of another number restarts")
+    check(hold.active and not hold.running, "restart sets the hold again")
+
+    # NAK and ACK of one VL in one codeword: the hold keys on the NAK's number
+    hold = link.ReplayHold()
+    check(hold.accept(10, 20, 20, nak=12, ack=12) == ("replay", 13), "NAK and ACK in one codeword")
+    check(not hold.active, "the ACK past the NAK ends the hold at once")
+    check(hold.accept(13, 20, 20, nak=13, ack=12) == ("replay", 13), "new loss after the ACK replays")
+
+    # the ack pointer moves during the hold
+    hold = link.ReplayHold()
+    hold.accept(10, 20, 20, nak=12, ack=11)
+    check(hold.accept(12, 20, 20, ack=14) == (None, 15), "ACK moves the pointer")
+    check(not hold.active, "pointer move ends the hold")
+    check(hold.accept(15, 20, 20, nak=15, ack=14) == ("replay", 15), "new loss at the new pointer replays")
+    hold.accept(15, 20, 20, nak=15, ack=14)
+    check(hold.accept(15, 20, 18, nak=18, ack=17) == ("ignored", 18), "NAK of the staged next_seq ignored")
+    check(not hold.active, "ignored NAK that moves the pointer ends the hold")
+
+    # the timer starts at the pull of the first flit and ends the hold
+    hold = link.ReplayHold()
+    hold.accept(10, 20, 20, nak=12, ack=11)
+    for cycle in range(2000):
+        hold.tick()
+    check(hold.active, "timer waits for the pull")
+    hold.pull_first()
+    for cycle in range(link.REPLAY_HOLD - 1):
+        hold.tick()
+    check(hold.active, "hold runs REPLAY_HOLD - 1 cycles after the pull")
+    hold.tick()
+    check(not hold.active, "hold ends at REPLAY_HOLD cycles")
+    check(hold.accept(12, 20, 20, nak=12, ack=11) == ("replay", 12), "repeat after the hold replays again")
+
+    # a lower value written during a hold ends it at once
+    hold = link.ReplayHold()
+    hold.accept(10, 20, 20, nak=12, ack=11)
+    hold.pull_first()
+    for cycle in range(500):
+        hold.tick()
+    hold.cycles = 100
+    hold.tick()
+    check(not hold.active, "timer compared at or above the value in force")
+
+    # session clear
+    hold = link.ReplayHold(2047)
+    hold.accept(0, 4, 4, nak=0, ack=511)
+    hold.clear()
+    check(hold.accept(0, 3, 3, nak=0, ack=511) == ("replay", 0), "new session's first NAK replays")
+
+    # NAK and ACK of the pointer in one codeword under a running hold
+    hold = link.ReplayHold()
+    hold.accept(10, 20, 20, nak=12, ack=11)
+    check(hold.accept(12, 20, 20, nak=12, ack=12) == ("ignored", 13), "held NAK beside the ACK of its flit")
+    check(not hold.active, "that ACK ends the hold")
+
+    # a failed codeword's staging read drops the waiting first flit
+    hold = link.ReplayHold()
+    hold.accept(10, 20, 20, nak=12, ack=11)
+    check(not hold.staging_read(12), "read of the same number keeps the first flit")
+    check(hold.staging_read(17), "read of another number drops the first flit")
+    check(not hold.active, "the drop ends the hold")
+    hold.pull_first()
+    check(not hold.running, "pull in the cycle of the drop starts no timer")
+    check(hold.accept(12, 20, 20, nak=12, ack=11) == ("replay", 12), "next repeat replays after the drop")
+    check(hold.active and hold.first == 12, "that replay sets the hold again")
+    check(hold.accept(12, 20, 20, nak=12, ack=11) == ("ignored", 12), "its repeat is held")
+    hold.pull_first()
+    check(not hold.staging_read(17), "read after the pull drops nothing")
+    check(hold.active and hold.running, "the hold runs on after the pull")
+
+    # without the end at a drop the VL stops: every repeat is held
+    class HoldKeptAtDrop(link.ReplayHold):
+        def first_dropped(self):
+            pass
+
+    stopped = True
+    for rule in (HoldKeptAtDrop, link.ReplayHold):
+        hold = rule()
+        hold.accept(10, 20, 20, nak=12, ack=11)
+        hold.staging_read(17)
+        hold.pull_first()
+        replays = 0
+        for codeword in range(4 * link.REPLAY_HOLD // 17):
+            for cycle in range(17):
+                hold.tick()
+            action, pointer = hold.accept(12, 20, 20, nak=12, ack=11)
+            replays += action == "replay"
+            hold.pull_first()
+        if rule is HoldKeptAtDrop:
+            stopped = replays == 0 and hold.active
+        else:
+            check(replays == 4, "drop, then one replay per REPLAY_HOLD")
+    check(stopped, "a hold kept at a drop holds every repeat")
+
+    # 0 gives the release 1.0 rule
+    generator = random.Random(2)
+    hold = link.ReplayHold(0)
+    same = True
+    ack_ptr = 0
+    next_seq = 40
+    for step in range(2000):
+        nak = (ack_ptr + generator.randrange(0, 4)) % link.SEQ_MOD
+        staged_next = next_seq if generator.randrange(4) else nak
+        expected = link.nak_action(ack_ptr, next_seq, staged_next, nak)
+        action, ack_ptr = hold.accept(ack_ptr, next_seq, staged_next, nak=nak, ack=(nak - 1) % link.SEQ_MOD)
+        same = same and action == expected and not hold.active
+        if generator.randrange(8) == 0:
+            ack_ptr = link.seq_add(ack_ptr, 1)
+            next_seq = link.seq_add(next_seq, 1)
+    check(same, "REPLAY_HOLD 0 gives the release 1.0 actions")
 
 
 # ---------------------------------------------------------------
@@ -259,6 +382,7 @@ def main():
     test_receive_rules()
     test_rollback()
     test_transmit_rules()
+    test_replay_hold()
     test_timing()
     test_groups(generator)
     print("%d passed, %d failed" % (results["passed"], results["failed"]))
diff --git a/rtl/llr_port.v b/rtl/llr_port.v
index 074d33c..11e339e 100644
--- a/rtl/llr_port.v
+++ b/rtl/llr_port.v
@@ -116,6 +116,7 @@ module llr_port (
   wire        credit_apply;
   wire [31:0] credit_total;
   wire [7:0]  init_window;
+  wire [10:0] replay_hold;
   wire        good_increment;
   wire        corrected_increment;
   wire        failed_increment;
@@ -231,6 +232,7 @@ module llr_port (
     .dec_tag              (dec_data[159:128]),
     .tag_apply            (tag_apply),
     .session_clear        (session_clear),
+    .replay_hold          (replay_hold),
     .pulled_kind          (pulled_kind),
     .pulled_vl            (pulled_vl),
     .pulled_sequence      (pulled_sequence),
@@ -366,7 +368,8 @@ module llr_port (
     .nak_sent_increment     (nak_sent_increment),
     .nak_accepted_increment (nak_accepted_increment),
     .nak_ignored_increment  (nak_ignored_increment),
-    .init_window            (init_window)
+    .init_window            (init_window),
+    .replay_hold            (replay_hold)
   );
 
 endmodule
diff --git a/rtl/llr_port_csr.v b/rtl/llr_port_csr.v
index 07dfe1b..e13915d 100644
--- a/rtl/llr_port_csr.v
+++ b/rtl/llr_port_csr.v
@@ -27,7 +27,8 @@ module llr_port_csr (
   input  wire [2:0]  nak_ignored_increment,
 
   // settings
-  output reg  [7:0]  init_window
+  output reg  [7:0]  init_window,
+  output reg  [10:0] replay_hold
 );
 
   localparam ADDR_LINK_STATE      = 5'h00;
@@ -42,7 +43,9 @@ module llr_port_csr (
   localparam ADDR_NAK_IGNORED     = 5'h09;
   localparam ADDR_INIT_WINDOW     = 5'h10;
   localparam ADDR_SCRATCH         = 5'h11;
+  localparam ADDR_REPLAY_HOLD     = 5'h12;
   localparam INIT_WINDOW_RESET    = 8'd128;
+  localparam REPLAY_HOLD_RESET    = 11'd1024;
 
   // ---------------------------------------------------------------
   // Request register
@@ -125,6 +128,7 @@ module llr_port_csr (
     if (!unit_rst_n) begin
       init_window <= INIT_WINDOW_RESET;
       scratch     <= 32'd0;
+      replay_hold <= REPLAY_HOLD_RESET;
     end else if (write_strobe) begin
       if (request_addr == ADDR_INIT_WINDOW) begin
         init_window <= request_wdata[7:0];
@@ -132,6 +136,9 @@ module llr_port_csr (
       if (request_addr == ADDR_SCRATCH) begin
         scratch <= request_wdata;
       end
+      if (request_addr == ADDR_REPLAY_HOLD) begin
+        replay_hold <= request_wdata[10:0];
+      end
     end
   end
 
@@ -154,6 +161,7 @@ module llr_port_csr (
       ADDR_NAK_IGNORED:    read_value = nak_ignored;
       ADDR_INIT_WINDOW:    read_value = {24'd0, init_window};
       ADDR_SCRATCH:        read_value = scratch;
+      ADDR_REPLAY_HOLD:    read_value = {21'd0, replay_hold};
       default:             read_value = 32'd0;
     endcase
   end
diff --git a/rtl/llr_replay_hold.v b/rtl/llr_replay_hold.v
new file mode 100644
index 0000000..d79e81d
--- /dev/null
+++ b/rtl/llr_replay_hold.v
@@ -0,0 +1,116 @@
+// ---------------------------------------------------------------
+// llr_replay_hold.v  Replay hold against repeated NAKs
+// ---------------------------------------------------------------
+
+module llr_replay_hold (
+  input  wire        clk,
+  input  wire        rst_n,
+
+  // setting, 0 turns the hold off
+  input  wire [10:0] replay_hold,
+
+  // acceptance
+  input  wire        tag_apply,
+  input  wire        session_clear,
+  input  wire [3:0]  replay_start,
+
+  // window checks, one cycle ahead of acceptance
+  input  wire [35:0] ack_offset,
+  input  wire [35:0] nak_offset,
+  input  wire [3:0]  ack_in_window,
+  input  wire [3:0]  nak_in_window,
+
+  // staged first flit pulled in the cycle before, or cancelled
+  input  wire [3:0]  first_pull,
+  input  wire [3:0]  first_cancel,
+
+  // NAK naming the ack pointer under the hold
+  output wire [3:0]  nak_held
+);
+
+  genvar v;
+
+  wire hold_enabled;
+
+  assign hold_enabled = replay_hold != 11'd0;
+
+  generate
+    for (v = 0; v < 4; v = v + 1) begin : g_vl
+      wire [8:0]  ack_offset_here;
+      wire [8:0]  nak_offset_here;
+      wire        pointer_moves;
+      wire        hold_begins;
+      wire        hold_ends;
+      wire        timer_expired;
+      wire        timer_counting;
+      wire        first_dropped;
+      reg         ack_at_pointer;
+      reg         ack_at_nak;
+      reg         nak_at_pointer;
+      reg         hold_active;
+      reg  [10:0] hold_timer;
+
+      assign ack_offset_here = ack_offset[9 * v +: 9];
+      assign nak_offset_here = nak_offset[9 * v +: 9];
+
+      // pointer compares, beside the window checks
+      always @(posedge clk) begin
+        if (!rst_n) begin
+          ack_at_pointer <= 1'b0;
+          ack_at_nak     <= 1'b0;
+          nak_at_pointer <= 1'b0;
+        end else begin
+          ack_at_pointer <= ack_offset_here == 9'd0;
+          ack_at_nak     <= ack_offset_here == nak_offset_here;
+          nak_at_pointer <= nak_offset_here == 9'd0;
+        end
+      end
+
+      // The hold is keyed to the ack pointer and ends when the pointer
+      // takes another value. A NAK that starts a replay moves the pointer
+      // to its own number first, so the codeword's last ACK is compared
+      // with that number (ACK n + 1 - NAK n is ack_offset - nak_offset).
+      assign pointer_moves = ack_in_window[v] ? ~(replay_start[v] ? ack_at_nak : ack_at_pointer) :
+                                                (nak_in_window[v] & ~replay_start[v] & ~nak_at_pointer);
+
+      assign hold_begins    = replay_start[v] & hold_enabled;
+      assign timer_expired  = hold_active & (hold_timer >= replay_hold);
+      assign hold_ends      = (tag_apply & pointer_moves) | timer_expired;
+      assign timer_counting = hold_active & ((hold_timer != 11'd0) | first_pull[v]);
+
+      // The timer starts only at the pull of the first flit. A failed
+      // codeword's tag can name any number, and its staging read cancels
+      // that flit while it waits, so the hold ends there and the next repeat
+      // of the NAK replays. A pull in the cancel cycle is never seen as a
+      // pull, so it ends the hold too. The timer is still 0 at a drop.
+      assign first_dropped  = first_cancel[v] & ~first_pull[v];
+
+      // hold
+      always @(posedge clk) begin
+        if (!rst_n) begin
+          hold_active <= 1'b0;
+        end else if (session_clear) begin
+          hold_active <= 1'b0;
+        end else if (hold_begins) begin
+          hold_active <= ~pointer_moves;
+        end else if (hold_ends | first_dropped) begin
+          hold_active <= 1'b0;
+        end
+      end
+
+      // timer
+      always @(posedge clk) begin
+        if (!rst_n) begin
+          hold_timer <= 11'd0;
+        end else if (session_clear | hold_begins | hold_ends) begin
+          hold_timer <= 11'd0;
+        end else if (timer_counting) begin
+          hold_timer <= hold_timer + 11'd1;
+        end
+      end
+
+      assign nak_held[v] = hold_active & (nak_offset_here == 9'd0);
+    end
+  endgenerate
+
+endmodule
diff --git a/rtl/llr_replay_store.v b/rtl/llr_replay_store.v
index 35c2ae0..8288d9a 100644
--- a/rtl/llr_replay_store.v
+++ b/rtl/llr_replay_store.v
@@ -16,6 +16,9 @@ module llr_replay_store (
   input  wire         tag_apply,
   input  wire         session_clear,
 
+  // replay hold setting
+  input  wire [10:0]  replay_hold,
+
   // slot pulled in the cycle before
   input  wire [1:0]   pulled_kind,
   input  wire [1:0]   pulled_vl,
@@ -100,6 +103,11 @@ module llr_replay_store (
   wire [3:0]  fifo_pull;
   wire [63:0] read_low     [0:3];
   wire [63:0] read_high    [0:3];
+  wire [35:0] ack_offsets;
+  wire [35:0] nak_offsets;
+  wire [3:0]  ack_in_window;
+  wire [3:0]  nak_in_window;
+  wire [3:0]  nak_held;
 
   reg  [1:0] count;
   wire       flush;
@@ -315,7 +323,7 @@ module llr_replay_store (
         end else begin
           pre_ack_valid[v] <= ack_seen[v] & (ack_offset <= used);
           pre_nak_valid[v] <= nak_seen[v] & (nak_offset <= used);
-          pre_nak_go[v]    <= nak_seen[v] & (nak_offset <= used) & stage_loaded[v] & (nak_offset < stage_offset);
+          pre_nak_go[v]    <= nak_seen[v] & (nak_offset <= used) & stage_loaded[v] & (nak_offset < stage_offset) & ~nak_held[v];
         end
       end
 
@@ -325,6 +333,11 @@ module llr_replay_store (
       assign nak_accept[v] = pre_nak_go[v];
       assign nak_ignore[v] = pre_nak_valid[v] & ~pre_nak_go[v];
 
+      assign ack_offsets[9 * v +: 9] = ack_offset;
+      assign nak_offsets[9 * v +: 9] = nak_offset;
+      assign ack_in_window[v]        = pre_ack_valid[v];
+      assign nak_in_window[v]        = pre_nak_valid[v];
+
       assign window_used[9 * v +: 9]         = used;
       assign next_sequence[9 * v +: 9]       = next_after[v];
       assign next_sequence_ahead[9 * v +: 9] = new_pull[v] ? next_seq_two : next_seq_one;
@@ -397,6 +410,28 @@ module llr_replay_store (
 
   assign staged_flit = staging_data;
 
+  // ---------------------------------------------------------------
+  // Replay hold
+  // ---------------------------------------------------------------
+  // A NAK that names the ack pointer while its VL's hold runs repeats the
+  // NAK of the replay in progress. It is ignored through pre_nak_go, one
+  // cycle ahead of acceptance, so the acceptance loop is unchanged.
+  llr_replay_hold u_hold (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .replay_hold   (replay_hold),
+    .tag_apply     (tag_apply),
+    .session_clear (session_clear),
+    .replay_start  (start_now),
+    .ack_offset    (ack_offsets),
+    .nak_offset    (nak_offsets),
+    .ack_in_window (ack_in_window),
+    .nak_in_window (nak_in_window),
+    .first_pull    (staged_pull),
+    .first_cancel  (stage_cancel),
+    .nak_held      (nak_held)
+  );
+
   // ---------------------------------------------------------------
   // Replay reads, one VL to its end, then the lowest VL left
   // ---------------------------------------------------------------
