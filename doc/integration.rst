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

The tile of layout 002e and the partition of layout 001f were built at commit
9a47713 for release 1.0, and again from a clean checkout of commit 27befb0
for release 1.0.1 with the same DEF and netlist checksums at both levels, from
the RTL frozen at commit 4422f99, with ``CHIEN_POSITIONS`` kept at 16 by
measurement, as the specification explains in sections 12.2 and 16. The
layout figures below come from 002e and 001f. The whole sign-off runs of
either commit gave SIGNOFF PASS on both, with 28 checks passed at the
partition and 29 at the tile and the same figures, and the figures that only the sign-off command
measures (clock arrival at the port registers, static IR drop, power, the DRC
share) come from them. Each table names its layout or run.

Release 1.1.1 was laid out anew at commit ef3ff41 by the same stages, in the
same outline, slot and pin placement (partition DEF 23b71732..., tile DEF
8d8beba9...). The pin tables generated from its tile DEF equal those of
layout 002e below. The timing, drop and power figures below stay those of
layouts 001f and 002e; release 1.1.1's are in the run record "Layouts and
whole sign-off of release 1.1.1".

After detailed routing, a timing ECO stage of the flow extracts the wires and
repairs them with the placed cells locked. It first lifts the case analysis
that holds ``scan_en`` at 0 and repairs slew and capacitance on every net, the
scan enable tree included, then sets the case again, repairs timing and routes
the changed nets again. From release 1.1.1 it also repairs the hold of the
shift mode's paths from ``scan_en``, with the case lifted and a minimum input
delay of 0, and ``scan_en`` has a port buffer at both levels. Its results on the two layouts are listed below, from
the flow's own timing on extracted wires (setup at SS, hold at FF).

============  ======  ==================  ==================  ==========  ==========
Level         Layout  Before the ECO      After the ECO       Hold        Routing
                                                              buffers     violations
============  ======  ==================  ==================  ==========  ==========
``llr_port``  001f    +59.9 ps, +3.0 ps   +57.8 ps, +11.2 ps  718         0
``llr_tile``  002e    +70.8 ps, +5.9 ps   +70.8 ps, +9.9 ps   1,089       0
============  ======  ==================  ==================  ==========  ==========

The repair of slew and capacitance added 4 buffers in the partition and 87 in
the top, the latter on long wires and on nets into the partitions. The hold
repair also resized 2 cells in the partition and 37 in the top. Both levels end
the stage with no slew or capacitance violation with ``scan_en`` free, and the
partition's sign-off run found none (worst slew 0.2741 ns at
``u_xbi/rebuffer212/A`` against 0.32 ns, at SS).

1  Outline
==========

The die is the polygon below, taken from the DEF of layout 002e. The bounding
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
edges. The partitions are placed as listed below (layout 002e). Each is 114.912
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
generated from the DEF of layout 002e by ``scripts/pin_map.py``. The script
also writes every signal pin with its edge, layer and centre to
``doc/tables/llr_tile_pins.csv``.

.. include:: tables/llr_tile_pin_groups.rst

Every signal pin of layout 002e lies on its edge. Note that ``u_port3`` reaches
0.864 um west of the notch corner, under the west leg, so a tile pin placed in
line with its own pin there would stand off the outline. The floorplan moves
such pins of the notch's horizontal edge east onto the next free M5 track past
the corner, so ``xbi3_valid`` and ``xbi3_ready`` stand at x = 381.612 um and
x = 381.708 um, east of the corner at 381.456 um. The floorplan check requires
every pin of that edge to lie east of the corner.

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
``scan_en``                            both   held at 0              3,000 ps, 0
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
come from the DEF of layout 002e and the pin capacitance from the tile's slow
timing view of the same layout.

=====  ===============================  ==================  =====  =====  ===========
Pin    Edge, layer                      Centre (um)         func   shift  Capacitance
=====  ===============================  ==================  =====  =====  ===========
clk    Notch's vertical edge, M4        (381.260, 302.508)  1 ns   10 ns  7.57 fF
rclk   North edge of the west leg, M5   (354.060, 578.780)  5 ns   10 ns  4.56 fF
=====  ===============================  ==================  =====  =====  ===========

The core clock enters at the notch corner, the point nearest to all eight
partitions. The two clocks are asynchronous to each other and meet only in the
register port's synchronizers.

