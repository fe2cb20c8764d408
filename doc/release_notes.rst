.. ----------------------------------------------------------------------
.. release_notes.rst  Release notes of the tile, release 1.0
.. ----------------------------------------------------------------------

======================================
nanning-llr release 1.0 notes
======================================

**Draft: the figures are those of layouts 001d and 002c and will be replaced
by those of the final runs.**

Release 1.0 holds the link-layer tile of the 128-port switch, built on ASAP7
at 1.0 GHz. The tile terminates eight 106.25 Gb/s links with RS(272,257)
decoding, link-level retry and credits on four virtual lanes. Both levels pass
the sign-off command as a whole (SIGNOFF PASS) on the layouts named below. The
project's own scan shift, four-state and target scripts have no recorded run on
those layouts, so the design is not yet signed off in full.

1  Contents
===========

1.1  Levels
-----------

The release holds the two levels below, built from the RTL frozen at commit
e191855 with ``CHIEN_POSITIONS`` = 16.

============  ============  ==========  ======  ======================  ===========================
Level         Module        Instances   Layout  Cells (synthesis)       Memory macros
============  ============  ==========  ======  ======================  ===========================
Partition     ``llr_port``  8           001d    42,561                  8 ``fakeram_256x64`` and 3
                                                                        ``fakeregfile_64x64``
Top           ``llr_tile``  1           002c    25,470 of the top       88, all in the partitions
============  ============  ==========  ======  ======================  ===========================

No instance of the withdrawn 256x128 memory exists at either level, and the kit
set-up script removes its views from the run-time copy of the kit.

1.2  Views
----------

The views below are handed over for each level. ``make handoff`` builds them
from a clean checkout and collects them in ``build/handoff/``. None of them is
committed.

=======  =============================================  ==========================================
View     ``llr_port``                                   ``llr_tile``
=======  =============================================  ==========================================
GDS      ``llr_port.gds``                               ``llr_tile.gds``, partitions merged
DEF      ``llr_port.def``                               ``llr_tile.def``
LEF      ``llr_port.lef``                               ``llr_tile.lef``
Liberty  ``llr_port_slow.lib``,                         ``llr_tile_slow.lib``, and the typical
         ``llr_port_typical.lib``,                      and fast views, which were not yet built
         ``llr_port_fast.lib``                          from layout 002c
Netlist  ``llr_port.v``                                 ``llr_tile.v``
SPEF     ``llr_port.spef``, for all corners             ``llr_tile.spef``, for all corners
SDC      ``llr_port.func.sdc``, ``llr_port.shift.sdc``  ``llr_tile.func.sdc``, ``llr_tile.shift.sdc``
=======  =============================================  ==========================================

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
                     fill, GDS, abstract and timing views)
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

2  Runs behind the release
==========================

The release rests on the runs below, each recorded in ``runs/`` under the
title given.

.. list-table::
   :header-rows: 1
   :widths: 26 14 20 40

   * - Run record
     - Level, layout
     - Result
     - Figures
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
   * - Partition grid over the delay line
     - ``llr_port``, 001c to 001d
     - Drop within the partition's share
     - Worse rail from 0.618% to 0.414%
   * - First routed tile
     - ``llr_tile``, first routes
     - Outline grown by a band of 16 rows under the south leg
     - Die 749.520 um by 578.880 um, global route passed
   * - Mutants of both benches, survivors
     - Both levels, frozen RTL
     - Above the bars
     - 28 of 30 at each level, control 18 of 20 (partition) and 17 of 20
       (tile)

The main targets are compared with the results of those runs below.

=================================  ====================  ====================  ====================
Target                             Limit                 ``llr_port``, 001d    ``llr_tile``, 002c
=================================  ====================  ====================  ====================
Core clock at SS, 0.63 V, 100 C    1.0 ns                +37.4 ps              +43.0 ps
Hold at SS and FF                  8 ps uncertainty      +4.0 ps               +9.8 ps
FEC latency                        at most 44 cycles     41                    42
Replay latency                     at most 5 cycles      2                     2
Receive throughput per port        at least 106.25 Gb/s  160 Gb/s              160 Gb/s
Static IR drop, worse rail         0.6% and 2.4%         0.414%                1.679%
Memory macros per partition        eleven, none 256x128  11                    88 in eight
=================================  ====================  ====================  ====================

3  Known weaknesses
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
* A NAK that names an unsent flit has no directed bench case. The replay
  pipeline model and the workload's check of every replayed flit cover it.
* The benches have no PCS or channel latency, so the 1024-cycle hold after a
  core reset is exercised only at zero latency.
* Tile mutant 114 (``stage_pending[v]`` inverted in port 1's replay store)
  survives and has not been analysed. Port mutant 3 (the egress queue's count
  after a pop) is caught with the default seed only.

Design:

* After a rollback an idle VL keeps sending a NAK until a new flit of that VL
  commits, and a NAK repeated in every codeword restarts its replay once per
  codeword for one link round trip. Both cost bandwidth under failures, not
  correctness.
* One VL alone reaches about 0.67 flits per cycle with the default
  ``INIT_WINDOW`` of 128. Sixteen flits in 17 slots on a single VL need a
  window of about 180.

Layout and views:

* ``xbi3_valid`` and ``xbi3_ready`` stand 0.372 um and 0.036 um west of the
  notch corner, under the west leg, so neither lies on an edge of the outline.
  ``xbi3_ready`` also starts the tile's worst setup path.
* The tile's timing view leaves out the path exceptions that name ports (the
  reset inputs' maximum delays and missing hold checks), so it is tighter
  there than the tile's own constraints.
* The tile's abstract is a rectangle of the bounding box, with the L given by
  obstructions on every layer, the bump layer included.
* Hold at FF leaves +4.0 ps inside the partition and +4.1 ps flat.

Process:

* CI takes about an hour, mostly the tile's mutants, against an aim of 20
  minutes.

4  What was not checked
=======================

The following was not checked in the runs behind this release:

* DRC ran on 870 of the tile's 4,350 windows of 10 um and on 58 of the
  partition's 288, the share that the sign-off command draws. Markers in rules
  that stock blocks break too (578,324 at the tile, 47,951 in the partition)
  were not judged.
* The memory macros have no layout in the kit, so DRC and LVS saw them as
  black boxes. Their timing views are typical only, derated by 10%, and paths
  through them are estimates. Their power is only what their views and the
  specification's 4 mW and 3 mW state, so power and drop are estimates.
* The kit has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and at the tile the partitions to their pins.
* The kit has no antenna rules.
* The netlists are proved equal to the RTL except for 56 of 23,144 compare
  points at the tile and 181 of 20,633 in the partition, which rest on 20,000
  random cycles. Equivalence holds ``scan_en`` at 0 and leaves out the scan
  outputs.
* The clock-domain crossings were checked for structure only, and the shift
  mode was not searched.
* Power leaves out glitches, because the activity comes from a run without
  cell delays. The drop is static, with ideal supplies at the bump points.
* The shift mode was not timed flat across both levels.
* The project's scan shift simulation, four-state simulation and target
  scripts have no recorded run on layouts 001d and 002c. The scan chains were
  only traced for the integration notes.
* No check reaches the pins from outside the outline, which is how the two
  ``xbi3`` pins off the outline passed.
* Mutant survivors were judged by reasoning, not proved equivalent.
