.. ----------------------------------------------------------------------
.. eco1.rst  ECO 1 change specification, one replay per lost codeword
.. ----------------------------------------------------------------------

================================================
nanning-llr ECO 1: one replay per lost codeword
================================================

1  Change
=========

In release 1.0 a port restarts the replay of a VL on every NAK that names the
VL's ack pointer. The receiver repeats its NAK in every codeword until the
missing flit arrives (the specification, section 5.1), so one lost codeword
restarts the replay about once per peer codeword for a link round trip, and new
transmission pauses for as long. Release 1.1 adds a replay hold per VL. The
first NAK of a loss starts the replay and sets the hold, and its repeats are
ignored while the hold runs. The hold ends when the ack pointer moves, when the
replay's staged first flit is dropped before its pull, when a timer set by the
new port register REPLAY_HOLD runs out, or at a session clear or core reset. A
lost codeword then starts at most one replay on each VL that it NAKs, and a
replayed flit that is lost too is replayed again once the timer has run out.
ECO 1 turns release 1.0.1 into release 1.1.

The effect was measured with the tile bench's failures test at 109 cycles of
link latency, with a monitor in the replay store that counts the NAK decisions
of all eight ports. The counts over the run are listed below.

==========================  ==============  ========  ========  ========
Build                       Lost codewords  Accepted  Ignored   Held
==========================  ==============  ========  ========  ========
Release RTL                 10              457       0         0
Patched RTL, default 1024   10              29        415       392
==========================  ==============  ========  ========  ========

A loss sets NAK pending on every VL at the peer, and in the patched run ports
4, 5 and 6 started exactly four replays per lost codeword. Note that the 98 and
501 NAKs of the run record "FEC and replay latency in the workload" are replay
latency samples of the link_latency test, not lost codewords or replay starts,
so they do not measure this symptom.

The change is in the sender alone. The link format and the receiver's NAK rule
(the specification, sections 5 and 6) do not change, so a 1.1 port works with a
1.0 peer. The 1.1 side then starts one replay per loss and the 1.0 side keeps
its release 1.0 behaviour. With REPLAY_HOLD at 0 a 1.1 port follows the release
1.0 rule exactly.

2  Sender rule
==============

The rule of this section, with the loop table and bound of section 4, is
carried by the nanning-llr link-layer tile specification, section 7.3 (ACK and
NAK), which it replaces whole. The drop of a staged flit is in section 7.4
(Staged replay read), the session clear in section 8 (Link initialization) and
the recovery of a lost replayed flit in section 10.2 (Replay latency). Section
numbers below are the specification's. The rules that do not name the hold are
those of release 1.0, with the pointer move of an ignored NAK stated as the
release 1.0 RTL makes it. The cycles at which the hold ends are those of the
RTL of section 7. The end of the hold at the drop of its staged first flit was
added after the change's review (nanning-llr design review, section 2, E1).

Each VL has an ack pointer (the oldest unacknowledged flit), a next sequence
number and a replay hold. An acknowledge is applied only from a good codeword,
at its acceptance, as follows:

* ACK(v, n) is valid when n lies in [ack_ptr - 1, next_seq - 1] modulo 512. The
  ack pointer then becomes n + 1.
* NAK(v, n) is valid when n lies in [ack_ptr, next_seq] modulo 512. A valid NAK
  sets the ack pointer to n, applied or ignored, because it acknowledges every
  flit before n.
* A NAK is ignored when n is not older than the staging snapshot, the lowest
  sequence number of its VL not yet written into its bank when the staging read
  was made. A flit pulled in the cycle before the read, or waiting in the write
  buffer, counts as not yet written. The rule covers n equal to next_seq at the
  staging read and at acceptance. In each case the bank entry read holds an
  older flit.
* A NAK is ignored when the replay hold of v is set and n equals the ack
  pointer. Such a NAK repeats the NAK that started the replay in progress.
* Any other valid NAK starts a replay of v from n to next_seq - 1 and sets the
  replay hold of v. New transmission pauses until every replay has ended. A NAK
  that is applied during a replay of the same VL restarts it from its own n.
* An ACK or NAK that is not valid is dropped and counted.
* Within one codeword the NAK of a VL is applied before its ACKs, and the ACK
  checked and applied is the last ACK of that VL in the codeword.

