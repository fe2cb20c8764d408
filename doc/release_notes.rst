.. ----------------------------------------------------------------------
.. release_notes.rst  Release notes of the tile, release 1.0
.. ----------------------------------------------------------------------

======================================
nanning-llr release 1.0 notes
======================================

**Draft. The release figures will come from the whole sign-off runs of
layouts 001e and 002d, which have not finished. Until then the sign-off figures
below are those of layouts 001d and 002c.**

Release 1.0 holds the link-layer tile of the 128-port switch, built on ASAP7
at 1.0 GHz. The tile terminates eight 106.25 Gb/s links with RS(272,257)
decoding, link-level retry and credits on four virtual lanes. The partition of
layout 001e and the tile of layout 002d are built from the RTL frozen at commit
6412bdc. The last whole runs of the sign-off command, on layouts 001d and 002c,
gave SIGNOFF PASS at both levels. Two items are open on the new layouts
(section 4), and the project's own scan shift, four-state and target scripts
have no recorded run on them, so the design is not yet signed off.

1  Contents
===========

1.1  Levels
-----------

The release holds the two levels below, built from the RTL frozen at commit
6412bdc with ``CHIEN_POSITIONS`` = 16.

============  ============  =========  ======  ============================  ===========================
Level         Module        Instances  Layout  Cells (synthesis)             Memory macros
============  ============  =========  ======  ============================  ===========================
Partition     ``llr_port``  8          001e    42,561 (sizing trials at      8 ``fakeram_256x64`` and 3
                                               P = 16)                       ``fakeregfile_64x64``
Top           ``llr_tile``  1          002d    25,470 of the top (sign-off   88, all in the partitions
                                               run of 002c)
============  ============  =========  ======  ============================  ===========================

No instance of the withdrawn 256x128 memory exists at either level of layouts
001e and 002d, and the kit set-up script removes its views from the run-time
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

2  Changes since layouts 001d and 002c
======================================

The changes below separate layouts 001e and 002d from 001d and 002c.

* The RTL is frozen at 6412bdc, the last commit that changed it, with which
  every ``CHIEN_POSITIONS`` from 11 to 16 builds. The partition was
  synthesized at each value, and P stays at 16 because P = 11 to 14 miss the replay latency
  and P = 15 is larger (specification, section 12.2). At P = 16 the gearbox is
  wiring, the framer's sof spacing builds no logic, and the partition's
  outputs are cycle-identical to those of the RTL first frozen at e191855.
* A transmit slot is pulled only in a cycle with both ``pcs_tx_ready`` and
  ``pcs_tx_valid`` at 1. At P = 16 the framer keeps ``pcs_tx_valid`` at 1 in
  every cycle from the end of the core reset.
* The PCS must keep the sofs of received codewords at least I cycles apart,
  17 at P = 16 (interface, section 3.2).
* A timing ECO stage follows detailed routing at both levels. It repairs setup
  and hold on the extracted wires with the placed cells locked and routes the
  changed nets again. It added 769 hold buffers to the partition of 001e and
  377 to the top of 002d, and detailed routing may now start up to 5 ps short
  of hold.
* ``xbi3_valid`` and ``xbi3_ready`` stand on the notch's horizontal edge at
  x = 381.612 um and 381.708 um, so every signal pin of 002d lies on its edge.
  On 002c they stood under the west leg.
* The tile has typical and fast timing views. Each level has a SPEF for each
  corner and its constraints of both modes resolved for hand-off.
* The benches model a PCS and channel latency each way and run the workload,
  failures, core reset and peer restart at 109 cycles each way. A replay run
  covers a NAK that names an unsent flit and the replay of a whole 256-flit
  bank. Every run checks the FEC and replay latencies against their limits,
  and the target script holds the maxima that the benches print.

3  Runs behind the release
==========================

The release rests on the runs below. The layouts 001e and 002d have no run
record yet, and their figures come from the final stage of the flow, which
times the extracted wires at SS and FF. The other runs are recorded in
``runs/`` under the title given.

.. list-table::
   :header-rows: 1
   :widths: 26 14 20 40

   * - Run
     - Level, layout
     - Result
     - Figures
   * - Final stage of the flow, layout 001e
     - ``llr_port``, 001e
     - Routed, whole sign-off run not finished
     - Setup +31.4 ps at SS, hold +10.4 ps at FF, utilization 53%, 0 router
       violations after the ECO
   * - Final stage of the flow, layout 002d
     - ``llr_tile``, 002d
     - Routed, whole sign-off run not finished
     - Setup +34.9 ps at SS, hold +10.6 ps at FF, utilization 52%, 0 router
       violations after the ECO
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
   * - Flat timing of the routed tile, section 5
     - Both levels, 001d and 002c
     - Passed at SS and FF
     - Setup +37.0 ps at SS, hold +4.1 ps at FF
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
     - Both levels, RTL of e191855 and the benches as they stood then
     - Above the bars
     - 28 of 30 at each level, control 18 of 20 (partition) and 17 of 20
       (tile)

The layout targets are compared below with the results of those runs. A
figure that only the sign-off command measures is given for 001d and 002c, and
that of 001e and 002d will follow from its whole run.

=================================  ====================  ===========  ===========  ===========  ===========
Target                             Limit                 001d,        001e,        002c,        002d,
                                                         sign-off     flow         sign-off     flow
