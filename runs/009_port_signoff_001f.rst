.. ---------------------------------------------------------------
.. 009_port_signoff_001f.rst  Whole sign-off of partition layout 001f
.. ---------------------------------------------------------------

================================
Partition sign-off, layout 001f
================================

1 What ran
==========

``make -j 2 signoff TOOL_THREADS=8 SIGNOFF_JOBS_llr_port=4
SIGNOFF_JOBS_llr_tile=10`` ran in a clean checkout of commit 9a47713 with
an empty build folder. It synthesized the RTL frozen at 4422f99, built the
partition to GDS with the ECO stage (layout 001f) and ran every check of
the sign-off command with ``--record``, while the tile was built and judged
beside it (record 010). The partition's run took 26 minutes. Its figures
are the ``llr_port`` rows of ``runs/signoff.csv``.

A second build of the same commit in another folder gave a DEF and a
netlist with the same checksums, so the flow repeats exactly at the pinned
thread count.

The check lines below are taken from the run's report, with the second at
which each check ended.

::

    PASS  slack        36 of 36 items passed, 544 s
    PASS  electrical   13 of 13 items passed, 539 s
    PASS  routing      6 of 6 items passed, 800 s
    PASS  power        3 of 3 items passed, 838 s
    PASS  bench        12 of 12 items passed, 848 s
    PASS  ir           2 of 2 items passed, 1057 s
    PASS  clocks       10 of 10 items passed, 1097 s
    PASS  gatesim      18 of 18 items passed, 1158 s
    PASS  drc          3 of 3 items passed, 1430 s
    PASS  mutants      2 of 2 items passed, 1531 s
    SIGNOFF PASS llr_port: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

2 Figures
=========

The figures of the run are listed below against the last whole runs of
layouts 001d (record 004) and 001e (record 007).

===============================  =============  ==============  =============
figure                           001d           001e            001f
===============================  =============  ==============  =============
verdict                          PASS           FAIL (slew)     PASS
synthesized cells                42,561         not read        42,728
setup, func, SS                  +37.4 ps       +31.2 ps        +75.6 ps
hold, func, FF                   +4.0 ps        +10.8 ps        +8.6 ps
setup, shift, SS                 +5.59 ns       not read        +5.60 ns
clock skew, port skew            not read       not read        43 ps, 24 ps
static drop, worse rail          0.414%         not read        0.414%
power                            97.5 mW        97.67 mW        97.2 mW
utilization                      52.9%          53%             53.0%
wire                             474,451 um     not read        476,762 um
router and DRC violations        0 and 0        0 and 0         0 and 0
mutants killed, all and control  93%, 90%       not read        93.3%, 90.0%
coverage, lines and branches     98.8%, 98.2%   not read        98.8%, 98.2%
===============================  =============  ==============  =============

The synthesized count is 167 cells above that of 001d, from the RTL
changes since e191855 (specification, section 16). Setup at SS is 44 ps
better than on 001e. The paths of 001e were not kept, so the cause of the
gain was not traced. Hold at FF stays above the 4 to 6 ps that flat timing
loses against the partition alone (record 010, section 3).

3 Notes of the report
=====================

* drc ran the deck on 58 of the die's 288 windows of 10 um. 48,453 markers
  lie in 11 rules that stock blocks break too and were not judged.
* The memories have typical timing views only, so paths through them are
  estimates, and their power is what the specification gives.
* rtl compared 182 of 20,633 points by 20,000 random cycles, not by proof,
  and compared with ``scan_en`` at 0 and without the scan outputs.
* crossings did not search the shift mode.
* The mutant survivors are ports 6, 22, 98 and 106, the four judged in
  record ``mutants_final``. Fourteen mutants were set aside by the check's
  own rule (idle RAM pins, unused reads, word order or scan mode).

4 Release run
=============

Once the figures above were committed to ``runs/signoff.csv`` (commit
d393a0c), ``signoff run signoff/llr_port.toml --release -j 4`` judged the
same layout from a clean checkout of that commit. A release run has no
open items to lean on and compares every recorded figure with the run
record. It ended in 21 minutes.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS llr_port: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

Every one of the 16 recorded figures equalled its recorded value. The
configuration lists no fault of its own, so the release planted none.