The receiver repeats its NAK in every codeword until flit n arrives (section
5.1), so the NAKs of one lost codeword keep arriving for about one link round
trip after the replay has started. The hold lets the first of them start the
replay and ignores the rest. A NAK that names a later number than the ack
pointer is applied as it arrives, since the peer then holds flit n. A held NAK
still makes its staging read (section 7.4). It names the replay's own first
flit, so a staged flit that still waits to be sent is kept.

The replay hold of v ends in the first of the following cases:

* The ack pointer of v takes another value, through an ACK or NAK of the
  codeword that set the hold or of a later one. When the last ACK of v in the
  codeword that starts the replay moves the pointer past n, no hold remains.
* The staged first flit of the replay (flit n) is dropped before its pull,
  because a later staging read of v names another number, a pull of flit n in
  the cycle of the drop or the next one included (the specification, section
  7.4, gives both). The next NAK of n that is applied starts the replay again
  and sets the hold again. The later read may come from a codeword that fails,
  and without this end the timer, which waits for the pull, would never run, so
  every repeat would be held.
* The hold timer of v reaches REPLAY_HOLD. The timer is cleared when the hold
  is set, counts every cycle from the cycle after the pull of the replay's
  first flit (flit n), and ends the hold when it is at or above the value in
  force.
* The session is cleared (section 8), or the core is reset.

The NAK decision is registered one cycle before acceptance, and the hold one
cycle after its timer, so a NAK accepted up to REPLAY_HOLD + 2 cycles after the
pull of flit n is still held, and one accepted REPLAY_HOLD + 3 or more cycles
after it is not. A write to REPLAY_HOLD acts on running holds, so a value at or
below a running timer ends its hold, and 0 ends every hold. With REPLAY_HOLD at
0 the hold is never set, and every valid NAK that the staging snapshot does not
exclude starts or restarts a replay, as in release 1.0.

When the replayed flit n is lost as well, the peer goes on naming n, and the
first of its NAKs accepted REPLAY_HOLD + 3 or more cycles after the pull of
flit n starts the next replay. That NAK is accepted at most one received
codeword later, and the same holds for every further loss of flit n.
REPLAY_HOLD must cover the loop from the pull of flit n to the acceptance of
the last NAK that the peer framed before it committed flit n, less the two
cycles above. The loop and the bound follow.

3  Register and counters
========================

The nanning-llr link-layer tile interface, section 5.2 (Register map), carries
the port register below.

=======  ====================  ====  =====  ======  ===========================
r        Name                  Type  Bits   Reset   Content
=======  ====================  ====  =====  ======  ===========================
0x12     REPLAY_HOLD           RW    10:0   1024    Replay hold in cycles, 0
                                                    turns the hold off
=======  ====================  ====  =====  ======  ===========================

The register is 11 bits wide to hold the default of 1024 (LINK_HOLD_CYCLES).
Every value keeps data and order. Address 0x12 is unused in release 1.0.

The two counters below change meaning. The specification, section 6.3
(Counters), and the interface, section 5.2, carry the new meaning.

================  ===========================================================
Counter           Counts in release 1.1
================  ===========================================================
NAK_ACCEPTED      NAKs that started or restarted a replay, now one per lost
                  codeword on each NAKed VL that has unacknowledged flits
                  from the named number
NAK_IGNORED       NAKs ignored as naming a flit not yet in its bank at the
                  staging read, the NAK of an idle VL included, or as
                  repeating the NAK of a replay under its hold
================  ===========================================================

No counter is added, and the sum of the two still counts every valid NAK taken
from a good codeword. A held NAK is ignored, so the replay latency of the
specification, section 10.2, is still measured only for NAKs that start or
restart a replay. That section now also gives the recovery time of a lost
replayed flit.

The interface, section 6 (Where requests meet), carries the rows below in place
of the release 1.0 row "A NAK during a replay of the same VL". Two outcomes
were first written here otherwise and are corrected to what the RTL does
(nanning-llr design review, section 2, E3). With a hold at pointer n, NAK(v, n)
and ACK(v, n) in one codeword start no replay, and a NAK for another number
that the staging snapshot excludes is ignored. The second reading of the change
(nanning-llr design review, section 2, E6) added "valid" to the rows of a NAK
for another number, the case in which the codeword's last ACK moves the pointer
past the NAK's number, and the row of a NAK outside the window. The row for a
dropped staged flit follows from section 2.

