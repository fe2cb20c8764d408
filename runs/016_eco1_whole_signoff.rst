.. ---------------------------------------------------------------
.. 016_eco1_whole_signoff.rst  Whole sign-off of both ECO levels
.. ---------------------------------------------------------------

==============================================
Whole sign-off of both ECO levels, release 1.1
==============================================

1 What ran
==========

Both ECO layouts of the clean build of record 014 (partition ``final.def``
85775fd7..., tile ``final.def`` ad6d7c4b...) were judged whole from a
worktree at commit e5a7189, whose bench prints the replay run's capacity
figure and whose configurations hold both levels to the 256-flit bank
(goal ``bench_replay_capacity_flits`` at least 256). The runs were

* ``make signoff-llr_port_eco1`` with four jobs, and
* ``make signoff-llr_tile_eco1`` with ten jobs,

each with ``--record``, so ``runs/signoff.csv`` gained the capacity row of
the partition and the whole row of the tile. Make rebuilt no layout: the
stages' stamps follow their inputs' content, and the patched synthesis
came out byte for byte the same.

Two earlier tries of the tile's run were lost. The first was killed for
memory about 11 minutes in, beside the partition's run, whose mutant
draw ran eleven synthesis processes at once. The second stopped 40
minutes in on a full disk (``window16.gds`` of its DRC). The third ran
with old build folders removed from the disk and gave the result below in
2 h 29 min of wall time. Its largest process reached 33.4 GB of memory
(``/usr/bin/time -v``), and its folder holds 12 GB.

2 Results
=========

The runs ended as follows::

    SIGNOFF PASS llr_port_eco1: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record
    judged_layout: 19 files sealed with verdict PASS

    SIGNOFF PASS llr_tile_eco1: 30 passed; not applicable: antenna,
    rebuilt, faults, record
    judged_layout: 25 files sealed with verdict PASS

The figures against release 1.0.1 (record 011) are listed below. The
partition's run repeats record 015's figures and adds the capacity.

================================  ==============  ==============  ==============  ==============
Figure                            Partition 001f  Partition, ECO  Tile 002e       Tile, ECO
================================  ==============  ==============  ==============  ==============
Setup, func, SS                   +75.6 ps        +46.8 ps        +73.8 ps        +75.8 ps
Hold, func, FF                    +8.6 ps         +11.8 ps        +2.7 ps         +10.5 ps
Setup, shift, SS                  +5.60 ns        +5.59 ns        +6.36 ns        +6.36 ns
Power                             97.2 mW         97.6 mW         793.9 mW        795.9 mW
Static IR drop, worse rail        0.414%          0.414%          1.675%          1.681%
DRC, router violations            0, 0            0, 0            0, 0            0, 0
DRC windows drawn                 58 of 288       58 of 288       870 of 4,350    870 of 4,350
Utilization                       53.0%           53.3%           51.7%           51.7%
FEC, replay latency (cycles)      41, 4           41, 4           42, 3           42, 4
Receive throughput                160 Gb/s        160 Gb/s        160 Gb/s        160 Gb/s
Replay capacity (flits)           not a figure    256             not a figure    256
NAK restarts per loss             not measured    1               not measured    1
New flits per cycle, long link    not measured    0.423           not measured    0.304
Lines, branches                   98.8%, 98.2%    99.0%, 98.5%    99.0%, 98.3%    99.1%, 98.5%
Mutants, control mutants          93.3%, 90.0%    93.3%, 85.0%    93.3%, 85.0%    93.3%, 80.0%
Cells added, removed                              658, 76                         34, 0
Cells resized, moved                              0, 0                            20, 6
Nets rerouted                                     1,846                           104
================================  ==============  ==============  ==============  ==============

The benches of release 1.1 reach the worst replay latency of 4 cycles
that the specification, section 10.2, derives for the worst legal pull
pattern, at both levels, against the limit of 5; the benches of release
1.0.1 printed 2 and 3 (``runs/signoff.csv``). The workload run already
reaches 4 at both levels on the patched sources (and so do the hold,
link_latency and resets or core_reset runs); whether the bench patch or
the RTL patch moved it from 2 and 3 was not traced. In the tile's long-link run the
loss-free port sent 0.471 new flits per cycle and the worst port lost 9
codewords, from which the specification, section 11, derives the floor of
0.243 and the goal of 0.24.

