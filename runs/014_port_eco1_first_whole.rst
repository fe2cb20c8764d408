.. ---------------------------------------------------------------
.. 014_port_eco1_first_whole.rst  First whole run of the ECO partition
.. ---------------------------------------------------------------

=============================================
First whole sign-off run of the ECO partition
=============================================

1 What ran
==========

A clean checkout of commit f32d6f3 with an empty build folder ran ``make
llr_port_eco1_layout``. It rebuilt release 1.0.1's partition from the RTL
and applied ECO 1 to it. The release partition's ``final.def`` has the MD5
checksum of record 011 (403cbfa5...), and the ECO's ``final.def``
(85775fd7...) equals that of the ECO's first build in record 012, so the
ECO repeats from committed files. The ECO stages took 3 min 45 s in all.

``signoff run signoff/llr_port_eco1.toml -j 4`` then judged that layout
whole, without ``--record``, into ``build/signoff/port_eco1_try1``. The
bench patch was that of commit cd781e3, in which the bench peer still
expects a replay for every repeated NAK, so every run that repeats a NAK
was expected to fail.

2 Result
========

The run ended as follows::

    SIGNOFF FAIL llr_port_eco1 (not signed off): 22 passed; failed: bench,
    coverage, mutants, gatesim, power, ir, goals, record; not applicable:
    antenna, rebuilt, levels, faults

Every check of the layout and of the logic passed: frozen, equiv, rtl,
structure, crossings, placement, grid, routing, lvs, drc, macros, the
timing checks and the constraint checks. The failing checks all follow
from the bench. The first error of the workload run, on RTL and on the
final netlist, is the old peer's watch::

    ERROR cycle 1466: port 0: flit slot pulled at 1465 (valid 1 VL 0 seq 45)
    instead of the staged flit VL 0 seq 40 accepted at 1463

Power and IR drop take their activity from the workload, so they could not
run, and goals had no bench figures. Record had no row for the level.

The figures of the run against the release's whole run (record 011) are
listed below.

========================  ================  ================
Figure                    Release, 001f     ECO 1
========================  ================  ================
Setup, func, SS           +75.6 ps          +46.8 ps
Hold, func, FF            +8.6 ps           +11.8 ps
Setup, shift, SS          +5.60 ns          +5.59 ns
Synthesized cells         42,728            43,315
Utilization, routed       53.0%             53.3%
Wire length               about 482,000 um  483,962 um
DRC, router violations    0, 0              0, 0
Cells added, removed      none              658, 76
Nets rerouted                               1,846
========================  ================  ================

3 What follows
==============

The bench of release 1.1 (the peer's replay hold, the directed hold cases
and the long-link failures run) replaces the bench patch, and the whole run
is repeated on the same layout. Power and IR drop were not measured here.
