.. ---------------------------------------------------------------
.. 022_release_1_1_1_signoff.rst  Layouts and sign-off of release 1.1.1
.. ---------------------------------------------------------------

==============================================
Layouts and whole sign-off of release 1.1.1
==============================================

1 What ran
==========

Release 1.1.1 is release 1.1's RTL with the repairs of record 021, laid out
anew at both levels by the layout stages of release 1.0.1, in the partition
slot and tile outline of release 1.0, and judged at the levels of release
1.1 (``llr_port_eco1``, ``llr_tile_eco1``) with no frozen table. Before the
repaired RTL was ready, a trial laid out release 1.1's RTL (the tree at
commit 25253aa) with the constraints, flow and configurations that commit
20a0cbf then committed, to see the flow and the newly timed ``scan_en``.

2 Trial
=======

Both levels routed in the trial, the partition in about 3 minutes with
setup +30.0 ps and hold +12.2 ps on the router's extraction, and the tile
with +51.4 ps and +9.1 ps. The sign-off command's timing checks on the
trial partition (``--only timing``) failed on two counts::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        33 of 36 items passed
            fail hold/shift/SS: -0.021306 ns (at least 0), scan_en to u_ack/grant[0]$_SDFF_PP0_/SE; 3 of 20285 endpoints miss

Both come from ``scan_en`` being timed for the first time. The stages of
both levels left it out of the port buffers as a constant, and the
functional constraints, which every repair reads, hold it at 0, so no
repair saw its short paths into the scan flops near its pin. From commit
ef3ff41 ``scan_en`` gets a port buffer at both levels, the tile's final
stage checks it like every switching input, and the timing ECO stage lifts
the case, gives ``scan_en`` the shift mode's minimum input delay of 0, and
repairs hold once more.

3 Layouts
=========

The layouts of commit ef3ff41 are listed below, with the flow's own
figures on the router's extraction.

=========  ==============  ======================  ==========  ==========  ===============
Level      DEF checksum    Synthesis               Setup       Hold        ``scan_en``
                                                                           hold in the ECO
=========  ==============  ======================  ==========  ==========  ===============
Partition  23b71732...     43,551 cells, 50.3% at  +47.4 ps    +12.9 ps    +12.3 ps to
                           start                                           +30.1 ps
Tile top   8d8beba9...     32,847 cells            +42.9 ps    +9.4 ps     -45.7 ps to
                                                                           +44.6 ps
=========  ==============  ======================  ==========  ==========  ===============

The tile top grew from 24,971 cells in the trial to 32,847 with the mended
credit pool.

4 The tile's shift constraints
==============================

The flat timing of the own checks (``make flat-timing-scan-enable``) was
first run on the partition's whole run at ef3ff41 and the tile's
parasitics of a first whole run. It failed::

    flat: slow  hold  from scan_en: worst slack 100.9 ps, 58224 of 58306 scan enable pins reached, 58224 endpoints
    flat: FAIL

The 82 pins that no hold path reached are those of the register front end
on ``rclk``. ``scan_en`` had an input delay on ``clk`` only, and the shift
mode's crossing rule leaves ``clk`` to ``rclk`` without a hold check. From
commit 979124b ``scan_en`` has the same 3,000 ps budget against ``rclk``,
and the check reached every pin at both corners. That first whole run of the
tile was stopped, and a second one, with the new constraint, failed its
crossings check in the shift mode::

    FAIL  crossings    9 of 10 items passed, 502 s
            fail unlisted/shift: 2 crossings with no [[crossing]] entry: rrst_n (asynchronous) to u_register_reset_sync.stage_first (rclk), rst_n (asynchronous) to u_core_reset_sync.stage_first (clk).

With ``scan_en`` free in the shift mode, the functional paths from the reset
inputs into their synchronizers' first flops stay open there. The two reset
entries of the tile's configuration name both modes from commit f845b0d, and
that run was stopped too.

5 Sign-off
==========

The whole runs below judged the layouts of section 3.

=================================  ==================  ==================
Figure                             ``llr_port_eco1``   ``llr_tile_eco1``
=================================  ==================  ==================
Commit                             ef3ff41             f845b0d
Verdict                            SIGNOFF PASS, 28    SIGNOFF PASS, 29
                                   checks              checks
Setup at SS, func                  +56.2 ps            +60.8 ps
Hold at FF, func                   +7.3 ps             +9.4 ps
Setup at SS, shift                 +4.61 ns, from      +5.65 ns, from
                                   ``scan_en``         ``scan_en``
Static IR drop                     0.414% (VSS)        1.68% (VDD)
Power, sustained workload          97.8 mW             797.8 mW
FEC and replay latency             41 and 4 cycles     42 and 4 cycles
Receive throughput                 160 Gb/s            160 Gb/s
Mutants, all and control           93.3%, 85.0%        90.0%, 85.0%
Lines, branches                    99.0%, 98.5%        99.3%, 98.5%
Run time                           22 min              2 h 14 min
=================================  ==================  ==================

Lines of the two reports::

    SIGNOFF PASS llr_port_eco1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/shift/SS pass 4.6079 ns (at least 0), scan_en to u_replay/u_buffer_gate.u_icg/SE
    SIGNOFF PASS llr_tile_eco1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS pass 0.060777 ns (at least 0), u_credit_pool/g_lane[3].round_ahead[3][0]$_DFF_P_/QN to u_credit_pool/g_lane[3].waiting[3][11]$_SDFF_PP0_/D
    setup/shift/SS pass 5.654 ns (at least 0), scan_en to u_reg_front/cross_wdata[6]$_DFFE_PP_/SE

The tile's worst functional path is now in the mended credit pool, from the
round-robin sum to the demand count, with 60.8 ps to spare. In the shift
mode the worst setup path of each level starts at ``scan_en``. The hold
figures are each mode's worst, on other paths. The tile's run took
2 h 14 min with ten jobs, its largest process 28.6 GB.

6 Own checks
============

``make own-checks`` at commit f845b0d, on the files that the two runs
sealed, passed. Its figures are listed below.

=======================================  ==========================================
Check                                    Result
=======================================  ==========================================
Judged lists, and their check on two     PASS, and it failed on both bad inputs
bad inputs
Scan shift through 4 and 37 chains       PASS, no mismatch
Four-state reset simulation, RTL and     PASS at both levels
final netlists
Flat timing, functional                  setup +57.9 ps at SS, hold +9.4 ps at FF
Flat timing, shift mode from             setup +4,620 ps at SS, hold +100.9 ps at SS
``scan_en``                              and +41.8 ps at FF, all 58,306 scan enable
                                         pins reached at both corners
Targets of the partition                 SLVT 5.8%, utilization 50.3% at start
Targets of the tile                      SLVT 17.5% of the top's cells, channels
                                         11.664 um
Floorplan and macros                     PASS at both levels
Long-link failures run at 1.0 ns         BENCH PASS
Unit benches                             PASS, three benches
Pool mutant 31 against the unit bench    PASS: the bench passes on the pool and
                                         fails on the mutant
=======================================  ==========================================

7 Not run
=========

The release runs of the sign-off command at both levels and ``make
signoff`` from a clean checkout with an empty build folder were not run for
release 1.1.1, and the grade was not laid out again.