The survivors of both mutant draws are listed with their reasons in the
mutant record, section 5. The tile's control mutants fell from 85.0% to
80.0%: its draw on the patched sources picked mutant 107 in the hold's
pointer compare, which no case of this bench reached. Case N3 (commit
9fdc214) was added after these runs and fails that mutant at both levels
in the project's own runs; the sign-off command's draw has been run on
that bench only in the function checks of CI (section 4).

3 Own checks
============

``make own-checks`` ran after both seals, on the judged files: the
judged-list checks, scan shift through every chain, the four-state reset
simulation on the RTL and the final netlists, flat timing across both
levels at SS and FF, the target, floorplan and macro checks, and the
long-link failures run. Its results are in section 5.

4 Benches after these runs
==========================

The bench gained cases N1, N2, W1 to W3 and N3 after e5a7189 (commits
2cf0002 and 9fdc214). They change no layout and no sign-off figure of
layout or timing. The function checks of both ECO levels (lock, design,
bench, mutants, coverage) ran on them in a CI try (``.ci/run``) on a
clean clone of commit 0f41968 with an empty home, which passed in 23 min
6 s beside the tile's sign-off run. Its tile mutant draw left the same
survivors as before, 107 included: the draw mutates VL 1 of port 4,
while N3, like every hold case, runs on VL 0, and the project's own
mutant that N3 fails had the term at 1 on every VL (mutant record,
section 5).

5 Later results
===============

The own checks of ``make own-checks`` ran on the files that both runs
sealed, at commit 03b8bc9 (the same sources as e5a7189), with ``make -i``
after a first run stopped at the partition's target check, so that every
later check ran too. Their results:

=======================================  ======================================
Check                                    Result
=======================================  ======================================
Judged lists, and their negative check   PASS, 19 and 25 files as judged
Scan shift through every chain           PASS at both levels
Four-state reset simulation, RTL and     PASS at both levels
final netlists
Flat timing, SS                          setup +41.8 ps, hold +24.6 ps, no
                                         endpoint below 0
Flat timing, FF                          setup +274.1 ps, hold +10.5 ps, no
                                         endpoint below 0
Targets, tile                            PASS (SLVT 18.4%, channels 11.664
                                         um, latencies within the limits)
Targets, partition                       FAIL: the failures runs at 0 and 429
                                         cycles measure no replay-latency
                                         sample (``measured 81 codewords and
                                         0 NAKs``, ``113 codewords and 0
                                         NAKs``) in the bench, synthesized and
                                         final netlist runs; every other
                                         target passed (SLVT 5.4%, eleven
                                         macros, layers M1 to M6)
Floorplan, final                         PASS at both levels
Macros                                   PASS in 30 checks
Long-link failures run of the tile, 109  BENCH PASS, at most one replay start
cycles each way                          per NAKed number on every port
=======================================  ======================================

The partition's target check is the project's own and stays as it is. A
trace of the port's failures run at 0 cycles (``+trace``, on the sources
of 0f41968) shows its one watched NAK replayed 4 cycles after acceptance
and then left out, because it was accepted within two cycles of a pause
of two idle pulls, which the measurement excludes. With one replay per
loss, that run's single lost codeword gives no other sample. The run at
429 cycles was not traced.

The release run of the partition, ``make release-llr_port_eco1`` at
commit 03b8bc9 on the same files, gave::

    SIGNOFF PASS llr_port_eco1: 30 passed; not applicable: antenna,
    rebuilt, levels, faults
    judged_layout: 19 files sealed with verdict PASS

with all 23 record items within tolerance. An earlier try of it, beside
the tile's run, was killed for memory (it ran with the kernel's highest
kill priority so that the tile's run would be kept). The tile's release
run was not run in this session.

``make handoff`` at commit 0f41968 collected the views of both ECO levels
under ``build/handoff/1.1``; the tile's DEF there has the checksum of the
judged one (ad6d7c4b...).
