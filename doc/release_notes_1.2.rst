.. ----------------------------------------------------------------------
.. release_notes_1.2.rst  Release notes of the tile, release 1.2
.. ----------------------------------------------------------------------

======================================
nanning-llr release 1.2 notes
======================================

Release 1.2 is the 1.1 GHz speed grade of release 1.1. Its function is
release 1.1's, the replay hold of ECO 1 included, and it runs the core
clock at a period of 0.909 ns at the slow corner (SS, 0.63 V, 100 C). It is
a new implementation from synthesis at the levels ``llr_port_1100mhz`` and
``llr_tile_1100mhz``, in release 1.1's partition slot, tile outline, pin
order and pin positions, so that the grade drops into the same places.
Releases 1.0.1 and 1.1 stay released and build as before.

Whole runs of the sign-off command gave SIGNOFF PASS at both levels of the
grade, and the project's own checks passed on the files that those runs
sealed (run records "First layouts of the 1.1 GHz grade" and "Whole
sign-off of the 1.1 GHz grade"). The partition's release run passed too.
The tile's release run and ``make signoff`` from a clean checkout with all
three releases have not yet been run, so release 1.2 is signed off but not
yet released.

1  What changed from release 1.1
================================

==========================  ===========================  =======================================
Item                        Release 1.1                  Release 1.2
==========================  ===========================  =======================================
Core clock ``clk``          1.0 ns                       0.909 ns
RTL                         ECO 1 patches on 1.0.1       the same, unchanged
Bench                       release 1.1's                the same, at ``+period_ns=0.909``
Synthesis                   1.0.1's, ECO cones patched   anew, for 0.909 ns, with the release's
                                                         script and settings
Layout                      ECO on layouts 001f, 002e    layouts 003b and 004c from the same
                                                         stages and settings as release 1.0.1
Partition port budgets      specification, section 17.2  derived again at 0.909 ns
==========================  ===========================  =======================================

Everything else of release 1.1 stays: the register clock (5 ns,
asynchronous), scan shift (10 ns), the uncertainty and derate, the
neighbours' port delays in ps, the latencies in cycles, the replay capacity,
one replay per lost codeword, the SLVT ceiling, the IR-drop shares, the
layers and the eleven macros of each partition. No RTL change was needed, so
the design review has no new row. The grade's timing plan is the
specification's section 17.

Three changes to the shared layout stages came with the grade, and none
changes release 1.0.1's layouts (its partition and tile DEF checksums,
403cbfa5... and e4d42b39..., come out as before):

* the stages run in folders named with a grade's suffix, and a grade keeps
  the released slot's height;
* the placement, global route and final stages print the worst setup slack
  of each path group;
* the tile's clock tree stage gives a port its own buffer again where its
  repair took out the one buffer between the port and its logic, and the
  tile's final stage stops on a port that meets logic unbuffered.

2  Levels and layouts
=====================

The levels of the grade are listed below.

============  ============  =========  ========  =========================================
Level         Module        Instances  Layout    Outline
============  ============  =========  ========  =========================================
Partition     ``llr_port``  8          003b      114.912 um by 233.280 um, the abstract
                                                 equal to release 1.1's in size, pins,
                                                 layers and shapes
Top           ``llr_tile``  1          004c      release 1.1's L, 749.520 um by
                                                 578.880 um
============  ============  =========  ========  =========================================

3  Views
========

``make handoff-1.2`` builds the grade's views that are missing and collects
them in ``build/handoff/1.2/llr_port/`` and ``build/handoff/1.2/llr_tile/``,
with the file names of the earlier releases and a generated ``MANIFEST``.
The SPEF files come from the router's extraction, as in release 1.0.1. Each
Liberty view is written in a session of its own corner, from constraints
without a driving cell. The functional constraints in the hand-off are the
grade's own (``llr_port_1100mhz.func.sdc``, ``llr_tile_1100mhz.func.sdc``).
What the chip meets at the tile's ports is in the integration notes,
section 13.

4  Runs behind the release
==========================

.. list-table::
   :header-rows: 1
   :widths: 28 16 18 38

   * - Run
     - Level
     - Result
     - Figures
   * - First layouts of the grade (record "First layouts of the 1.1 GHz
       grade"), commits 2e3d0d2 and c8548e6
     - Both levels
     - Partition routed; the first tile stopped at global route
     - Tile ``pcs_tx_ready`` at -70.6 ps, mended by its budget (580 ps):
       +71.8 ps at global route
   * - Whole sign-off run of the partition, layout 003b (record "Whole
       sign-off of the 1.1 GHz grade"), run twice on the same DEF
     - ``llr_port_1100mhz``
     - SIGNOFF PASS, 28 checks
     - Setup +14.6 ps at SS, hold +10.8 ps at FF (func), shift setup
       +5.66 ns, drop 0.440%, 103.2 mW, utilization 53.7%, DRC 0 (58 of 288
       windows), lines 99.0%, branches 98.5%, mutants 93.3% and 85.0%
   * - Slack and electrical checks of the tile, layout 004b
     - ``llr_tile_1100mhz``
     - Electrical failed on one unbuffered port
     - Setup +61.7 ps, hold +4.4 ps; ``xbe1_vl[0]`` buffered again in
       layout 004c
   * - Whole sign-off run of the tile, layout 004c, commit 2e4fe31
     - ``llr_tile_1100mhz``
     - SIGNOFF PASS, 29 checks
     - Setup +41.0 ps at SS, hold +9.9 ps at FF (func), shift setup
       +6.28 ns, drop 1.78%, 842.0 mW, utilization 51.6%, DRC 0 (870 of
       4,350 windows), lines 99.1%, branches 98.5%, mutants 93.3% and
       85.0%
   * - Bench figures of the same runs, at 0.909 ns
     - Both levels
     - Every goal held
     - FEC latency 41 and 42 cycles (at most 44), replay latency 4 (at
       most 5), 176 Gb/s, replay capacity 256 flits, one replay start per
       lost codeword and 0.423 and 0.304 new flits per cycle (at least
       0.24) at 429 cycles of link latency each way
   * - Own checks (``make own-checks-1.2``) on the sealed files
     - Both levels
     - Passed
     - Judged lists, scan shift, four-state reset simulation, flat timing
       (setup +33.3 ps at SS, hold +9.8 ps at FF), the targets (SLVT 6.6%
       and 24.2%, channels 11.664 um), floorplan, macros (30 checks), the
       long-link failures run, and the abstract against release 1.1's
   * - Release run of the partition (``make release-llr_port_1100mhz``)
     - ``llr_port_1100mhz``
     - SIGNOFF PASS, 29 checks, all 23 record items within tolerance
     - The figures of the whole run
   * - CI try on a clean clone of 1689ee4
     - The same
     - Passed, 20 min 8 s on an idle machine
     - As below
   * - CI try on a clean clone of 2e4fe31
     - Function checks, the flow of release 1.0.1 and the grade's early
       checks
     - Passed, 23 min 35 s beside the tile's whole run
     - Early checks of ``llr_port_1100mhz`` and ``llr_tile_1100mhz``
       partial, as they must be

5  Open items and weaknesses
============================

* The tile's release run and ``make signoff`` from a clean checkout with
  all three releases have not been run.
* The top uses 24.2% SLVT cells against the ceiling of 28%.
* The tile's tree clocks the partitions' registers about 120 ps ahead of
  the top's at SS, and only the ``pcs_tx_ready`` budget counts it.
* The known weaknesses of releases 1.1 and 1.2 are listed in the README.
