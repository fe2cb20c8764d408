.. ----------------------------------------------------------------------
.. integration.rst  Notes for chip integration of the tile
.. ----------------------------------------------------------------------

======================================
nanning-llr tile integration notes
======================================

The tile ``llr_tile`` is an L-shaped hard block that terminates eight PCS links
and connects them to the crossbar of the switch. It contains eight copies of
the hardened partition ``llr_port``. The switch places sixteen tiles. The ports
and registers are specified in the nanning-llr link-layer tile interface, and
the design in the nanning-llr link-layer tile specification.

1  Hand-off views
=================

The views below are handed over for each level. The Makefile builds them from a
clean checkout into the level's build folder, none of them is committed, and
sign-off reads the same files. ``make handoff`` builds both levels (through
``llr_port_layout`` and ``llr_tile_final``) and collects the views in
``build/handoff/``, named by level (``llr_port.gds``, ``llr_tile.spef``), with
the partition's LEF and Liberty and the SDC files.

=======  ==================================  ==================================
View     ``llr_port`` (build/llr_port/)      ``llr_tile`` (build/llr_tile/)
=======  ==================================  ==================================
GDS      final.gds                           final.gds, partitions merged
DEF      final.def                           final.def
LEF      llr_port.lef                        not built yet
Liberty  llr_port_slow.lib,                  not built yet
         llr_port_typical.lib,
         llr_port_fast.lib
Netlist  final.v, without taps and fillers   final.v
SPEF     final.spef                          final.spef
SDC      constraints/llr_port.func.sdc,      constraints/llr_tile.func.sdc,
         constraints/llr_port.shift.sdc      constraints/llr_tile.shift.sdc
=======  ==================================  ==================================

The kit has one set of extraction rules for ASAP7, so each level has one SPEF
that serves every corner. The Liberty views are written in one session per
corner, from an SDC without a driving cell on the clock port, so a view carries
no other corner's clock arrival. The memory macros inside have typical views
only, and every figure that rests on them is an estimate.

2  Pins and outline
===================

The tile is 749.5 um wide and 578.9 um high, with its northeast part notched
out from 381.5 um east and 302.4 um north of the southwest corner. These
figures follow from the current partition slot of 114.9 um by 233.3 um and are
fixed when the outline joins the limits at RTL freeze. The tile's pins sit on
the edges below.

=====================================  ======================================
Pins                                   Edge
=====================================  ======================================
pcs0 to pcs5                           Outer south edge, under each partition
pcs6, pcs7                             Outer west edge, at the channel above
                                       the west leg
xbi, xbe of ports 3 to 5               Horizontal edge of the notch, above
                                       each partition
xbi, xbe of ports 0 to 2, 6, 7,        Vertical edge of the notch
xbc_ret, clk, rst_n, scan_en
Partition chains of ports 0, 1, 6, 7   Outer west edge, at the spine
Partition chains of port 2             Vertical edge of the notch
Partition chains of ports 3 to 5       Horizontal edge of the notch
reg_*, rclk, rrst_n, top chains        North edge of the west leg, above the
                                       top logic region
=====================================  ======================================

The crossbar ingress stage fills the notch, so the crossbar pins face it
directly, and each crossbar and PCS pin of ports 0 to 5 is in line with the
partition pin behind it. The core clock enters at the notch corner, which is
the point nearest to all eight partitions. Inside the tile each partition has
its PCS pins on its south edge (receive west, transmit east) and all other pins
on its north edge, facing the spine. Pins are on M4 and M6 on the vertical
edges and on M5 on the horizontal edges.

3  Clocks and resets
====================

The tile takes the clocks below. Each clock is buffered inside the tile from
its pin, so the chip drives one pin per clock.

=====  ========  ===========  ==============================================
Pin    func      shift        Notes
=====  ========  ===========  ==============================================
clk    1.0 ns    10 ns        Port budgets count from the mean clock arrival
                              at the tile's registers
rclk   5.0 ns    10 ns        Asynchronous to clk
=====  ========  ===========  ==============================================

``rst_n`` and ``rrst_n`` are asynchronous and synchronized inside the tile.
``rst_n`` must be held low for at least 8 clk cycles and ``rrst_n`` for at
least 4 rclk cycles (20 ns). The crossbar ingress stage must be reset from the
same ``rst_n`` as the tile, so that its queues are empty when the credit pool
restarts at its capacity. The register requester should be reset with
``rrst_n``. Either reset may be applied alone, and the tile recovers as the
interface description states in section 7.

