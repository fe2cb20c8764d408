.. ----------------------------------------------------------------------
.. release_notes_1.1.rst  Release notes of the tile, release 1.1
.. ----------------------------------------------------------------------

======================================
nanning-llr release 1.1 notes
======================================

Release 1.1 is ECO 1 on release 1.0.1: a replay hold per VL, so that a lost
codeword starts one replay of each VL that it NAKs instead of one per
repeated NAK, with the new port register ``REPLAY_HOLD`` (0x12, 11 bits,
reset value 1024; 0 gives the release 1.0 rule). The change is made on the
routed databases of release 1.0.1 at both levels: the partition's layout
001f and the tile's layout 002e keep their outlines, pins, macros and every
cell that the change does not touch.

Whole runs of the sign-off command at commit e5a7189 gave SIGNOFF PASS at
both ECO levels, ``llr_port_eco1`` with 29 checks and ``llr_tile_eco1`` with
30, on a clean build of release 1.0.1 with ECO 1 applied (run records
"Whole sign-off of both ECO levels, release 1.1" and "First whole sign-off
run of the ECO partition"). The release runs of the sign-off command
(``signoff run --release``) then passed at both levels on the same layouts
with the bench of commit be5ffc8, the partition with 30 checks and the tile
with 31, every recorded figure within tolerance (run record "Bench of
release 1.1 and the release runs"). The project's own checks passed on the files
that the release runs sealed, so release 1.1 is released. Later,
``make signoff`` as one command, from a clean checkout of commit cd52bcf
with an empty build folder, rebuilt both levels with the same DEF
checksums, gave SIGNOFF PASS at both ECO levels with every recorded figure
unchanged, and passed every own check; the release runs passed again on
that build, every recorded figure within tolerance (run record "Release
1.1 by make signoff, clean checkout"). These notes say what release 1.1 holds.

1  Change
=========

The rule, the register and the derivation of its setting are in the
specification (sections 6.3, 7.3, 7.4, 8, 10.2, 11 and 15), the interface
(sections 5.2 and 6) and the integration notes (section 11). The nanning-llr
ECO 1 change specification is the record of the change: its cases, the RTL
change, the ECO scripts and their timing set-up. The nanning-llr design
review, section 2, holds rows E1 to E10 of the change's review, each with
its test.

* The hold of a VL is set by the NAK that starts its replay and ends when
  the ack pointer moves, when the replay's staged first flit is dropped
  before its pull, when the timer of ``REPLAY_HOLD`` cycles from that pull
  runs out, or at a session clear or core reset. While it runs, a NAK that
  names the ack pointer is ignored and counts in ``NAK_IGNORED``.
* ``REPLAY_HOLD`` returns to 1024 at every core reset. The integration notes
  give the setting of a link, 2A + 2L + 18 cycles (132 with no PCS or
  channel latency, 350 at 109 cycles each way, at P = 16), and what a wrong
  setting costs in each direction.
* The link format and the receiver are unchanged, so a port of release 1.1
  works with a peer of release 1.0 and the reverse.

2  Levels and layouts
=====================

The RTL and bench changes stand as patches in ``eco/``; ``make
eco1-sources`` applies them to a copy in ``build/eco1/src``, so that the
released RTL still rebuilds release 1.0.1. The ECO is a script at each
level (``flow/llr_port_eco1*``, ``flow/llr_tile_eco1*``, ``flow/eco1/``)
that starts from the routed database of release 1.0.1.

============  ============  =========  ===============================  ==========================
Level         Module        Instances  Layout                           Change at the level
============  ============  =========  ===============================  ==========================
Partition     ``llr_port``  8          001f with ECO 1                  658 cells added, 76
                                                                        removed, none moved, 1,846
                                                                        nets rerouted, the 71 new
                                                                        flops on the four scan
                                                                        chains (1,622, 1,622,
                                                                        1,622 and 1,621 flops)
Top           ``llr_tile``  1          002e with ECO 1                  34 hold buffers added, 20
                                                                        cells resized, 6 moved,
                                                                        104 nets rerouted; the
                                                                        partition's abstract is
                                                                        release 1.0.1's byte for
                                                                        byte
============  ============  =========  ===============================  ==========================

The ECO partition keeps the outline, pins, pin order and macros of layout
001f, and the tile those of layout 002e. The ``[frozen]`` table of each
level's sign-off configuration names every cell that the ECO added,
removed, resized or moved, with its reason.

3  Views
========

``make handoff`` builds the views of release 1.1 that are missing and
collects them in ``build/handoff/1.1/llr_port/`` and
``build/handoff/1.1/llr_tile/``, with the same file names as release 1.0.1
(release 1.0.1 notes, section 1.2) and a generated ``MANIFEST``. The SPEF
files of release 1.1 come from the open extractor that sign-off runs, on
the DEF of each view session, since the ECO's timing stages read those
parasitics ahead of the constraints (ECO 1 change specification, section
8). What each view leaves out is listed in the integration notes, section
9. None of the views is committed.

4  Runs behind the release
==========================

.. list-table::
   :header-rows: 1
   :widths: 28 16 18 38

   * - Run
     - Level
     - Result
     - Figures
   * - Whole sign-off run at commit e5a7189 (record "Whole sign-off of
       both ECO levels, release 1.1")
     - ``llr_port_eco1``
     - SIGNOFF PASS, 29 checks
     - Setup +46.8 ps at SS, hold +11.8 ps at FF (func), shift setup
       +5.59 ns, drop 0.414%, 97.6 mW, utilization 53.3%, DRC 0 (58 of 288
       windows), lines 99.0%, branches 98.5%, mutants 93.3% and 85.0%
   * - The same, tile
     - ``llr_tile_eco1``
     - SIGNOFF PASS, 30 checks
     - Setup +75.8 ps at SS, hold +10.5 ps at FF (func), shift setup
       +6.36 ns, drop 1.68%, 795.9 mW, utilization 51.7%, DRC 0 (870 of
       4,350 windows), lines 99.1%, branches 98.5%, mutants 93.3% and
       80.0%
   * - Bench figures of the same runs
     - Both levels
     - Every goal held
     - FEC latency 41 and 42 cycles (at most 44), replay latency 4 (at
       most 5), 160 Gb/s, replay capacity 256 flits, one replay start per
       lost codeword and 0.423 and 0.304 new flits per cycle (at least
       0.24) at 429 cycles of link latency each way
   * - Own checks on the sealed files of those runs
     - Both levels
     - Passed but for the partition's target check
     - Judged lists, scan shift, four-state reset simulation, flat timing
       (setup +41.8 ps at SS, hold +10.5 ps at FF), floorplan, macros (30
       checks), the tile's targets; the partition's failures runs of that
       bench measured no replay-latency sample
   * - ECO of the partition (record "ECO 1 of the partition, layout
       001f") and of the tile (record "Tile ECO 1 on layout 002e")
     - Both levels
     - Rebuilt from a clean checkout with the same DEF
     - Cells and nets as in section 2; the tile's hold target of 10 ps
       against the reference register that sign-off picks
   * - Case H1 on the release RTL (``make bench-eco1-release-h1``)
     - Partition
     - Fails, as expected
     - The release RTL restarts the replay on the repeats of one NAK
   * - Release run of the tile (``make release-llr_tile_eco1``), commit
       be5ffc8
     - ``llr_tile_eco1``
     - SIGNOFF PASS, 31 checks, all 24 record items within tolerance
     - The figures of the whole run; the draw catches mutant 107 (93.3%
       and 85.0%)
   * - Release run of the partition (``make release-llr_port_eco1``),
       commit be5ffc8
     - ``llr_port_eco1``
     - SIGNOFF PASS, 30 checks, all 23 record items within tolerance
     - The figures of the whole run, with
       ``bench_hold_recovery_cycles_integration`` renewed to 70
   * - Own checks on the sealed files of the release runs (``make
       own-checks OWN_RUNS=build/release``)
     - Both levels
     - Passed
     - Judged lists, scan shift, four-state reset simulation, flat timing
       (setup +41.8 ps at SS, hold +10.5 ps at FF), the targets of both
       levels (the partition's failures runs measure 4 and 3 NAKs, at most
       4 cycles), floorplan, macros (30 checks), the tile's long-link
       failures run at 109 cycles each way
   * - ``make signoff`` in a clean clone of cd52bcf, empty build folder
     - Both levels, from release 1.0.1 to the own checks
     - SIGNOFF PASS at both ECO levels, every own check passed
     - 3 h 6 min; the DEF checksums of the earlier clean builds, and no
       line of ``runs/signoff.csv`` changed by ``--record``; the lock check
       was not applicable in the clone and passed alone in the working
       checkout
   * - CI try on a clean clone of be5ffc8
     - Function checks of both levels, the flow to global placement
     - Passed, 23 min 11 s beside the tile's release run
     - Tile mutants 93.3% and 85.0%, 107 caught

5  Open items and weaknesses
============================

* The second variant of case N3 and every other hold case run on VL 0
  only; the first variant of N3 runs on every VL (README, known
  weaknesses).
* The tile's twelve bench runs take about 50 s in all, over the 40 s that
  the sign-off command names for short gate simulation and mutants.
* DRC covers the share of windows that the sign-off command draws (58 of
  288 at the partition, 870 of 4,350 at the tile), and the SRAM timing is
  typical-only, so every path through the memories is an estimate.
* The known weaknesses of release 1.1 are listed in the README. The
  limitations of the views are those of release 1.0.1 (integration notes,
  section 12).
