.. ----------------------------------------------------------------------
.. integration.rst  Notes for chip integration of the tile
.. ----------------------------------------------------------------------

======================================
nanning-llr tile integration notes
======================================

The tile ``llr_tile`` is an L-shaped hard block that terminates eight PCS links
and connects them to the crossbar of the switch. It contains eight copies of
the hardened partition ``llr_port`` and the top's own logic (crossbar slices,
credit pool, register port). The switch places sixteen tiles. The ports and
registers are specified in the nanning-llr link-layer tile interface, and the
design in the nanning-llr link-layer tile specification.

The figures below come from the routed tile of layout 002c and the routed
partition of layout 001d. Both layouts passed the sign-off command as a whole
(SIGNOFF PASS), as the run records "Tile sign-off, layout 002c" and "Partition
sign-off, layout 001d" state. Each table names its source.

1  Outline
==========

The die is the polygon below, taken from the DEF of layout 002c. The bounding
box is 749.520 um by 578.880 um (433,882 um2), and the notch of 368.064 um by
276.480 um at the northeast is left for the crossbar ingress stage, so the tile
itself covers 332,120 um2.

=========================================  ==========  ==========
Vertex                                     x (um)      y (um)
=========================================  ==========  ==========
Southwest corner                           0.000       0.000
Southeast corner                           749.520     0.000
East end of the notch's horizontal edge    749.520     302.400
Notch corner                               381.456     302.400
North end of the notch's vertical edge     381.456     578.880
Northwest corner                           0.000       578.880
=========================================  ==========  ==========

The outline was frozen with the RTL and is the die-area goal of the tile's
limits, which the sign-off command measures on the bounding box. The rows keep
0.864 um from the east and west edges and 2.16 um from the north and south
edges. The partitions are placed as listed below (layout 002c). Each is 114.912
um by 233.280 um, and the channels between them are 11.664 um wide.

===========  ==================  ============  ===============================
Instance     Origin (um)         Orientation   Position
===========  ==================  ============  ===============================
u_port0      (0.864, 6.480)      N             South leg, west end
u_port1      (127.440, 6.480)    N             South leg
u_port2      (254.016, 6.480)    N             South leg
u_port3      (380.592, 6.480)    N             South leg, under the notch
u_port4      (507.168, 6.480)    N             South leg, under the notch
u_port5      (633.744, 6.480)    N             South leg, under the notch
u_port6      (0.864, 300.240)    FS            West leg, west end
u_port7      (127.440, 300.240)  FS            West leg
===========  ==================  ============  ===============================

The third slot of the west leg, beside the notch's vertical edge, is the top
logic region. The spine of 60.48 um between the two rows carries the clock
trunk and the crossbar buses.

2  Pins
=======

Every signal pin is a rectangle 0.2 um long, drawn inward from the die edge at
the least width of its layer (0.024 um on M4 and M5, 0.032 um on M6). Pins on
the horizontal edges use M5, and pins on the vertical edges alternate between
M4 and M6. Pins on the outer edges touch the outline. Pins on the two notch
edges stand 0.096 um inside it, because the router takes the notch as an
obstruction and would otherwise break end-of-line spacing against it.

The pins are summarised below by interface and port index. The table is
generated from the DEF of layout 002c by ``scripts/pin_map.py``. The script
also writes every signal pin with its edge, layer and centre to
``doc/tables/llr_tile_pins.csv``.

.. include:: tables/llr_tile_pin_groups.rst

Two pins of port 3, ``xbi3_valid`` and ``xbi3_ready``, lie on no edge. The
in-line placement put them straight above the partition's own pins, which
stand 0.372 um and 0.036 um west of the notch corner. They therefore sit under
the west leg, 0.096 um below its southern boundary, and cannot be reached from
the notch without a wire that enters the outline (section 11).

3  Port budgets
===============

Every port except the clocks and resets is timed against its clock with the
external delays below, from the tile's constraints (``llr_tile.func.sdc`` and
``llr_tile.shift.sdc``). Every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output drives 5 fF. The delays count from the mean clock arrival at the
registers behind the ports, given for each corner in section 4.

