.. ---------------------------------------------------------------
.. 012_port_eco1.rst  ECO 1 of the partition on layout 001f
.. ---------------------------------------------------------------

====================================
ECO 1 of the partition, layout 001f
====================================

1 What ran
==========

The ECO started from the routed release 1.0.1 partition (layout 001f,
``build/llr_port/final.odb``). The copy of that build in the build folder
was rebuilt from the committed flow on six threads (section 7), and its
``final.def`` and ``final.v`` have the MD5 checksums of record 011. The RTL
was the patch of commit cd781e3 first, then the patch with the E1 fix of
commit 7ee32cd, applied by ``make eco1-sources`` to ``build/eco1/src``. The
figures below are those of the E1 patch unless a section says otherwise.

The steps and their results are listed below.

==============================  ================================================
step                            result
==============================  ================================================
``make synth-llr_port_eco1``    43,497 cells, 6,487 registers, four threads
``make llr_port_eco1_layout``   every stage to the views and mode constraints,
                                router on six threads, 5 min 3 s
``make equiv-llr_port_eco1``    EQUIVALENT against the patched RTL in 14 s;
                                NOT-EQUIVALENT for the release netlist;
                                EQUIVALENT for ``synth_eco.v`` (section 7)
sign-off ``--only``             eight checks, run ``build/signoff/eco_port_try``,
                                section 6
==============================  ================================================

2 Patch
=======

``scripts/eco_cones.py`` compared the 7,906 endpoints of the two netlists
(register inputs, clock gate enables, macro inputs and output ports, the
scan outputs left out) on 4,096 random patterns at the cone boundaries. The
changed endpoints are listed below. Both patches changed the same 86.

====================================  =====  ===================================
endpoints                             count  cause
====================================  =====  ===================================
``u_replay/u_hold/g_vl[*]`` flops     60     new: hold, timer and pointer
                                             compares of each VL
``u_csr/replay_hold[10:0]``           11     new: REPLAY_HOLD
``u_csr/csr_rdata[10:0]``             11     read data of address 0x12
``u_replay/pre_nak_go[3:0]``          4      the term ``~nak_held``
====================================  =====  ===================================

The cells of the routed partition changed as listed below. No released cell
moved or changed size. The fill was taken out ahead of placement and put
back in every gap, 393,523 cells where there were 396,232.

====================================  ============  ============
cells                                 cd781e3       E1 fix
====================================  ============  ============
gates copied from the new synthesis   560           573
flops added, as SDFH scan flops       71            71
nets of the new cones taken from      138           185
the routed netlist
gates removed, left without loads     77            76
buffers of the timing ECO, slew       0             3
hold buffers of the timing ECO        10            11
ECO cells resized by the timing ECO   17            48
====================================  ============  ============

The 76 removed gates are 69 of the old read data cones of ``u_csr`` and 7
of the old cones of ``pre_nak_go``. The route stage routed the 1,112 nets
that the patch touched again, and the timing stage 110 more. Sign-off counts
1,846 nets rerouted, since the router also moves neighbouring wires.

3 Scan chains and clock tree
============================

Each new flop was cut into the gap of a chain that adds the least wire, and
the chains' lengths were held within one flop of each other. The chains
are listed below.

=================================  =========  ==========  ===========
chain                              release    ECO         new flops
=================================  =========  ==========  ===========
``scan_in[0]`` to ``scan_out[0]``  1,604      1,622       18
``scan_in[1]`` to ``scan_out[1]``  1,604      1,622       18
``scan_in[2]`` to ``scan_out[2]``  1,604      1,622       18
``scan_in[3]`` to ``scan_out[3]``  1,604      1,621       17
=================================  =========  ==========  ===========

No chain gained a flop at its end, so each still ends on the released last
flop. The new flops were hung on 14 leaves of the register tree, each the
nearest with fewer flops than the tree's largest leaf (43), and five leaves
reached 43. No tree buffer was added. Each new flop's scan enable joined the
nearest net of the enable's tree that an even count of inverters separates
from ``scan_en``, with fewer flops than its largest net (46).

4 Hold buffers on the PCS inputs
================================

The constraints count the input delays from the register nearest the
tree's mean arrival. Read after sign-off's parasitics, that register is
``u_xbi/xbi_flit[119]`` at FF, clocked at 140.6 ps behind the ``u_xbi``
clock gate. The flops ``u_decoder/input_data[*]`` that take ``pcs_rx_data``
lie about 31 um north of their port buffers at the south edge, on
``clkbuf_leaf_92_clk`` behind seven tree buffers, and are clocked at
172.7 ps, 32 ps after the reference. With 8 ps of uncertainty and 6.7 ps of
hold time, such a path needs 47 ps of data delay, and the port buffer and
wire give 12. The release's own ECO stage had already put three hold
buffers beside each of these flops, which leave the worst at +8.55 ps.

::

    0.00  140.64 v input external delay
   11.09  152.75 v port_buffer5281/Y (BUFx4f_ASAP7_75t_L)
   15.03  167.78 v hold7109/Y (BUFx2_ASAP7_75t_R)
   16.03  183.81 v hold7110/Y (BUFx4_ASAP7_75t_R)
   12.08  195.89 v hold8947/Y (BUFx2_ASAP7_75t_R)
          195.92   data arrival time
  ...
    2.67  172.70 ^ u_decoder/input_data[33]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
          187.37   data required time

