.. ---------------------------------------------------------------
.. 010_tile_signoff_002e.rst  Whole sign-off of tile layout 002e
.. ---------------------------------------------------------------

=============================
Tile sign-off, layout 002e
=============================

1 What ran
==========

``make -j 2 signoff TOOL_THREADS=8 SIGNOFF_JOBS_llr_port=4
SIGNOFF_JOBS_llr_tile=10`` ran in a clean checkout of commit 9a47713 with
an empty build folder. The tile was built on the partition views of layout
001f (record 009) to GDS with the ECO stage (layout 002e), and its whole run
went side by side with the partition's, with ``--record``. The run took 144
minutes, most of it drc, routing and lvs. Its figures are the ``llr_tile``
rows of ``runs/signoff.csv``.

A second build of the same commit in another folder gave a tile DEF and
netlist with the same checksums.

The check lines below are taken from the run's report, with the second at
which each check ended.

::

    PASS  bench        16 of 16 items passed, 296 s
    PASS  gatesim      24 of 24 items passed, 345 s
    PASS  mutants      2 of 2 items passed, 1296 s
    PASS  power        4 of 4 items passed, 2162 s
    PASS  slack        36 of 36 items passed, 2575 s
    PASS  ir           2 of 2 items passed, 4752 s
    PASS  clocks       16 of 16 items passed, 6184 s
    PASS  lvs          7 of 7 items passed, 6662 s
    PASS  routing      6 of 6 items passed, 8126 s
    PASS  drc          3 of 3 items passed, 8661 s
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS llr_tile: 29 passed; not applicable: frozen, antenna,
      rebuilt, faults, record

The levels check found the partition's report of the same build folder
saying PASS, which the run of 002c, made apart from its partition's run,
could not.

2 Figures
=========

The figures of the run are listed below against the run of layout 002c
(record 005).

===============================  =================  =================
figure                           002c               002e
===============================  =================  =================
verdict                          PASS               PASS
top cells synthesized            25,470             25,342
setup, func, SS                  +43.0 ps           +73.8 ps
hold, func, FF                   +9.8 ps            +2.7 ps
setup, shift, SS                 not read           +6.36 ns
clock skew, port skew, clk       29 ps, 20 ps       19 ps, 11 ps
static drop, VDD and VSS         1.68%              1.67%, 1.58%
power                            796.4 mW           793.9 mW
utilization                      51.7%              51.7%
wire                             1,025,311 um       1,040,722 um
router and DRC violations        0 and 0            0 and 0
mutants, all and control         93.3%, 85.0%       93.3%, 85.0%
coverage, lines and branches     98.96%, 98.25%     98.96%, 98.26%
===============================  =================  =================

Hold at FF is the tightest margin of the tile. Its path runs from the input
``scan_in[35]`` to the scan input of ``u_egress2/tile_ready[0]``, so it
lies in the tile's own logic, behind a scan input port. The flow's own timing after the ECO stage read +9.9 ps there; the
sign-off timer reads 7 ps less. The path passes, and it was not changed.

3 Own checks on 001f and 002e
=============================

``make own-checks`` followed the two runs in the same checkout. Scan shift
through every chain, the four-state reset simulation on RTL and final
netlists, flat timing at SS and FF, the target script and the floorplan
check passed at both levels. The macro check then failed on the partition:

::

    u_replay/g_bank\[2\].u_high/u_macro   no planned place          FAIL
    u_replay/g_bank\[3\].u_high/u_macro   (68.580, 131.760) FN FIXED,
                                          plan (68.580, 174.960)    FAIL

The check paired the replay macros by the net on ``addr_in[0]``, as the
floorplan script does, but on the routed partition the ECO stage had put a
buffer ahead of one half of bank 2, so the two halves no longer shared a
net. The layout was right and the check's rule was wrong. From commit
055885e the check follows each net back through buffers. With the same
checkout moved to commit d0f9cd6 and the build folder kept, the check passed
on the same layouts in 30 checks, still failed on its three bad inputs, and
the failures run at 109 cycles of link latency, which the failed step had
left out, passed. The figures of the
own checks are listed below.

====================================  ==============================================
check                                 result on 001f and 002e
====================================  ==============================================
scan shift                            partition 4 chains of 1,604, tile 36 chains of
                                      1,464 or 1,465 and one of 82 on ``rclk``, 0
                                      mismatches
four-state reset simulation           PASS at both levels, RTL and final netlists
flat timing, SS                       setup +54.0 ps, hold +20.4 ps, 0 endpoints
                                      below 0
flat timing, FF                       setup +267.5 ps, hold +9.6 ps, 0 endpoints
                                      below 0
targets, partition                    SLVT 5.4%, 11 macros of planned shape, M1 to
                                      M6, 49.9% at start, latencies 41 and 2
targets, tile                         SLVT 18.4%, 8 partitions, channels 11.664 um,
                                      M1 to M7 and power to M9, latencies 42 and 3
floorplan, final mode                 PASS at both levels
macros                                30 checks PASS, fails on 3 of 3 bad inputs
failures run at 109 cycles            BENCH PASS
====================================  ==============================================

Flat hold at FF (+9.6 ps) is not below the partition's own (+8.6 ps).
Flat timing reads the tile's functional constraints with both netlists and
both sets of parasitics, so its worst hold lies on another path than the
tile's own worst, which starts at a scan input port.

4 Notes of the report
=====================

* drc ran the deck on 870 of the die's 4,350 windows of 10 um. 585,747
  markers lie in 14 rules that stock blocks break too and were not judged.
* lvs has no device deck on this kit. The GDS's metal and vias were traced
  to the cells' pins, and the partitions to their pins.
* slack timed the partitions by their Liberty views, not flat.
* power takes each partition at the 97.22 mW of its own run and leaves out
  glitch power.
* rtl compared 53 of 23,144 points by 20,000 random cycles (the credit
  pool's clipped free counts), not by proof.
* The mutant survivors are tile mutants 0, 21, 98, 112 and 114, as in
  record ``mutants_final``.
* The tile's release run followed (section 5).

5 Release run
=============

Once the figures above were committed to ``runs/signoff.csv``,
``signoff run signoff/llr_tile.toml --release -j 11`` judged the same
layout from a clean checkout of commit d0f9cd6, with the partition's
report of record 009 in the same build folder. It ended in 141 minutes.

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS llr_tile: 30 passed; not applicable: frozen, antenna,
      rebuilt, faults

Every recorded figure lay within its tolerance of the record. The
configuration lists no fault of its own, so the release planted none.