=====================================  =====  =====================  =====================
Ports                                  Clock  func, max and min      shift, max and min
=====================================  =====  =====================  =====================
``pcs*_rx_*``, ``pcs*_tx_*``           clk    350 ps, 0              3,000 ps, 0
``xbi*``, ``xbe*``, ``xbc_ret``        clk    450 ps, 0              3,000 ps, 0
``reg_*``                              rclk   2,500 ps, 0            3,000 ps, 0
``scan_in[35:0]``, ``scan_out[35:0]``  clk    300 ps, 0              3,000 ps, 0
``scan_in[36]``, ``scan_out[36]``      rclk   300 ps, 0              3,000 ps, 0
``scan_en``                            none   held at 0              held at 1
``rst_n``                              clk    1.0 ns, no hold check  10 ns, no hold check
``rrst_n``                             rclk   5.0 ns, no hold check  10 ns, no hold check
=====================================  =====  =====================  =====================

The reset inputs are asynchronous. Each has an input delay of 0 and a maximum
delay of one period of its own clock to the first synchronizer flop, counted
without clock latency, and no hold check. The clock uncertainty is 30 ps for
setup and 8 ps for hold, with a derate of 5% on cells and wires, in both modes.

4  Clocks
=========

The tile has two clocks, each entering at one pin and buffered inside, so the
chip drives one pin per clock. The entry points are listed below. The centres
come from the DEF of layout 002c and the pin capacitance from the tile's slow
timing view.

=====  ===============================  ==================  =====  =====  ===========
Pin    Edge, layer                      Centre (um)         func   shift  Capacitance
=====  ===============================  ==================  =====  =====  ===========
clk    Notch's vertical edge, M4        (381.260, 302.508)  1 ns   10 ns  7.63 fF
rclk   North edge of the west leg, M5   (354.060, 578.780)  5 ns   10 ns  2.52 fF
=====  ===============================  ==================  =====  =====  ===========

The core clock enters at the notch corner, the point nearest to all eight
partitions. The two clocks are asynchronous to each other and meet only in the
register port's synchronizers.

The insertion delays at each corner are listed below. The mean arrival and the
port skew are those of the sign-off run of layout 002c, over the 3,268 clk and
78 rclk registers behind the ports, which the port budgets count from. The
clock tree path is the range of the minimum and maximum clock tree path arcs of
the tile's slow timing view, at an input transition of 20 ps, for the rising
and falling edges. The typical and fast timing views of the tile were not built
from layout 002c, so those columns have no figure at TT and FF.

=======================  ===========  ============  ===========  ==================  ==================
Corner                   clk, mean    clk, port     rclk, mean   clk, tree path      rclk, tree path
                         arrival      skew          arrival      (slow view)         (slow view)
=======================  ===========  ============  ===========  ==================  ==================
SS, 0.63 V, 100 C        463.0 ps     20.0 ps       161.0 ps     384.6 to 500.9 ps   151.2 to 169.6 ps
TT                       345.4 ps     14.4 ps       127.3 ps     not built           not built
FF                       279.4 ps     11.1 ps       108.5 ps     not built           not built
=======================  ===========  ============  ===========  ==================  ==================

Inside each partition the clock reaches the registers behind its ports
247.0 ps (SS), 185.7 ps (TT) and 151.3 ps (FF) after the partition's clock pin,
by the sign-off run of layout 001d. The tile's tree reaches the partitions'
clock pins early by about that amount, as the run record "Flat timing of the
routed tile", section 5, explains.

5  Resets
=========

Both reset inputs are asynchronous and active low. Each is sampled by a
two-flop synchronizer of its own clock, and every register behind it has a
synchronous reset, so both clocks must run while the resets are low. The
minimum low times and the release inside the tile are listed below, from the
specification, sections 2.3 and 2.4, and the interface, section 7.

=======  ======================  ========================================  ===========================
Input    Minimum low time        Released inside the tile                  Reset with it outside
=======  ======================  ========================================  ===========================
rst_n    8 clk cycles (8 ns)     4 or 5 clk cycles after the input rises   Crossbar ingress stage
                                 in the top, one cycle later in the
                                 partitions' decoder and link layer
rrst_n   4 rclk cycles (20 ns)   2 or 3 rclk cycles after the input rises  Register requester
=======  ======================  ========================================  ===========================

The crossbar ingress stage must take the same ``rst_n`` as the tile, so that
its queues are empty when the credit pool restarts at its capacity. A chip
reset runs as follows:

1. Start ``clk`` and ``rclk`` and drive ``scan_en`` to 0.
2. Pull ``rst_n`` and ``rrst_n`` low together and hold them for at least their
   minimum low times.
3. Release both. While the core is in reset, ``pcs*_tx_valid``,
   ``xbi*_valid``, ``xbi*_cw_valid`` and ``xbe*_ready`` are 0, and the PCS and
   crossbar inputs are ignored.
