.. ---------------------------------------------------------------
.. mutants_final.rst  Mutant scores of both benches and the survivors
.. ---------------------------------------------------------------

=================================
Mutants of both benches, survivors
=================================

1 What ran
==========

The sign-off command's mutant check was run on each level with
``signoff run signoff/LEVEL.toml --only bench,mutants -j 4`` and its own
output folder, first on the benches as first written and then after each
round of new tests. Only the benches changed between the runs. The RTL,
the design descriptions and the draw stayed as they were.

2 Results
=========

The scores are listed below, as mutants caught of those drawn.

==========  =======  ===================  ==================  =====
level       draw     first benches        final benches       bar
==========  =======  ===================  ==================  =====
llr_port    all      22 of 30             28 of 30            26
llr_port    control  passed               18 of 20            14
llr_tile    all      21 of 30             28 of 30            26
llr_tile    control  13 of 20             17 of 20            14
==========  =======  ===================  ==================  =====

The first figures came from the RTL of about 05:00 and the final ones from
the frozen RTL (e191855), so the draws differ slightly. The final figures
are those of the CI sequence on a clean checkout of commit 47f5849, whose
mutant runs took 336 s at the partition and 1,751 s at the tile.

The tests that raised the scores check the link state that the port sends
in every control symbol, the order of the first replayed flits from A + 1,
every VL's credit total against a known pattern with all four VLs
starved, correctable errors on the acknowledge fields that are applied,
a status held in the ingress slice's second entry, requests held through
a register reset, every bit of every SCRATCH register at both values, and
PCS pauses of up to six cycles.

3 Survivors
===========

Each survivor below was judged by reasoning, not by proof, to change no
output that the specification defines.

* Port 6, ``LAST_GROUP`` 16 to 18 in the decoder's input: extra groups only
  update the syndrome register after the key equation has taken it.
* Port 22, ``ack_seen`` stuck at 1: every accepted codeword carries ACK
  slots 4 + v, 8 + v and 12 + v, so it is always 1 when tags are applied.
* Port 98, the reset of ``next_seq`` lost: the session clear at the INIT to
  INIT_DONE step overwrites it before any flit is sent.
* Port 106, the reset of ``corrected_valid`` lost: its stale pulse falls
  inside the ack unit's own reset unless the partition's reset lasts one
  cycle, which the tile never gives.
* Tile 0, a flit clock gate always enabled: the partition's ``xbi_flit``
  then changes only outside flit beats, on status-only beats that carry no
  flit.
* Tile 21, the delay line's write clock inverted: the same data is written
  half a cycle early, and reads stay 37 entries behind.
* Tile 98, the reset of ``xbi1_cw_id`` lost: it differs only before the
  first beat after a core reset, when no beat is shown.
* Tile 112, the enable of ``second_vl`` inverted: it differs only when the
  reader is on another VL, and the reader changes VL only once its buffer
  is empty.
* Tile 114, ``stage_pending[v]`` inverted in the update of ``stage_loaded``
  in port 1's replay store: the flag then stays at 1, so ``pre_nak_go`` can
  rise two cycles after a staging read instead of three. It is read only at
  acceptance, which comes 14 or more cycles after the codeword's last
  staging read (slot 3) and no later than the first one of the next.

Tile mutant 114 was left by the whole sign-off run of the tile at commit
9a47713 (layout 002e), not by the runs of section 2. Its reason was also
checked in simulation. A copy of the RTL kept the mutant's flag and its
``pre_nak_go`` beside the real ones in every replay store, and ran every
bench run of both levels and the tile's long-link failures run. Counted
per VL, the two values differed 509 times at the partition and 3,516 times
at the tile, never with ``tag_apply`` asserted. Every run also passed with
the inversion itself in every port.

