.. ---------------------------------------------------------------
.. 019_grade_first_layouts.rst  First layouts of the 1.1 GHz grade
.. ---------------------------------------------------------------

======================================
First layouts of the 1.1 GHz grade
======================================

1 What ran
==========

The grade was measured before anything but its constraints changed. At
commit 2e3d0d2 release 1.1's patched RTL was synthesized for 0.909 ns by
the release's synthesis script, and both levels were laid out by the
release's stages and settings in folders of their own
(``make grade-llr_port_layout``, ``make grade-llr_tile_final``, eight
threads). The partition kept release 1.1's slot of 114.912 um by 233.280 um.
The only inputs that differed from release 1.1 were the period and the
partition's port budgets of the grade (specification, section 17.2), at
first 600 ps for the PCS ports, 460 ps for ``pcs_tx_ready``, 560 ps for the
crossbar, register bus and reset ports, 620 ps for the credit ports and
420 ps for the scan ports.

The synthesis of each level is compared with release 1.1's below.

=======================  ==============  ==============  ==================
Netlist                  Cells           Registers       Estimate of setup
=======================  ==============  ==============  ==================
Partition, release 1.1   43,497          6,487           missed by 0 ps
Partition, grade         44,808          6,487           met by 1 ps
Tile top, release 1.1    25,350          5,941           met by 4 ps
Tile top, grade          26,322          5,941           met by 7 ps
=======================  ==============  ==============  ==================

The grade's partition netlist starts the floorplan at 50.6% (release 1.1's
at 49.9%), inside the floorplan check's window. Synthesis gave 5.6% SLVT
cells in the partition and 7.8% in the top.

2 Release 1.1 at the grade's period
===================================

Release 1.1's routed partition, as its whole sign-off run timed it at 1.0 ns
(record 016), gives the worst setup slack of each path group listed below.
At 0.909 ns each path loses 91 ps. The figures are the worst path of each
endpoint from that run's endpoint table. For the replay read it is a
staging register, and the macros' figures rest on typical-only views.

==============================  ===========  ==================
Group                           At 1.0 ns    At 0.909 ns, less
                                             91 ps
==============================  ===========  ==================
Chien search and Forney         +58.1 ps     -32.9 ps
Syndrome                        +131.3 ps    +40.3 ps
Key equation                    +128.1 ps    +37.1 ps
Replay-release loop             +46.8 ps     -44.2 ps
Replay hold                     +61.4 ps     -29.6 ps
Replay read, macros to mux      +580.0 ps    +489.0 ps
Credit ports                    +146.1 ps    +55.1 ps
Crossbar ports                  +76.3 ps     -14.7 ps
PCS ports                       +71.1 ps     -19.9 ps
Register bus                    +150.6 ps    +59.6 ps
==============================  ===========  ==================

In release 1.1's tile, the worst path through a partition pin was the credit
request of port 0 into the pool (+75.8 ps at 1.0 ns, -15.2 ps less 91 ps).
Every other group through the partitions' pins had 127 ps or more.

3 Partition, layout 003a
========================

The partition's stages print the worst setup slack of each group at
detailed placement (ideal clocks), after global route and repair, and on
the router's extraction after the ECO stage. The first layout of the grade
gave the figures below at SS, in ps.

==============================  ==========  ============  ===========
Group                           Placement   Global route  Final
==============================  ==========  ============  ===========
Chien search and Forney         +42.1       +15.2         +23.8
Syndrome                        +66.0       +29.3         +63.9
Key equation                    +88.3       +73.9         +89.2
Replay-release loop             +57.0       +58.1         +59.2
Replay hold                     +133.0      +123.3        +127.3
Replay read, macros to mux      +265.8      +232.0        +246.7
Credit ports                    +104.9      +45.3         +54.2
Crossbar ports                  +67.1       +15.4         +39.4
PCS ports                       +52.2       +9.2          +19.4
Register bus                    +140.2      +106.1        +109.4
==============================  ==========  ============  ===========