==================================  ==========================================
Case                                Outcome
==================================  ==========================================
A NAK naming the ack pointer while  Ignored and counted in NAK_IGNORED.
the VL's hold runs
A valid NAK for another number      The replay restarts from its number, and
while the hold runs, not excluded   the hold is set again with its timer
by the staging snapshot             cleared, unless the codeword's last ACK
                                    of v moves the pointer past its number,
                                    which leaves no hold.
A valid NAK for another number      Ignored and counted in NAK_IGNORED. The
while the hold runs, excluded by    pointer moves to its number, which ends
the staging snapshot                the hold.
A NAK outside the window while the  Dropped and counted in ACK_DROPPED. The
hold runs                           hold ends only if the NAK's staging read
                                    drops the waiting staged first flit.
NAK(v, n) and ACK(v, n) in one      The replay of n starts, and no hold
codeword, no hold at pointer n      remains.
NAK(v, n) and ACK(v, n) in one      No replay. The NAK is held and counted in
codeword, hold running at pointer   NAK_IGNORED, and the ACK moves the
n                                   pointer and ends the hold.
Staged first flit of the replay     The hold ends, also when one of the two
dropped before its pull             pulls that can still send the flit takes
                                    it. The next repeat of NAK(v, n) starts
                                    the replay again and sets the hold again.
Write to REPLAY_HOLD while a hold   The timer is compared with the value in
runs                                force. A value at or below the timer ends
                                    the hold, a higher one lengthens it.
Session clear or core reset while   The hold and its timer clear, so the new
a hold runs                         session's NAK of flit 0 starts a replay.
==================================  ==========================================

4  Derivation of the hold
=========================

REPLAY_HOLD must outlast the NAKs that the peer framed before it committed the
replayed flit n. The specification, section 7.3, carries the loop and its
bound, and the nanning-llr tile integration notes, section 11 (Replay hold),
the setting for each link latency. The steps of that loop are listed below,
with L the PCS and channel latency each way from the pull of a slot to its
arrival at the peer, and A the cycles from a codeword's sof to its acceptance.

=================================================================  ==========
Step                                                               Cycles
=================================================================  ==========
Flit n's codeword to the peer, from a sof pulled no later than n   L
Peer's decode to acceptance                                        A
Peer's framer, one slot ahead, so the next tag pulled names n      1
Peer's codeword with that tag to the port, from its sof            L
Port's decode to acceptance                                        A
Total after the pull of flit n                                     2A + 2L + 1
=================================================================  ==========

The specification, section 8, bounds L by 34 + 2A + I + 2L <= 1024, the round
trip that the reset hold covers. A NAK accepted up to REPLAY_HOLD + 2 cycles
after the pull is held, so REPLAY_HOLD must be at least 2A + 2L - 1. The
figures at both ends of the range of P are listed below.

====  ====  ====  ===========  ===========  =================  ==============
P     A     I     Largest L    Loop         Least REPLAY_HOLD  Spare at 1024
====  ====  ====  ===========  ===========  =================  ==============
16    57    17    429          973          971                53
11    65    25    417          965          963                61
====  ====  ====  ===========  ===========  =================  ==============

The default of 1024 therefore covers every P and L that the specification
allows. At the benches' 109 cycles each way the loop is 333 cycles at P = 16,
and at zero latency 115. The credit loop of section 5.3 is longer because it
also waits for the pool's grant and the VL's next tag.

A value below the loop lets late repeats restart the replay (H2). A value above
it delays the next replay of a lost replayed flit by the difference. In the
tile bench's workload test at zero link latency, where replayed first flits are
sometimes lost too, ``tx_flits_per_cycle`` (a figure without a limit) fell from
0.553 and 0.531 on the release RTL to 0.488 and 0.510 at REPLAY_HOLD 1024, and
read 0.534 and 0.511 with 128 set as the reset value in a copy. A register
therefore lets integration set each port to its measured loop plus a margin,
gives the release 1.0 rule at 0 as a fallback, and lets the bench show H2.

