.. ----------------------------------------------------------------------
.. release_notes_1.1.1.rst  Release notes of the tile, release 1.1.1
.. ----------------------------------------------------------------------

======================================
nanning-llr release 1.1.1 notes
======================================

Release 1.1.1 is release 1.1 with three repairs, laid out anew at both
levels from the RTL at the levels of release 1.1 (``llr_port_eco1`` and
``llr_tile_eco1``), with the limits of release 1.0. Whole runs of the
sign-off command gave SIGNOFF PASS at both levels, and the project's own
checks passed on the files that those runs sealed (run records "Tests of
the three repairs of release 1.1.1" and "Layouts and whole sign-off of
release 1.1.1"). The release runs of the sign-off command and
``make signoff`` from a clean checkout have not yet been run.

1  What changed from release 1.1
================================

The three repairs are listed below. Each has a unit bench that fails on the
sources of release 1.1 and passes on the repaired ones.

=====================================  ==========================================
Fault in release 1.1                   Repair
=====================================  ==========================================
A write of POOL_RESERVE with credits   Each port and VL keeps its credits out
out over-granted the pool, up to       against the reserve in force, and the
1,568 credits out on a VL of 1,024     grant is split into reserve and shared
                                       parts at the grant (``llr_credit_pool``)
A return between a demand's split      The same
and its grant left a shared entry
counted for a port that held only its
reserve, so POOL_FREE read low and
other ports went short
A NAK and an older last ACK of the     The ACK is checked against the window that
same VL in one codeword moved the      the NAK leaves (``llr_replay_store``), and
ack pointer back, and a later NAK of   the reference model likewise
an acknowledged flit was replayed
``scan_en`` was timed in no mode       The shift mode times it from its pin, with
                                       3.0 ns of the 10 ns shift period at the
                                       tile and 4.0 ns at the partition
=====================================  ==========================================

The ports, registers, latencies and the link format are those of release
1.1, and the interface's rules are unchanged: the repairs make the design
keep them. The interface states the scan enable's budget and figures
(section 3.1).

2  Layouts
==========

Release 1.1 was an ECO on the routed databases of release 1.0.1. Release
1.1.1 is synthesized and laid out anew from its RTL by the stages of
release 1.0.1, in the partition slot and tile outline of release 1.0, with
two changes to those stages: ``scan_en`` gets a port buffer at both
levels, and the timing ECO stage repairs the hold of the shift mode's
paths from ``scan_en``. The ECO scripts and patches of release 1.1 stay in
the tree outside the build, and run at commit 29c30c1.

============  ============  =========  ========================================
Level         Module        Instances  Outline
============  ============  =========  ========================================
Partition     ``llr_port``  8          114.912 um by 233.280 um
Top           ``llr_tile``  1          the L of release 1.0, 749.520 um by
                                       578.880 um
============  ============  =========  ========================================

3  Runs behind the release
==========================

.. list-table::
   :header-rows: 1
   :widths: 28 16 18 38

   * - Run
     - Level
     - Result
     - Figures
   * - Unit benches before and after the repairs (record "Tests of the
       three repairs of release 1.1.1")
     - Credit pool, partition
     - Fail before, pass after
     - Pool: 7 of 10 cases fail, 43,987 errors; ACK window: 3 of 6 cases
       fail, 15 errors
   * - Whole sign-off run of the partition, commit ef3ff41
     - ``llr_port_eco1``
     - SIGNOFF PASS, 28 checks
     - Setup +56.2 ps at SS, hold +7.3 ps at FF (func), shift setup
       +4.61 ns from ``scan_en``, drop 0.414%, 97.8 mW, DRC 0 (58 of 288
       windows), lines
       99.0%, branches 98.5%, mutants 93.3% and 85.0%
   * - Whole sign-off run of the tile, commit f845b0d
     - ``llr_tile_eco1``
     - SIGNOFF PASS, 29 checks
     - Setup +60.8 ps at SS, hold +9.4 ps at FF (func), shift setup
       +5.65 ns from ``scan_en``, drop 1.68%, 797.8 mW, DRC 0 (870 of
       4,350 windows), lines 99.3%, branches 98.5%, mutants 90.0% and
       85.0%, one replay start per lost codeword and 0.304 new flits per
       cycle (at least 0.24), 2 h 14 min
   * - Own checks (``make own-checks``) on the sealed files
     - Both levels
     - Passed
     - Judged lists, scan shift, four-state reset simulation, flat timing
       (setup +57.9 ps at SS, hold +9.4 ps at FF), flat timing of the shift
       mode from ``scan_en`` to all 58,306 scan enable pins (setup
       +4,620 ps, hold +41.8 ps at FF), the targets (SLVT 5.8% and 17.5%,
       channels 11.664 um), floorplan, macros, the long-link failures run,
       the unit benches and the pool mutant against the unit bench

4  Open
=======

The release runs of the sign-off command at both levels (``make release``)
and ``make signoff`` from a clean checkout with an empty build folder have
not been run. Release 1.2 is deferred: its layouts are of the sources of
release 1.1, before these repairs.
