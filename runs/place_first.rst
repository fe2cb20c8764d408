.. ---------------------------------------------------------------
.. place_first.rst  First placement of both levels
.. ---------------------------------------------------------------

==============================
First placement, both levels
==============================

1 What ran
==========

Both levels were taken through floorplan, grid, global placement with
scan stitching, repair and detailed placement with ``make llr_port_place``
and ``make llr_tile_place``, on the netlists synthesized at 05:22 and
05:23 (the RTL with the eight-entry egress queue) and the constraints of
commit fbde992. Timing is at the slow corner with the ``func`` SDC,
ideal clocks and placement parasitics, so no clock tree, routing or hold
is counted. The tile was placed on the partition's placement views
(``llr_port.placed.lef`` and its slow Liberty view), because the routed
views of that time were made from an older, shorter netlist.

2 Partition slot
================

The width stays at the planned 115 um, rounded to 266 steps of 0.432 um,
the step that the site and the M5 tracks share. The height follows from
the netlist at 50% starting utilization::

    cells, flops at scan-flop size   6,610.4 um2
    macros (8 x 16.72 x 42 + 3 x 8.36 x 28)   6,320.2 um2
    (6,610.4 + 6,320.2) / 0.5 / 113.184 um of core width = 228.5 um

Heights step by 2.16 um (eight rows, and the M4 tracks that the macro
pins sit on), which gives 228.96 um of core and a die of 114.912 um by
233.280 um. The slot grew by 8.6 um from the previous netlist, whose
egress queue had four entries.

3 Results
=========

The figures of the two placements are listed below.

==========================  ===============  ===============
figure                      llr_port         llr_tile
==========================  ===============  ===============
cells (top's own at tile)   42,572           25,625
die (um)                    114.9 x 233.3    749.5 x 574.6
utilization, start          49.9%            n/a
utilization, placed         51.3%            n/a
scan chains                 4 x 1,604        4 on clk, 1 on rclk
setup WNS, SS               +39.9 ps         +39.6 ps
setup TNS, SS               0                0
==========================  ===============  ===============

The tile's die is a six-corner polygon, with the notch from
(381.456, 298.080) to the northeast corner. Its channels between the
partitions are 11.664 um.

The worst partition paths are all in the Chien search and the syndrome
unit::

    u_chien/stage1_odd[17] -> stage2_inverse[13]   +39.95 ps
    u_chien/stage2_inverse[73]                     +42.1 ps
    u_chien/stage1_root[10]                        +42.4 ps
    u_syndrome/partial_sums[54]                    +44.7 ps
    pcs_tx_ready -> framer (worst input)           +71.7 ps
    pcs_tx_data[30] (worst output)                 +54.6 ps

At the tile the worst path ends at
``u_credit_pool/g_lane[1].round_ahead[0][6]`` with +39.6 ps.

4 Checks
========

Each stage stopped once on a planted fault: a false path on a port that
does not exist stopped the floorplan, dropped output delays stopped
global placement with "191 output ports missing set_output_delay", a
delay-line macro flipped to R0 was reported as illegal, and one RAM with
its VDD pin disconnected gave "1 supply pins unconnected". The stage
checks also found that the tile SDC had no input delay on ``rst_n`` and
``rrst_n``, which the constraints then gained. ``signoff run --early``
passed on both placed DEFs, with the verdict PARTIAL that an early run
allows.

5 Not checked
=============

Hold, the clock tree, shift-mode timing and routing were not part of this
run. Scratch estimates of static IR drop and global routing on earlier
placements, outside the flow, are not figures of record.