5  Model checking
=================

The specification, section 15 (Model checking of the link protocol), carries
the text and findings below, with rows L1 to L6, C1 to C3 and P1 to P6
unchanged. Each release 1.0 switch still gives its counterexample. The
specification lists the rows of the replay pipeline model's switches (P7, and
H6, the drop of a waiting staged flit under the hold, switch
HOLD_ENDS_ON_CANCEL) in section 15.5 and the other rows in section 15.2.

5.1  Link protocol model
------------------------

The link protocol was model-checked in Murphi before its RTL was written. The
model holds two ports joined by a link in each direction: the sender's transmit
side with its replay bank and replay hold, the receiver's ack unit, credit pool
and crossbar entries, and one other port that shares the pool and may block. It
checks that every flit is delivered once, in order and with its own data, that
no flit is accepted without a credit, that the model cannot deadlock, that
every flit taken is acknowledged and its credits return, and that every replay
start follows a codeword lost after the last replay start from the same number.
The release 1.0 sender passes every check but the last against the same
receiver. The sender rule changes neither the tags nor the receiver, so these
runs also cover a link between a port of each release. The runs of ``make
model`` are listed below, on two threads (``MODEL_THREADS=2``) of a machine
under other load. Each passes. The receive side takes 176 s on three threads.

=====================================  ==========  ===========  =======
Model                                  Sender      States       Time
=====================================  ==========  ===========  =======
link_protocol                          1.1         7,007,524    116 s
link_protocol, one-replay check off    1.0         5,575,510    94 s
replay_pipeline, receive side          Unchanged   2,724,640    269 s
replay_pipeline, transmit side         1.1         146,800      55 s
replay_pipeline, transmit side         1.0         113,552      34 s
=====================================  ==========  ===========  =======

``make model-negative`` runs the switches, outside the checks run on every
change. In it the release 1.0 sender fails the invariant "one replay per lost
codeword" in 1 s, and the switches of H2 to H6 and P7 find their
counterexamples in 1, 112, 4, 15, 0 and 2 s. Each switch of the transmit side
is tried on the receive side first, so the whole run takes about 25 minutes.

5.2  Findings
-------------

The rows below, with the switch that shows each case, are added to section
15.2, and P7 and H6 to the table of section 15.5.

====  ======================================  ========  =====================
Id    Counterexample                          Severity  Rule, switch
====  ======================================  ========  =====================
H1    The peer names lost flit n in every     Medium    The hold. The 1.0
      codeword until the replay arrives, and            sender.
      the port restarts on each repeat.
H2    The hold ends before the last repeat    Medium    Cover the loop.
      framed before the peer's commit, and              HOLD_COVERS_LOOP
      that repeat restarts the replay.
H3    The hold ends only on a pointer move.   High      A timer ends it.
      The replayed flit is lost too, every              HOLD_TIMER
      repeat is held and the VL stops.
H4    A hold that outlives a pointer move     Medium    End on a move.
      holds the NAK of a new loss.                      HOLD_ENDS_ON_ACK
H5    A hold left from the last session       Medium    End at a clear.
      holds the new session's NAK of 0.                 HOLD_ENDS_AT_CLEAR
H6    A failed codeword's slot-0 tag names    High      End at a drop.
      another number, and its staging read              HOLD_ENDS_ON_CANCEL
      drops the replay's first flit while
      it waits, or in the cycle of its pull.
      The timer never starts, every repeat
      is held and the VL stops.
P7    NAK(0, n) in slot 0 and ACK(0, n) in    Medium    End on the last ACK.
      slot 4 of one codeword. The ACK moves             HOLD_ENDS_ON_ACK
      the pointer to n + 1, and the next
      codeword's NAK of n + 1 is held.
====  ======================================  ========  =====================

5.3  Decisions and what the models leave out
--------------------------------------------

Writing the models required the following choices, added to section 15.3:

* The hold is keyed to the ack pointer and stores no number, so it needs no
  9-bit register and has no case at the wrap of the numbers. A stored n that
  ended on its timer alone would ignore a fresh NAK of n + 512 on a short link.