The insertion delays at each corner are listed below. The clock tree path is
the range of the minimum and maximum clock tree path arcs of the tile's slow,
typical and fast timing views of layout 002e, at an input transition of 20 ps,
for the rising and falling edges. The mean arrival and the port skew over the
3,268 clk and 78 rclk registers behind the ports, which the port budgets count
from, are measured only by the sign-off command and come from the whole run
of layout 002e, which reports a clock skew of 19.4 ps.

=======================  ==================  ==================  ===========  ============  ===========
Corner                   clk, tree path      rclk, tree path     clk, mean    clk, port     rclk, mean
                         (002e view)         (002e view)         arrival      skew          arrival
                                                                 (002e)       (002e)        (002e)
=======================  ==================  ==================  ===========  ============  ===========
SS, 0.63 V, 100 C        378.8 to 483.2 ps   173.5 to 197.7 ps   443.8 ps     11.5 ps       190.4 ps
TT, 0.70 V, 25 C         289.5 to 372.4 ps   138.3 to 156.3 ps   333.1 ps     11.0 ps       147.9 ps
FF, 0.77 V, 0 C          237.7 to 314.1 ps   117.4 to 132.1 ps   271.4 ps     10.5 ps       123.7 ps
=======================  ==================  ==================  ===========  ============  ===========

Inside each partition the clock reaches the registers as listed below. The
tree path comes from the partition's timing views of layout 001f, taken the
same way. The mean arrival and the port skew over the 741 registers behind the
partition's ports come from the whole sign-off run of layout 001f, which reports a clock skew of
43.4 ps.

=======================  ==================  ==============  ==============
Corner                   clk, tree path      clk, mean       clk, port
                         (001f view)         arrival (001f)  skew (001f)
=======================  ==================  ==============  ==============
SS, 0.63 V, 100 C        220.8 to 294.7 ps   247.4 ps        23.8 ps
TT, 0.70 V, 25 C         169.6 to 224.2 ps   186.7 ps        19.6 ps
FF, 0.77 V, 0 C          138.7 to 187.9 ps   152.6 ps        17.0 ps
=======================  ==================  ==============  ==============

The tile's tree reaches the partitions' clock pins early by about the
partition's own insertion delay, as the run record "Flat timing of the routed
tile", section 5, explains.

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
   and from release 1.1 each port's ``REPLAY_HOLD`` (section 11), before any
   link is UP. Every core reset, alone or in this sequence, returns these
   registers to their reset values (``REPLAY_HOLD`` to 1024), so this step is
   repeated after each one.
6. Each port ignores the link for 1024 clk cycles after the core reset, so no
   link comes UP earlier.

Either reset may also be applied alone, in mid-traffic, with the effects that
the specification gives in section 2.4. The PCS must discard a partial codeword
that a core reset cuts. A register reset alone leaves the registers of step 5
as they are.

6  Scan
=======

The tile has 37 scan chains on ``scan_in[36:0]`` and ``scan_out[36:0]``. Each
chain holds flops of one clock only, so no lockup latch is needed, and the
clock gates pass the clock while ``scan_en`` is 1. Shift runs with ``scan_en``
at 1 and both clocks at 100 MHz. ``scan_en`` must be 0 in functional operation,
and capture then uses the functional constraints. The chains of the routed
netlists of layouts 002e and 001f are listed below.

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
the complement of the bit shifted in. The project's scan shift simulation
traced every chain of the final netlists of layouts 001f and 002e and shifted
a pattern through it at both levels, with no mismatch on any chain, and every
chain starts and ends at its own bits. The lengths are the same as on layouts
001d and 002c, because the ECO's buffers add no flop.

7  Power
========

The tile has one supply domain, VDD and VSS. Its supply pins are the M9 straps
listed below, generated by ``scripts/pin_map.py`` from the DEF of layout 002e.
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
2.4% in the top, because the drops of the two levels add. The drops are
measured only by the sign-off command. Those listed below, in percent of the
0.7 V supply, come from the whole runs of layouts 001f and 002e. The top's
analysis took ideal supplies at the bump points above, and the partition's at
its own M6 pins.

