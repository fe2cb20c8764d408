.. ---------------------------------------------------------------
.. 013_tile_eco1.rst  ECO 1 of the tile on layout 002e
.. ---------------------------------------------------------------

=============================
Tile ECO 1 on layout 002e
=============================

1 What ran
==========

The tile's ECO (``flow/llr_tile_eco1.mk``) starts from the routed database
of layout 002e (``build/llr_tile/final.odb``, 1,040,721 um of wire) and
writes its stages to ``build/llr_tile_eco1``. The partition's views come
from the ECO partition's build of record 012 (``build/llr_port_eco1``):
its abstract, the three Liberty views and its GDS. The abstract is the one
of release 1.0.1 byte for byte, so the tile's ``llr_port`` master stays. The start
stage checks that the abstract gives the master its size and all 1,769
shapes of its pins and obstructions, and that each timing view has the
master's 718 pins. The check failed as it must on a copy of the abstract
with the clock pin moved by 0.432 um.

The ECO was run with ``make TOOL_THREADS=3 llr_tile_eco1_layout`` at
commit 3da79dc, with ``-o`` on the 1.0.1 tile database and the kit copy.
This build folder holds a copy of the routed 1.0.1 build whose files are
older than the checkout's scripts, and make would otherwise rebuild the
kit copy and the release's layout first. The stages and their wall times
are listed below.

===========================  =======================================  ========
Stage                        Work                                     Time
===========================  =======================================  ========
``1_start``                  views checked, 3,459,799 fill cells out  15 s
``2_hold``                   hold round at FF, incremental global     47 s
                             route of the changed nets
``3_hold_route``             detailed route, antenna check            7 s
``4_setup``                  setup and limits round at SS             44 s
``5_setup_route``            detailed route, antenna check            3 s
``final``                    fill, checks, DEF, netlist, SPEF         83 s
``final.gds``                GDS merged with the partition's          281 s
``timing_slow``              SS alone, as sign-off times it           10 s
``timing_fast``              FF alone, as sign-off times it           5 s
``llr_tile_slow.lib``        abstract, slow view and SPEF             68 s
``llr_tile_typical.lib``     typical view and SPEF                    68 s
``llr_tile_fast.lib``        fast view and SPEF                       77 s
``llr_tile.func.sdc``        each mode's constraints, resolved        4 s
``llr_tile.shift.sdc``                                                4 s
===========================  =======================================  ========

Each timing round writes a DEF of its layout, extracts it with sign-off's
extractor and settings (``flow/eco1/``), reads that SPEF and only then the
constraints, so that the port budgets count from the register nearest the
routed tree's mean arrival (ECO 1 change specification, section 8).

2 Hold target and the count of hold buffers
===========================================

The released ECO stage of the tile repairs hold to 6 ps in a session of
both corners. The earlier trial of the ECO timing set-up ran that stage
from ``8_route.odb`` of layout 002e and inserted 2,198 hold buffers where
the released stage inserted 1,089. The same repair was run again from that
database on sign-off's parasitics. It found the 195 ends below 6 ps listed
below (worst -4.36 ps), and inserted 2,101 hold buffers.

=================  =====  ===========  =================
Start point        Ends   Worst (ps)   Lacking in all
=================  =====  ===========  =================
``pcs*_rx_data``   158    -0.56        288.5 ps
``xbe*_flit``      32     +0.51        78.3 ps
``pcs*_rx_sof``    3      +5.50        1.2 ps
``scan_in``        2      -4.36        13.0 ps
=================  =====  ===========  =================

Of the 2,101 buffers, 1,251 went on the 1,280 ``pcs*_rx_data`` inputs and
713 on the 1,024 ``xbe*_flit`` inputs, about one on each, and the repair
ended at +9.57 ps. The router's hold repair by default also pads the ends
that meet the margin narrowly and aims past the margin. With only the ends
below the margin repaired (``tools/eco1_repair.mk``), the same round
inserted 191 buffers (167 on ``pcs*_rx_data``, 20 on ``xbe*_flit``, 3 on
``pcs*_rx_sof``, 1 on ``scan_in``). The 2,198 of the trial were therefore
about 200 buffers for the ends that missed 6 ps and some 1,900 of padding.
The log lines are in ``tools/logs/013_tile_eco1.txt``.

These inputs need hold buffers because every input delay counts from one
reference register, whose early clock arrival at FF is 253.3 ps, while the
late arrival at the registers that capture them reaches 288 to 300 ps. The
5% derates on about 270 ps of tree take some 27 ps from each such path
before its own skew, and with 8 ps of uncertainty and about 5.5 ps of
library hold, a port path needs 45 to 60 ps of data delay at FF. Read
without wires, the released stages chose a register 7.8 ps later, so their
hold repair left those paths that much short.

The ECO starts from ``final.odb``, which already holds the 1,089 buffers of
the released stage. Its target is the partition's hold margin of 10 ps at
FF, repaired in a session of the fast corner alone. Sign-off times one
corner a session, and with both corners loaded the router picks another
reference register and reads input hold 0.6 ps better (+3.41 against
+2.78 ps at the start). The ends below 10 ps at the start are listed below.