* The timer starts at the pull of the replay's first flit, not at acceptance.
* A held NAK still makes its staging read and keeps the waiting staged flit.
* A staging read of another number drops the waiting first flit, as in
  release 1.0, and the hold ends with it, because its timer can then never
  start. A pull in the cycle of the drop is not seen as the first pull, so
  it ends the hold too. The next repeat of the NAK starts the replay again
  and sets the hold again.
* Held NAKs count in NAK_IGNORED, so NAK_ACCEPTED counts replay starts.

Section 15.4 gains the following. The hold timer is abstract and runs out only
once the loop has completed (with HOLD_COVERS_LOOP off, any time after the
pull), so the model shows one replay per loss and recovery from any number of
lost replays, while the loop's length, REPLAY_HOLD and the time to recover rest
on section 7.3. Both models have one VL, so several NAKs per codeword under a
hold are not checked. Writes to REPLAY_HOLD are not modelled.

The pipeline model has no peer, so a stopped VL is checked as a state of the
hold. The invariant "every replay hold can end without an ACK" fails when a
hold's timer has not started and its first flit no longer waits. The hold can
then end only on an ACK past the flit, which a peer that lacks it never sends.
A version that tracked the peer's expected number, with each pull delivered
or lost, and checked the stop as a liveness property explored about 410,000
states in 270 s and had not finished its liveness pass at five minutes, so it
was cut down to this invariant. The model leaves out the pull in the cycle
after the drop, which in the RTL still sends the dropped flit (the
specification, section 7.4), since the hold has already ended by then.

The specification, section 15.1, cites the state counts above. The transmit
side checks that replayed flits leave in order, that a replay ends only after
its last flit, and that every replay hold can end without an ACK. The first
two checks were seen to fail on a bad input, and the third fails with
HOLD_ENDS_ON_CANCEL off (H6).

6  Bench cases
==============

The bench peer keeps the unchanged receiver. The committed benches expect a
replay within 5 cycles for every NAK that the peer sends in a good codeword and
that the snapshot rule does not exclude. That is the release 1.0 sender rule,
which every held NAK fails. The benches must gain the following:

* A plusarg that writes port register 0x12 after every core reset, before UP.
* A peer rule that follows that value. At 0 the peer keeps the release 1.0
  rule. Otherwise a NAK opens a watch only when the reference model's replay
  hold applies it, and a held NAK opens none and raises NAK_IGNORED by one.
* The directed cases below, at P = 16 with 109 cycles of link latency each way
  (a loop of 333 cycles) and REPLAY_HOLD at 1024 unless stated. A codeword is
  lost by corrupting it beyond correction on its way to the bench peer. In H6
  the bench peer frames the slot-0 tag NAK(0, m) itself and corrupts the rest
  of that codeword beyond correction, and in E3a, E3b, N1 and N2 it frames
  the named tags itself.

====  ===================================  ===================================
Id    Set-up                               The bench must see
====  ===================================  ===================================
H1    Traffic on VL 0 only. Lose the       NAK_ACCEPTED + 1. VL 0's held
      codeword with flit n. Variants with  repeats in NAK_IGNORED, one per
      four VLs, with VL 0 idle after the   peer codeword over the loop, that
      loss, and with a codeword failed     is the loop divided by the peer's
      while the peer is in INIT_DONE.      codeword interval (17 to 20 at the
                                           bench's 17-cycle interval, about 13
                                           at line rate). The NAK of each idle
                                           VL in NAK_IGNORED in every peer
                                           codeword, with both counters
                                           predicted for each VL by the
                                           reference model. Flits n to
                                           next_seq - 1 sent once, every flit
                                           delivered once in order. At
                                           REPLAY_HOLD 0 the 1.0 restarts, as
                                           an expected failure.
H2    As H1 at REPLAY_HOLD 100, then 340.  NAK_ACCEPTED + 2 or more at 100,
                                           exactly + 1 at 340.
H3    Lose flit n, then the replayed n,    Each further replay accepted within
      up to three times. Repeat at         REPLAY_HOLD + 3 cycles and one peer
      REPLAY_HOLD 340.                     codeword of the last pull of n
                                           (about 1027 + 26), n delivered
                                           once.
H4    Lose flit n. After the ACK past n,   NAK(0, m) starts its replay at its
      about 333 cycles after the replayed  first arrival, not about 1024
      pull, lose flit m > n.               cycles after the earlier pull.
