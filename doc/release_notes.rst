.. ----------------------------------------------------------------------
.. release_notes.rst  Release notes of the tile, release 1.0.1
.. ----------------------------------------------------------------------

======================================
nanning-llr release 1.0.1 notes
======================================

Release 1.0.1 holds the link-layer tile of the 128-port switch, built on ASAP7
at 1.0 GHz. The tile terminates eight 106.25 Gb/s links with RS(272,257)
decoding, link-level retry and credits on four virtual lanes. The design is
that of release 1.0: the RTL frozen at commit 4422f99, with its constraints,
floorplan and flow settings. Release 1.0.1 changes the build, so that one
clean ``make -j 2 signoff`` signs off and checks the same layouts at both
levels (section 2).

``make -j 2 signoff`` in a clean checkout of commit 27befb0, with an empty build
folder, built the partition of layout 001f and the tile of layout 002e and
gave SIGNOFF PASS at both levels, with 28 checks passed at the partition and
29 at the tile. Every recorded figure equals that of release 1.0. The
project's own checks (scan shift, four-state simulation, flat timing,
floorplan, macros, targets and the long-link failures run) passed on the
layouts that those runs judged. The release runs of ``signoff run --release``
passed at both levels on a second clean build with the same DEF and netlist
checksums (section 5).

1  Contents
===========

1.1  Levels
-----------

The release holds the two levels below, built from the RTL frozen at commit
4422f99 with ``CHIEN_POSITIONS`` = 16.

============  ============  =========  ======  ============================  ===========================
Level         Module        Instances  Layout  Cells (synthesis)             Memory macros
============  ============  =========  ======  ============================  ===========================
Partition     ``llr_port``  8          001f    42,728 (sign-off run of       8 ``fakeram_256x64`` and 3
                                               001f)                         ``fakeregfile_64x64``
Top           ``llr_tile``  1          002e    25,342 of the top (sign-off   88, all in the partitions
                                               run of 002e)
============  ============  =========  ======  ============================  ===========================

No instance of the withdrawn 256x128 memory exists at either level of layouts
001f and 002e, and the kit set-up script removes its views from the run-time
copy of the kit.

1.2  Views
----------

The views below are handed over for each level. ``make handoff`` builds them
from a clean checkout and collects them in ``build/handoff/llr_port/`` and
``build/handoff/llr_tile/``, each with the kit set-up script, the check of the
withdrawn memory, the run records and a generated ``MANIFEST``. None of them is
committed.

=======  =============================================  ==============================================
View     ``llr_port``                                   ``llr_tile``
=======  =============================================  ==============================================
GDS      ``llr_port.gds``                               ``llr_tile.gds``, partitions merged
DEF      ``llr_port.def``                               ``llr_tile.def``
LEF      ``llr_port.lef``                               ``llr_tile.lef``
Liberty  ``llr_port_slow.lib``,                         ``llr_tile_slow.lib``,
         ``llr_port_typical.lib``,                      ``llr_tile_typical.lib``,
         ``llr_port_fast.lib``                          ``llr_tile_fast.lib``
Netlist  ``llr_port.v``                                 ``llr_tile.v``
SPEF     ``llr_port_slow.spef``,                        ``llr_tile_slow.spef``,
         ``llr_port_typical.spef``,                     ``llr_tile_typical.spef``,
         ``llr_port_fast.spef``                         ``llr_tile_fast.spef``
SDC      ``llr_port.func.sdc``, ``llr_port.shift.sdc``  ``llr_tile.func.sdc``, ``llr_tile.shift.sdc``
=======  =============================================  ==============================================

What each view leaves out, and its effect for the chip, is given in the
nanning-llr tile integration notes, section 9.

1.3  Sources and scripts
------------------------

The repository holds the sources and scripts below, and builds every view from
its own checkout and the installed tools.

===================  ===========================================================
Folder               Content
===================  ===========================================================
``rtl/``             The design, one module per file, with the memories, clock
                     gates and synchronizers behind wrappers
``tb/``, ``tests/``  The self-checking benches of both levels, unit benches,
                     scan and four-state benches, generated test vectors
``model/``           The reference model of the code and the link, and the
                     Murphi models of the link protocol and replay pipeline
