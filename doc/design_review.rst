.. ----------------------------------------------------------------------
.. design_review.rst  Faults found in the plan and their fixes
.. ----------------------------------------------------------------------

==========================
nanning-llr design review
==========================

The plan was reviewed before design work by reading the specification and the
plan and working concrete cases through them step by step, and every fault
below was shown with its failing case and then fixed.

1  Faults and fixes
===================

The faults are listed below. Rows R1 to R13 came from the first reading of
the plan and rows R14 to R19 from a second reading of its link and decoder
rules. Rows R20 to R27 came from a third reading, of the specification
changed so that CHIEN_POSITIONS (P) builds from 11 to 16, by two readers who
had only the requirements and the changed specification. Section numbers refer to the nanning-llr link-layer tile specification
(S) and interface (I). The model findings (L, C and P) are those listed in the
specification, section 15. Bench runs are named by their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Codeword N fails with VL0 flits 10 to 25. The first flit of N+1 (VL0,
       26) is checked against the tentative pointer before N's rollback
       lands, is forwarded and is accepted. The crossbar receives 26, then 10
       to 25, then 26 again.
     - High
     - A codeword identifier on every flit and status. A rollback also fails
       every codeword whose checks started against the rolled-back pointers
       (S 6.2).
     - Port and tile benches, +test=failures (a failed codeword, then a good
       one continuing VL 0 at the shortest interval). Replay pipeline model,
       P3.
   * - R2
     - A failed codeword's corrupt tags file its flits under random VLs. The
       entries they take are never freed on those VLs, so each failure leaks
       up to 16 entries until a VL stops on every port.
     - High
     - Provisional flits wait in the crossbar's staging buffer outside the
       VL queues, and credits cover VL entries only (I 3.4).
     - Port and tile benches, +test=failures (failed codewords with corrupted
       tags), ending with the pool at its capacity.
   * - R3
     - ``xbi_ready`` stays low for three cycles and the two-entry slice
       overflows. The third flit is dropped, yet its codeword is accepted and
       acknowledged, so the flit is lost.
     - High
     - A flit that the slice cannot take forces its codeword to fail, and
       the failure is counted. Retry acts as backpressure (S 6.2).
     - Port and tile benches, +test=stalls (bursts of ``xbi_ready`` low with an
       exact count of forced failures).
   * - R4
     - The egress slice holds a VL0 flit with no VL0 credit, and VL1 flits
       wait behind it. One starved VL stops the port and can deadlock the
       fabric.
     - High
     - ``xbe_ready`` per VL, set only while credits and window room exceed
       the flits queued and in flight on that VL (S 7.1).
     - Port and tile benches, +test=starve (one VL starved while the others
       keep their throughput).
   * - R5
     - A core reset alone restarts the port's sequence numbers at 0 while the
       peer expects 150 and keeps sending ACK 149. The sender counts 372
       flits unacknowledged and stops for good.
     - High
     - INIT handshake in the control symbol. ACKs and NAKs outside the window
       are dropped and counted. The crossbar ingress is reset with the core
       and the pool restarts at its capacity (S 8).
     - Tile bench, +test=core_reset, and port bench, +test=resets (a core
       reset with 200 flits unacknowledged and a register access right
       after it). Link protocol model, L1.
   * - R6
     - Eight ports need 7.5 credits per cycle at the 17-cycle interval, but an
       arbiter that grants one port per VL per cycle gives each port 20% of
       line rate when all traffic is on one VL.
     - High
     - Ports request a count per VL. The arbiter grants every demand of a VL
       that the pool covers and uses round-robin only for who goes short.
       ``xbc_ret`` returns up to eight entries per VL per cycle (I 3.6, 3.7).
     - Tile bench, +test=one_vl (all ports on one VL at the shortest
       interval, each at line rate).
   * - R7
     - Acceptance at cycle 0, the replayed flit in the output register at 3,
       then an idle cycle, the control slot and another idle cycle. The flit
       is pulled at 6, over the limit of 5.
     - High
     - NAKs ride in slots 0 to 3 only. The named flit is read into a staging
       register when the NAK tag leaves correction and is shown from A + 1
       (S 7.4).
     - Port and tile benches, +test=workload (``replay_latency_cycles``).
       Replay pipeline model.
   * - R8
     - Credit returns and NAKs sent as events are lost with a failed
       codeword and never sent again. Four failures stop a VL with 64
       credits, and a lost NAK leaves the receiver dropping flits for good.
     - High
     - The tag carries state, namely a cumulative ACK, a running credit total
       per VL and a NAK repeated until the flit arrives (S 5.1).
     - Port and tile benches, +test=failures (failures at a set rate with
       losses). Link protocol model.
   * - R9
     - After a failure, slot 0 of the next codeword is dropped, so its first
       forwarded flit leaves at cycle 50 and the latency figure reads 50 for
       a decoder that takes 40.
     - Medium
     - The FEC latency is measured on codewords whose slot 0 is forwarded
       (S 10.1).
     - Port and tile benches, +test=workload (``fec_latency_cycles``).
   * - R10
     - The listed units cost about 40,000 cells at P = 16, so the 115 by
       180 um slot and the 750 by 480 um outline cannot hold 50%
       utilization.
     - High
     - The error evaluator runs on the key-equation multipliers in one more
       cycle. The first synthesis counts the cells, the planned size is
       corrected, and the slot and outline are derived from it before the
       outline joins the limits (S 12).
     - First synthesis of both levels, recorded in the run table as "First
       synthesis, both levels".
   * - R11
     - The replay column draws about 4 W/mm2. With bumps at 50 um the top's
       drop over it is about 3.4% against a top share of 2.0%, while the
       partition uses less than 0.5% of its 1.0%.
     - Medium
     - The split becomes 0.6% in the partition and 2.4% in the top, with
       bumps at 40 um or less per rail and dense M7 straps over the replay
       stores (S 13.3).
     - The IR-drop check of sign-off at both levels: 0.414% in the partition
       (layout 001d) and 1.68% in the top (layout 002c), both passing. The
       drop maps of each rail are doc/figures/llr_port_ir_*.png and
       llr_tile_ir_*.png.
   * - R12
     - Credits are requested only for accepted flits, so after a reset no
       peer ever receives a first credit and no flit is sent.
     - High
     - At link INIT each port requests its initial window per VL from the
       pool. Idle slots carry the credit state too (S 8).
     - Tile bench, +test=core_reset (links restart with every credit from the
       pool, checked against the windows).
   * - R13
     - The spine near ports 0, 1, 6 and 7 carries about 1,450 crossbar wires
       against a horizontal track supply of about 1,510, so it routes only if
       M2 carries long wires.
     - Medium
     - The first global route of the tile sets the spine height before the
       outline joins the limits (S 13.2).
     - First route of the tile: no real overflow with the spine at 60.5 um,
       88 gcell edges over the adjusted capacity. The congestion map of layout
       002c (doc/figures/llr_tile_congestion.png) shows no global cell over
       its capacity, the busiest at 85 to 100% in the spine beside ports 1
       and 2.
   * - R14
     - A NAK names flit n while next_seq is n, so the staging read takes the
       bank entry of flit n - 256. Flit n is sent before acceptance, the NAK
       is then in range, and the old flit is replayed under number n.
     - High
     - The staging read also keeps next_seq, and a NAK that names it is
       ignored (S 7.3).
     - Replay pipeline model, P6, and link protocol model, C1. Port and tile
       benches, +test=replay (an idle VL NAKed at its next number in every
       codeword, the named flit pulled between the staging read and
       acceptance, uncorrectable codewords back to back). Every run checks
       each replayed flit against the data first sent under its number.
   * - R15
     - S14 is never used, so a pattern of eight symbol errors can give a
       degree-7 locator with seven roots and be miscorrected into a wrong
       codeword.
     - High
     - A 15th discrepancy step on S14, and the codeword fails when it is not
       zero (S 4).
     - Port and tile benches, +test=decoder (every pattern of the pattern
       file). The decoder's unit bench fails every eight-error pattern.
   * - R16
     - A status sent beside the beat stream overtakes the flits of its
       codeword still held in the ingress slice, so the crossbar commits a
       codeword with flits missing.
     - High
     - The status rides the ordered beat stream through the slice, in a
       queue of two in the port, and is sent only for codewords with a flit
       taken (I 3.4).
     - Port and tile benches, +test=stalls. Replay pipeline model, P5.
   * - R17
     - One congested port takes the whole shared pool on a VL. The other
       ports get no credit, and two switches that wait on each other
       deadlock.
     - High
     - Returns by port and VL on ``xbc_ret``, and a reserve per port and VL
       in the pool (I 4).
     - Tile bench, +test=starve (the crossbar holds one VL queue while the
       other VLs run). Link protocol model, C3.
   * - R18
     - The peer resets with credits advertised but unused. The new session
       advertises a fresh window, and the old credits never return to the
       pool.
     - High
     - Unspent credits are kept through INIT. The new session starts from
       them and requests only the rest of the window (S 8).
     - Port and tile benches, +test=protocol (the peer restarts, also three
       times in a row). Link protocol model, C2 and L4.
   * - R19
     - One failed codeword rolls the pointers back, the next codeword is
       failed by rollback and rolls back again, and so on, so every following
       back-to-back codeword fails.
     - High
     - The hold rule, and a codeword failed by rollback alone causes no
       rollback and sets no NAK (S 6.2).
     - Port and tile benches, +test=failures. Replay pipeline model, P4.
   * - R20
     - At P = 11 the PCS pulls every cycle. The sof of the transmit codeword
       is pulled at A - 15 and its last flit slot at A, and the replayed flit
       waits in slot 0, which the framer's sof spacing holds invalid until
       A + 10. The replay latency is 10, or 11 when the PCS takes its idle
       cycle as slot 0 turns valid. P = 12, 13 and 14 give 9, 7 and 6.
     - High
     - The worst case max(4, I - 14) is stated (S 10.2), and P is chosen by
       measurement at 16, the smaller of the two values that meet the limit
       (S 12.2). At P = 16 the spacing builds no logic.
     - Sizing trials at every P (``runs/006_sizing_trials.rst``). Port and
       tile benches at P = 16, the replay latency over every accepted NAK
       with the worst legal pull pattern. No level bench ran below P = 16.
   * - R21
     - The bench counted a pull as ``pcs_tx_ready`` = 1 while a slot is
       shown. In R20's case slot 0 is shown with ``pcs_tx_valid`` = 0 from
       A + 2, so the bench would read 2 where the flit leaves at A + 10.
     - High
     - A slot is pulled only with ``pcs_tx_ready`` and ``pcs_tx_valid``
       both 1 (S 10.2, I 3.3).
     - Port and tile benches: the PCS models pull on both signals, and at
       P = 16 fail on ``pcs_tx_valid`` = 0.
   * - R22
     - At P = 11 the credit loop grows by 2(A - 57) + (I - 17), about 24
       cycles, to about 214, so one VL with the default window of 128
       carries 0.598 flits per cycle against the line's 0.625.
     - Medium
     - None needed at the chosen P = 16, where the loop and the single-VL
       rate of S 5.3 stand. A P below 16 would need a larger INIT_WINDOW.
     - Tile bench, +test=one_vl, at P = 16.
   * - R23
     - With the default window of 128 on four VLs and a PCS and channel
       latency near the 430 cycles that the link hold allows, a port carries
       about 0.49 flits per cycle, 78% of line rate. The default window
       carries line rate only up to about 300 cycles each way.
     - Medium
     - The specification states the latency up to which the default window
       carries line rate, apart from the hold's bound (S 5.3).
     - Port and tile benches with link latency at zero and at the longest
       round trip of S 5.3.
   * - R24
     - At P = 11 the decoder needs sofs 25 cycles apart and the line
       delivers one every 25.6 ns, a margin of 0.6 cycle. A PCS whose
       crossing into ``clk`` jitters by one cycle presents sofs 24 apart,
       and the Chien groups of two codewords overlap.
     - Medium
     - P = 16 keeps I = 17 against 25.6 (S 12.2). The PCS must keep its sofs
       at least I apart (I 3.2).
     - The benches' peers never send sofs closer than I and check the
       port's transmit sofs against I, at P = 16. The tile's transmit
       spacing bench checks them at every port at P = 11 and 16, and fails
       at 11 on the framer with its spacing test inverted.
   * - R25
     - Below P = 16 the next codeword's slot 0 is checked at A + 1 and its
       staged reads move to 40 + f(v). The replay pipeline model assumes slot
       0 at A, so its proofs do not cover those timings.
     - Medium
     - The model covers the chosen P = 16, whose timing it assumes (S 15.5).
     - Replay pipeline model (``make model``) at P = 16.
   * - R26
     - ``rx_line_gbps`` over a short window at P = 11 (20 codewords, first sof
       to last acceptance) reads 100.7 Gb/s although the decoder runs at
       108.8.
     - Low
     - At P = 16 the margin is 50% and the figure is the sum of 2,720 bits
       per codeword over the elapsed time of the sustained workload (S 11).
     - Port and tile benches, +test=workload (160.00 Gb/s).
   * - R27
     - The state of the framer's sof spacing after a core reset is not
       given, and a PCS built to the old contract (``pcs_tx_valid`` always
       1) would pull slot 0 while it is held.
     - Low
     - At P = 16 no spacing logic is built and ``pcs_tx_valid`` is 1 from
       reset (S 7). The integration notes name the signal for P below 16.
     - Port and tile benches at P = 16. The tile's transmit spacing bench
       at P = 11 and 16, which checks slot 0 valid at once after each of
       two core resets.

