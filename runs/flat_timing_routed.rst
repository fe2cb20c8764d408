.. ---------------------------------------------------------------
.. flat_timing_routed.rst  Flat timing of the routed tile
.. ---------------------------------------------------------------

===============================
Flat timing of the routed tile
===============================

1 What ran
==========

``make flat-timing FLAT_CORNER=slow`` and ``FLAT_CORNER=fast``, with
``FLAT_OUT_llr_tile`` naming the tile's sign-off run without DRC
(layout 002b, partition views of 001c). The script read the tile's final
netlist and its SS or FF parasitics from that run, and the partition's
final netlist and parasitics from the partition's sign-off run 2 (layout
001b) on each of the eight instances, linked ``llr_tile``, read the
``func`` SDC with the clock tree built and timed one corner a session.
Layout 001c differs from 001b only by the buffer on ``pcs_tx_ready``, so
the figures rest on a partition layout one step older than the one that
the tile was built on.

2 Results
=========

The figures are listed below.

========  =================================  =================================
corner    setup                              hold
========  =================================  =================================
slow      -42.3 ps, TNS -975 ps,             -0.4 ps, 1 endpoint
          69 endpoints
fast      +215.5 ps                          -36.6 ps, TNS -8,744 ps,
                                             509 endpoints
========  =================================  =================================

The slow-corner misses all run from a partition's ``crd_req`` register to
the credit pool's waiting counters, worst from the ports of the south leg
farthest from the top logic region::

    u_port5/u_ack/crd_req[6] -> u_credit_pool/g_lane[1].waiting[5][11]
      clock network delay, launch   488.9 ps
      seven repeaters to the pool   252.8 ps
      pool adder chain              521.7 ps
      clock network delay, capture  366.7 ps
      slack                         -42.3 ps

The partition's registers are clocked 122 ps after the pool's, because the
top's tree was not balanced to the partitions' register arrival, and the
wire from port 5 to the pool takes a quarter of the cycle.

The fast-corner hold misses are tile output ports (``xbe3_ready``,
``xbi3_flit`` and others), whose ``at_mean_arrival`` reference takes the
mean over every register of the flat design, partitions included, while
the tile's own run and its sign-off take the top's registers alone, where
those ports met hold by +8.8 ps.

3 What follows
==============

Three fixes are possible, and none is made yet. The top's tree can be
balanced to the partitions' register arrival (a deliverable of the clock
tree stage that this layout does not meet), a register stage can be put on
each port's ``crd_req`` in the top next to its partition (an RTL change
after freeze, which the grant's four-cycle latency can absorb), or the
partition's output budget on ``crd_req`` can be tightened so that the
partition drives it from a register at its pin with less delay. The hold
reading at the outputs needs the flat reference made the same as the
top's before it is judged.

4 Not checked
=============

The shift mode was not timed flat. The partition's own paths were timed
with the parasitics of layout 001b, not 001c or 001d.

5 Second run, layouts 001d and 002c
===================================

``make flat-timing FLAT_CORNER=slow`` and ``FLAT_CORNER=fast`` were run
again on the final netlists and the SS and FF parasitics of the
partition's whole sign-off run of layout 001d (SIGNOFF PASS, record 004)
and of the tile's whole run of layout 002c, after the partition's views
had been written with their wires (record 004, section 3).

========  =================  =================
corner    setup              hold
========  =================  =================
slow      +37.0 ps           +13.3 ps
fast      +259.7 ps          +4.1 ps
========  =================  =================

Both corners print ``flat: PASS``. The crd_req paths now meet, since the
tile's tree reaches the partitions' clock pins early by the partitions'
own tree delay, and the hold misses at the tile outputs are gone with the
corrected views. The shift mode was not timed flat.
