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