Port mutant 3 (the egress queue's count after a pop) is caught with the
default seed but not with seeds 2 and 4, so that test is weak.

4 Not checked
=============

None of the survivors above was proved equivalent, and the check's own
prover did not clear them in its time.

5 Release 1.1
=============

The draws of the ECO levels (``llr_port_eco1``, ``llr_tile_eco1``) mutate
the patched sources, so their numbers differ from those above. The whole
sign-off runs of commit e5a7189 and the function checks of a CI try of
commit 7da7f64 left the same survivors: port 6, 23, 98, 99 and 108 (93.3%
and 85.0%) and tile 0, 22, 98, 107, 112 and 114 (93.3% and 80.0%). From
commit be5ffc8 on, tile 107 is caught (below).

* Port 6, 23, 98 and 108 are the mutations of release 1.0.1's port 6, 22,
  98 and 106 above, with the same reasons.
* Tile 0, 22, 98 and 112 are those of release 1.0.1's tile 0, 21, 98 and
  112, with the same reasons.
* Tile 114 is the same inversion of ``stage_pending[v]``. Its reason was
  traced again in the patched lines: ``pre_nak_go`` is still read only
  through ``start_now``, ``nak_accept`` and ``nak_ignore``, all taken at
  ``tag_apply``, and the hold's ``nak_held`` enters it as before. The
  simulation check of release 1.0.1 was not repeated on the patched RTL.
* Port 99, the reset of ``ack_number`` lost (``llr_replay_store.v``): the
  register is written in every cycle that sets ``ack_seen``, and every read
  (``pre_ack_valid``, ``ack_drop``, the next pointer and, through
  ``ack_in_window``, the hold's pointer compare) is gated by ``ack_seen``
  or ``pre_ack_valid``, both reset. Judged by reasoning.
* Tile 107, in the hold's ``pointer_moves`` (``llr_replay_hold.v``): the
  term of a codeword with no valid ACK of the VL stuck at 1, so that a
  good codeword whose ACKs of the VL are outside the window ends a running
  hold. This changes ``NAK_ACCEPTED`` and the replays, and no case sent
  such a codeword while a hold ran. Case N3 of the change specification,
  section 6, sends it at both levels (commit 9fdc214). On a copy of the
  patched RTL with that term at 1 (every port at the tile), the hold run
  failed at both levels, first at N3 (port: 32 errors; tile: 88, the
  first ``port 2: replayed flit VL 0 seq 81 pulled at 68068, seq 100
  due``), and it passed on the patched RTL at seeds 1 and 2. The
  sign-off command's draw on that bench (function checks of a CI try of
  commit 0f41968) still left mutant 107 alive, because the draw mutates
  VL 1 of port 4 (``u_port4.u_replay.u_hold.g_vl[1]``) and N3 ran on VL
  0 only. Since commit 96a0bbd the first variant of N3 runs on VLs 1 to 3
  as well. On a copy with the term at 1 in VL 1 only, the hold run failed
  at both levels at ``N3_nak_vl1`` (partition: ``port 0: replayed flit VL
  1 seq 139 pulled at 115068, seq 158 due``; tile: ``port 0: replayed
  flit VL 1 seq 136 pulled at 153657, seq 155 due``, and the same error at
  the other seven ports). The draw of the function checks of a CI try of commit be5ffc8
  catches 107, and the tile's survivors are 0, 22, 98, 112 and 114
  (93.3% and 85.0%).


6 Release 1.1.1
===============

Release 1.1.1 is laid out anew from the tree's RTL with the repairs of
record 021, so the draws mutate the mended credit pool and replay store.
The whole sign-off run of ``llr_port_eco1`` at commit ef3ff41 and the
function checks of ``llr_tile_eco1`` at commit 20a0cbf left the survivors
below: port 6, 23, 98, 99 and 108 (93.3% and 85.0%) and tile 0, 22, 31,
96, 99 and 113 (90.0%, with two more proved equivalent, and 85.0%).

* Port 6, 23, 98, 99 and 108 are release 1.1's, with the same reasons.
  Port 23 (``ack_seen`` stuck at 1) now sits in the new term of
  ``pre_ack_valid`` and keeps its reason.
* Tile 0, 22, 99 and 113 are release 1.1's tile 0, 22, 98 and 112.
* Tile 31, in the pool's count of shared entries held (lane 2, bit 12 of
  ``~reserve_left``): only the recount after a POOL_RESERVE change reads
  it, and the tile bench never writes POOL_RESERVE under traffic. The
  pool's unit bench catches it: ``make mutant-pool-survivors`` applies it
  to a copy of the pool, and the unit bench passes on the pool and fails
  on the mutant (random case, 6,332 errors at seed 1).
