.. ---------------------------------------------------------------
.. 001_port_route_first.rst  First routed partition and its sign-off
.. ---------------------------------------------------------------

=====================================
First routed partition, and sign-off
=====================================

1 What ran
==========

The port partition ``llr_port`` was taken from its detailed placement
(``build/llr_port/5_place.odb``, first of the 04:21 netlist, then of the
05:22 one) through the clock
tree, repair, global and detailed routing, fill and the hand-off views
with ``make llr_port_layout``, and then signed off with
``signoff run signoff/llr_port.toml -j 4``. Every stage repairs and
reports at the slow (SS) and fast (FF) corners together; the views are
written one corner a session.

2 Clock tree
============

The tree is built of LVT ``BUFx12f`` and ``BUFx8`` cells under a
``BUFx24`` root, with the clock wires priced on M5 and the skew bounded
to 40 ps. The eleven SRAM clock pins are taken off the clock net for the
build and then joined to the nearest leaf net of the register tree, so
that no separate macro tree is balanced apart from the flops.

::

    Clock net "clk" has 5564 sinks.  Created 273 clock buffers.
    Latency 253.9 - 272.9 ps, skew 19.0 ps, largest slew at a register 42.2 ps

The SRAMs sit 9 to 47 um from the driver of their leaf net, so their
clock arrives up to 80 ps after the mean of the flops. Their paths met.

3 Global route
==============

The first global route held back 0.5 of M2, 0.3 of M3 and 0.25 of M4 to
M6. It left 2,328 gcell edges over the adjusted capacity, with free real
tracks on all of them. The congestion report places nearly every one in
a strip from x = 55 to 70 um and y = 60 to 130 um, just west of the
west replay column, and most are horizontal. The SRAMs close M1 to M4,
so the wires from the link layer to the replay channel cross the column
on M6 alone, whose M6 straps take a share of the tracks. The upper
layers were therefore given back most of their capacity (0.1 on M5 and
M6, 0.2 on M4), which the detailed router uses over the macros.

A first finish then read fast-corner hold at -3.0 ps on extracted wires,
from scan paths between registers behind different clock gates
(``u_replay/g_vl[0].staging`` to ``g_vl[1].staging``), although hold
repair had aimed at 6 ps. Its last incremental global route had moved
the routes after the repair. Hold is now repaired twice on global
routes, the second time on the final routes, to 10 ps.

======================  =========  =========  =========
figure                  run 1      run 2      run 3
======================  =========  =========  =========
adjustments M2..M6      .5 .3 .25  .5 .3 .2   as run 2
                        .25 .25    .1 .1
edges over adjusted     2,328      166        680
setup SS, global route  -5.3 ps    -9.2 ps    +0.7 ps
hold FF, global route   +4.9 ps    -0.8 ps    +10.2 ps
router violations       not run    0          0
setup SS, extracted     not run    +15.8 ps   +23.9 ps
hold FF, extracted      not run    -3.0 ps    +1.7 ps
======================  =========  =========  =========

4 Sign-off run 1
================

Run 3 (04:21 netlist) had 49,061 cells and 11 macros (3,910 taps and
377,676 fillers aside), 13,274 um2 of cells, 53% of the core, no router
violation and no antenna violation, with every row filled. Sign-off's
own extraction gave setup +26.2 ps at SS and hold +2.7 ps at FF, and
passed drc, lvs, routing, placement, grid and slack. Two findings were
the flow's:

::

    fail port_buffers: 50 ports meet logic with no buffer or pad between:
      crd_gnt[10], crd_gnt[11], crd_gnt[12], crd_gnt[13], crd_gnt[14] and 45 more
    fail slew/func/TT: 120.59 ps (at most 60), u_framer/pcs_tx_data[39]$_DFF_P_/CLK;
      193 of 5564 pins over

The slew came from the SRAM clock pins: each had been joined to the
nearest leaf net, 9 to 47 um from its driver, and the extra wire and pin
slowed every flop on that leaf. Each SRAM now has a buffer of its own
beside its clock pins, fed from the net ahead of the nearest leaf buffer.
Every switching port whose loads are not all buffers or inverters now
gets a buffer of its own before the tree (247 ports).

The bench on the routed netlist (``power``, ``ir``, ``gatesim``) failed
on the synthesized netlist in the same way (``status for identifier 1
with no flit taken``): the 04:21 netlist predates the RTL that the bench
then checked.

5 Sign-off run 2
================

Run 4 took the 05:22 netlist (42,528 logic cells, partition 114.912 x
233.280 um) with the port buffers and SRAM clock buffers. Global route
now repairs in three rounds, because each incremental reroute moved
setup by up to 25 ps (the first try stopped at the stage's own limit,
setup -16.7 ps on ``pcs_tx_data[117]``, after a second hold round had
resized 689 cells).

============================  ================  ================  ================
figure                        run 3 (001a)      run 4 (001b)      run 5 (001c)
============================  ================  ================  ================
netlist                       04:21             05:22             05:22
setup SS, global route        +0.7 ps           -8.5 ps           -0.7 ps
hold FF, global route         +10.2 ps          +10.3 ps          +10.7 ps
router violations             0                 0                 0
setup SS, flow extraction     +23.9 ps          +32.2 ps          +26.6 ps
hold FF, flow extraction      +1.7 ps           +8.6 ps           +9.9 ps
setup SS, sign-off            +26.2 ps          +40.2 ps          not run
hold FF, sign-off             +2.7 ps           +9.1 ps           not run
clock slew at TT, sign-off    120.6 ps          36.8 ps           not run
cells                         49,061            50,046            49,928
cell area                     13,274 um2        13,741 um2        13,718 um2
============================  ================  ================  ================

Sign-off run 2 passed lock, size, structure, design, equiv, placement,
grid, lvs, rtl, coverage, parasitics, slack (36 items), corners,
routing, clocks, constrained, sdc, crossings, power, macros, drc,
mutants and goals (FEC latency 41 cycles, replay latency 2). It failed:

- ``electrical:port_buffers`` on ``pcs_tx_ready`` alone: setup repair
  had taken its buffer out again, since it lies on the worst path. The
  port buffers are now kept out of repair (run 5).
- ``ir``: ``drop/VDD 0.60871 % (at most 0.6), 4.26 mV at
  u_decoder/u_delay_line/banks[1].u_bank/u_macro``, and VSS 0.618%.
  The grid itself stays within 1 mV; the rest lies along the delay-line
  SRAMs' own M4 supply rails (0.096 um wide), from the M5 straps at a
  2.16 um pitch to the point where each SRAM's 3 mW is drawn. The replay
  SRAMs, with wider rails, drop 1.3 mV. M5 straps at 1.08 um over the
  delay line, in a grid of their own, would halve that length; a trial
  grid was clean in check_power_grid but left one M2 rail beside the
  third delay-line SRAM without a via up (PDN-0257), and was not routed
  or signed off.
- ``bench`` and ``gatesim`` on ``+test=starve`` (``port 0 VL 0: 44
  flits sent with every VL starved``), on the RTL too, so not the
  layout's; ``record`` wants a recorded run in ``runs/signoff.csv``.

6 Not checked
=============

Run 5, the hand-off, differs from run 4 by the kept port buffers and
its repair; it was not signed off as a whole. Flat timing of the tile
over this partition was not run.