4. A register request may be raised from the first rclk cycle after
   ``rrst_n`` rises. The core takes it from 6 clk cycles after its own reset.
5. Write ``POOL_CAP`` and ``POOL_RESERVE``, if their defaults do not suit,
   before any link is UP.
6. Each port ignores the link for 1024 clk cycles after the core reset, so no
   link comes UP earlier.

Either reset may also be applied alone, in mid-traffic, with the effects that
the specification gives in section 2.4. The PCS must discard a partial codeword
that a core reset cuts.

6  Scan
=======

The tile has 37 scan chains on ``scan_in[36:0]`` and ``scan_out[36:0]``. Each
chain holds flops of one clock only, so no lockup latch is needed, and the
clock gates pass the clock while ``scan_en`` is 1. Shift runs with ``scan_en``
at 1 and both clocks at 100 MHz. ``scan_en`` must be 0 in functional operation,
and capture then uses the functional constraints. The chains of the routed
netlists of layouts 002c and 001d are listed below.

==========================  =====================  =====  =====  =========
Bits                        Chain                  Clock  Flops  Inverting
==========================  =====================  =====  =====  =========
4p + c, p 0 to 7, c 0 to 3  Partition p, chain c   clk    1,604  no
32                          Top                    clk    1,464  no
33 to 35                    Top                    clk    1,465  yes
36                          Top                    rclk   82     no
==========================  =====================  =====  =====  =========

The chains hold 57,269 flops, every flop of both levels. The longest chain
needs 1,604 shift cycles, 16.04 us per load at 100 MHz. An inverting chain has
an odd number of inversions between its ports, so a bit leaves ``scan_out`` as
the complement of the bit shifted in. The lengths were traced from the routed
netlists with the project's scan script in trace mode. The shift simulation
itself has no recorded run on these two layouts.

7  Power
========

The tile has one supply domain, VDD and VSS. Its supply pins are the M9 straps
listed below, generated by ``scripts/pin_map.py`` from the DEF of layout 002c.
The straps east of the notch's vertical edge end under the notch.

.. include:: tables/llr_tile_supply_pins.rst

Below the M9 straps the top has M8 straps of 1.6 um at 36 um per rail (VSS at y
= 11.16 um + 36k, VDD at y = 29.16 um + 36k), M7 straps of 0.544 um at 5.4 um
pitch that land on the partitions' M6 power pins, M5 and M6 straps over its own
logic, and rails on M1 and M2. The partitions use M1 to M6, and the top routes
signals on M2 to M7.

The tile's drop was analysed with a bump on each rail at every crossing of
that rail's M8 and M9 straps inside the outline, so the chip's bump map must
provide at least these points. They give a bump pitch of 36 um per rail in both
directions, with the VDD and VSS bumps offset by 18 um in x and y, within the
40 um per rail that the specification asks for over the replay stores. The
bump points are listed below. ``scripts/bump_sources.py`` writes them into the
tile's sign-off configuration.

=====  =================  ================  ==========
Rail   Points in outline  First point (um)  Pitch (um)
=====  =================  ================  ==========
VDD    248                (27.864, 29.160)  36 by 36
VSS    266                (9.864, 11.160)   36 by 36
=====  =================  ================  ==========

The static IR-drop limit is 3% per rail, shared as 0.6% inside a partition and
2.4% in the top, because the drops of the two levels add. The measured drops
are listed below, in percent of the 0.7 V supply. The top's analysis took ideal
supplies at the bump points above, and the partition's at its own M6 pins.

=========  =======  ===================  ===================  ============
Level      Share    VDD                  VSS                  Layout
=========  =======  ===================  ===================  ============
llr_port   0.6%     0.396% (2.77 mV)     0.414% (2.90 mV)     001d
llr_tile   2.4%     1.679% (11.76 mV)    1.589% (11.13 mV)    002c
Sum        3.0%     2.075%               2.003%
=========  =======  ===================  ===================  ============

The tile draws 796.4 mW at TT in the sustained workload of the bench (layout
002c), with each partition taken at the 97.51 mW of its own run (layout 001d).
The specification sets the memory power for the drop analysis at 4 mW per
``fakeram_256x64`` and 3 mW per ``fakeregfile_64x64``. Glitch power is left
out, and the memories have typical-only models, so the power and drop figures
are estimates.

8  Keep-outs
============

The keep-outs and rules at the tile's boundary are these:

* The notch is outside the tile and is free for the crossbar ingress stage.
* The chip must not place or route over the L on any layer from M1 to M9. The
  bumps land on the M9 supply pins.
