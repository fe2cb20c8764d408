.. ---------------------------------------------------------------
.. 020_grade_signoff.rst  Whole sign-off of the 1.1 GHz grade
.. ---------------------------------------------------------------

=====================================
Whole sign-off of the 1.1 GHz grade
=====================================

1 What ran
==========

The grade's layouts of record 019 were judged whole by the sign-off
command, the partition first and the tile with the partition's views, each
with ``--record`` (``make signoff-llr_port_1100mhz``, four jobs, and ``make
signoff-llr_tile_1100mhz``, ten jobs). Before the tile's whole run, a run of
its slack and electrical checks alone judged layout 004b. The runs are
listed below in order.

======================================  ==========  =============================
Run                                     Commit      Result
======================================  ==========  =============================
Partition, whole, layout 003b           c8548e6     SIGNOFF PASS, 28 checks
Tile, slack and electrical, layout      f516953     slack passed, electrical
004b                                                failed on one port
Partition, whole, layout 003b rebuilt   ab6ed68     SIGNOFF PASS, 28 checks, the
                                                    same figures
Tile, whole, layout 004c                2e4fe31     see section 3
======================================  ==========  =============================

The partition was judged twice on the same layout. After its first run a
comment in the grade's constraints and the report-only group lists of the
flow changed, which the stages' content stamps count, so make rebuilt the
partition. The rebuild gave the same DEF (1ab0b176...) and netlists, but a
new GDS, whose cell dates differ, and the tile's run requires a PASS of the
partition on the GDS that the tile merges. The second run repeated every
recorded figure of the first, and ``runs/signoff.csv`` did not change.

2 Partition
===========

The partition's run ended::

    SIGNOFF PASS llr_port_1100mhz: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record
    judged_layout: 19 files sealed with verdict PASS

Its figures are listed below against release 1.1's partition at 1.0 GHz
(record 016).

================================  ==================  ==================
Figure                            Release 1.1 (ECO)   Grade, 003b
================================  ==================  ==================
Period                            1.0 ns              0.909 ns
Setup, func, SS                   +46.8 ps            +14.6 ps
Hold, func, FF                    +11.8 ps            +10.8 ps
Setup, shift, SS                  +5.59 ns            +5.66 ns
Clock mean arrival, SS            247.4 ps            255.5 ps
Clock skew, port skew             43.4 ps, 23.8 ps    39.5 ps, 15.2 ps
Power, sustained workload         97.6 mW             103.2 mW
Static IR drop, worse rail        0.414%              0.440%
DRC, router violations            0, 0                0, 0
DRC windows drawn                 58 of 288           58 of 288
Utilization                       53.3%               53.7%
Synthesized cells                 43,315              44,307
FEC, replay latency (cycles)      41, 4               41, 4
Receive throughput                160 Gb/s            176 Gb/s
Replay capacity (flits)           256                 256
NAK restarts per loss             1                   1
New flits per cycle, long link    0.423               0.423
Lines, branches                   99.0%, 98.5%        99.0%, 98.5%
Mutants, control mutants          93.3%, 85.0%        93.3%, 85.0%
================================  ==================  ==================

The mutant draw comes from the RTL's text and is that of release 1.1, with
the same survivors (6, 23, 98, 99 and 108). Power grew by 5.8% against the
10% of the estimate in the specification, section 17.5, because the drop
check's macro power is fixed and the macros' Liberty energies make up most
of the total. The drop grew from 0.414% to 0.440%, under the 0.46% of the
estimate and the partition's share of 0.6%. The 15 bench runs passed at the
grade's period on the RTL and on both netlists.

The project's own checks of the partition passed on the files that the run
sealed: the judged list, scan shift through its four chains, the
four-state reset simulation on the RTL and the final netlist, the targets
(SLVT 6.6% of 51,644 cells, eleven macros, utilization 50.6% at start and
53.3% routed, FEC at most 41 and replay at most 4 cycles in every failures
run), the final floorplan, and the abstract against release 1.1's (size,
720 pin names, layers and shapes equal; the check failed on each of its
five bad inputs).

3 Tile
======

3.1 Slack and electrical checks of layout 004b
----------------------------------------------

``signoff run signoff/llr_tile_1100mhz.toml --only slack,electrical`` took
25 min 36 s, most of it in extraction::

    PASS  slack        36 of 36 items passed
    FAIL  electrical   12 of 13 items passed
      port_buffers: 1 ports meet logic with no buffer or pad between:
      xbe1_vl[0]
    figures: period_ns=0.909 setup_slack_ns=0.061654 hold_slack_ns=0.00444

