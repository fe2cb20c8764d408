.. ---------------------------------------------------------------
.. 003_port_delay_line_grid.rst  Denser M5 over the delay-line SRAMs
.. ---------------------------------------------------------------

===================================
Partition grid over the delay line
===================================

1 Cause
=======

Sign-off run 2 of ``llr_port`` failed the partition's share of the
static drop:

::

    fail drop/VDD: 0.60871 % (at most 0.6), 4.26 mV at
      u_decoder/u_delay_line/banks[1].u_bank/u_macro (5.044, 188.88)
    fail drop/VSS: 0.61814 % (at most 0.6), 4.33 mV at
      u_decoder/u_delay_line/banks[0].u_bank/u_macro (5.044, 216.96)

The drop map put the grid itself within 1 mV of the supply. The rest
lay between the M5 straps and the point at which each delay-line SRAM
draws its 3 mW: its supply pins are M4 rails 0.096 um wide, crossed by
the core's M5 straps every 2.16 um. The replay SRAMs draw 4 mW on wider
rails and dropped 1.3 mV.

2 Fix
=====

The delay-line SRAMs get a grid of their own with M5 straps at 1.08 um
(width 0.120 um, 0.420 um between the two rails), joined to their M4
rails and to the M6 straps, with no halo, so that the core's M5 straps
reach the rows beside them. A first trial with the SRAMs' 1.08 um halo
left one M2 rail beside the third SRAM without a via up (PDN-0257). The
partition was rebuilt from the grid stage in a separate clone, so that
the tile's sign-off kept reading the earlier partition.

3 Figures
=========

===========================  =================  =================
figure                       before (001c)      after (001d)
===========================  =================  =================
drop VDD, sign-off           0.609% (4.26 mV)   0.40% (2.77 mV)
drop, worse rail, sign-off   0.618% (4.33 mV)   0.414% (2.90 mV)
setup SS, flow extraction    +26.6 ps           +43.4 ps
hold FF, flow extraction     +9.9 ps            +4.4 ps
router violations            0                  0
cells                        49,928             49,668
===========================  =================  =================

4 Not checked
=============

Only ``ir`` (with the power run it needs) was signed off on the rebuilt
partition (PASS, 2 of 2 items); its drc, lvs, routing and slack were not run again, and the
tile was signed off on the partition before this change. Hold at FF
came out at 4.4 ps, at the low end of what flat timing of the tile
may take away.