=========  =======  ===================  ===================  ============
Level      Share    VDD                  VSS                  Layout
=========  =======  ===================  ===================  ============
llr_port   0.6%     0.395% (2.77 mV)     0.414% (2.90 mV)     001f
llr_tile   2.4%     1.675% (11.7 mV)     1.584% (11.1 mV)     002e
Sum        3.0%     2.070%               1.998%
=========  =======  ===================  ===================  ============

The tile draws 793.9 mW at TT in the sustained workload of the bench, by the
whole run of layout 002e, with each partition taken at the 97.22 mW of the
whole run of layout 001f. The specification sets the memory power for the
drop analysis at 4 mW per ``fakeram_256x64`` and 3 mW per
``fakeregfile_64x64``. Glitch power is left out, and the memories have
typical-only models, so the power and drop figures are estimates.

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

``make handoff`` builds the views of release 1.1.1 at both levels that are
missing and collects each level's in ``build/handoff/1.1.1/llr_tile/`` and
``build/handoff/1.1.1/llr_port/``, with a generated ``MANIFEST`` that names
the flow stage of each file and marks the timing views as estimates. The
files keep the level's name in every release. The views of layout 002e, and
what each leaves out with the effect for the chip, are listed below; the
views of release 1.1.1 have the same files and leave out the same.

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
     - ``llr_tile_slow.lib``, ``llr_tile_typical.lib``,
       ``llr_tile_fast.lib``
     - The path exceptions that name ports (the reset inputs' maximum delays
       of one period without clock latency), which the timing-model writer
       drops. The input driver, because the views are written without the
       constraints' ``set_driving_cell``, which would otherwise enter every
       arc, the clock pins' too. The shift mode, since ``scan_en`` is held at
       0 and has no arc.
     - ``rst_n`` and ``rrst_n`` are timed as setup checks against ``clk`` and
       ``rclk``, counted with the clock's insertion delay, where the tile's
       own constraints bound each by one period without it. Like the
       constraints, the views hold no hold check on the resets. The chip
       should give both inputs the exceptions of section 3 and time its own
       drivers of the tile's inputs. Paths through the memories rest on
       typical-only models and are estimates.
   * - Netlist
     - ``llr_tile.v``
     - Taps and fillers. The partitions are instances of ``llr_port``, whose
       netlist is ``llr_port.v``.
     - Flat simulation or timing needs both netlists.
   * - SPEF
     - ``llr_tile_slow.spef``, ``llr_tile_typical.spef``,
       ``llr_tile_fast.spef``
     - The partitions' nets, which are in the partition's SPEF of the same
       corner. Any difference between corners, since the kit's extraction
       rules hold one model and the three files carry the same values.
     - Flat timing reads the SPEF of both levels.
   * - SDC
     - ``llr_tile.func.sdc``, ``llr_tile.shift.sdc``
     - The mean clock arrival as a procedure. The constraints were read on the
       routed database of layout 002e and written out resolved, so each port
       budget counts from the clock pin of one register that stands for the
       mean arrival (``u_egress6/tile_ready[0]`` for ``clk``,
       ``u_reg_front/cross_wdata[18]`` for ``rclk``).
     - The files read in any flow without the sign-off command's procedure.
       They fit layout 002e only and are written again for a new layout.

The partition's own views (``llr_port.lef``, its slow, typical and fast timing
views and SPEF, and its resolved constraints) were written from the extraction
of layout 001f. They serve the tile's build and are not needed by the chip.

10  Neighbours
==============

The crossbar and the PCS neighbour must keep the rules of the interface,
sections 3.2 to 3.6. Those below concern integration:

* The crossbar ingress stage is reset from the tile's ``rst_n`` (section 5).
* The PCS must keep the sofs of each port's receive codewords at least 17
  cycles apart, the codeword interval I at P = 16 (interface, section 3.2). A
  closer sof is a protocol error of the PCS, and the behaviour is then not
  specified.
* The PCS pulls a transmit slot only in a cycle with both ``pcs*_tx_ready``
  and ``pcs*_tx_valid`` at 1 (interface, section 3.3). At P = 16 the framer's
  sof spacing builds no logic, so ``pcs*_tx_valid`` is 1 in every cycle from
  the first cycle after the core reset, and a PCS that takes it as always 1
  outside reset still works. Below P = 16, slot 0 would be shown with
  ``pcs*_tx_valid`` at 0 until I cycles have passed since the last pulled
  sof.
