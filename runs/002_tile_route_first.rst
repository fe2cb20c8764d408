.. ---------------------------------------------------------------
.. 002_tile_route_first.rst  First routed tile on the routed partition
.. ---------------------------------------------------------------

=============================
First routed tile
=============================

1 What ran
==========

The tile ``llr_tile`` was placed with the routed partition's abstract
and slow view, then taken through the clock trees, repair, global and
detailed routing on M2 to M7, fill and its GDS with ``make
llr_tile_final``. The partitions are hardened blocks timed by their
routed views at SS and FF (partition run of the 05:22 netlist).

2 Global route without rows under the south leg
===============================================

The clock-tree stage puts a buffer on every switching port, as sign-off's
port buffer rule asks. At the tile 3,029 ports were bare, 2,600 of them
PCS ports that wire straight to a partition pin. The south partitions
stood on the core's bottom edge, 2.16 um above their tile pins, with no
row between, so the placer put those buffers into the 11.7 um channels.
Global routing failed:

::

    [WARNING GRT-1285] 974 nets must cross the edge of the area from
      (115.1, 0.0) to (127.7, 59.9) um, but ... the router counts 650 tracks
    [WARNING GRT-9012] 4% of the die asks for more than detailed routing
      can fill, up to 653% near (633.8, 6.8) um
    [ERROR GRT-0116] Global routing finished with congestion.

With the south PCS ports left unbuffered the route still failed near
(489.1, 16.0) um: hold repair puts a buffer on each ``pcs{p}_tx_data``
output, whose fast-corner hold misses by about 5 ps because the
partitions' registers are clocked about 30 ps before the top's mean at
FF (and about 40 ps after it at SS).

Sixteen rows were therefore put under the south leg
(``PCS_BUFFER_BAND`` = 4.32 um, 12 rows clear of the partitions' halo),
which grows the die from 749.520 x 574.560 to 749.520 x 578.880 um.

================================  =================  ============
figure                            without the band   with it
================================  =================  ============
ports buffered                    3,029              3,134
global route                      failed (GRT-0116)  passed
edges over adjusted capacity      10,000 listed      88
setup SS, global route            not reached        +31.3 ps
hold FF, global route             not reached        +10.3 ps
================================  =================  ============

3 Detailed route
================

The router closed every wire and left 4,453 markers, all between pins
on the notch's edges and the notch itself, which the router takes as
an obstruction:

::

    [WARNING DRT-9950] 4452 violations lie between ports or fixed metal and a
      notch of the die, which counts as an obstruction (first: clk).
    Violations left: 833 Lef58SpacingEndOfLine on M5, 832 Short on M5, ...

They sit on x = 381.456 um (the notch's vertical edge) and at its
corner. The route stage counts markers against an unnamed obstruction
apart and passes on them; sign-off's routing check judges them.

4 Result
========

55,198 top cells, 8 partitions, 19,745 taps and 3,473,510 fillers;
221,614 um2 of cells and blocks, 52% of the core. On extracted wires
the top meets setup by 32.7 ps at SS and hold by 9.5 ps at FF; rebuilt
on the partition views with kept port buffers (layout 002b), +45.4 ps
and +8.8 ps.

Sign-off run 1 of the tile (on 002b, started 06:57) had passed lock,
size, structure, design, equiv, bench, coverage, rtl, gatesim, mutants,
lvs and grid by 08:07, and failed crossings on the reset entries of its
configuration:

::

    fail other/rst_n: rst_n, rrst_n: matches no crossing that an earlier
      entry has not taken

Its drc (870 windows, 3.5 million fillers in the GDS), routing, timing
and ir checks were still running at the end of the session.

5 Not checked
=============

Flat timing of the tile with the partitions' netlists and parasitics was
not run here. Whether sign-off counts the notch markers is open until
the tile's sign-off run reaches its routing check. The tile has no bump
feed points in its sign-off configuration yet, so its drop is read over
every M9 strap.
