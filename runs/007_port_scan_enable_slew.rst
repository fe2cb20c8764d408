.. ---------------------------------------------------------------
.. 007_port_scan_enable_slew.rst  Slew miss on the scan enable tree
.. ---------------------------------------------------------------

======================================
Partition sign-off, layout 001e
======================================

1 What ran
==========

Layout 001e is the partition at CHIEN_POSITIONS = 16 after the RTL of
commit 6412bdc, built by the flow of commit 01343d3. A whole run of the
sign-off command judged it and ended in SIGNOFF FAIL, with 27 checks
passed and one failed.

::

    FAIL  electrical   slew 0.3238 ns against 0.320 ns on 10 pins
    PASS  slack        setup +31.2 ps SS, hold +10.8 ps FF (func)
    PASS  power        97.67 mW

A whole run of the tile on layout 002d was started from the same commit
and stopped before its end, when the machine was shut down. It gave no
verdict and has no figures.

2 Cause
=======

The ten pins lie on the buffer tree of ``scan_en`` near the crossbar
ingress slice: one ``INVx1`` (``u_xbi/rebuffer25``) drives nine
``INVx4``, and its output edge is 3.8 ps slower than the limit. The
flow's functional constraints hold ``scan_en`` at 0 by case analysis, so
the repair of slew and capacitance took the net as a constant and never
judged its tree. The sign-off command judges every net in every mode.

3 Fix
=====

The ECO stage now lifts the case analysis on ``scan_en``, repairs slew and
capacitance with the stage's margins, and sets the case again before it
repairs timing. On the routed database of 001e it gave the figures below.
The first column is the sign-off run, the second the ECO stage's own
timing on its extraction, so the two columns come from different timers.

=====================================  =============  =============
figure                                 sign-off run   ECO stage
=====================================  =============  =============
slew and capacitance violations        13 (flow)      0
setup, func, SS                        +31.2 ps       +29.7 ps
hold, func, FF                         +10.8 ps       +8.9 ps
=====================================  =============  =============

The count of 13 is the stage's own count before its repair, with
``scan_en`` free. Sign-off counted the 10 pins above.

The layouts built after this fix are 001f and 002e.