H5    REPLAY_HOLD 2047. Reset the peer's   NAK(0, 0) starts its replay at its
      core within 200 cycles of a          first arrival. At the default the
      replayed pull, then lose flit 0 of   timer runs out before a new session
      the new session. Then the same with  is UP. After the DUT's core reset
      the DUT's core.                      REPLAY_HOLD reads 1024, and the
                                           plusarg writes 2047 again before
                                           UP.
H6    NAK(0, n) accepted at A starts the   The hold ends at A + 1. The next
      replay. The codeword after it, back  good repeat of NAK(0, n) starts the
      to back at the DUT, fails there      replay (NAK_ACCEPTED + 1) and sets
      with the slot-0 tag NAK(0, m), m     the hold again, and n is delivered
      not n, so flit n is dropped at       once. Without the end at a drop
      A + 1. Variants with no pull at      VL 0 stops in every variant.
      A + 1 and A + 2, and with a pull at
      A + 1 and at A + 2, each sending n
      in a codeword that is lost.
P7    NAK(0, n) in slot 0 and ACK(0, n)    Replays from n and from n + 1,
      in slot 4 of one codeword, then      NAK_ACCEPTED + 2.
      NAK(0, n + 1) in the next.
E3a   A hold runs at pointer n. One good   No replay, NAK_IGNORED + 1, the
      codeword carries NAK(0, n) and       pointer at n + 1 and the hold
      ACK(0, n).                           ended, so the next NAK(0, n + 1)
                                           starts a replay.
E3b   A hold runs at pointer n. A good     NAK_IGNORED + 1, the pointer at
      codeword carries NAK(0, next_seq),   next_seq and the hold ended. The
      which the staging snapshot           replay of n to next_seq - 1 runs
      excludes.                            on.
N1    A hold runs at pointer 40 with       The replay restarts from 45
      next_seq 60. A good codeword         (NAK_ACCEPTED + 1). With the ACK
      carries NAK(0, 45) and ACK(0, 45),   the pointer is at 46 and no hold
      and in a second run NAK(0, 45)       remains. The NAK alone sets the
      alone.                               hold again with its timer cleared.
N2    A hold runs at pointer 40. A good    ACK_DROPPED + 1 each time and the
      codeword carries NAK(0, 39),         pointer unchanged. While flit 40
      outside the window, once while flit  waits its staging read drops it and
      40 waits and once after its pull.    the hold ends, so the next repeat
                                           replays. After the pull the hold
                                           stays.
N3    A hold runs at pointer n, flit n     ACK_DROPPED + 1 and the NAK held
      pulled. A good codeword carries the  (NAK_IGNORED + 1), no replay. The
      repeat NAK(0, n) and, in every ACK   pointer does not move, so the hold
      slot of VL 0, n - 100, outside the   stays and the next repeat of NAK(0,
      window; in a second run the same     n) is held too. The same on VLs 1
      ACKs with no NAK of VL 0. The first  to 3.
      run also on VLs 1, 2 and 3, each
      with traffic on that VL alone.
W1    Lose the replayed flit n, and write  The next replay at the first
      60 to REPLAY_HOLD 100 cycles after   NAK(0, n) accepted after the write,
      its pull.                            not about 1026 cycles after the
                                           pull.
W2    The PCS stops pulling after the NAK  The hold ends, no hold is set
      that starts a replay, and 0 is       again, and every later repeat of
      written while flit n waits.          NAK(0, n) restarts the replay, as
                                           in release 1.0.
W3    REPLAY_HOLD 340. Lose the replayed   NAKs of n held up to 2049 cycles
      flit n, and write 2047 before the    after the pull, and the next replay
      timer reaches 340.                   at the first one accepted after
                                           that.
====  ===================================  ===================================

Every replay start in these cases pulls its first flit within 5 cycles of its
acceptance.

7  RTL change
=============

The change is the patch ``eco/eco1_rtl.patch`` on the files of release 1.0.
Up to commit 29c30c1 make applied it to a copy, so that ``rtl/`` stayed as
released and make still rebuilt the release databases. From release 1.1.1
``rtl/`` holds its result, and the patch stays in the tree outside the
build. It adds the module ``llr_replay_hold`` with one instance ``u_hold`` in
``llr_replay_store``, the register in ``llr_port_csr``, and the hold in the
reference model (``ReplayHold``). No existing name or port changes.