=================  =====  ===========  =================
Start point        Ends   Worst (ps)   Lacking in all
=================  =====  ===========  =================
``xbe*_flit``      44     +2.91        140.9 ps
``xbi*_ready``     4      +7.69        7.9 ps
``xbc_ret*``       4      +7.89        6.5 ps
``scan_in``        2      +2.78        9.4 ps
``xbe*_vl``        1      +5.99        4.0 ps
``u_ingress7``     1      +9.56        0.4 ps
=================  =====  ===========  =================

No ``pcs*`` input is short, since the released stage had already padded
them. The round inserted 34 hold buffers (27 on ``xbe*_flit``, 2 on
``scan_in``, 1 on ``xbi*_ready`` and 4 in the credit pool and the ingress
and egress slices) and resized 20 buffers, and ended at +10.48 ps. With
the default padding it inserted 1,593 buffers and resized 604 cells.

3 What the ECO changed
======================

The changes are listed below, from the stages' logs and the frozen check
of sign-off.

=============================  ==========================================
Change                         Count
=============================  ==========================================
cells added                    34 hold buffers
cells removed                  0
cells resized                  20, BUFx2 to BUFx4 (hold and
                               repair buffers of release 1.0.1)
cells moved                    6 of the resized buffers, by one or
                               two sites in legalization
nets routed again              107 in the route stage, 104 in
                               sign-off's count
setup round                    no change: no end under 10 ps at SS, no
                               slew or capacitance violation
fill                           taken out and placed again
=============================  ==========================================

Detailed routing of the changed nets left no violation, and the antenna
check found none. The tile's abstract equals that of release 1.0.1 but for
its header.

4 Figures before and after
==========================

The figures are listed below. The ECO's own figures come from
``timing_slow.rpt`` and ``timing_fast.rpt``, which read the final SPEF of
sign-off's extractor before the constraints, one corner a session. The
sign-off figures come from ``signoff run signoff/llr_tile_eco1.toml --only
frozen,timing -j 3 --out build/signoff/eco_tile_try`` on the final
layout. Two trials ran while the ECO partition was still being built.
On the 1.0.1 partition views the ECO made the same changes, cell for
cell, and on an earlier build of the ECO partition it gave the same final
DEF byte for byte, since no path that the rounds repair runs through a
partition pin. The sign-off run of the first trial, in the same folder,
which the final run replaced, read the figures given below the table.

=========================  ==========  ==========  ==========  ==========
Figure                     002e        ECO start   ECO         ECO
                           sign-off    set-up      set-up      sign-off
=========================  ==========  ==========  ==========  ==========
setup, func, SS            +73.83 ps   +73.77 ps   +73.77 ps   +75.78 ps
hold, func, FF             +2.75 ps    +2.78 ps    +10.49 ps   +10.48 ps
hold, func, SS             +24.59 ps   +24.60 ps   +24.60 ps   +24.59 ps
setup, shift, SS           +6.36 ns    -           -           +6.36 ns
clock skew, port skew      19, 11 ps   -           -           19, 11 ps
=========================  ==========  ==========  ==========  ==========

The sign-off run passed frozen (with the six exceptions), parasitics,
electrical, slack, corners, clocks, constrained, exceptions and sdc, and
ended SIGNOFF PARTIAL, since ``--only`` leaves the other checks out. Its
worst hold path at FF runs from ``xbe0_flit[105]`` to
``u_egress0/port_flit[105]``, through one of the new hold buffers. Setup
at SS rose by 2 ps with the ECO partition's slow view.

The run on the 1.0.1 partition views read setup +73.83 ps at SS and hold
+10.48 ps at FF, where the ECO's own set-up read +68.76 ps and +10.49 ps.
Hold at FF thus matches sign-off within 0.01 ps. Setup at SS read up to
5 ps worse in the router's timer than in sign-off's on the same
parasitics, and +73.77 ps on the ECO partition's slow view.

5 Failed or not run
===================

* The first frozen run failed placement on the six buffers that
  legalization moved after their resize, and its exception for the fill
  matched nothing, since the fill is not judged. The six buffers are now
  listed under ``except``.
* Not run: the routing, drc and lvs checks, the whole sign-off run, the
  antenna, power and IR checks, equivalence and the benches of the
  patched design, and the own checks (scan shift, four-state simulation,
  flat timing, targets) on the ECO layout.
* The design JSON of ``make eco1-sources`` names its files relative to
  the patched copy, so the runs above used a copy whose paths were
  rewritten by hand in the build folder.
* A sign-off run on the earlier build of the ECO partition was stopped
  after its frozen check had passed, once the partition's views had
  changed.
* The kit's abstracts carry no antenna values, so the antenna check of
  the route stages cannot find a violation, and the repair that would
  follow one has not run.
* The views' own hold at FF (+1.9 ps) is read from constraints without
  the drivers, as for release 1.0.1, and is not a sign-off figure.
* The mode constraints are resolved at the fast corner, whose reference
  register (``u_reg_core/command_wdata[1]``) sign-off need not pick at SS.