``constraints/``     SDC by level and mode (``func``, ``shift``)
``flow/``            The kit set-up script and the layout stages of each level
                     (floorplan, grid, scan, placement, clock tree, routing,
                     timing ECO, fill, GDS, abstract and timing views)
``tools/``           Synthesis and everything else that names the tools, with
                     their versions
``signoff/``         Sign-off configurations, the locked limits and the open
                     items
``scripts/``         The project's own checks (scan shift, floorplan, targets,
                     flat timing, withdrawn memory) and generators (bump points,
                     pin tables, cell counts, drop and congestion maps)
``runs/``            The table of runs and a record of each run that decided
                     something
``doc/``             Specification, interface, design review, integration notes
                     and these notes
===================  ===========================================================

2  Changes in release 1.0.1
===========================

A clean build of release 1.0 (commit 56f8960, empty build folder,
``make -j 2 signoff`` at the then default of four threads) gave SIGNOFF PASS
at both levels, but the tile that was signed off was not the tile of the
record, and the own checks read a third layout. The run record "Clean build
and sign-off, 1.0.1" gives the figures. The changes below fix the build and
leave the design as it was.

* The tile's synthesis and equivalence read the partition's routed slow
  timing view by its fixed path and wait for the rule that writes it. Before,
  the view was found by a wildcard that make expanded when it started, which
  in an empty build folder matched nothing, so under ``make -j 2`` the tile
  was synthesized at once with no timing of the partition (setup +40.8 ps
  against +73.8 ps at sign-off, and cell area out of the record's
  tolerance).
* Each sign-off run of ``make signoff`` lists the checksums of the files that
  it judges before it starts, checks them when it ends and seals the list
  with its report and its layout and parasitics views. The own checks begin
  with a check of both lists and read nothing else from the layouts, so they
  never build or rebuild a layout, and they fail on a listed file that
  differs or is missing. Before, the own checks ran in a sub-make that
  synthesized and laid out the tile again.
* The tools run at eight threads by default, the count that the run records
  name, and ``make -j 2 signoff`` runs the sign-off command with four jobs at
  the partition and ten at the tile.
* The flat timing check reads the parasitics before the constraints, so that
  the port budgets' reference register is picked with wires, as sign-off
  picks it.
* The limits of the ECO 1 levels (``llr_port_eco1``, ``llr_tile_eco1``) are
  in the project beside those of the released levels.

3  Changes of release 1.0 since layouts 001d and 002c
=====================================================

The changes below separated layouts 001f and 002e from 001d and 002c in
release 1.0.

* The RTL is frozen at 4422f99, the last commit that changed it. The replay
  reader now starts from the new replay pointer when a NAK restarts its VL in
  the cycle in which the reader picks that VL. Before, it kept the old pointer
  and sent the staged flit again, so in the tile's failures run at 109 cycles
  of link latency each way port 1 replayed VL 1 flit 478 twice. With the fix
  the reader waits one cycle for the new pointer, and the same run passes.
* The commit before it, 6412bdc, made every ``CHIEN_POSITIONS`` from 11 to 16
  build. The partition was synthesized at each value, and P stays at 16
  because P = 11 to 14 miss the replay latency and P = 15 is larger
  (specification, section 12.2). At P = 16 the gearbox is wiring and the
  framer's sof spacing builds no logic.
* A transmit slot is pulled only in a cycle with both ``pcs_tx_ready`` and
  ``pcs_tx_valid`` at 1. At P = 16 the framer keeps ``pcs_tx_valid`` at 1 in
  every cycle from the end of the core reset.
* The PCS must keep the sofs of received codewords at least I cycles apart,
  17 at P = 16 (interface, section 3.2).
* A timing ECO stage follows detailed routing at both levels, on the extracted
  wires with the placed cells locked. It lifts the case analysis that holds
  ``scan_en`` at 0 and repairs slew and capacitance on every net, the scan
  enable tree included, then sets the case again, repairs timing and routes
  the changed nets again. The run record "Partition sign-off, layout 001e"
  gives the slew miss on the scan enable tree that led to this order. On
  001f and 002e the stage added 4 and 87 repair buffers and 718 and 1,089
  hold buffers, and detailed routing may start up to 5 ps short of hold.
* The project's macro check follows each replay macro's address net back
  through buffers to the net that both halves of a VL bank share, and pairs
  the macros there, because the ECO stage can buffer the address of one half
  on the routed partition.
