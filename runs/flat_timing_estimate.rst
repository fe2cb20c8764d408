.. ---------------------------------------------------------------
.. flat_timing_estimate.rst  First flat timing of the tile, estimated
.. ---------------------------------------------------------------

=======================================
First flat timing of the tile, estimate
=======================================

1 What ran
==========

``scripts/flat_timing.tcl`` read the tile's and the partition's netlists
from their detailed placements of about 04:00, linked ``llr_tile``, read
one partition parasitics file on each of the eight instances and the
top's own, the ``func`` SDC, and reported setup and hold at the slow and
fast corners, one corner a session. The parasitics were estimated from
the placements (no routing existed), and the clocks were ideal, so every
figure here is an estimate and the script marks such a run as one that
never passes.

2 Results
=========

The figures are listed below.

========  ===========================  ===========================
corner    setup                        hold
========  ===========================  ===========================
slow      -130.4 ps, TNS -7,896 ps,    -5.8 ps, 13 endpoints
          762 endpoints
fast      +171.7 ps                    -5.4 ps, 121 endpoints
========  ===========================  ===========================

The slow-corner misses fell into three groups:

* Top to top, 57 endpoints, worst -130 ps in ``u_credit_pool``. The top's
  own placement showed the same path.
* Partition to top, 28 endpoints, worst ``u_port7`` ``pcs_tx_data`` to
  ``pcs7_tx_data`` at -128 ps. The top spent about 360 ps of buffers
  carrying the PCS outputs of ports 6 and 7 to the west edge.
* Top to partition, 661 endpoints, worst ``scan_en`` to the SE pins of
  ``u_port0`` at -30 ps in ``func``, which only flat timing shows.

The hold misses were input ports straight into top flops, before hold
repair.

3 What followed
===============

The credit arbiter was rebuilt to run per VL every cycle and its free
count registered (commits 047de09, 817828e). ``scan_en`` is now held at 0
by case analysis in ``func`` at both levels, and ``pcs_tx_ready`` has a
budget of its own (fbde992). The tile gives its PCS routes 300 ps and the
partition's PCS outputs were budgeted for that route (bc43d9a), and the
transmit pull was moved behind a register so that ``pcs_tx_ready`` only
selects between two prepared slots (ab20ac4). The placements of 05:33
met setup at both levels (see the first placement record).

4 Not checked
=============

No routed or extracted flat timing exists yet. The script stops with
"does not exist" until the routed netlists and the sign-off parasitics of
both levels are there.
