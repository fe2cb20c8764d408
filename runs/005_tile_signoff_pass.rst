.. ---------------------------------------------------------------
.. 005_tile_signoff_pass.rst  Whole sign-off of tile layout 002c
.. ---------------------------------------------------------------

=============================
Tile sign-off, layout 002c
=============================

1 What ran
==========

The tile was rebuilt on the partition views of layout 001d, written with
wire parasitics (record 004), and placed on the L outline with the notch
pins 0.096 um inside the die. ``signoff run signoff/llr_tile.toml -j 12
--record`` judged layout 002c at commit adb973e with CHIEN_POSITIONS = 16.
The run took 203 minutes, most of it drc, routing and ir. Its figures are
the ``llr_tile`` rows of ``runs/signoff.csv``.

The check lines below are taken from the run's report. Times are the
seconds from the start of the run at which each check ended.

::

    PASS  bench        14 of 14 items passed, 247 s
    PASS  coverage     lines 98.96%, branches 98.25%, 298 s
    PASS  mutants      93.3% of all, 85.0% of control, 1363 s
    PASS  crossings    79 crossings, 1269 s
    PASS  placement    die 433,882 um2, utilization 51.7%, 400 s
    PASS  slack        setup +43.0 ps SS, hold +9.8 ps FF (func), 4189 s
    PASS  clocks       skew 29 ps, port skew 20 ps, slew 28 ps, 9683 s
    PASS  power        796.4 mW, of which macros 780.0 mW, 5077 s
    PASS  ir           1.68% (11.8 mV), 10664 s
    PASS  drc          0 violations on 870 of 4,350 windows, 6647 s
    PASS  lvs          metal and vias traced to the pins, 4642 s
    PASS  routing      0 router violations, 1,025,311 um of wire, 12156 s
    SIGNOFF PASS llr_tile: 29 passed; not applicable: frozen, antenna,
      rebuilt, faults, record

2 Notes of the report
=====================

The report's notes say what each check left out. They are listed here as
they bear on the result.

* drc ran the deck on 870 of the die's 4,350 windows. The other windows
  were not checked in this run.
* lvs has no device deck on this kit. The GDS's metal and vias were traced
  to the cells' pins, and the partitions were traced to their pins, not
  inside.
* slack timed the partitions by their Liberty views, not flat. Flat timing
  across both levels is the project's own script (record
  ``flat_timing_routed``, section 5: setup +37.0 ps SS, hold +4.1 ps FF).
* power takes each partition at the 97.51 mW of its own run and leaves out
  glitch power.
* The equivalence of the tile compared 56 of 23,144 points by 20,000
  random cycles, not by proof (the credit pool's clipped free counts).
* The mutant survivors were a scan enable of a clock gate stuck at 1, a
  macro clock inverted at one pin, a lost reset of the register-port
  synchronizer seen only in the ingress slice, and two replay-store
  control inversions. All figures stay above the bars of 26 of 30 and 14
  of 20.

3 Result
========

The tile is signed off at layout 002c with CHIEN_POSITIONS = 16. Only the
project's own scan, four-state and target scripts were not run again on
this layout during the run.