* Tile 96, the reset of ``offer_unused`` lost in lane 0: during a core
  reset ``waiting`` is 0, so the round registers hold no demand from the
  third reset cycle on, and ``unused`` (offer plus reserve part less grant)
  is then 0 and loads the same value as the reset. The internal reset lasts
  longer than three cycles (specification, section 2.3). Judged by
  reasoning.

7 Release 1.1.2
===============

Release 1.1.2 changes the tile's credit pool (record 023), so the tile's
draw mutates the pool with its limited rounds. The function checks of
``llr_tile_eco1`` at commit 79f3a85 and its whole runs at commits 8722d9e
and 8c6d4d0 left the survivors below: tile 0, 5, 22, 96, 99 and 113
(90.0%, and 85.0% of the control mutants). The partition's draw is that
of release 1.1.1.

* Tile 0, 22, 96, 99 and 113 are release 1.1.1's, with the same reasons.
* Tile 5 inverts lane 0's choice of the one port that a limited round
  grants to. Rounds are limited only after a write of POOL_RESERVE or
  POOL_CAP with credits out, which the tile bench never makes. The pool's
  unit bench catches it: ``make mutant-pool-survivors`` applies it to a
  copy of the pool beside release 1.1.1's tile 31, which the draw no
  longer holds, and the unit bench passes on the pool and fails on each
  mutant (3 and 5 cases, 1,141 and 173,084 errors, at seed 1).

8 Logic built only below 16 positions
=====================================

The sign-off command draws its mutants from the design at
``CHIEN_POSITIONS`` = 16, and the level benches run there. Logic that is
generated only for a smaller P is therefore never mutated by the draw and
never run by the level benches. The framer's sof spacing is such logic:
its generate branch is built only when the codeword interval exceeds 17
cycles, so at P = 16 no output can show a fault in it.

The mutant below inverts the spacing test (``rtl/llr_tx_framer.v``, the
line ``assign spaced = sof_age == LAST_AGE;`` with ``!=``). At P = 11 it
holds slot 0 invalid for one cycle after a reset and never after a pulled
sof, so the port sends sofs 17 cycles apart where the interval is 25.
Every check of CI passed on it.

The tile's transmit spacing bench (``tests/unit/llr_tile_tx_spacing_tb.sv``)
checks the framing of every PCS transmit port of the tile in every cycle,
under eight pull patterns and two core resets. ``make unit-benches`` runs
it at P = 11 and 16, and ``make mutant-framer-spacing`` runs it at 11 on a
copy of the framer with the mutant. Both run in CI. The results at seed 1
on the RTL of commit 0997614 are listed below.

=====================  =====  ======  =====  ==========================
Run                    P      Result  Sofs   Violations
=====================  =====  ======  =====  ==========================
design                 11     PASS    975    0
design                 16     PASS    1,232  0
mutant                 11     FAIL    1,205  1,829 (slot 0 wait 968,
                                             sof spacing 861)
=====================  =====  ======  =====  ==========================

In runs outside CI the bench also passed at seeds 1, 2, 3, 7 and 42 at
every P from 11 to 16, and it passed under Verilator at 11 and 16 and
failed there on the mutant. It drives no traffic, so every slot that it
sees is empty.