Global route left no overflow (377 edges over the adjusted capacity, all
with free tracks), detailed routing ended with no violation, and the
layout closed at +19.4 ps of setup and +10.4 ps of hold (FF) on the
router's extraction. The sign-off command's timing checks
(``--only timing``) read +18.6 ps of setup at SS and +9.7 ps of hold at FF,
with a mean clock arrival of 248.4 ps and a port skew of 19.7 ps. That run
overlapped the rebuild of section 5, and only its parasitics and slack
items, which ended before the rebuild wrote its DEF, are of layout 003a.

Synthesis for the grade's period, with the release's script, was enough to
close every group of the partition that release 1.1 left short at 0.909 ns.
The Chien search and Forney stage stays the closest register path.

4 Tile, layout 004a
===================

The tile was synthesized against layout 003a's slow view and placed in
release 1.1's outline. It met at placement (worst group, the credit pool,
+33.2 ps), but its global route stopped, as the flow requires, at -70.6 ps on
one path::

    pcs7_tx_ready (in)                         917.8   (350.0 external)
    rebuffer9506/Y  load_slew29983/Y  rebuffer12772/Y
    u_port7/pcs_tx_ready (llr_port)           1009.8   arrival
    u_port7/clk                               1086.0
    library setup time                        -116.8
    slack                                      -70.6

The input delay counts from the mean arrival at the top's registers
(550.8 ps), while the tree reaches the partition's clock pin at 177.0 ps, and
the partition's registers about 250 ps after that. The partitions' registers
are therefore clocked about 120 ps ahead of the top's. Release 1.0.1's tile
had the same path at +65.4 ps at global route with 1.0 ns, which leaves
-25.6 ps at the grade's period.

Inside the partition, ``pcs_tx_ready`` took 315 ps to the transmit registers,
within its 460 ps budget: the port buffer, the pull gate, a 40.8 ps hold
buffer on the shared segment, a buffer tree to 200 loads, and an AO32x1 that
drove 16.3 fF in 115.7 ps. The partition's budget had left out the offset
between the levels' clocks, so repair had no reason to shorten this path.

5 Fix: the clock offset in the pcs_tx_ready budget
==================================================

At commit c8548e6 the ``pcs_tx_ready`` budget counts the offset. It is the
tile's 350 ps, 110 ps of wire and 120 ps of offset, 580 ps, which leaves the
partition 299 ps. The partition was laid out again (layout 003b), and the
tile synthesized and laid out against it (layout 004b). The figures are
listed below, in ps at SS.

==============================  =================  ==================
Group                           Partition 003b,    Tile 004b, final
                                final
==============================  =================  ==================
Chien search and Forney         +29.1
Syndrome                        +74.8
Key equation                    +99.4
Replay-release loop             +57.1
Replay hold                     +109.5
Replay read, macros to mux      +259.2
Credit ports                    +47.7
Crossbar ports                  +29.2
PCS ports                       +18.2
Register bus                    +84.8
Credit path from partitions                        +84.1
Credit grants to partitions                        +194.8
Credit pool                                        +74.6
Crossbar, short leg (6, 7)                         +62.6
Crossbar, south leg (0 to 5)                       +54.8
Crossbar entry return                              +120.4
PCS ports                                          +75.4
Register port                                      +1,815.3
==============================  =================  ==================

The tile's ``u_port7/pcs_tx_ready`` path went from -70.6 ps to +71.8 ps at
global route. Layout 003b closed at +18.2 ps of setup and +10.8 ps of hold,
and layout 004b at +25.6 ps and +7.7 ps, each on the router's extraction
with no routing violation. The top routes of the PCS ports in layout 004b
took at most 221 ps (``pcs_tx_data``, port 7), 107 ps (``pcs_rx_data``,
port 7) and 73 ps (``pcs_tx_ready``, port 7), inside the 250 ps and 110 ps
of the derivation.

6 Not checked here
==================

These are the flow's own figures. The sign-off runs of layouts 003b and 004b
and the flat timing across both levels are in record 020.