2  Review of ECO 1
==================

Release 1.1 adds a replay hold per VL to the sender (ECO 1). Its faults are
listed below. Rows E1 to E3 came from a reading of the change by a reader who
had no part in it and had the requirements, the specification, the change
specification (nanning-llr ECO 1) and the RTL patch. That reading recomputed
the loop of the specification, section 7.3, which holds, and traced E1 again in
the patched RTL. The fixes cite the rules as they now stand in the
specification (S) and the interface (I). The directed cases of the hold run in
one bench run at each level, ``+test=hold``. A second reading of the changed
specification, with the requirements, worked a single loss at three link
latencies, a replayed flit lost again, a NAK for another number, a core reset
and a peer restart, a release 1.0 peer on either side, the one-cycle
replay-release loop at the slow corner and writes of REPLAY_HOLD through it,
and found rows E4 to E10.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Codeword C carries NAK(0, n), starts the replay and sets the hold. The
       next codeword fails in the decoder, and its provisional slot-0 tag
       reads NAK(0, m) with m not n. Its staging read drops the staged flit
       n, which is never pulled, so the hold timer, which starts at that
       pull, never runs. Every later NAK(0, n) names the ack pointer under
       the hold and is ignored, no ACK moves the pointer, and VL 0 stops
       until a session clear, where release 1.0 recovered at the next
       repeat. In a variant flit n is pulled in the cycle in which the drop
       takes effect and is lost on the link.
     - High
     - The hold also ends when the staged first flit of its replay is
       dropped before its pull, a pull in the cycle of the drop included.
       The next repeat of NAK(0, n) starts the replay again and sets the
       hold again (S 7.3, 7.4, I 6).
     - Port and tile benches, +test=hold, both variants with the worst
       legal pull pattern, each of which stops VL 0 without the fix.
       Replay pipeline model with the drop of a waiting staged flit, H6,
       switch HOLD_ENDS_ON_CANCEL.
   * - E2
     - At REPLAY_HOLD 1024 and zero link latency a replayed flit n is lost
       as well. The NAKs that report the second loss are held until about
       1,026 cycles after its pull, so n is replayed about 910 to 940 cycles
       after the first of them. The replay latency figure cannot show it,
       because held NAKs count as ignored.
     - Medium
     - None in the logic, because the sender cannot tell such a NAK from a
       repeat without a change to the link format. The recovery time is
       stated beside the replay latency (S 10.2), and the integration notes,
       section 11, give the setting of REPLAY_HOLD for each link latency.
     - Port and tile benches, +test=hold, case H3, with the figure
       ``hold_recovery_cycles`` at the default and at the integration
       setting.
   * - E3
     - With a hold running at pointer n, NAK(v, n) and ACK(v, n) in one
       codeword give no replay, where the interface said that the replay
       starts. A NAK for another number that the staging snapshot excludes
       is ignored and ends the hold, where the interface said that the
       replay restarts.
     - Low
     - The rows state what the RTL does. The NAK of the first case is held
       (NAK_IGNORED + 1) and the ACK moves the pointer and ends the hold.
       The NAK of the second is ignored (NAK_IGNORED + 1) and ends the hold
       (I 6).
     - Port and tile benches, +test=hold, a case for each outcome, with the
       counters checked by the ack-unit reference model.
   * - E4
     - The reference model ended the hold at REPLAY_HOLD cycles after the
       pull of the first flit, two or three cycles before the specification
       and the RTL. At REPLAY_HOLD 40 it started a replay for a repeat
       accepted 40 or 41 cycles after the pull, where the RTL holds every
       NAK accepted up to 42 cycles after it. A bench peer that follows the
       model would then expect a replay that the RTL rightly holds, for a
       second loss of flit n whose repeat arrives in 2 or 3 of the 17
       cycles of a peer codeword (H3).
     - Medium
     - The reference model takes the cycles of the specification, so it
       holds a NAK accepted up to REPLAY_HOLD + 2 cycles after the pull and
       not one accepted later (S 7.3).
     - ``make model-test``, with the model's tests on both sides of that
       boundary.
   * - E5
     - Every bench case of the change lost a codeword on its way to the
       peer, and none failed one at the port while the replay's first flit
       waited. A bench written from the cases passed the patch before the
       fix of E1, which stops VL 0. No case covered the outcomes of E3 or a
       write of REPLAY_HOLD while a hold runs.
     - Medium
     - The change specification, section 6, adds H6 (the drop with no pull,
       a pull at A + 1 and a pull at A + 2), E3a and E3b (the outcomes of
       E3), and W1 to W3 (writes below the timer, of 0 while the first flit
       waits, and above the timer).
     - Port and tile benches, +test=hold, with H6 seen to stop VL 0 without
       the fix of E1, and W1 to W3 each seen to fail on a copy of the RTL
       whose timer keeps the value of the hold's set (port only).
   * - E6
     - A hold runs at pointer 40, and one good codeword carries NAK(0, 45)
       and ACK(0, 45). One interface row said that the hold is set again,
       another that no hold remains, and the RTL leaves none. NAK(0, 30),
       older than the pointer, matched the row of a NAK for another number,
       but it is dropped and counts in ACK_DROPPED.
     - Low
     - The rows name a valid NAK, and a NAK for another number sets the
       hold again unless the codeword's last ACK moves the pointer past its
       number. A NAK outside the window under a hold is dropped
       (ACK_DROPPED + 1), and the hold ends only if its staging read drops
       the waiting first flit (I 6).
     - The documents, and +test=hold cases N1 and N2.
   * - E7
     - The specification and the interface counted a lost codeword once in
       NAK_ACCEPTED on each VL that it NAKs. A failed codeword sets NAK
       pending on every VL at the peer, and with traffic on VL 0 alone (H1)
       the NAKs of VLs 1 to 3 name their next numbers, are excluded by the
       staging snapshot and count in NAK_IGNORED, so NAK_ACCEPTED rises by
       1, not 4.
     - Low
     - NAK_ACCEPTED counts once on each NAKed VL that has unacknowledged
       flits from the named number, and the NAK of an idle VL counts in
       NAK_IGNORED (S 6.3, I 5.2).
     - The documents, and +test=hold case H1 with both counters predicted
       for each VL.
   * - E8
     - Case H1 expected about 13 held repeats. At 109 cycles each way the
       repeats span the loop of 333 cycles, and the bench peer sends a
       codeword every 17 cycles, so H1 sees 17 to 20. 13 is the count at
       line rate.
     - Low
     - The count is the loop divided by the peer's codeword interval, 17 to
       20 in the bench and about 13 at line rate (ECO 1, section 6).
     - The documents, and +test=hold case H1.
   * - E9
     - REPLAY_HOLD returns to 1024 at every core reset, and a core reset
       alone may come in mid-traffic, but the integration notes wrote the
       register only in the chip reset sequence. After a core reset alone, a
       link with no PCS or channel latency ran at 1024, and a lost replayed
       flit took about 912 to 938 cycles to recover instead of about 20 to
       46.
     - Low
     - Software writes REPLAY_HOLD again after every core reset, before the
       link is UP (integration notes, sections 5 and 11).
     - The documents, and +test=hold case H5, whose variant with the port's
       core reset reads 1024 after the reset and writes the register again.
   * - E10
     - At P = 16 NAK(0, n) is accepted at A, and the codeword after it, back
       to back, fails with the slot-0 tag NAK(0, n + 3) and drops the staged
       flit n at A + 1. The documents named one cycle in which a pull still
       sends the dropped flit, where the RTL sends it unseen in two, when it
       is pulled at A + 1 or at A + 2.
     - Low
     - The specification states both cycles once, in section 7.4, and
       section 7.3 and the interface's row of the drop refer to it. The hold
       ends at A + 1 in both (S 7.3, 7.4, I 6).
     - The documents, and +test=hold case H6 with pulls at A + 1 and A + 2.
