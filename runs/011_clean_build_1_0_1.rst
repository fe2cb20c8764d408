.. ---------------------------------------------------------------
.. 011_clean_build_1_0_1.rst  Clean build of release 1.0.1
.. ---------------------------------------------------------------

====================================
Clean build and sign-off, 1.0.1
====================================

1 What ran
==========

Release 1.0 was rebuilt from a clean checkout of commit 56f8960 with an empty
build folder and ``make -j 2 signoff`` at the default of four threads. Both
levels gave SIGNOFF PASS, and the partition's 16 recorded figures equalled
the record, but the tile that was signed off was synthesized without the
partition's timing view, and the own checks read a third layout. The figures
of that build in this record are taken from its reports.

Two clean builds of commit 27befb0 followed, each in a checkout of its own
with an empty build folder and eight threads, the default from that commit:

* build A, ``make -j 2 llr_port_layout llr_tile_final``, then the release
  runs of both levels (section 6);
* build B, ``make -j 2 signoff``, the README's command: both levels to GDS,
  the whole sign-off runs with ``--record`` and the own checks.

2 Causes and fixes
==================

**Tile synthesis without the partition's view.** The tools' make include
named the partition's slow view by a wildcard, which make expands when it
starts. In an empty build folder it matched nothing, so the tile's netlist
had neither a dependency on the view nor the view as the black box's
timing. Under ``make -j 2`` the tile was synthesized at once, beside the
partition, with no timing of the partition (25,332 cells in the synthesis
log, 1 ps to spare by its estimate). From commit d976ed6 the view is named
by its fixed path, ``build/llr_port/llr_port_slow.lib``, and the tile's
synthesis and equivalence wait for the rule that writes it. CI's early check
of the tile, which runs before any partition is routed, sets the path empty
and synthesizes the tile as before.

**Own checks on another layout.** ``make own-checks`` runs in a sub-make,
where the wildcard found the view that the partition's run had written since.
The tile's netlist was then older than its prerequisite, so the sub-make
synthesized the tile again (25,350 cells) and laid it out again from the
floorplan. Scan shift, the target, floorplan and macro checks read that
layout, which no sign-off run had judged. From commit 6b98740 each sign-off
run lists the checksums of the files that it judges before it starts, and
after it ends checks them again, compares them with the inputs in the run's
report and seals the list with the report and the run's layout and
parasitics views (``build/signoff/LEVEL.judged``). The own checks begin
with a check of both lists and, with ``JUDGED`` set, wait for that check
instead of the layout rules, so they never build a layout. A listed file
that differs or is missing fails them. The check failed on both bad inputs
of ``make judged-check-negative`` (section 4).

**Thread count.** Records 009 and 010 name eight threads, and the default
was four. The default is eight from commit d976ed6. The partition of the
build of 56f8960 at four threads equalled its record, so the partition's
layout does not depend on the thread count. The tile's was not compared.

3 Sign-off of build B
=====================

The lines below come from the reports of the whole runs of build B, with the
second at which each check ended.

::

    llr_port
    PASS  slack        36 of 36 items passed, 522 s
    PASS  ir           2 of 2 items passed, 1336 s
    SIGNOFF PASS llr_port: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    judged_layout: 17 files sealed with verdict PASS

    llr_tile
    PASS  slack        36 of 36 items passed, 2286 s
    PASS  power        4 of 4 items passed, 3930 s
    PASS  clocks       16 of 16 items passed, 5216 s
    PASS  drc          3 of 3 items passed, 5502 s
    PASS  lvs          7 of 7 items passed, 5942 s
    PASS  ir           2 of 2 items passed, 6356 s
    PASS  routing      6 of 6 items passed, 7457 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS llr_tile: 29 passed; not applicable: frozen, antenna,
      rebuilt, faults, record
    judged_layout: 23 files sealed with verdict PASS

``make -j 2 signoff`` started at 06:51 and ended at 09:16 with the own
checks. The partition's run took about 25 minutes and the tile's 124, beside
other runs on the machine. Every figure of both runs equals the record of
release 1.0 in ``runs/signoff.csv``, so the record was written again with no
change. The figures are listed below.

===============================  =================  =================
figure                           ``llr_port``       ``llr_tile``
===============================  =================  =================
cells synthesized                42,728             25,342 in the top
setup, func, SS                  +75.63 ps          +73.83 ps
hold, func, FF                   +8.55 ps           +2.75 ps
setup, shift, SS                 +5.60 ns           +6.36 ns
cell area                        7,302.50 um2       6,963.38 um2
utilization                      53.0%              51.7%
wire                             476,762 um         1,040,722 um
power                            97.22 mW           793.91 mW
static drop, worse rail          0.414%             1.675%
router and DRC violations        0 and 0            0 and 0
mutants, all and control         93.3%, 90.0%       93.3%, 85.0%
coverage, lines and branches     98.84%, 98.23%     98.96%, 98.26%
===============================  =================  =================

4 Own checks of build B
=======================

The own checks ran in the same ``make`` after both runs, on the files of
the two sealed lists. Each step began with the check of both lists (17 files
of the partition's run and 23 of the tile's, ``verdict PASS``), and no
layout stage ran. ``make judged-check-negative`` printed ``the check failed
on both bad inputs``: a list with one checksum changed and a list that names
a missing DEF.

====================================  ==============================================
check                                 result on build B
====================================  ==============================================
judged lists                          both PASS, fails on 2 of 2 bad inputs
scan shift                            partition 4 chains of 1,604, tile 36 chains of
                                      1,464 to 1,604 and one of 82 on ``rclk``, 0
                                      mismatches
