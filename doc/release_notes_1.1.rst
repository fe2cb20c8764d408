.. ----------------------------------------------------------------------
.. release_notes_1.1.rst  Release notes of the tile, release 1.1
.. ----------------------------------------------------------------------

======================================
nanning-llr release 1.1 notes
======================================

Release 1.1 is ECO 1 on release 1.0.1: a replay hold per VL, so that a lost
codeword starts one replay of each VL that it NAKs instead of one per
repeated NAK, with the new port register ``REPLAY_HOLD`` (0x12, 11 bits,
reset value 1024; 0 gives the release 1.0 rule). The change is made on the
routed databases of release 1.0.1 at both levels: the partition's layout
001f and the tile's layout 002e keep their outlines, pins, macros and every
cell that the change does not touch.

@@SUMMARY@@

1  Change
=========

The rule, the register and the derivation of its setting are in the
specification (sections 6.3, 7.3, 7.4, 8, 10.2, 11 and 15), the interface
(sections 5.2 and 6) and the integration notes (section 11). The nanning-llr
ECO 1 change specification is the record of the change: its cases, the RTL
change, the ECO scripts and their timing set-up. The nanning-llr design
review, section 2, holds rows E1 to E10 of the change's review, each with
its test.

* The hold of a VL is set by the NAK that starts its replay and ends when
  the ack pointer moves, when the replay's staged first flit is dropped
  before its pull, when the timer of ``REPLAY_HOLD`` cycles from that pull
  runs out, or at a session clear or core reset. While it runs, a NAK that
  names the ack pointer is ignored and counts in ``NAK_IGNORED``.
* ``REPLAY_HOLD`` returns to 1024 at every core reset. The integration notes
  give the setting of a link, 2A + 2L + 18 cycles (132 with no PCS or
  channel latency, 350 at 109 cycles each way, at P = 16), and what a wrong
  setting costs in each direction.
* The link format and the receiver are unchanged, so a port of release 1.1
  works with a peer of release 1.0 and the reverse.

2  Levels and layouts
=====================

The RTL and bench changes stand as patches in ``eco/``; ``make
eco1-sources`` applies them to a copy in ``build/eco1/src``, so that the
released RTL still rebuilds release 1.0.1. The ECO is a script at each
level (``flow/llr_port_eco1*``, ``flow/llr_tile_eco1*``, ``flow/eco1/``)
that starts from the routed database of release 1.0.1.

@@LEVELS@@

3  Views
========

``make handoff`` builds the views of release 1.1 that are missing and
collects them in ``build/handoff/1.1/llr_port/`` and
``build/handoff/1.1/llr_tile/``, with the same file names as release 1.0.1
(release 1.0.1 notes, section 1.2) and a generated ``MANIFEST``. The SPEF
files of release 1.1 come from the open extractor that sign-off runs, on
the DEF of each view session, since the ECO's timing stages read those
parasitics ahead of the constraints (ECO 1 change specification, section
8). What each view leaves out is listed in the integration notes, section
9. None of the views is committed.

4  Runs behind the release
==========================

@@RUNS@@

5  Open items and weaknesses
============================

@@OPEN@@