* The tile asks for no keep-out outside its outline. The chip keeps the kit's
  spacing rules to the edge pins and to the M9 straps.
* A wire to a notch pin must reach 0.096 um into the outline, where the
  abstract's obstructions lie over the pin.

9  Hand-off views
=================

``make handoff`` builds the views of both levels that are missing and
collects them in ``build/handoff/``. What each view of the tile leaves out, and
the effect for the chip, is listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 24 30 32

   * - View
     - Files
     - Leaves out
     - Effect
   * - GDS
     - ``llr_tile.gds``, partitions merged
     - The memory macros, whose kit views have no drawing, so their cells are
       empty.
     - The chip merges the memory layouts. DRC and LVS inside the memories
       were not run.
   * - DEF
     - ``llr_tile.def``
     - The partitions' contents, which stand as blocks.
     - The pin tables of section 2 are generated from it.
   * - LEF
     - ``llr_tile.lef``
     - The notch as such. The macro's size is the bounding box, and the L is
       given only by its obstructions on every layer from M1 to M9 and on the
       bump layer.
     - A placer that takes a block as its size keeps the notch empty, so the
       ingress stage is placed there by region. The bump layer's obstruction
       must be ignored where bumps land on the M9 pins.
   * - Liberty
     - ``llr_tile_slow.lib``
     - The typical and fast views, which had not been built from layout 002c.
       The path exceptions that name ports (the reset inputs' maximum delays
       and their missing hold checks), which the timing-model writer drops.
       The shift mode, since ``scan_en`` is held at 0 and has no arc.
     - ``rst_n`` is timed as a setup check against ``clk`` and ``rrst_n`` as
       setup and hold checks against ``rclk``, where the tile's own
       constraints bound each by one period and check no hold. The view is
       therefore tighter on the resets, and the chip should give both inputs
       the exceptions of section 3. Paths through the memories rest on
       typical-only models and are estimates.
   * - Netlist
     - ``llr_tile.v``
     - Taps and fillers. The partitions are instances of ``llr_port``, whose
       netlist is ``llr_port.v``.
     - Flat simulation or timing needs both netlists.
   * - SPEF
     - ``llr_tile.spef``
     - The partitions' nets, which are in ``llr_port.spef``, and a SPEF for
       each corner, since the kit has one set of extraction rules.
     - One SPEF per level serves every corner. Flat timing reads both.
   * - SDC
     - ``llr_tile.func.sdc``, ``llr_tile.shift.sdc``
     - The mean clock arrival as a number. The files compute it with
       ``at_mean_arrival``, a procedure that the sign-off command installs
       (``/opt/signoff/sdc.tcl``).
     - A chip flow without that procedure replaces each call by the mean
       arrivals of section 4.

The partition's own views (``llr_port.lef``, ``llr_port_slow.lib``,
``llr_port_typical.lib``, ``llr_port_fast.lib``) were written from the
extraction of layout 001d. They serve the tile's build and are not needed by
the chip.

10  Neighbours
==============

The crossbar and the PCS neighbour must keep the rules of the interface,
sections 3.2 to 3.6. Two of them concern integration. The crossbar ingress
stage is reset from the tile's ``rst_n`` (section 5). The link round trip must
stay under 1024 clk cycles, so the PCS and channel together must deliver a
codeword within about 430 cycles each way, as the specification derives in
section 8.

11  Known limitations
=====================

The limitations known for layouts 001d and 002c are these:

* ``xbi3_valid`` and ``xbi3_ready`` lie 0.372 um and 0.036 um west of the notch
  corner, under the west leg (section 2). ``xbi3_ready`` also starts the tile's
  worst setup path (+43.0 ps at SS), so a longer wire to it costs slack.
* The tile's typical and fast timing views were not built, and its slow view
  leaves out the reset exceptions (section 9).
* The tile's DRC ran on 870 of the die's 4,350 windows of 10 um and the
  partition's on 58 of 288, the share that the sign-off command draws. The rest
  of each GDS was not checked.
* The kit has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and the partitions to their pins.
* Hold at FF has little margin, +9.8 ps in the top and +4.0 ps inside the
  partition, and +4.1 ps when both levels are timed flat on the same layouts.
* After a core reset a link takes more than 1024 cycles to come UP, because of
  the reset hold.
* Under codeword failures a NAK repeats in every codeword until the replayed
  flit commits, and after a rollback an idle VL keeps sending a NAK until a new
  flit of that VL commits. Both cost bandwidth under failures, not correctness.