four-state reset simulation           PASS at both levels, RTL and final netlists
flat timing, SS                       setup +54.0 ps, hold +20.4 ps, 0 endpoints
                                      below 0
flat timing, FF                       setup +267.5 ps, hold +9.6 ps, 0 endpoints
                                      below 0
targets, partition                    SLVT 5.4%, 11 macros of planned shape,
                                      49.9% at start, latencies 41 and 2
targets, tile                         SLVT 18.4%, 8 partitions, channels 11.664 um,
                                      M1 to M7 and power to M9, latencies 42 and 3
floorplan, final mode                 PASS at both levels
macros                                30 checks PASS
failures run at 109 cycles            BENCH PASS
====================================  ==============================================

The flat timing above ran at commit 27befb0, whose script read the
constraints before the parasitics, so the port budgets counted from a
reference register picked without wires. From commit 81b4b0a the script
reads the parasitics first. It was run again at that commit on the same
judged files, and the worst hold at FF moved to the path that sign-off
reports as the tile's worst.

=========================  =======================  =======================
flat timing                27befb0                  81b4b0a
=========================  =======================  =======================
SS, setup                  +54.0 ps                 +58.0 ps
SS, hold                   +20.4 ps                 +21.0 ps
FF, setup                  +267.5 ps                +274.7 ps
FF, hold                   +9.6 ps, ``u_ingress7``  +4.4 ps, ``scan_in[35]``
                           to ``u_ingress2``        to ``u_egress2/tile_ready[0]``
FF, hold across the        +18.9 ps                 +12.9 ps
partition boundary
=========================  =======================  =======================

Timed flat, the worst hold at FF (+4.4 ps) is 1.7 ps above sign-off's on the
same path (+2.7 ps) and below the partition's own (+8.6 ps). It lies in the
top, behind a scan input port, and no endpoint is below 0.

5 Before and after
==================

The table compares the tile of the clean build of 56f8960 with that of
build B. The figures of 56f8960 are those of its reports. Flat timing of
56f8960 read its signed-off netlists and parasitics.

===============================  =====================  =====================
figure                           56f8960, clean build   27befb0, build B
===============================  =====================  =====================
partition view at tile synthesis none                   routed slow view
tile cells, synthesis log        25,332                 25,350
tile cells, sign-off count       25,324                 25,342
setup, func, SS                  +40.8 ps               +73.8 ps
hold, func, FF                   +4.0 ps                +2.7 ps
top cell area                    6,495.7 um2            6,963.38 um2
record check                     setup and area out of  every figure equal
                                 tolerance
flat timing, SS, setup and hold  +10.1 ps, +17.4 ps     +54.0 ps, +20.4 ps
flat timing, FF, setup and hold  +247.3 ps, +3.8 ps     +267.5 ps, +9.6 ps
tile that the own checks read    synthesized and laid   the judged layout
                                 out again, not judged
===============================  =====================  =====================

The tile synthesized without the partition's timing met setup at sign-off
by 33 ps less and had 6.7% less cell area, which lies outside the record's
tolerance, so a release run of that build would have failed. Its hold at FF
was 1.3 ps better, on another path (``xbe2_flit[62]`` to
``u_egress2/port_flit[62]``).

6 Checksums and release runs
============================

Builds A and B gave the same files at both levels. Their MD5 checksums are
listed below. The GDS files hold the time at which they were written, so
their checksums differ from build to build.

======================================  ================================
File                                    MD5
======================================  ================================
``build/llr_port/synth.v``              dc391a7ae13e91891cf7eaf9b4c9684c
``build/llr_port/final.def``            403cbfa52ad47e8de77fa38d06f45625
``build/llr_port/final.v``              a57ea278bbdc8feba61bf86fbac5c133
``build/llr_port/llr_port_slow.lib``    5d63c5d0c68bb21af2ba9c1322cde075
``build/llr_tile/synth.v``              231c7e61b85539aa4f4c35de6aa4a264
``build/llr_tile/final.def``            e4d42b3932cebc0c7a82cee7c32626f2
``build/llr_tile/final.v``              b5e53566ac8747e5d1737d81d2baa75e
======================================  ================================

The release runs judged build A from its checkout at commit 27befb0,
through ``make signoff-LEVEL SIGNOFF_RECORD=--release``, so each sealed its
list too. The partition's run gave SIGNOFF PASS with 29 checks passed in
about 32 minutes, all 18 record items within tolerance:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS llr_port: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    judged_layout: 17 files sealed with verdict PASS

The tile's release run ran alone after build B's whole run and gave SIGNOFF
PASS with 30 checks passed in 133 minutes:

::

    PASS  routing      6 of 6 items passed, 7998 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS llr_tile: 30 passed; not applicable: frozen, antenna,
      rebuilt, faults
    judged_layout: 23 files sealed with verdict PASS

Two earlier tile release runs on build A, started beside build B's tile run,
were stopped by the machine's out-of-memory killer, since each run's own
process reaches about 16 to 18 GB in the routing check. Two tile runs must
not go side by side on this machine.

7 Not checked
=============

* The tile of the clean build of 56f8960 was not built again here. Its
  figures are those of that build's reports.
* The thread count was not varied at the tile. Builds A and B both ran at
  eight threads.
* The release runs ran on build A, whose DEF and netlists have the same
  checksums as build B's, not on build B's folder, which keeps the record
  run's reports.
* DRC covered the share of windows that the sign-off command draws, as in
  records 009 and 010.
