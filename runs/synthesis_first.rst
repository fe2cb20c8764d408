.. ---------------------------------------------------------------
.. synthesis_first.rst  First full synthesis of both levels
.. ---------------------------------------------------------------

============================
First synthesis, both levels
============================

1 What ran
==========

The port partition ``llr_port`` and the tile top ``llr_tile`` were
synthesized at full size from commit 1efe8e8, the first commit that holds
the whole RTL of both levels (decoder and link layer). The runs used a
clean export of that commit with ``make synth-llr_port`` and
``make synth-llr_tile``, so they show that the levels build from the
repository alone.

Both use the slow corner (SS, 0.63 V, 100 C) of the ASAP7 LVT, RVT and
SLVT libraries from the kit copy, the functional constraints of their
level and a 1.0 ns core clock. Synthesis derates cells by 10% late, 5%
over the constraints, as margin for placement. Registers keep their RTL
names and polarity, and each unit stays a module. The tile holds the
eight partitions as black boxes, since the export had no partition view.
The tools, their settings and their log excerpts are listed in
``tools/README.rst``.

Each netlist was proved equal to the RTL (``make equiv-synth-llr_port``,
``make equiv-synth-llr_tile``). Sign-off's early run (``--early``) on each
netlist passed its lock, sdc, constrained and exceptions checks, with the
verdict PARTIAL that an early run allows.

2 Cells by unit
===============

The partition's cells by unit are listed below. Cells exclude the eleven
macros; registers and clock gates are counted among the cells.

===========================  =======  =========  ===========  ======  =====
unit                         cells    registers  clock gates  macros  SLVT
===========================  =======  =========  ===========  ======  =====
decoder: syndromes           4,690    304        0            0       7.2%
decoder: key equation        9,402    785        0            0       1.1%
decoder: Chien and Forney    12,514   1,032      0            0       3.6%
decoder: delay line          686      170        0            3       1.0%
decoder: own logic           362      167        0            0       35.6%
ack unit                     2,246    454        0            0       3.3%
ingress output               335      142        1            0       50.4%
replay store                 5,349    1,362      7            8       1.4%
egress queue                 2,053    742        5            0       1.5%
transmit framer              1,422    37         0            0       1.8%
port registers               1,529    401        0            0       7.2%
partition's own logic        762      295        0            0       20.1%
**partition**                41,350   5,891      13           11      4.0%
===========================  =======  =========  ===========  ======  =====

The tile top's own cells are listed below, without the partitions.

===========================  =======  =========  =====
unit                         cells    registers  SLVT
===========================  =======  =========  =====
ingress slices (8)           7,622    2,152      0.7%
egress slices (8)            2,216    1,080      0.0%
credit pool and arbiter      14,709   2,108      14.5%
register front end (rclk)    245      80         0.0%
register core                789      175        1.1%
resets and glue              44       14         20.5%
**tile top**                 25,625   5,609      8.6%
===========================  =======  =========  =====

Both levels stay far below the specification's SLVT ceiling of 28%
(4.0% and 8.6%). A first build of the tile top at medium effort, on an
earlier credit pool, had put 50% of the pool and 26% of the top in SLVT
while missing the clock by 36 ps. High effort met the clock with 2.5% on
that RTL, so both levels are built at high effort.

3 Worst synthesized paths
=========================

Slack is that of synthesis's own layout estimate (wires, clock tree and
port buffers estimated, ideal clock, 30 ps uncertainty) under the 10%
synthesis derate, so these figures are estimates. Synthesis trades spare
time for area until the latest paths just meet the clock, so a slack of
0 here leaves about 45 ps against the constraints' 5% derate.

=====  ============================================================  =======
level  path                                                          slack
=====  ============================================================  =======
port   Chien: evaluator terms to the first evaluator stage           +0.1 ps
port   Chien: odd locator sum to the inverse stage                   +0.8 ps
port   egress queue: ``xbe_ready`` register to its output            -0.8 ps
port   ingress output: flit register to ``xbi_flit``                 +2.4 ps
tile   credit pool: round order to the waiting count                 +0.1 ps
tile   credit pool: waiting count to the round pointer sum           +2.1 ps
=====  ============================================================  =======

The partition's outputs are timed in synthesis from the clock's source,
so they lose the estimated clock tree; after the tree they count from the
mean arrival at the registers.

4 Chien positions and the partition's size
==========================================

``CHIEN_POSITIONS`` stays at 16. The Chien and Forney unit is 12,514 cells,
30% of the partition. A bank of 11 positions would save roughly 3,900
cells (an estimate in proportion to the positions, not synthesized),
which still leaves about 37,400 cells, 44% over the plan. It would also
stretch the codeword interval to 25 cycles (108.8 Gb/s against the line's
106.25 Gb/s) and break the decoder's fixed timing of one corrected group
per cycle.

The planned 26,000 cells must therefore be corrected to about 43,000 for
the partition (41,350 measured here, 42,561 once the egress queue grew to
eight entries, section 6) and the top's 14,000 to 26,000 (25,625
measured; the credit pool that grants every cycle is 14,709 of them).
Both stay within the specification's limits file, whose ceilings are
52,000 and 28,000 cells.

At 50% start utilization the partition needs a core of about 25,300 um2:
6,342 um2 of cells once every flop is swapped for its scan twin
(5,912 um2 synthesized, plus 0.073 um2 for each of 5,891 flops) and
6,320 um2 of macros. At the planned width of 114.9 um that is a slot of
about 225 um, not 180 um; the layout's floorplan of a netlist of this
size came out at 114.912 x 224.640 um. The tile's outline grows with its
two rows of slots. The layout's first L from 222.5 um slots is
749.5 x 553.0 um, against the plan's 750 x 480 um, and slots of 224.6 um
add about 4 um to its height. The tile top's own logic (3,541 um2
synthesized) fits one slot with room to spare.

5 Not run
=========

Slack after the clock tree and routing, hold, and the fast corner were
not run here; they belong to the layout's runs. The tile's paths into
and out of the partitions were not timed in this run, for want of a
partition view in the export. A second tile run in the work tree, with
the partition's placed slow view named for all three corners, judged them
and passed, but its sdc check then read the partitions as views of the
typical corner only and asked for a 10% derate on them
(``derate/func: u_port0 ... derated 5%, with a typical view only``). That
failure went with the routed views at all three corners (section 6).

6 Later run
===========

Both levels were synthesized again at commit d5f420d, after the egress
queue grew from four to eight entries so that transmit fills every flit
slot. The partition then had its routed views at all three corners, and
the tile's early run with them judged the paths into and out of the
partitions and passed all four checks. Both netlists were again proved
equal to the RTL. The figures of the two runs are compared below.

======================  ==========  ==========
figure                  1efe8e8     d5f420d
======================  ==========  ==========
partition cells         41,350      42,561
partition registers     5,891       6,416
egress queue cells      2,053       3,153
partition SLVT          4.0%        3.8%
partition estimate      0 ps        +5 ps
tile top cells          25,625      24,986
tile top SLVT           8.6%        6.5%
tile top estimate       0 ps        +3 ps
======================  ==========  ==========
