.. ---------------------------------------------------------------
.. 008_latencies_in_workload.rst  Both latencies measured under load
.. ---------------------------------------------------------------

=========================================
FEC and replay latency in the workload
=========================================

1 What ran
==========

The figures below come from the whole sign-off runs of commit 9a47713 at
both levels (partition layout 001f, tile layout 002e). Each run simulated
every bench run on the RTL (``bench``) and on the synthesized and final
netlists with four start states each (``gatesim``: all ones and three
random seeds). Every simulation of one bench run printed the same line, so
one line stands for all nine of its simulations.

The sustained workload (``+test=workload``) runs every port at the
decoder's full rate with failures and losses forced into each port's
measured window, so that NAKs and replays happen under load. The failures
run forces uncorrectable codewords at the 17-cycle interval. The long-link
run (``+test=link_latency``) adds 109 cycles of PCS and channel latency in
each direction.

2 How each figure is measured
=============================

The FEC latency is taken for every codeword whose flit slot 0 is forwarded:
the cycle of that flit on the crossbar ingress output minus the cycle of the
sof on the PCS receive input. At the tile a flit held back by the crossbar
within the last 64 cycles measures the stall, not the decoder, and is left
out. The replay latency is taken for every accepted NAK in codeword C: the
cycle in which the first replayed flit is pulled by the PCS minus
sof(C) + A, the cycle in which the NAK takes effect (A = 57 at
CHIEN_POSITIONS = 16). A NAK whose window holds a pause of the PCS longer
than one idle cycle is left out, because the limit assumes at most one idle
cycle between pulls. The benches report the largest value of each figure
over the run and the number of values, and fail at once on any value over
44 or 5 cycles, so the gate-level runs hold the final netlists to both
limits too.

3 Figures
=========

The table lists the largest value and the number of values of each run.

=====================  ================================  ================================
run                    ``llr_port``                      ``llr_tile`` (eight ports)
=====================  ================================  ================================
workload               FEC 41 over 122 codewords,        FEC 42 over 911 codewords,
                       replay 2 over 29 NAKs             replay 3 over 215 NAKs
failures               FEC 41 over 81 codewords,         FEC 42 over 561 codewords,
                       replay 2 over 2 NAKs              replay 2 over 19 NAKs
link_latency (109)     FEC 41 over 145 codewords,        FEC 42 over 1,674 codewords,
                       replay 2 over 98 NAKs             replay 2 over 501 NAKs
replay                 FEC 41 over 104 codewords,        FEC 42 over 825 codewords,
                       replay 2 over 6 NAKs              replay 2 over 56 NAKs
protocol               FEC 41 over 118 codewords,        FEC 42 over 1,513 codewords,
                       replay 1 over 12 NAKs             replay 1 over 107 NAKs
=====================  ================================  ================================

Both limits hold in every run, at both levels and on RTL, synthesized and
final netlists: FEC latency at most 42 cycles against 44, replay latency at
most 3 cycles against 5. The partition reads one cycle less FEC latency
because the tile's ingress slice is not in its path. The replay run also
keeps all 256 flits of one VL's store unacknowledged, with the credit
window raised, and replays them from the oldest.

4 What was not measured
=======================

The benches run at zero link latency and at 109 cycles each way. The longer
link latencies up to the hold bound of the specification are not
exercised. The worst replay latency of 4 cycles (specification, section
10.2) needs a PCS that idles in both of two chosen cycles, which no bench
run produced, so the measured maximum of 3 is below it.