* The link round trip must stay under 1024 clk cycles, so the PCS and channel
  together must deliver a codeword within about 430 cycles each way, as the
  specification derives in section 8.
* One VL keeps line rate only while the PCS and channel add at most 109 cycles
  each way, with the largest window of 255 credits (specification, section
  5.3).

11  Replay hold
===============

From release 1.1 each port ignores the repeats of a NAK that started a replay
while the VL's replay hold runs, so that a lost codeword starts at most one
replay on each VL that it NAKs. The hold lasts REPLAY_HOLD cycles (port
register 0x12, interface, section 5.2) from the pull of the replay's first
flit, and the value is set for each port from its link. The register exists in
the RTL of release 1.1, not in layouts 001f and 002e.

The value must cover the loop of the specification, section 7.3, from the pull
of the replayed flit to the acceptance of the last NAK that the peer framed
before it committed that flit. The loop is 2A + 2L + 1 cycles, with L the PCS
and channel latency each way (from the pull of a slot on ``pcs*_tx_data`` to
its arrival on the peer's ``pcs*_rx_data``) and A the cycles from a codeword's
sof to its acceptance, 57 at P = 16 and 65 at P = 11. A NAK is held when it is
accepted up to REPLAY_HOLD + 2 cycles after the pull, so the least value is
2A + 2L - 1. When the two directions differ, 2L is their sum, and with a peer
built at another P, 2A is the sum of the two ends' A.

The setting adds a margin to the loop for the error in the link's latency,
which must be taken as the largest latency of each direction. A margin of 17
cycles, one codeword interval at P = 16, covers an error of up to 8 cycles in
each direction. The setting of each port is therefore
REPLAY_HOLD = 2A + 2L + 1 + 17 = 2A + 2L + 18 cycles, 19 above the least
value. It is listed below, with the loop, for a range of link latencies L in
cycles.

=================  ============  ===============  ============  ===============
L each way         Loop, P = 16  Setting, P = 16  Loop, P = 11  Setting, P = 11
=================  ============  ===============  ============  ===============
0                  115           132              131           148
50                 215           232              231           248
109                333           350              349           366
200                515           532              531           548
300                715           732              731           748
417                949           966              965           982
429                973           990              not allowed   not allowed
=================  ============  ===============  ============  ===============

The longest links that the specification allows (section 8) are 429 cycles
each way at P = 16 and 417 at P = 11, and at both the setting stays below the
reset value of 1024. The reset value therefore covers every supported link
with the full margin, and it is kept as the safe default for a port whose link
latency is not known.

A setting below the loop lets a repeat that arrives after the hold has ended
restart the replay, and the restart sets the hold again. A lost codeword then
starts a replay about once per REPLAY_HOLD cycles of the loop instead of once,
and at 0 once per repeat, which is the release 1.0 rule in full. Each restart
sends the VL's unacknowledged flits again and pauses new transmission.

A setting above the loop costs time only when a replayed flit is lost as well.
Its next replay waits for the hold to end, about REPLAY_HOLD - 2A - 2L + 2
cycles after the first NAK that reports the second loss (specification, section
10.2), so it comes later than at the least value by the difference. At the
reset value of 1024 with no PCS or channel latency at P = 16 that is 911 cycles
later. In the tile bench's workload test at zero link latency, in which
replayed first flits are sometimes lost too, ``tx_flits_per_cycle`` fell from
0.553 and 0.531 in two runs on the release 1.0 RTL to 0.488 and 0.510 at 1024,
and read 0.534 and 0.511 with 128, near that link's setting of 132
(nanning-llr ECO 1, section 4). A link with a short latency should therefore
get its own setting.

A write to REPLAY_HOLD acts on the holds that are running (specification,
section 7.3), so the value may also be changed while the link is UP.
REPLAY_HOLD returns to 1024 at every core reset, including a core reset alone
in mid-traffic, so software writes the port's setting again after each one,
before the link is UP (section 5, step 5). Until then a short link runs at
1024, and on a link with no PCS or channel latency a lost replayed flit takes
about 912 to 938 cycles to recover instead of about 20 to 46 at its setting of
132.

12  Known limitations
=====================

The limitations known for layouts 001f and 002e are these:

* The timing views leave out the reset exceptions and the input drivers
  (section 9).
* The tile's DRC ran on 870 of the die's 4,350 windows of 10 um and the
  partition's on 58 of 288, the share that the sign-off command draws, on
  layouts 002e and 001f. The rest of each GDS was not checked.
* The kit has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and the partitions to their pins.
* Hold at FF is +8.6 ps inside the partition and +2.7 ps in the top by the
  whole sign-off runs of 001f and 002e. The top's worst hold path runs from
  the input ``scan_in[35]`` to the scan input of ``u_egress2/tile_ready[0]``,
  which the flow's own timing after the ECO reads at +14.4 ps. The flow's
  stages read the constraints before the parasitics, so the port budgets
  count from another reference register than sign-off's, and the router's
  extraction differs from sign-off's by about 3 ps on these paths.
* The resolved constraints of the hand-off were also read on the database
  without parasitics. Their reference register for ``clk``
  (``u_egress6/tile_ready[0]``) is not the one that sign-off picks with wires
  (``u_ingress6/tile_flit[125]``), so input hold timed with them reads about
  8 ps better than sign-off's on the tile's input paths.
* Timed flat across both levels by the project's script on the sign-off
  parasitics of 001f and 002e, hold is +4.4 ps at FF and +21.0 ps at SS, and
  setup +58.0 ps at SS and +274.7 ps at FF, with no endpoint below 0. The
  worst hold at FF lies on the same path as the tile's own. The shift mode
  was not timed flat.
* After a core reset a link takes more than 1024 cycles to come UP, because of
  the reset hold.
* Under codeword failures a NAK repeats in every codeword until the replayed
  flit commits, and after a rollback an idle VL keeps sending a NAK until a new
  flit of that VL commits. In release 1.0, and at REPLAY_HOLD 0, each repeat
  of a NAK restarts its replay, which costs bandwidth under failures but not
  correctness. From release 1.1 the replay hold ignores the repeats, and a
  replayed flit that is lost too is replayed again only once the hold has
  ended (section 11).

13  The 1.1 GHz grade
=====================

Release 1.2 is the tile at a core clock period of 0.909 ns, with release
1.1's function, outline, pins and pin positions, so it drops into the same
place on the chip as release 1.1. Its layouts are 003b (partition) and 004c
(tile), judged by the whole sign-off runs of the run record "Whole sign-off
of the 1.1 GHz grade", whose figures this section gives.

At the tile's ports the chip meets the budgets of section 3 unchanged: the
same external delays in ps, counted from the mean clock arrival at the top's
registers, now within a ``clk`` period of 909 ps. ``rclk``, the scan shift
clock and the resets are as in release 1.1. The clock figures of the grade
are listed below. The tree paths come from the grade tile's timing views
(rising edge), and the mean arrival and port skew from its whole sign-off
run, which reports a clock skew of 25.5 ps.

=======================  ==================  ==================  ===========  ============  ===========
Corner                   clk, tree path      rclk, tree path     clk, mean    clk, port     rclk, mean
                         (004c view)         (004c view)         arrival      skew          arrival
=======================  ==================  ==================  ===========  ============  ===========
SS, 0.63 V, 100 C        413.6 to 493.1 ps   178.5 to 187.2 ps   455.4 ps     14.3 ps       196.1 ps
TT, 0.70 V, 25 C         311.2 to 373.8 ps   140.3 to 147.3 ps   341.1 ps                   152.4 ps
FF, 0.77 V, 0 C          253.3 to 313.2 ps   118.1 to 124.3 ps   277.2 ps                   127.5 ps
=======================  ==================  ==================  ===========  ============  ===========

The ``clk`` pin loads 2.59 fF at SS and the ``rclk`` pin 3.42 fF, from the
slow view. The grade tile draws 842.0 mW in the sustained workload, against
795.9 mW for release 1.1, with a static drop of 1.78% in the top; its power
grid, bumps and supply pins are those of section 7. Timed flat across both
levels, the grade has +33.3 ps of setup at SS and +9.8 ps of hold at FF.

The views are collected by ``make handoff-1.2`` in ``build/handoff/1.2``.
They have the limitations of section 9 and of section 12, with the grade's
own figures in place of those of layouts 001f and 002e.
