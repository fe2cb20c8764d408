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
index f93edff..a0d596c 100644
--- a/model/link.py
+++ b/model/link.py
@@ -8,6 +8,10 @@ WINDOW      = 256
 CREDIT_MOD  = 256
 VLS         = 4
 NAK_SLOTS   = 4
+REPLAY_HOLD = 1024
+HOLD_MOD    = 1 << 11
+NEVER       = -(1 << 62)
+FOREVER     = 1 << 62
 
 INIT        = 0
 INIT_DONE   = 1
@@ -165,15 +169,152 @@ def ack_valid(ack_ptr, next_seq, n):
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
+    # Replay hold of one VL, cycle exact to the RTL. cycles is the register
+    # REPLAY_HOLD, and 0 gives the release 1.0 rule. Every call names its
+    # cycle. Calls come in cycle order, in any order within one cycle.
+
+    def __init__(self, cycles=REPLAY_HOLD):
+        self.writes     = [(NEVER, cycles)]
+        self.start      = None
+        self.keyed      = False
+        self.stop       = None
+        self.first      = None
+        self.pulled     = None
+        self.pull_cycle = None
+        self.dropped    = False
+        self.cleared    = None
+        self.before     = None
+
+    def value_at(self, cycle):
+        # REPLAY_HOLD in force in the cycle
+        value = self.writes[0][1]
+        for written, written_value in self.writes:
+            if written <= cycle:
+                value = written_value
+        return value
+
+    def write(self, value, cycle):
+        # register write of 11 bits, in force from the cycle given
+        self.writes = [entry for entry in self.writes if entry[0] < cycle]
+        self.writes.append((cycle, value % HOLD_MOD))
+
+    def timer_end(self):
+        # The timer counts from the cycle after the cycle in which the pull
+        # is seen, and the compare against the value in force ends the hold
+        # at the end of the cycle. 0 ends it before any pull.
+        begin = self.start + 1
+        for index, (written, value) in enumerate(self.writes):
+            following = self.writes[index + 1][0] if index + 1 < len(self.writes) else FOREVER
+            if following <= begin:
+                continue
+            low = max(written, begin)
+            if value == 0:
+                return low
+            if self.pulled is None:
+                continue
+            expiry = max(low, self.pulled + 1 + value)
+            if expiry < following:
+                return expiry
+        return None
+
+    def last(self):
+        # last cycle in which the hold is set, None while it has no end yet
+        ends = [cycle for cycle in (self.stop, self.timer_end()) if cycle is not None]
+        return min(ends) if ends else None
+
+    def active_at(self, cycle):
+        if self.before is not None and self.before[0] < cycle <= self.before[1]:
+            return True
+        if self.start is None or not self.keyed or self.value_at(self.start) == 0:
+            return False
+        last = self.last()
+        return self.start < cycle and (last is None or cycle <= last)
+
+    def end_at(self, cycle):
+        if self.stop is None or cycle < self.stop:
+            self.stop = cycle
+
+    def clear(self, cycle):
+        # Session clear or core reset, which also drops a waiting first flit.
+        # It wins over a replay start in its cycle.
+        self.end_at(cycle)
+        self.cleared = cycle
+        self.first   = None
+        if self.start == cycle:
+            self.keyed = False
+
+    def accept(self, ack_ptr, next_seq, staged_next, nak=None, ack=None, *, cycle):
+        # The VL's NAK and last ACK of one good codeword accepted in the
+        # cycle: the NAK's action (None without one) and the new ack pointer.
+        # The NAK decision is registered in the cycle before.
+        action  = None
+        pointer = ack_ptr
+        if nak is not None:
+            action = nak_action(ack_ptr, next_seq, staged_next, nak, self.active_at(cycle - 1))
+            if action != "dropped":
+                pointer = nak
+        if ack is not None and ack_valid(ack_ptr, next_seq, ack):
+            pointer = seq_add(ack, 1)
+
+        # The hold keys on the pointer after the NAK step and ends when the
+        # pointer takes another value. The flit pulled in the cycle of a
+        # replay start is the new first flit.
+        if action == "replay":
+            if self.active_at(cycle):
+                self.before = (self.start, cycle)
+            self.start   = cycle
+            self.keyed   = pointer == nak and self.cleared != cycle
+            self.stop    = None
+            self.first   = None if self.cleared == cycle else nak
+            self.pulled  = cycle if self.pull_cycle == cycle else None
+            self.dropped = False
+        elif self.start is not None and pointer != ack_ptr:
+            self.end_at(cycle)
+        return action, pointer
+
+    def staging_read(self, n, cycle):
+        # Staging read of NAK(n), from a good or a failed codeword, that
+        # cancels in the cycle given. Another number drops the first flit
+        # still waiting to be sent, and True is returned. A pull in the
+        # cycle of the drop comes after it, and a replay start in that
+        # cycle wins over it.
+        if self.first is None or self.dropped or n == self.first:
+            return False
+        if self.start == cycle:
+            return False
+        if self.pulled is not None and self.pulled < cycle:
+            return False
+        self.pulled  = None
+        self.dropped = True
+        self.first_dropped(cycle)
+        return True
+
+    def first_dropped(self, cycle):
+        # the timer can no longer start, so the hold ends
+        self.end_at(cycle)
+
+    def pull_first(self, cycle):
+        # The egress pulls the replay's first flit in the cycle given,
+        # unless it was dropped. The store sees the pull a cycle later.
+        self.pull_cycle = cycle
+        if self.first is None or self.dropped or self.pulled is not None:
+            return
+        self.pulled = cycle
+
+
 def credit_available(peer_total, sent_new):
     return (peer_total - sent_new) % CREDIT_MOD
 