Setup read +61.7 ps at SS and hold +4.4 ps at FF. ``xbe1_vl[0]`` fed an AND
gate of ``u_egress1`` directly. At the clock tree stage its only load had
been a buffer that placement had inserted, so the stage gave it no port
buffer of its own, and the stage's timing repair then removed that buffer.
Release 1.0.1's tile had kept a port buffer on the same port.

The tile's clock tree stage now buffers such ports again after its repair,
and its final stage stops on any port that meets logic unbuffered (commit
b263acc). Layout 004c put one port buffer back and closed at +24.3 ps of
setup and +9.9 ps of hold on the router's extraction. Release 1.0.1's tile
still comes out with DEF e4d42b39 with the changed stages, with no port
buffered again.

3.2 Whole run of layout 004c
----------------------------

The tile's whole run took 2 h 13 min with ten jobs and ended::

    SIGNOFF PASS llr_tile_1100mhz: 29 passed; not applicable: frozen,
    antenna, rebuilt, faults, record
    judged_layout: 25 files sealed with verdict PASS

Its ``levels`` check found the partition's whole run of section 2 on the
same GDS and RTL. The figures against release 1.1's tile at 1.0 GHz
(record 016) are listed below.

================================  ==================  ==================
Figure                            Release 1.1 (ECO)   Grade, 004c
================================  ==================  ==================
Period                            1.0 ns              0.909 ns
Setup, func, SS                   +75.8 ps            +41.0 ps
Hold, func, FF                    +10.5 ps            +9.9 ps
Setup, shift, SS                  +6.36 ns            +6.28 ns
Clock mean arrival, SS            443.8 ps            455.4 ps
Clock skew, port skew             19.4 ps, 11.5 ps    25.5 ps, 14.3 ps
Power, sustained workload         795.9 mW            842.0 mW
Static IR drop, worse rail        1.68%               1.78%
DRC, router violations            0, 0                0, 0
DRC windows drawn                 870 of 4,350        870 of 4,350
Utilization                       51.7%               51.6%
Synthesized top cells             25,342              25,930
FEC, replay latency (cycles)      42, 4               42, 4
Receive throughput                160 Gb/s            176 Gb/s
Replay capacity (flits)           256                 256
NAK restarts per loss             1                   1
New flits per cycle, long link    0.304               0.304
Lines, branches                   99.1%, 98.5%        99.1%, 98.5%
Mutants, control mutants          93.3%, 85.0% (017)  93.3%, 85.0%
Bench runs on the RTL             about 50 s          54.7 s
================================  ==================  ==================

The mutant survivors are release 1.1's (0, 22, 98, 112 and 114). Power grew
by 5.8%, and the drop by 0.10 points, to 1.78% against the top's share of
2.4% and the 1.85% of the specification's estimate (section 17.5).

4 Own checks and release run
============================

``make own-checks-1.2`` passed in 15 min 10 s on the files that the two
whole runs sealed: both judged lists and their negative check, scan shift
through the 4 chains of the partition and the 37 of the tile, the
four-state reset simulation on the RTL and final netlists of both levels,
the targets of both levels, the final floorplan of both, the macros (30
checks), the tile's long-link failures run at 109 cycles each way at the
grade's period (``BENCH PASS``), and the abstract against release 1.1's
with its negative check. Flat timing across both levels, on the final
netlists and each level's sign-off parasitics, gave the figures below.

========  =================  =================
Corner    Setup              Hold
========  =================  =================
SS        +33.3 ps           +25.3 ps
FF        +213.0 ps          +9.8 ps
========  =================  =================

The tile's targets gave 24.2% SLVT cells (13,442 of 55,573), within the
ceiling of 28% and above release 1.1's 18.4%, and channels of 11.664 um
between every pair of partitions.

``make release-llr_port_1100mhz`` then judged the partition with the
release bars and passed (``SIGNOFF PASS llr_port_1100mhz: 29 passed``, all
23 recorded figures within tolerance) in 21 min 30 s, beside the own checks.

5 Not run, and what it leaves open
==================================

The tile's release run (about 2.4 hours) was not run, and neither was
``make signoff`` from a clean checkout with all three releases, so release
1.2 is not released. The shift mode was not timed flat. DRC covers only the
drawn windows, and every path through the memories rests on their
typical-only views. The offset of about 120 ps between the two levels'
clocks (specification, section 17.2) was measured on layout 004a at global
route and not again on 004c.