The hold gates the NAK decision in one place. The term ``~nak_held[v]`` is
added to the D input of ``pre_nak_go``, the register set one cycle before
acceptance, where a 9-bit zero test of ``nak_offset`` runs beside the existing
``nak_offset < stage_offset`` compare. The acceptance loop (``tag_apply`` to
``ack_ptr_next`` to ``ack_ptr``) is unchanged. The end of the hold uses
compares registered a cycle ahead, against the NAK's number when the same
codeword starts the replay, so no compare of ``ack_ptr_next`` sits behind the
loop. The hold also ends when ``stage_cancel`` drops the replay's first flit in
a cycle in which ``staged_pull`` does not show its pull. That term drives
``hold_active`` alone, since the timer is still 0 before the first pull, and
``pre_nak_go`` sees it a cycle later through ``nak_held``. The unit holds the
registers below for each VL, 60 in all, and with the 11-bit REPLAY_HOLD the
port gains 71 flops.

==================  ====  ===================================================
Register            Bits  Purpose
==================  ====  ===================================================
``hold_active``     1     The hold
``hold_timer``      11    Timer, running while not 0, cleared on expiry
``ack_at_pointer``  1     ``ack_offset == 0``
``ack_at_nak``      1     ``ack_offset == nak_offset``
``nak_at_pointer``  1     ``nak_offset == 0``
==================  ====  ===================================================

The partition was synthesized by the project's synthesis script on two
threads, from the release RTL and from the patched RTL with the end of the hold
at a drop, with the same kit and settings. The cell counts by unit are listed
below.

===============================  ========  ========  =========================
Unit                             Release   ECO 1     Change
===============================  ========  ========  =========================
``llr_replay_store`` with hold   5,392     5,866     +474, the hold 431
``llr_port_csr``                 1,532     1,603     +71
``llr_decoder`` (unchanged)      27,607    27,750    +143
``llr_port`` own logic           1,134     1,140     +6
Other units (unchanged)          7,063     7,127     +64
Total                            42,728    43,486    +758 (1.8%)
===============================  ========  ========  =========================

The change's own logic is about 550 cells, and the rest is the balance of
unchanged modules in a new synthesis, which an ECO on the routed database does
not repeat. By its layout estimate the release run meets 1000 ps with 3 ps to
spare, and the patched run misses it by 0.16 ps on the output path from
``u_xbi/xbi_valid``, which the change does not touch. Of the 20 worst paths
before the estimate, the patched run has one in the replay store, from
``u_framer/pulled_vl[1]`` to the replay reader's ``read_ptr[6]``, which is
release logic, and none passes through the hold.

The port and tile benches were run on the patched RTL at seeds 1 and 2, and
the failures test also at 109 cycles of link latency. With 0 as the reset value
of REPLAY_HOLD in a copy, every test printed the same lines as on the release
RTL. At 1024 the replay tests passed, and the workload, failures and
link_latency tests failed only on the peer's release 1.0 watch (595 errors in
the tile's failures test at 109 cycles). With that watch turned off in a copy,
the failures tests passed at both levels and delivery, order, replayed data and
counters passed in every test. These bench runs predate the end of the hold
at a drop and were not repeated with it. At REPLAY_HOLD 0 the hold is never
set, so that term cannot act. The self-test of the patched reference model,
run in the patched copy, gives 1926 passed and 0 failed, and checks the hold
against the cycles of section 2. A unit simulation of the new module,
not among the benches, shows the hold cleared 1025 cycles after the cycle in
which the pull is seen at 1024, as section 2 states. A second one, of the
replay store and the framer with tags driven directly, shows the VL stopped
without the end at a drop, both with the first flit dropped and with its pull
in the cancel cycle or the cycle after, and the replay started again by the
next repeat with it. In the same simulation a NAK accepted REPLAY_HOLD + 2
cycles after the pull is held and one accepted REPLAY_HOLD + 3 cycles after it
starts the replay.

8  Timing set-up of the ECO
===========================

