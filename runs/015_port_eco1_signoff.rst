.. ---------------------------------------------------------------
.. 015_port_eco1_signoff.rst  Whole sign-off of the ECO partition
.. ---------------------------------------------------------------

==========================================
Whole sign-off of the ECO partition, 1.1
==========================================

1 What ran
==========

The layout of record 014 (a clean build of release 1.0.1's partition with
ECO 1 applied, ``final.def`` 85775fd7...) was judged again with the bench of
release 1.1 (commit ef49bae: the peer's replay hold, the directed hold
cases in ``+test=hold``, the long-link failures run at 429 cycles each way
with the peer on the release 1.1 rule). The worktree was at commit f091758
plus the tile ECO's renamed settings, which do not touch the partition. The
run was ``make signoff-llr_port_eco1`` with four jobs and ``--record``, so
``runs/signoff.csv`` gained the level's row.

2 Result
========

The run ended as follows::

    SIGNOFF PASS llr_port_eco1: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

The sealing step that follows the run failed once, because the judged list
named the plain patched synthesis while the configuration reads
``synth_eco.v`` (record 012, section 7). With the list corrected in the
Makefile, the seal of the same run gave ``judged_layout: 19 files sealed
with verdict PASS``. The figures against release 1.0.1 (record 011) are
listed below.

==============================  ================  ================
Figure                          Release, 001f     ECO 1
==============================  ================  ================
Setup, func, SS                 +75.6 ps          +46.8 ps
Hold, func, FF                  +8.6 ps           +11.8 ps
Setup, shift, SS                +5.60 ns          +5.59 ns
Power                           97.2 mW           97.6 mW
Static IR drop                  0.414%            0.414%
DRC, router violations          0, 0              0, 0 (58 of 288 windows)
FEC, replay latency (cycles)    41, 2             41, 4
Receive throughput              160 Gb/s          160 Gb/s
NAK restarts per loss           not measured      1 (at most 1)
New flits per cycle, long link  not measured      0.423 (at least 0.24)
Lines, branches                 98.8%, 98.2%      99.0%, 98.5%
Mutants, control mutants        93.3%, 90.0%      93.3%, 85.0%
Cells added, removed, moved                       658, 76, 0
Nets rerouted                                     1,846
==============================  ================  ================

The setup figure is the worst path through the new logic (the hold timers
and ``pre_nak_go``), record 012. The tile's levels were not judged whole in
this run, and the project's own checks were not run on the sealed files
of this run.

3 Mutant 3 of the draw
======================

The sign-off draw's mutant 3 is the same mutation on the patched sources as
in release 1.0.1's draw: the VL compare of the egress queue's count after a
pop inverted (``llr_egress_queue.v``, ``queued_after_pop``). ``make
mutant-egress-pop`` runs the port bench's starve and replay runs at seeds 1
to 8 on the patched sources and on a copy with that mutation. Every clean
run passed, and every mutant run failed (starve with 2 to 116 errors,
replay with one)::

    mutant starve seed 1 rc=1 BENCH FAIL 3 errors
    mutant replay seed 1 rc=1 BENCH FAIL 1 errors
    ...
    mutant replay seed 8 rc=1 BENCH FAIL 1 errors
    egress_pop_seeds: PASS

4 CI
====

CI (``.ci/run``) on a clean clone of commit cbb6790 with an empty home ran
the function checks on the patched sources and passed in 1315 s (21 min
55 s), beside the tile ECO's rebuild for its first eight minutes and this
partition run for its last six. The tile's function checks took the longest
branch (mutants 1,313 s): 99.1% of lines, 98.5% of branches, 93.3% and
80.0% of mutants. The bench notes that the tile's runs take 52 s in all,
over the 40 s that keeps gate simulation and mutants quick.

A second CI run on a clean clone of commit ea9c1f0, which holds the judged
list and the seed sweep of this record, passed in 1311 s (21 min 51 s) on
an otherwise idle machine.