With this set-up these paths read 8.5 to 12 ps at FF, about the ECO's hold
margin. The router's hold repair by default also pads the ends that
meet the margin narrowly. In the earlier rerun of section 8 of the change
specification it added 1,057 buffers, two more on ``input_data[33]``
(``hold9909`` and ``hold10470``, beside the flop and the first hold buffer),
and such buffers cost 15 to 30 ps each at SS on these paths, so SS setup
fell to +55.3 ps. On the patched partition the same repair added 590
buffers for the 10 ends under a 12 ps margin. With the router's option that
pads only the ends that miss the margin, set in ``tools/tools.mk``, the
timing ECO added 11, one beside ``input_data[33]`` (``hold10603``). That
path's SS setup went from +138.9 to +109.0 ps, and the worst PCS input path
reads +84.2 ps at SS, where the release reads +85.5 ps.

5 Run time
==========

The wall time of each stage of ``make llr_port_eco1_layout`` is listed
below, on six threads of a machine under other load.

=================================  ========
stage                              time
=================================  ========
synthesis, four threads            19 s
flat netlist                       1 s
cone comparison                    about 35 s
netlist patch                      2 s
placement                          2 s
incremental route                  7 s
timing ECO, two extractions        69 s
antenna repair                     1 s
fill, final DEF and netlist        39 s
GDS                                83 s
slow view and abstract             42 s
typical view                       33 s
fast view                          33 s
mode constraints, two              7 s
equivalence, four threads          14 s
=================================  ========

6 Before and after
==================

The figures are listed below. The release's are those of record 011. The
set-up that matches sign-off is the timing ECO's, with sign-off's
parasitics read before the constraints and both corners loaded.

===============================  ==============  ==============  ==============
figure                           release 1.0.1   ECO set-up,     sign-off, run
                                                 final stage     ``eco_port_try``
===============================  ==============  ==============  ==============
setup, func, SS                  +75.63 ps       +41.76 ps       +46.77 ps
hold, func, FF                   +8.55 ps        +12.26 ps       +11.78 ps
setup, shift, SS                 +5.60 ns        -               +5.59 ns
cells added, removed, moved      -               658, 76, 0      658, 76, 0
nets rerouted                    -               1,222           1,846
cell area                        7,302.50 um2    -               7,381.75 um2
utilization                      53.0%           -               53.3%
wire                             476,762 um      -               483,962 um
===============================  ==============  ==============  ==============

The worst setup path is now the new logic: the timers of the hold and
``pre_nak_go``, on the subtractor of ``nak_offset``. The fast view reads
hold at +9.76 ps from constraints without drivers, where the release's
read +7.5 ps.

The sign-off command ran three times with ``--only
frozen,equiv,rtl,structure,timing,placement,routing,antenna -j 4 --out
build/signoff/eco_port_try`` on this layout, the third with the
configuration as committed. Its report ends as below, in 11 minutes.

::

    PASS  frozen       7 of 7 items passed, 166 s
            note: placement: frozen.except allows 76 changes
            note: clock_tree: frozen.except allows 71 changes
    PASS  equiv        6 of 6 items passed, 267 s
    PASS  rtl          7 of 7 items passed, 452 s
            note: not a full proof: 177 of 20846 compare points rest on
            20000 random cycles
    PASS  routing      6 of 6 items passed, 455 s
    PASS  clocks       10 of 10 items passed, 656 s
    SIGNOFF PARTIAL llr_port_eco1 (not signed off): 14 passed; not
      applicable: antenna

Clock skew reads 42 ps and port skew 23 ps. The own scan shift simulation
passed on ``build/llr_port_eco1/final.v`` with chains of 1,622, 1,622,
1,622 and 1,621 flops and no mismatch, the four-state reset simulation of
that netlist passed over 200 cycles, and the floorplan check of the final
DEF passed.

7 What failed
=============

* The first placement put each new cell once at the mean of its placed
  neighbours. The hold timers then missed setup by 423.6 ps before repair,
  and with every cell locked the repair changed one cell and ended at
  -235 ps. The patch stage now moves the new cells to the mean of all their
  neighbours until the places settle, and the timing ECO locks only the
  released cells.
* With the router's default hold repair the first patch got 769 hold
  buffers, hold at FF +14.76 ps and setup at SS +9.95 ps (section 4).
* make rebuilt the release partition's stages on the first call, since the
  stamps of the copied build named another checkout's absolute paths. The
  first six stages ran on eight threads before the call was stopped, and
  the rest on six. The rebuilt DEF and netlist equal release 1.0.1
  (section 1).
* The first ``--only`` run failed ``frozen`` on an except name that matched
  no change: fill is not judged, so ``FILLER*`` left the list.
* The second ``--only`` run failed ``equiv``: two registers of the
  syndrome unit, ``partial_sums[60]`` and ``[75]``, stayed undecided
  against the patched synthesis within the command's budget of 50,000
  conflicts. The layout keeps the release's synthesis of the decoder, whose
  XOR trees the new synthesis built otherwise. ABC with 1,000,000 conflicts
  proved the rest in 8 minutes. The configuration now names
  ``synth_eco.v``, the patched synthesis with the 11 modules that the patch
  left alone as the release synthesized them, which equivalence proves
  equal to the patched RTL, and the third run passed.

8 Not run
=========

* The whole sign-off run, and its bench, mutants, coverage, crossings, DRC,
  LVS, power and IR checks, so the layout is not signed off.
* Flat timing of a tile on the new views, and the tile's ECO on them.
* The target and macro checks, which read a whole run's reports.