The released layout flow reads the tile's hold at FF as better than sign-off
does. On layout 002e the path from ``scan_in[35]`` to the scan input of
``u_egress2/tile_ready[0]`` reads +14.37 ps in the flow's ECO set-up and
+2.75 ps in sign-off's whole run. Sign-off's 20 worst hold paths all start at
an input port, and the flow reads them 10.9 ps better on average. Two causes
explain the gap, each tested alone on that layout:

* The constraints are read before any parasitics exist. Input delays count
  from the register nearest the tree's mean arrival when they are read, and
  without wires the flow picks ``u_egress6/tile_ready[0]``, 7.8 ps later than
  the register picked with wires. Every input hold path reads that much too
  well. Sign-off reads its parasitics first.
* The router's extraction reads the clock tree faster than the open extractor
  that sign-off runs (OpenRCX), which adds 3.1 ps on average on sign-off's 20
  worst paths. On sign-off's parasitics the router's timer reads the named
  path at +2.78 ps, so the timer is not a cause.

The released flow scripts stay frozen, so the fix goes into the ECO's own
timing and final stages at both levels. Each stage writes a DEF of its layout,
extracts it with sign-off's extractor and settings, reads that SPEF and only
then reads the constraints. The ECO stage extracts again after its repairs, and
the ECO's hand-off constraints are resolved in the same order.

The ECO and final stages were rerun with this set-up from the routed databases
of 001f and 002e, and timed by sign-off's extraction and timing steps outside
the sign-off command, which reproduce sign-off's figures on both layouts. The
results are listed below. They are not sign-off results.

====================================  =================  =================
Figure                                Released set-up    ECO set-up
====================================  =================  =================
Tile, FF hold                         +2.75 ps           +9.56 ps
Tile, SS setup                        +73.83 ps          +73.83 ps
Tile, hold buffers of the ECO stage   1,089              2,198
Partition, FF hold                    +8.55 ps           +12.44 ps
Partition, SS setup                   +75.63 ps          +55.30 ps
====================================  =================  =================

The partition's new hold buffers sit on the paths from ``pcs_rx_data`` to
``u_decoder/input_data``, which now set its setup slack. A rebuilt partition
brings new views, so the tile must be built on them. With the ECO set-up the
flow matches the sign-off steps within 0.02 ps on the tile's 20 worst hold
paths.

9  Status
=========

The state of each part of the ECO is listed below, with the run records
that show it.

=====================================  ======================================
Part                                   State
=====================================  ======================================
Rule, register and derivation          In the specification, sections 6.3,
                                       7.3, 7.4, 8, 10.2, 11 and 15, the
                                       interface, sections 5.2 and 6, and the
                                       integration notes, section 11
Models                                 Done, every run passes
RTL and reference model patch          Done, with the end of the hold at a
                                       dropped first flit (E1) and the
                                       model's hold in the RTL's cycles (E4)
Make rule that applies the patch       Done, ``make eco1-sources`` up to
                                       commit 29c30c1
Bench patch                            Done, ``+test=hold`` with every
                                       case of section 6 and the long-link
                                       failures run at both levels, a lost
                                       codeword on each VL in every
                                       failures run, and ``make
                                       bench-eco1-extra``: every run at the
                                       integration setting, and
                                       interoperation with a peer on either
                                       rule at both levels
ECO script on the routed databases     Done at both levels (records 012 and
                                       013), repeated from a clean checkout
Timing set-up of the ECO scripts       In the ECO stages of both levels
Design review of the change            Rows E1 to E10 in the design review,
                                       section 2, each with its test
Sign-off of ``llr_port_eco1``          SIGNOFF PASS, records 015 and 016
Sign-off of ``llr_tile_eco1``          SIGNOFF PASS, record 016
Own checks on the ECO layouts          Passed on the files of the release
                                       runs, record 017; on those of the
                                       whole runs but for the partition's
                                       target check, record 016
Tile mutant 107                        Caught by N3 on VL 1 in the draw of
                                       commit be5ffc8, record 017
Release runs of release 1.1            SIGNOFF PASS at both levels,
                                       record 017
``make signoff`` from a clean          SIGNOFF PASS at both levels and
checkout                               every own check passed, record 018
=====================================  ======================================