diff --git a/model/test_model.py b/model/test_model.py
index ca3b84f..6d554a2 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -178,6 +178,192 @@ def test_transmit_rules():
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
+    check(hold.accept(10, 20, 20, nak=12, ack=11, cycle=0) == ("replay", 12), "first NAK replays")
+    check(hold.active_at(1), "replay sets the hold")
+    for repeat in range(13):
+        check(hold.accept(12, 20, 20, nak=12, ack=11, cycle=17 * (repeat + 1)) == ("ignored", 12),
+              "repeat %d held" % repeat)
+    check(hold.active_at(240), "held repeats keep the hold")
+    check(hold.accept(12, 20, 20, nak=15, ack=14, cycle=255) == ("replay", 15), "NAK of another number restarts")
+    check(hold.active_at(2000), "restart sets the hold again, its timer waiting for the pull")
+
+    # NAK and ACK of one VL in one codeword: the hold keys on the NAK's number
+    hold = link.ReplayHold()
+    check(hold.accept(10, 20, 20, nak=12, ack=12, cycle=0) == ("replay", 13), "NAK and ACK in one codeword")
+    check(not hold.active_at(1), "the ACK past the NAK ends the hold at once")
+    check(hold.accept(13, 20, 20, nak=13, ack=12, cycle=17) == ("replay", 13), "new loss after the ACK replays")
+
+    # the ack pointer moves during the hold
+    hold = link.ReplayHold()
+    hold.accept(10, 20, 20, nak=12, ack=11, cycle=0)
+    check(hold.accept(12, 20, 20, ack=14, cycle=17) == (None, 15), "ACK moves the pointer")
+    check(hold.active_at(17) and not hold.active_at(18), "pointer move ends the hold after its cycle")
+    check(hold.accept(15, 20, 20, nak=15, ack=14, cycle=34) == ("replay", 15), "new loss at the new pointer replays")
+    hold.accept(15, 20, 20, nak=15, ack=14, cycle=51)
+    check(hold.accept(15, 20, 18, nak=18, ack=17, cycle=68) == ("ignored", 18), "NAK of the staged next_seq ignored")
+    check(not hold.active_at(69), "ignored NAK that moves the pointer ends the hold")
+
+    # the timer starts at the pull of the first flit and ends the hold
+    hold = link.ReplayHold()
+    hold.accept(10, 20, 20, nak=12, ack=11, cycle=0)
+    check(hold.active_at(2000), "timer waits for the pull")
+    hold.pull_first(2000)
+    check(hold.active_at(2001 + link.REPLAY_HOLD), "hold set in the cycle of the timer's compare")
+    check(not hold.active_at(2002 + link.REPLAY_HOLD), "hold ends a cycle after the compare")
+    check(hold.accept(12, 20, 20, nak=12, ack=11, cycle=2003 + link.REPLAY_HOLD) == ("replay", 12),
+          "repeat after the hold replays again")
+
+    # session clear
+    hold = link.ReplayHold(2047)
+    hold.accept(0, 4, 4, nak=0, ack=511, cycle=0)
+    hold.clear(10)
+    check(hold.accept(0, 3, 3, nak=0, ack=511, cycle=17) == ("replay", 0), "new session's first NAK replays")
+
+    # NAK and ACK of the pointer in one codeword under a running hold
+    hold = link.ReplayHold()
+    hold.accept(10, 20, 20, nak=12, ack=11, cycle=0)
+    check(hold.accept(12, 20, 20, nak=12, ack=12, cycle=17) == ("ignored", 13), "held NAK beside the ACK of its flit")
+    check(not hold.active_at(18), "that ACK ends the hold")
+
+    # a failed codeword's staging read drops the waiting first flit
+    hold = link.ReplayHold()
+    hold.accept(10, 20, 20, nak=12, ack=11, cycle=0)
+    check(not hold.staging_read(12, 5), "read of the same number keeps the first flit")
+    check(hold.staging_read(17, 22), "read of another number drops the first flit")
+    check(hold.active_at(22) and not hold.active_at(23), "the drop ends the hold after its cycle")
+    hold.pull_first(22)
+    check(not hold.active_at(23 + 4 * link.REPLAY_HOLD), "pull in the cycle of the drop starts no timer")
+    check(hold.accept(12, 20, 20, nak=12, ack=11, cycle=34) == ("replay", 12), "next repeat replays after the drop")
+    check(hold.active_at(35) and hold.first == 12, "that replay sets the hold again")
+    check(hold.accept(12, 20, 20, nak=12, ack=11, cycle=51) == ("ignored", 12), "its repeat is held")
+    hold.pull_first(52)
+    check(not hold.staging_read(17, 60), "read after the pull drops nothing")
+    check(hold.active_at(60), "the hold runs on after the pull")
+    check(not hold.active_at(54 + link.REPLAY_HOLD), "and ends at its timer")
+
+    # without the end at a drop the VL stops: every repeat is held
+    class HoldKeptAtDrop(link.ReplayHold):
+        def first_dropped(self, cycle):
+            pass
+
+    stopped = True
+    for rule in (HoldKeptAtDrop, link.ReplayHold):
+        hold = rule()
+        hold.accept(10, 20, 20, nak=12, ack=11, cycle=0)
+        hold.staging_read(17, 5)
+        hold.pull_first(5)
+        replays = 0
+        for codeword in range(1, 4 * link.REPLAY_HOLD // 17 + 1):
+            cycle = 17 * codeword
+            action, pointer = hold.accept(12, 20, 20, nak=12, ack=11, cycle=cycle)
+            replays += action == "replay"
+            hold.pull_first(cycle)
+        if rule is HoldKeptAtDrop:
+            stopped = replays == 0 and hold.active_at(cycle + 1)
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
+        action, ack_ptr = hold.accept(ack_ptr, next_seq, staged_next, nak=nak, ack=(nak - 1) % link.SEQ_MOD,
+                                      cycle=17 * step)
+        same = same and action == expected and not hold.active_at(17 * step + 1)
+        if generator.randrange(8) == 0:
+            ack_ptr = link.seq_add(ack_ptr, 1)
+            next_seq = link.seq_add(next_seq, 1)
+    check(same, "REPLAY_HOLD 0 gives the release 1.0 actions")
+
+
+def repeat_after_pull(cycles, offset, pull_before_start=False, writes=(), pull=True):
+    # Action of a repeat accepted offset cycles after the pull of the first
+    # flit, for a replay started at cycle 100 and pulled at 103. The writes
+    # of REPLAY_HOLD are (cycles after the pull, value).
+    hold = link.ReplayHold(cycles)
+    start = 100
+    pulled = start if pull_before_start else start + 3
+    if pull_before_start:
+        hold.pull_first(pulled)
+    hold.accept(10, 20, 20, nak=12, ack=11, cycle=start)
+    if pull and not pull_before_start:
+        hold.pull_first(pulled)
+    for after, value in writes:
+        hold.write(value, pulled + after)
+    action, pointer = hold.accept(12, 20, 20, nak=12, ack=11, cycle=pulled + offset)
+    return action
+
+
+def test_replay_hold_cycles():
+    # The NAK decision is registered a cycle before acceptance and the hold
+    # ends a cycle after its timer's compare, as in the RTL.
+    for cycles in (1, 2, 40, 1024, 2047):
+        check(repeat_after_pull(cycles, cycles + 2) == "ignored", "H = %d: held at pull + H + 2" % cycles)
+        check(repeat_after_pull(cycles, cycles + 3) == "replay", "H = %d: replayed at pull + H + 3" % cycles)
+
+    # a pull in the cycle of the replay start, given before or after it
+    for before in (False, True):
+        check(repeat_after_pull(40, 42, before) == "ignored", "pull at the start (%s): held at + 42" % before)
+        check(repeat_after_pull(40, 43, before) == "replay", "pull at the start (%s): replayed at + 43" % before)
+
+    # A write at or below the running timer ends the hold in its first cycle
+    # in force. The timer reads 299 in the cycle 300 after the pull.
+    check(repeat_after_pull(1024, 301, writes=[(300, 100)]) == "ignored", "write below the timer: held a cycle after")
+    check(repeat_after_pull(1024, 302, writes=[(300, 100)]) == "replay", "write below the timer: replayed two after")
+    check(repeat_after_pull(1024, 302, writes=[(300, 299)]) == "replay", "write equal to the timer ends the hold")
+    check(repeat_after_pull(1024, 302, writes=[(300, 300)]) == "ignored", "write above the timer keeps the hold")
+    check(repeat_after_pull(1024, 303, writes=[(300, 300)]) == "replay", "write above the timer: its compare")
+
+    # 0 ends every hold, also one still waiting for its first pull
+    check(repeat_after_pull(1024, 301, writes=[(300, 0)]) == "ignored", "write of 0: held a cycle after")
+    check(repeat_after_pull(1024, 302, writes=[(300, 0)]) == "replay", "write of 0: replayed two after")
+    check(repeat_after_pull(1024, 301, writes=[(300, 0)], pull=False) == "ignored", "0 before the pull: held a cycle after")
+    check(repeat_after_pull(1024, 302, writes=[(300, 0)], pull=False) == "replay", "0 before the pull ends the hold")
+    check(repeat_after_pull(1024, 5000, pull=False) == "ignored", "without a pull the hold waits")
+
+    # a higher value lengthens a running hold, but a hold that has ended
+    # stays ended
+    check(repeat_after_pull(40, 62, writes=[(20, 60)]) == "ignored", "write above: held at pull + 62")
+    check(repeat_after_pull(40, 63, writes=[(20, 60)]) == "replay", "write above: replayed at pull + 63")
+    check(repeat_after_pull(1024, 2002, writes=[(300, 2000)]) == "ignored", "write of 2000: held at pull + 2002")
+    check(repeat_after_pull(1024, 2003, writes=[(300, 2000)]) == "replay", "write of 2000: replayed at pull + 2003")
+    check(repeat_after_pull(40, 101, writes=[(100, 2000)]) == "replay", "write after the end starts no hold")
+
+    # a session clear wins over a replay start in its cycle, in either order
+    for order in ("clear first", "start first"):
+        hold = link.ReplayHold(40)
+        if order == "clear first":
+            hold.clear(100)
+        hold.accept(10, 20, 20, nak=12, ack=11, cycle=100)
+        if order == "start first":
+            hold.clear(100)
+        check(hold.accept(12, 20, 20, nak=12, ack=11, cycle=117) == ("replay", 12), "%s: no hold after the clear" % order)
+
+    # a drop and a pull in one cycle, in either order: the drop wins
+    for order in ("read first", "pull first"):
+        hold = link.ReplayHold(40)
+        hold.accept(10, 20, 20, nak=12, ack=11, cycle=0)
+        if order == "pull first":
+            hold.pull_first(22)
+        check(hold.staging_read(17, 22), "%s: drop in the cycle of the pull" % order)
+        if order == "read first":
+            hold.pull_first(22)
+        check(hold.accept(12, 20, 20, nak=12, ack=11, cycle=24) == ("replay", 12), "%s: next repeat replays" % order)
 
 
 # ---------------------------------------------------------------
@@ -259,6 +445,8 @@ def main():
     test_receive_rules()
     test_rollback()
     test_transmit_rules()
+    test_replay_hold()
+    test_replay_hold_cycles()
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
