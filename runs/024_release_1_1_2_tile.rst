.. ---------------------------------------------------------------
.. 024_release_1_1_2_tile.rst  Tile layout and sign-off of release 1.1.2
.. ---------------------------------------------------------------

===============================================
Tile layout and whole sign-off of release 1.1.2
===============================================

1 What ran
==========

Release 1.1.2 changes only the tile's credit pool (record 023), so the
partition of release 1.1.1 stands: its layout (DEF 23b71732), views and
GDS were not made again, and the judged list of its whole run at commit
ef3ff41 still matched every file before each tile run. The tile was
synthesized and laid out anew from the RTL at commit 79f3a85 by the stages
of release 1.1.1, and judged at ``llr_tile_eco1`` in whole runs of the
sign-off command with 10 jobs.

2 First layout
==============

The first layout (DEF 481d16bb) took 7 min 29 s from synthesis to GDS. Its
whole run at commit 8722d9e failed one check, by 2.1 ps on one endpoint::

    FAIL  slack        35 of 36 items passed, 3301 s
            fail setup/func/SS: -0.002093 ns (at least 0), xbi0_ready to u_ingress0/tile_cw_valid$_SDFFE_PP0P_/D; 1 of 14732 endpoints miss, by 0.002093 ns in all

The next four endpoints, all on crossbar inputs of ports 0 and 3, had
+0.5 to +3.5 ps. Every other check that had ended passed: lock, size,
structure, design, equivalence, bench, RTL, gate simulation, coverage,
mutants, placement, LVS, crossings, power, parasitics, electrical, corners
and DRC. The run was stopped after 1 h 15 min, before grid, routing, IR
drop, clocks, the SDC checks, levels, goals and faults had ended.

The layout flow read the same paths at +23.7 ps. The port budgets count
from the register nearest the mean clock arrival, and the timing ECO stage
read the constraints before it extracted the wires, so it found that
register on unextracted clock wires. Sign-off counted the crossbar inputs
from ``u_ingress7/skid_flit[6]``, whose clock arrives at 514.8 ps at SS,
and the flow from a register about 28 ps earlier, so the stage, which
repairs setup below a margin of 10 ps, left those paths alone. The failing
path carries nine hold buffers.

3 Fix
=====

From commit 1cd41b9 the tile's ECO stage is a script of its own. After
the repair and the final extraction it reads the constraints again, which
adds the budgets from the register that sign-off finds, and runs a setup
repair limited to threshold swaps, which moves no cell and no wire. The
flow's figures of the ECO stage on the routed database of the first
layout are listed below.

=================================  ===========  ===========  ===========
Step                               Setup, SS    Hold, SS     Hold, FF
=================================  ===========  ===========  ===========
Before the ECO                     +23.8 ps     +21.3 ps     +8.0 ps
After the repair (759 new cells)   +23.7 ps     +24.4 ps     +10.2 ps
Budgets counted again              -2.2 ps      +24.4 ps     +2.3 ps
After 10 threshold swaps           +13.5 ps     +24.4 ps     +2.3 ps
=================================  ===========  ===========  ===========

The hold at FF of the third and fourth rows is the lesser of the two
budgets that the constraints then hold for each input. The ECO stage, final
checks and GDS of the second layout (DEF 3a48c5f8) took 4 min 12 s.

4 Whole run of the second layout
================================

The whole run of the second layout at commit 8c6d4d0 gave SIGNOFF PASS
with 29 checks, after 3 h 09 min with a peak of 28.2 GB; its DRC and
IR-drop items waited while two CI trials ran beside it::

    SIGNOFF PASS llr_tile_eco1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of both runs are listed below.

===================================  ====================  ====================
Figure                               First layout          Second layout
                                     (8722d9e)             (8c6d4d0)
===================================  ====================  ====================
Verdict                              FAIL, stopped         SIGNOFF PASS
Setup at SS, func                    -2.1 ps               +14.7 ps
Hold at FF, func                     +10.1 ps              +10.1 ps
Setup at SS, shift                   not read              +5.59 ns
Static IR drop, VDD and VSS          not ended             1.68%, 1.59%
Power, sustained workload            not ended             797.3 mW
Synthesized cells of the top         33,161                33,161
Utilization, routed                  51.9%                 51.9%
Lines, branches                      98.8%, 97.9%          98.8%, 97.9%
Mutants, control mutants             90.0%, 85.0%          90.0%, 85.0%
LVS, DRC                             PASS, PASS            PASS, 0 (870 of 4,350
                                                           windows)
===================================  ====================  ====================

The setup of the second layout's worst endpoints, all crossbar inputs,
reads +14.7 to +16.5 ps::

    u_ingress0/skid_flit[19]$_DFFE_PP_ 0.0147
    u_ingress0/skid_flit[79]$_DFFE_PP_ 0.0159
    u_ingress3/tile_flit[47]$_DFFE_PP_ 0.0165

5 Own checks
============

The own checks ran on the second layout, with sign-off's netlist and
parasitics, first in parts while the run's last items went on, and then
whole by ``make own-checks`` on the files that the run sealed, which
passed in 20 min.

=====================================  =========================================
Check                                  Result
=====================================  =========================================
Judged lists                           PASS, 18 and 24 files as judged
Scan shift, both levels                PASS, 37 chains at the tile
Four-state reset, RTL and netlists     PASS
Flat timing                            setup +45.0 ps at SS, hold +8.8 ps at FF
Flat timing from ``scan_en``, shift    setup +4,658 ps, hold +32.4 ps at FF,
                                       57,962 of 57,962 pins reached
Targets                                SLVT 5.8% and 20.3%, channels 11.664 um
Floorplan, macros                      PASS
Long-link failures run                 PASS
Unit benches, pool mutants             PASS; the pool bench fails on both mutants
=====================================  =========================================

6 What was not run
==================

The release run of the sign-off command and ``make signoff`` from a clean
checkout were not run. The partition was not judged again.
