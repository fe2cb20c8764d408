.. ---------------------------------------------------------------
.. 017_eco1_release.rst  Bench of release 1.1 and its release runs
.. ---------------------------------------------------------------

================================================
Bench of release 1.1 and the release runs
================================================

1 Cause
=======

Record 016 left three items of release 1.1 open. The partition's own
target check failed, because its failures runs at 0 and 429 cycles of
link latency measured no replay-latency sample. Tile mutant 107 of the
sign-off command's draw survived, because case N3 ran on VL 0 only and
the draw mutates VL 1 of port 4. The tile's release run had not been
run.

Under the rule of one replay per loss, the failures run starts few
replays. Its losses toward the bench peer come only in its third phase,
at 4% of codewords, with the PCS pausing for up to six cycles, and the
latency measurement leaves out every NAK accepted within two cycles of a
pause of two idle pulls. At 0 cycles of link latency that phase lost one
codeword and gave no sample.

2 Bench changes
===============

The bench changed in three commits, merged in 25b39bd:

* af3dacc adds a fourth phase to the failures run at both levels. After
  the new-flit rate has been taken, one codeword toward the peer is lost
  on each VL in turn (the codeword that carries the flit eight ahead of
  the VL's next number), with no errors injected and the PCS in the worst
  legal pull pattern. Each loss waits 300 + 2L cycles. No figure that the
  design files' runs print changed, since the phase follows the rate.
* 96a0bbd runs the first variant of case N3 (``N3_nak``) on VLs 1, 2 and
  3 as well, each with traffic on that VL alone, appended after the last
  hold case so that every earlier case keeps its cycles. The peer and the
  environment take the case's VL for the traffic, the lost flit, the
  forced tag slots and every per-VL index of the checks. The second
  variant stays on VL 0: with both variants on every VL the tile's hold
  run took 13.6% longer, with the first alone 9.0% (37.9 s to 41.3 s).
* b281a1d derives the acceptance offset of ``make bench-eco1-extra`` from
  ``CHIEN_POSITIONS`` (A = 40 + I) instead of a written 57, and fails
  when the parameter cannot be read (seen on a copy without it).

A change to the bench patch remade the patched copy, and with it the
date of the partition ECO's synthesis file list, so synthesis ran again.
Since 1e18cbc the list takes a new date only when the checksums of the
RTL that it names change. On the worktree of the release runs the
synthesis ran once more under the new rule and gave the same netlist
(``synth_eco.v`` 0c8c48ce...), and no stage after it ran.

3 Bench results
===============

The project's own runs of the merged bench, at the bench's default seed,
passed every run of both design files, and ``make bench-eco1-extra`` at
25b39bd passed its 26 runs (``eco1_extra: PASS, 26 runs``). The failures runs now measure the
replay latency at both levels:

==========================  ==================  ==================
Failures run                Partition           Tile
==========================  ==================  ==================
0 cycles of link latency    4 NAKs, at most 4   35 NAKs, at most 4
429 cycles, 1.1 peer        3 NAKs, at most 4   38 NAKs, at most 4
==========================  ==================  ==================

On a copy of the patched RTL with the term of mutant 107 at 1 in VL 1
only, the hold run failed at both levels at ``N3_nak_vl1`` (partition:
``port 0: replayed flit VL 1 seq 139 pulled at 115068, seq 158 due``;
tile: ``port 0: replayed flit VL 1 seq 136 pulled at 153657, seq 155
due``, and the same error at the other seven ports) and at no VL 0 case.
These runs are the project's own. The function checks of a CI try of
commit be5ffc8 (``.ci/run`` with an empty home, 23 min 11 s beside the
tile's release run) then ran the sign-off command's draw on this bench,
which now catches tile mutant 107. The tile's survivors are 0, 22, 98,
112 and 114, and its control mutants rose from 80.0% to 85.0%; the
partition's draw leaves the same five survivors as before (mutant
record, section 5).

The hold run prints ``hold_recovery_cycles_integration`` 70 at the
partition since case N3 (commit 9fdc214) runs ahead of H3, against 72 in
``runs/signoff.csv``. ``signoff run signoff/llr_port_eco1.toml --only
bench --record`` at 25b39bd renewed the partition's bench figures::

    PASS  bench        15 of 15 items passed, 33 s
    N/A   record       9 figures were written to runs/signoff.csv, not compared

and changed only that figure, from 72 to 70 (commit be5ffc8). The tile's
hold run prints 72 as before.

The worst replay latency of 4 cycles that the benches of release 1.1
print, against 2 and 3 in release 1.0.1, was traced in the partition's
workload run (``+trace``). The NAKs of the codeword sent at 1389 are
accepted at A = 1446. The PCS pulls the last flit slot at 1446, the
control slot at 1448 and slot 0 with the replayed flit 40 of VL 0 at 1450,
that is A + 4, the worst legal pattern of the specification, section
10.2. The bench patch replaced the release 1.0.1 bench's pattern around
an expected NAK by this one, so the benches now reach the worst case that
the specification derives.

4 Release runs
==============

Both release runs judged the ECO layouts of record 016 (the clean build
of record 014) from the worktree at commit be5ffc8, with ``make
release-llr_tile_eco1`` (ten jobs) and ``make release-llr_port_eco1``
(four jobs). Make rebuilt no layout. The partition's run was started 77
minutes after the tile's, at the kernel's highest kill priority so that
a shortage of memory would end it and keep the tile's run; the memory in
use, sampled each minute, reached 40.2 GB of 47 GB.

The partition's run took 26 min 39 s of wall time and gave::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS llr_port_eco1: 30 passed; not applicable: antenna,
    rebuilt, levels, faults
    judged_layout: 19 files sealed with verdict PASS

Its figures are those of record 016 (setup +46.8 ps at SS, hold +11.8 ps
at FF, 97.6 mW, drop 0.414%, DRC 0), with the renewed
``bench_hold_recovery_cycles_integration`` (70, within 1.4 of the
recorded 70). Its draw left the same five survivors (93.3% and 85.0%),
lines 99.0% and branches 98.5%.

The tile's run took 2 h 9 min of wall time, with 32.3 GB in its largest
process (``/usr/bin/time -v``) and 12 GB in its folder, and gave::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS llr_tile_eco1: 31 passed; not applicable: antenna,
    rebuilt, faults
    judged_layout: 25 files sealed with verdict PASS

The level check read the partition's release report, which had passed
by then. The tile's run has one check more than its whole run of record
016, the record check, which a run with ``--record`` writes and does not
compare. Every figure is that of record 016: setup +75.8 ps at SS,
hold +10.5 ps at FF, shift setup +6.36 ns, 795.9 mW, drop 1.68%, DRC 0
in 870 of 4,350 windows, utilization 51.7%, lines 99.1%, branches 98.5%.
Its draw caught mutant 107 and left tile 0, 22, 98, 112 and 114 (93.3%
and 85.0%).

Before and after the changes of this record:

==============================================  ==============  ==============
Figure                                          Record 016      This record
==============================================  ==============  ==============
Partition failures runs, replay-latency NAKs    0 and 0         4 and 3
Tile failures runs, replay-latency NAKs         3 and 18        35 and 38
Tile control mutants                            80.0%           85.0%
Partition ``hold_recovery_cycles_integration``  72              70
Checks passed, partition and tile release runs  30 and open     30 and 31
==============================================  ==============  ==============

5 Own checks
============

``make own-checks OWN_RUNS=build/release`` ran at commit eedcc0c on the
files that the two release runs sealed, in 15 min 11 s. Every check
passed:

=======================================  ======================================
Check                                    Result
=======================================  ======================================
Judged lists, and their negative check   PASS, 19 and 25 files as judged
Scan shift through every chain           PASS at both levels, the partition's
                                         four chains of 1,622, 1,622, 1,622
                                         and 1,621 flops
Four-state reset simulation, RTL and     PASS at both levels
final netlists
Flat timing, SS                          setup +41.8 ps, hold +24.6 ps, no
                                         endpoint below 0
Flat timing, FF                          setup +274.1 ps, hold +10.5 ps, no
                                         endpoint below 0
Targets, partition                       PASS: SLVT 5.4%, eleven macros,
                                         layers M1 to M6, 49.9% at start; the
                                         failures runs at 0 and 429 cycles
                                         measure 4 and 3 NAKs, at most 4
                                         cycles, in the bench, synthesized
                                         and final netlist runs
Targets, tile                            PASS: SLVT 18.4%, channels 11.664
                                         um, the failures runs 35 and 38
                                         NAKs, at most 4 cycles
Floorplan, final                         PASS at both levels
Macros                                   PASS in 30 checks
Long-link failures run of the tile, 109  BENCH PASS, at most one replay start
cycles each way                          per NAKed number on every port, 22
                                         NAKs at most 4 cycles
=======================================  ======================================

The partition's target check read::

    targets: bench/run.test=failures.log: FEC at most 41 over 158 codewords
    (at most 44), replay at most 4 over 4 NAKs (at most 5)
    targets: PASS

6 Not run
=========

``make signoff`` as one command from an empty build folder had not been
run for release 1.1 at the time of these runs; it ran later, in record
018. The release runs and own checks read the layouts of
record 014's clean build, whose layout targets were made one by one and
which the bench changes do not touch. The release runs took no
``--record``, so ``runs/signoff.csv`` holds the whole runs' figures with
the partition's renewed bench figure.

``make handoff`` ran again at commit 04392c0 and collected the views of
both ECO levels, with these records, under ``build/handoff/1.1``. No view
was rebuilt, and the tile's DEF there has the checksum of the judged one
(ad6d7c4b...).