* ``xbi3_valid`` and ``xbi3_ready`` stand on the notch's horizontal edge at
  x = 381.612 um and 381.708 um, so every signal pin of 002e lies on its edge.
  On 002c they stood under the west leg.
* The tile has typical and fast timing views. Each level has a SPEF for each
  corner and its constraints of both modes resolved for hand-off.
* The benches model a PCS and channel latency each way and run the workload,
  failures, core reset and peer restart at 109 cycles each way. A directed
  replay run (``+test=replay``) covers a NAK that names an unsent flit (review
  row R14) and the replay of a whole 256-flit bank. Every run checks the FEC
  and replay latencies against their limits, and the target script holds the
  maxima that the benches print.
* CI runs the decoder unit bench at 11 and 16 positions, and ``make signoff``
  runs the sign-off of the two levels side by side, with the project's own
  checks and the long-link failures run after both.

4  Runs behind the release
==========================

The release rests on the runs below. A run with a record in ``runs/`` is
named by the record's title, and any other by what ran.

.. list-table::
   :header-rows: 1
   :widths: 26 14 20 40

   * - Run
     - Level, layout
     - Result
     - Figures
   * - Whole sign-off run of layout 001f, commit 27befb0 (record "Clean
       build and sign-off, 1.0.1")
     - ``llr_port``, 001f
     - SIGNOFF PASS, 28 checks
     - Every figure equal to the run of 9a47713 below
   * - Whole sign-off run of layout 002e, commit 27befb0 (same record)
     - ``llr_tile``, 002e
     - SIGNOFF PASS, 29 checks
     - Every figure equal to the run of 9a47713 below
   * - Own checks of commit 27befb0 on the judged files of those runs
     - Both levels
     - Passed
     - Judged lists, scan shift, four-state reset simulation, targets,
       floorplan, macros (30 checks), long-link failures run
   * - Flat timing at commit 81b4b0a on the same files
     - Both levels, sign-off parasitics
     - Passed at SS and FF
     - Setup +58.0 ps and hold +21.0 ps at SS, setup +274.7 ps and hold
       +4.4 ps at FF, no endpoint below 0
   * - Second clean build of 27befb0
     - Both levels
     - Same DEF and netlist checksums
     - Release runs of both levels, section 5
   * - Whole sign-off run of layout 001f, commit 9a47713
     - ``llr_port``, 001f
     - SIGNOFF PASS, 28 checks
     - Setup +75.6 ps at SS and hold +8.6 ps at FF (func), shift setup
       +5.60 ns at SS, drop 0.414%, 97.2 mW, utilization 53.0%,
       476,762 um of wire, 0 router and DRC violations
   * - Whole sign-off run of layout 002e, commit 9a47713
     - ``llr_tile``, 002e
     - SIGNOFF PASS, 29 checks
     - Setup +73.8 ps at SS and hold +2.7 ps at FF (func), shift setup
       +6.36 ns at SS, drop 1.675%, 793.9 mW, utilization 51.7%,
       1,040,722 um of wire, 0 router and DRC violations
   * - Flat timing of layouts 001f and 002e
     - Both levels, on the sign-off parasitics of the two runs above
     - Passed at SS and FF
     - Setup +54.0 ps and hold +20.4 ps at SS, setup +267.5 ps and hold
       +9.6 ps at FF, no endpoint below 0
   * - Own checks on 001f and 002e
     - Both levels, final netlists and layouts
     - Passed
     - Scan shift through every chain with no mismatch, four-state reset
       simulation on RTL and final netlists, target script at both levels,
       floorplan check in final mode, macro check (30 checks), long-link
       failures run at 109 cycles (BENCH PASS), record 010, section 3
   * - FEC and replay latency in the workload
     - Both levels, RTL and netlists, in the whole runs of 9a47713
     - Both limits held in every bench run
     - FEC latency at most 42 cycles, replay latency at most 3 cycles
   * - CI on a clean clone of 9a47713
     - Both levels, function checks and the flow to global placement
     - Passed
     - 19 min 12 s, run alongside a layout build, so a little slower than
       alone
   * - Partition sign-off, layout 001e
     - ``llr_port``, 001e
     - SIGNOFF FAIL, 27 checks passed
     - Slew 0.3238 ns on 10 pins of the scan enable tree, setup +31.2 ps at
       SS, hold +10.8 ps at FF
   * - Partition sign-off, layout 001d
     - ``llr_port``, 001d
     - SIGNOFF PASS, 28 checks
     - Setup +37.4 ps at SS, hold +4.0 ps at FF, drop 0.414%, 97.5 mW,
       utilization 52.9%, 0 router and DRC violations
   * - Tile sign-off, layout 002c
     - ``llr_tile``, 002c
     - SIGNOFF PASS, 29 checks, 203 minutes
     - Setup +43.0 ps at SS, hold +9.8 ps at FF, drop 1.68%, 796.4 mW,
       utilization 51.7%, 0 router and DRC violations
   * - Sizing trials of CHIEN_POSITIONS
     - ``llr_port``, synthesis at P = 11 to 16
     - Six netlists proved equal to their RTL, P kept at 16
     - 40,206 to 43,406 cells, 42,561 at P = 16
   * - Partition grid over the delay line
     - ``llr_port``, 001c to 001d
     - Drop within the partition's share
     - Worse rail from 0.618% to 0.414%
   * - First routed tile
     - ``llr_tile``, first routes
     - Outline grown by a band of 16 rows under the south leg
     - Die 749.520 um by 578.880 um, global route passed
   * - Mutants of both benches, survivors
     - Both levels, RTL of e191855
     - Survivors judged by reasoning
     - The runs of 001f and 002e leave the same survivors as the record.
       The record gives the reason of each, tile mutant 114 included.

The layout targets are compared below with the results of the whole sign-off
runs of layouts 001f and 002e at commit 27befb0, which equal those of
9a47713.

=================================  ====================  ==============  ==============
Target                             Limit                 ``llr_port``,   ``llr_tile``,
                                                         001f            002e
=================================  ====================  ==============  ==============
Core clock at SS, 0.63 V, 100 C    1.0 ns                +75.6 ps        +73.8 ps
Hold at FF                         8 ps uncertainty      +8.6 ps         +2.7 ps
Scan shift at SS                   10 ns                 +5.60 ns        +6.36 ns
Slew at SS, worst pin              0.32 ns               0.274 ns        0.191 ns
Static IR drop, worse rail         0.6% and 2.4%         0.414%          1.675%
Power at TT                        none                  97.2 mW         793.9 mW
Utilization                        50% at start          53.0%           51.7%
Router violations                  0                     0               0
DRC violations                     0                     0               0
Memory macros per partition        eleven, none 256x128  11              88 in eight
=================================  ====================  ==============  ==============

Timed flat across both levels by the project's script at commit 81b4b0a, the
two layouts meet setup by +58.0 ps at SS and hold by +4.4 ps at FF.

The function targets are measured by the benches in the sustained workload on
the RTL of 4422f99 and are listed below. The latencies come from the whole
sign-off runs of 9a47713, whose every bench run stays within both limits on
the RTL and on the synthesized and final netlists (record "FEC and replay
latency in the workload"). The throughput comes from the same runs.

=============================  ====================  ============  ============
Target                         Limit                 ``llr_port``  ``llr_tile``
=============================  ====================  ============  ============
FEC latency                    at most 44 cycles     41            42
Replay latency                 at most 5 cycles      2             3
Receive throughput per port    at least 106.25 Gb/s  160 Gb/s      160 Gb/s
=============================  ====================  ============  ============

5  Open items
=============

The sign-off list of pending items is empty. The two items that stood open on
layouts 001e and 002d are closed on 001f and 002e as listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Item
     - Figure on 001e or 002d
     - Fix
     - Closed by
   * - Slew at SS, in ``func`` and ``shift``
     - 10 pins over 0.32 ns on the scan enable tree of the partition, worst
       0.3238 ns at ``u_xbi/rebuffer55/A`` (record "Partition sign-off,
       layout 001e")
     - The ECO stage repairs slew and capacitance with the case analysis on
       ``scan_en`` lifted.
     - Whole sign-off run of 001f, 0 pins over, worst 0.2741 ns
   * - Replay duplicate at long link latency
     - Port 1 of the tile replayed VL 1 flit 478 twice in the failures run at
       109 cycles of link latency each way (``bench-long-link-failures``)
     - The replay reader starts from the new pointer when its VL restarts
       (commit 4422f99).
     - Long-link failures run on the RTL of 4422f99, BENCH PASS

A release run compares its figures with those recorded in
``runs/signoff.csv``. For release 1.0.1, the release runs judged a
second clean build of commit 27befb0, whose DEF and netlists have the same
checksums as those of the recorded runs. The partition's run gave SIGNOFF
PASS with 29 checks passed, all 18 record items within tolerance, and the
tile's SIGNOFF PASS with 30 checks passed in 133 minutes, all 19 record items
within tolerance (record "Clean build and sign-off, 1.0.1", section 6).

For release 1.0, each release run followed the recorded whole run of its
level. The tile's release run judged layout 002e from a clean checkout of commit
d0f9cd6. It gave SIGNOFF PASS with 30 checks passed in 141 minutes, every
recorded figure within its tolerance (record 010, section 5).

The partition's release run judged layout 001f from a clean checkout of
commit d393a0c, which holds its recorded figures. It gave SIGNOFF PASS with
29 checks passed, every one of its 16 recorded figures equal to the record
(record 009, section 4).

6  Design review rows R20 to R27
================================

Rows R20 to R27 of the nanning-llr design review came from a reading of the
specification changed so that ``CHIEN_POSITIONS`` builds from 11 to 16. They
are summarised below with their outcome.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - Id
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - R20
     - Below P = 16 the framer's sof spacing holds a replayed flit in slot 0,
       so the worst replay latency is 11 cycles at P = 11 and 9, 7 and 6 at
       P = 12 to 14.
     - High
     - The worst case max(4, I - 14) is stated, and P stays at 16.
     - Sizing trials. Benches at P = 16 with the worst legal pull pattern.
   * - R21
     - A bench that counts a pull on ``pcs_tx_ready`` alone reads 2 where
       the flit leaves at A + 10.
     - High
     - A pull needs ``pcs_tx_ready`` and ``pcs_tx_valid`` both at 1.
     - Port and tile benches, which fail on ``pcs_tx_valid`` = 0 at P = 16.
   * - R22
     - At P = 11 the credit loop grows to about 214 cycles, and one VL with
       the default window carries 0.598 flits per cycle against the line's
       0.625.
     - Medium
     - None needed at P = 16. A smaller P would need a larger
       ``INIT_WINDOW``.
     - Tile bench, ``+test=one_vl``.
   * - R23
     - With the default window and a PCS and channel latency near 430 cycles,
       a port carries about 78% of line rate.
     - Medium
     - The specification states the latency up to which the default window
       carries line rate.
     - Benches at zero link latency and at 109 cycles each way.
   * - R24
     - At P = 11 a PCS whose crossing jitters by one cycle presents sofs 24
       cycles apart, and the Chien groups of two codewords overlap.
     - Medium
     - P = 16 keeps I = 17 against the line's 25.6 ns, and the PCS must keep
       its sofs at least I apart.
     - The benches' peers, which keep and check the sof spacing.
   * - R25
     - The replay pipeline model assumes the timing of P = 16, so its proofs
       do not cover smaller P.
     - Medium
     - The model covers the chosen P = 16.
     - Replay pipeline model.
   * - R26
     - ``rx_line_gbps`` over a short window at P = 11 reads 100.7 Gb/s with
       the decoder at 108.8.
     - Low
     - At P = 16 the figure is taken over the whole sustained workload.
     - ``+test=workload``, 160.00 Gb/s.
   * - R27
     - The state of the sof spacing after a core reset is not given, and a
       PCS built to the old contract would pull a held slot 0.
     - Low
     - At P = 16 ``pcs_tx_valid`` is 1 from reset. The integration notes
       name the signal for smaller P.
     - Port and tile benches at P = 16.

7  Known weaknesses
===================

The weaknesses below are known and not yet closed. They come from the benches'
authors, the model checking, the run records and the integration notes.

Verification:

* The benches have no reference model of the ack unit. Which flits are
  forwarded is not predicted, ``FLIT_DUPLICATE`` is only printed, and of
  ``NAK_ACCEPTED`` and ``NAK_IGNORED`` only the sum is checked.
* At the tile, forced failures under ``xbi_ready`` stalls are not predicted.
  Only their sum and a nonzero forced count are checked.
* The replay-latency check accepts NAKs by a rule narrower than the RTL's
  ignore rule, so a case between the two would show as a false error, never as
  a false pass.
* The benches run the link at zero latency and at 109 cycles each way. The
  bound of about 430 cycles that the link hold allows is not exercised. No
  bench run produced the worst replay latency of 4 cycles, which needs a PCS
  that idles in both of two chosen cycles.
* The level benches run at P = 16 only. The decoder unit bench runs at every
  P, and in CI at 11 and 16.
* The mutant scores and coverage of the whole runs of 001f and 002e are
  listed below. The survivors of both runs are those of the record "Mutants
  of both benches, survivors", which gives the reason of each, tile mutant
  114 included. Port mutant 3 (the egress queue's count after a pop) is
  caught in the run of 001f, but the record found it caught with the default
  seed only.

  ============  ==================  ==================  ======  ========
  Level         Mutants, all        Mutants, control    Lines   Branches
  ============  ==================  ==================  ======  ========
  ``llr_port``  93.3% (28 of 30)    90.0% (18 of 20)    98.8%   98.2%
  ``llr_tile``  93.3% (28 of 30)    85.0% (17 of 20)    99.0%   98.3%
  ============  ==================  ==================  ======  ========

Design:

* After a rollback an idle VL keeps sending a NAK until a new flit of that VL
  commits, and a NAK repeated in every codeword restarts its replay once per
  codeword for one link round trip. Both cost bandwidth under failures, not
  correctness.
* One VL alone reaches about 0.67 flits per cycle with the default
  ``INIT_WINDOW`` of 128. Sixteen flits in 17 slots on a single VL need a
  window of about 180.

Layout and views:

* The timing views leave out the path exceptions that name ports (the reset
  inputs' maximum delays) and the input drivers, so the chip gives the resets
  their exceptions and times its own drivers.
* The tile's abstract is a rectangle of the bounding box, with the L given by
  obstructions on every layer, the bump layer included.
* Hold at FF is +2.7 ps in the top by the whole run of 002e, on the path from
  the input ``scan_in[35]`` to the scan input of ``u_egress2/tile_ready[0]``.
  The partition's run of 001f gives +8.6 ps, and both levels timed flat give
  +4.4 ps on the same path.
* The layout flow's stages read the constraints before the parasitics, so
  their port budgets count from another reference register than sign-off's,
  and the router's extraction differs from sign-off's by about 3 ps. The
  flow's ECO reads the path above at +14.4 ps, so the tile's hold is
  repaired against optimistic figures.
* The hand-off constraints were resolved in the same order. They name
  ``u_egress6/tile_ready[0]`` as the reference for ``clk``, where sign-off
  picks ``u_ingress6/tile_flit[125]``, so input hold timed with them reads
  about 8 ps better than sign-off's.

8  What was not checked
=======================

The following was not checked in the runs behind this release:

* DRC ran on 870 of the tile's 4,350 windows of 10 um and on 58 of the
  partition's 288, the share that the sign-off command draws, on layouts 002e
  and 001f. Markers in rules that stock blocks break too (585,747 in 14 rules
  at the tile, 48,453 in 11 rules in the partition) were not judged.
* The memory macros have no layout in the kit, so DRC and LVS saw them as
  black boxes. Their timing views are typical only, derated by 10%, and paths
  through them are estimates. Their power is only what their views and the
  specification's 4 mW and 3 mW state, so power and drop are estimates.
* The kit has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and at the tile the partitions to their pins.
* The kit has no antenna rules.
* In the whole runs of 002e and 001f the netlists were proved equal to the
  RTL except for 53 of 23,144 compare points at the tile and 182 of 20,633 in
  the partition, which rest on 64 random runs of 20,000 cycles with no
  difference. Equivalence holds ``scan_en`` at 0 and leaves out the scan
  outputs.
* The clock-domain crossings were checked for structure only, and the shift
  mode was not searched.
* Power leaves out glitches, because the activity comes from a run without
  cell delays. The drop is static, with ideal supplies at the bump points.
* The shift mode was not timed flat across both levels.
* No check routes to the pins from outside the outline. The floorplan check
  and the pin table generator hold every pin to its edge.
* Mutant survivors were judged by reasoning, not proved equivalent.
