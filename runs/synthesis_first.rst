.. ---------------------------------------------------------------
.. synthesis_first.rst  First full synthesis of both levels
.. ---------------------------------------------------------------

============================
First synthesis, both levels
============================

1 What ran
==========

The port partition ``llr_port`` was synthesized at full size from its
complete RTL (decoder and link layer) with ``make synth-llr_port``, and the
tile top ``llr_tile`` with ``make synth-llr_tile``. Both use the slow
corner (SS, 0.63 V, 100 C) of the ASAP7 LVT, RVT and SLVT libraries from
the kit copy, the functional constraints of their level, a 1.0 ns core
clock, registers kept under their RTL names and polarity, and one module
per unit. The tile holds the eight partitions as hardened blocks, timed by
the partition's placed slow view. The tools, their settings and their log
excerpts are listed in ``tools/README.rst``.

The synthesized partition netlist was then proved equal to the RTL
(``make equiv-synth-llr_port``), and so was the stitched netlist of the
partition's first global placement (``make equiv-llr_port``), with scan
held off. Both passed.

Sign-off's early run (``--early``) on each synthesized netlist passed its
lock, sdc, constrained and exceptions checks, with the verdict PARTIAL
that an early run allows. At the tile the partitions had no views in that
run. A second tile run named the partition's placed slow view for all
three corners. It then also judged the paths into the partitions and
passed them, but its sdc check read the partitions as views of the
typical corner only and asked for a 10% derate on them
(``derate/func: u_port0 ... derated 5%, with a typical view only``). That
failure goes once the partition's views exist at all three corners.

2 Cells by unit
===============

The partition's cells by unit are listed below. Cells exclude the eleven
macros; registers and clock gates are included in the cells.

===========================  =======  =========  ===========  ======  =====
unit                         cells    registers  clock gates  macros  SLVT
===========================  =======  =========  ===========  ======  =====
decoder: syndromes           4,681    304        0            0       7.2%
decoder: key equation        9,098    705        0            0       1.5%
decoder: Chien and Forney    12,338   1,032      0            0       3.0%
decoder: delay line          685      170        0            3       0.6%
decoder: own logic           356      166        0            0       34.0%
ack unit                     2,552    386        0            0       11.9%
ingress output               326      142        1            0       36.5%
replay store                 4,772    1,253      7            8       0.4%
egress queue                 2,155    742        5            0       0.9%
transmit framer              1,245    182        0            0       1.5%
port registers               1,594    401        0            0       4.9%
partition glue               9        0          0            0       22.2%
**partition**                39,811   5,483      13           11      3.8%
===========================  =======  =========  ===========  ======  =====

The tile top's own cells are listed below, without the partitions.

===========================  =======  =========  =====
unit                         cells    registers  SLVT
===========================  =======  =========  =====
ingress slices (8)           7,602    2,152      0.7%
egress slices (8)            2,216    1,080      0.0%
credit pool and arbiter      8,646    1,662      4.7%
register front end (rclk)    245      80         0.0%
register core                796      175        0.6%
resets and glue              34       14         8.8%
**tile top**                 19,539   5,163      2.4%
===========================  =======  =========  =====

Both levels stay far below the specification's SLVT ceiling of 28%
(3.8% and 2.4%). A first build of the tile top at medium effort, on an
earlier credit pool, had put 50% of the pool and 26% of the top in SLVT
while missing the clock by 36 ps. High effort met the clock with 2.5% on
that RTL, so both levels are built at high effort.

3 Worst synthesized paths
=========================

Slack is that of synthesis's own layout estimate (wires, clock tree and
port buffers estimated, ideal clock, 5% late derate, 30 ps uncertainty),
so these figures are estimates. Both levels meet 1.0 ns by a few
picoseconds, because synthesis trades all spare time for area.

=====  ============================================================  =======
level  path                                                          slack
=====  ============================================================  =======
port   key equation: discrepancy copy to delta update                +1.8 ps
port   ack unit: credit grant to per-VL demand                       +2.0 ps
port   key equation: gamma copy to delta update                      +4.6 ps
port   ``pcs_tx_ready`` to an egress-queue clock-gate enable         +7.4 ps
tile   credit pool: demand to round-robin order                      +1.4 ps
tile   credit pool: lane selection to shared room                    +1.6 ps
=====  ============================================================  =======

``pcs_tx_ready`` reaches a clock-gate enable through logic, unlike the
other partition inputs, which are registered at the edge. It fits its
450 ps budget, but it is the one input path whose timing depends on the
budget.

4 Chien positions and the partition's size
==========================================

``CHIEN_POSITIONS`` stays at 16. The Chien and Forney unit is 12,338 cells,
31% of the partition. A bank of 11 positions would save roughly 3,900
cells (an estimate in proportion to the positions, not synthesized), which
still leaves about 35,900 cells, 38% over the plan. It would also stretch
the codeword interval to 25 cycles (108.8 Gb/s against the line's
106.25 Gb/s) and break the decoder's fixed timing of one corrected group
per cycle.

The planned 26,000 cells must therefore be corrected to 40,000 for the
partition (39,811 measured) and to 20,000 for the tile top (19,539
against 14,000). Both stay within the specification's limits file, whose
ceilings are 52,000 and 28,000 cells.

At 50% start utilization the partition needs a core of about 24,700 um2:
6,018 um2 of cells once every flop is swapped for its scan twin
(5,618 um2 synthesized, plus 0.073 um2 for each of 5,483 flops) and
6,320 um2 of macros. At the planned width of 114.9 um that is a slot 222.5
um high, not 180 um; the first floorplan of this netlist came out at
114.912 x 222.480 um. The tile's two rows of slots then grow by about
42 um each, so its box grows from about 750 x 480 um to about
750 x 565 um before the outline joins the limits. The tile top's own
logic (2,821 um2 synthesized) fits one slot with room to spare.

5 Not run
=========

Slack after the clock tree and routing, hold, and the fast corner were not
run here; they belong to the layout's runs. The partition's and the
tile's views at the typical and fast corners do not exist yet, so the
tile's early run judged the partitions by their placed slow view only.