4  Scan
=======

The tile has 37 scan chains on ``scan_in[36:0]`` and ``scan_out[36:0]``, four
per partition and five in the top, with one clock per chain (bit 36 is the rclk
chain). With the eight-entry egress queue each partition chain holds about
1,600 flops. Shift runs at 100 MHz on both clocks with ``scan_en`` = 1.
``scan_en`` must be 0 in functional operation.

5  Power
========

The tile's supply pins are its M9 straps, 1.6 um wide at 36 um per rail, which
the bumps over the tile feed. Below them the top has M8 straps, M7 straps at
5.4 um pitch that land on the partitions' M6 power pins, and rails and straps
of its own. The partitions use M1 to M6 and the top routes signals on M1 to M7.
The static IR-drop limit of 3% per rail is shared as 0.6% inside a partition
and 2.4% in the top, from the bumps down. To keep the top's share, the bumps
must be at 40 um or less per rail over the replay stores (the east part of each
partition), where the macros draw about 4 W/mm2. The memory power used for the
drop analysis is 4 mW per ``fakeram_256x64`` and 3 mW per
``fakeregfile_64x64``, 41 mW per partition.

6  Crossbar obligations
=======================

The crossbar must keep the following rules, which the tile relies on for
correct delivery and for its credit count:

* Staging. It holds each port's provisional flits in a staging buffer of two
  codewords (32 flits) outside its VL queues, keyed by ``xbi{p}_cw_id``. On a
  good status it moves the codeword's flits in order into their VL queues, and
  on a failed status it drops them. A flit of a failed codeword never occupies
  a VL entry.
* Egress. It offers a flit of VL v on ``xbe{p}_*`` only in a cycle in which
  ``xbe{p}_ready[v]`` is 1 at the tile, at most one flit per cycle.
* Returns. It pulses bit 4p+v of ``xbc_ret`` once for every VL-v entry freed
  that a flit of port p occupied, and never for a dropped flit.
* Reset. It is reset from the tile's ``rst_n``.
* Session clear. A flit offered in the last cycles before a link's session
  clears is dropped by the port, like every unacknowledged flit of the old
  session, and the crossbar must not expect it to be delivered.

The PCS neighbour must send codewords as 17 consecutive groups with at least 17
cycles from sof to sof, fill the parity of every transmitted codeword, and
discard a partial codeword cut by a core reset. Its transmit pull pattern is
free, but the replay latency holds only with at most one idle cycle between
pulls.

The link round trip must stay under 1024 clk cycles. After a core reset each
port ignores the link for 1024 cycles, so that no codeword sent before the peer
saw the reset can act after it. The round trip is the port's last codeword out
(up to 34 cycles), the PCS and channel to the peer, the peer's decode and
framing (74 cycles), the way back and the port's own decode (57 cycles). The
PCS and channel together must therefore deliver a codeword within about 430
cycles each way.

7  Known limitations
====================

The design is not yet signed off, and the RTL is not frozen. The limitations
known now are these:

* The tile outline follows the partition slot and is fixed when it joins the
  limits at RTL freeze.
* The tile's own abstract (LEF) and timing views (Liberty) are not built yet,
  so ``make handoff`` does not collect them.
* The tile's router reports 4,453 markers, all between the pins on the notch
  edges and the notch itself, which the router counts as an obstruction.
  Sign-off's routing check on the tile decides whether they stand.
* The partition's first sign-off run, on a netlist older than the current RTL,
  failed its gate-level simulation and mutant checks and could not run power
  and IR drop for that reason. Its port-buffer and clock-slew failures are
  fixed in the flow. The runs on the current netlists are the next step.
* The IR-drop figures are estimates until sign-off measures them at both
  levels.
* After a core reset a link takes more than 1024 cycles to come UP, because of
  the reset hold.
* Under codeword failures a NAK repeats in every codeword until the replayed
  flit commits, and each accepted repeat restarts the replay, for about one
  link round trip. After a rollback an idle VL keeps sending NAK(v, CE), which
  the peer ignores, until a new flit of that VL commits. Both cost bandwidth
  under failures, not correctness.
* The rest of a replay after its first flit leaves at up to one flit per two
  slots.