=================================  ====================  ===========  ===========  ===========  ===========
Core clock at SS, 0.63 V, 100 C    1.0 ns                +37.4 ps     +31.4 ps     +43.0 ps     +34.9 ps
Hold at FF                         8 ps uncertainty      +4.0 ps      +10.4 ps     +9.8 ps      +10.6 ps
Slew at SS                         0.32 ns               passed       10 pins,     passed       whole run
                                                                      0.3238 ns
Static IR drop, worse rail         0.6% and 2.4%         0.414%       whole run    1.679%       whole run
Power at TT                        none                  97.5 mW      whole run    796.4 mW     whole run
Utilization                        50% at start          52.9%        53%          51.7%        52%
Router violations                  0                     0            0            0            0
Memory macros per partition        eleven, none 256x128  11           11           88 in eight  88 in eight
=================================  ====================  ===========  ===========  ===========  ===========

The function targets are measured by the benches in the sustained workload on
the RTL of 6412bdc and are listed below. With the current benches, which force
a failure and a loss into each port's measured window, the tile's replay
latency reads 3 cycles. The sign-off runs of 001d and 002c had measured 2 at
both levels with the earlier benches.

=============================  ====================  ============  ============
Target                         Limit                 ``llr_port``  ``llr_tile``
=============================  ====================  ============  ============
FEC latency                    at most 44 cycles     41            42
Replay latency                 at most 5 cycles      2             3
Receive throughput per port    at least 106.25 Gb/s  160 Gb/s      160 Gb/s
=============================  ====================  ============  ============

4  Open items
=============

The items below stand open in the sign-off list of pending items with their
figures, and the release waits for them.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Item
     - Level, layout or run
     - Figure
     - Cause
   * - Slew at SS, in ``func`` and ``shift``
     - ``llr_port``, layout 001e
     - 10 pins over 0.32 ns, worst 0.3238 ns at ``u_xbi/rebuffer55/A``, the
       same pins in both modes
     - The ECO stage repairs timing, but not slew on the extracted wires.
   * - Replay duplicate at long link latency
     - ``llr_tile``, the whole failures run at 109 cycles of link latency
       (``bench-long-link-failures``)
     - Port 1 replays VL 1 flit 478 twice (pulled at 3860, with 479 due).
     - A NAK restart in the cycle in which the replay reader picks its VL
       leaves the reader on the old replay pointer.

5  Design review rows R20 to R27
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

6  Known weaknesses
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
  bound of about 430 cycles that the link hold allows is not exercised.
* The level benches run at P = 16 only. The decoder unit bench runs at every
  P, and in CI at 11 and 16.
* Port mutant 3 (the egress queue's count after a pop) is caught with the
  default seed only.

Design:

* A NAK restart in the cycle in which the replay reader picks its VL can
  replay a flit twice (section 4).
* After a rollback an idle VL keeps sending a NAK until a new flit of that VL
  commits, and a NAK repeated in every codeword restarts its replay once per
  codeword for one link round trip. Both cost bandwidth under failures, not
  correctness.
* One VL alone reaches about 0.67 flits per cycle with the default
  ``INIT_WINDOW`` of 128. Sixteen flits in 17 slots on a single VL need a
  window of about 180.

Layout and views:

* The partition misses the slew limit on ten pins of layout 001e (section 4).
* The timing views leave out the path exceptions that name ports (the reset
  inputs' maximum delays) and the input drivers, so the chip gives the resets
  their exceptions and times its own drivers.
* The tile's abstract is a rectangle of the bounding box, with the L given by
  obstructions on every layer, the bump layer included.
* Hold at FF left +4.0 ps inside the partition and +4.1 ps flat on layouts
  001d and 002c. The ECO stage brings it to +10.4 ps on 001e and +10.6 ps on
  002d by the flow's own timing, and the sign-off figures follow from the whole
  runs.

Process:

* CI takes about an hour, mostly the tile's mutants, against an aim of 20
  minutes.

7  What was not checked
=======================

The following was not checked in the runs behind this release:

* The whole sign-off runs of layouts 001e and 002d have not finished, so no
  check of the sign-off command has judged them as a whole.
* DRC ran on 870 of the tile's 4,350 windows of 10 um and on 58 of the
  partition's 288, the share that the sign-off command draws, on layouts 002c
  and 001d. Markers in rules that stock blocks break too (578,324 at the tile,
  47,951 in the partition) were not judged.
* The memory macros have no layout in the kit, so DRC and LVS saw them as
  black boxes. Their timing views are typical only, derated by 10%, and paths
  through them are estimates. Their power is only what their views and the
  specification's 4 mW and 3 mW state, so power and drop are estimates.
* The kit has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and at the tile the partitions to their pins.
* The kit has no antenna rules.
* In the sign-off runs of 002c and 001d, the netlists were proved equal to the
  RTL except for 56 of 23,144 compare points at the tile and 181 of 20,633 in
  the partition, which rest on 20,000 random cycles. Equivalence holds
  ``scan_en`` at 0 and leaves out the scan outputs.
* The clock-domain crossings were checked for structure only, and the shift
  mode was not searched.
* Power leaves out glitches, because the activity comes from a run without
  cell delays. The drop is static, with ideal supplies at the bump points.
* Flat timing across both levels ran on layouts 001d and 002c only, and the
  shift mode was not timed flat.
* The project's scan shift simulation, four-state simulation and target
  scripts have no recorded run on layouts 001e and 002d. The scan chains of
  both were only traced for the integration notes.
* No check routes to the pins from outside the outline. The floorplan check
  and the pin table generator hold every pin to its edge.
* Mutant survivors were judged by reasoning, not proved equivalent.
