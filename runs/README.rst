.. ---------------------------------------------------------------
.. README.rst  Table of the runs that decided something
.. ---------------------------------------------------------------

====
Runs
====

Each run that decided something has a record in this folder. The table
lists them in order. Setup and hold are at the slow (SS) and fast (FF)
corners in ``func``. A dash means that the run did not reach or measure
the figure.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 10 10 10 10 14

   * - Record
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - ``synthesis_first``, partition
     - synthesis
     - -0.8 (estimate)
     - -
     - -
     - -
     - -
     - 39,811 cells
   * - ``synthesis_first``, tile top
     - synthesis
     - +0.1 (estimate)
     - -
     - -
     - -
     - -
     - 19,539 cells
   * - ``flat_timing_estimate``, tile flat
     - placement
     - -130.4
     - -7,896
     - -5.8
     - -
     - -
     - -
   * - ``001_port_route_first``, partition
     - sign-off
     - +26.2
     - 0
     - +2.7
     - 0
     - 0 router
     - 13,274 um2 cells
   * - ``place_first``, partition
     - detailed placement
     - +39.9
     - 0
     - -
     - -
     - -
     - 42,572 cells, 114.9 x 233.3 um
   * - ``place_first``, tile
     - detailed placement
     - +39.6
     - 0
     - -
     - -
     - -
     - 25,625 top cells, 749.5 x 574.6 um
   * - ``001_port_route_first``, partition, run 2
     - sign-off
     - +40.2
     - 0
     - +9.1
     - 0
     - 0
     - 7,303 um2 cells, 53%
   * - ``002_tile_route_first``, tile
     - routed, GDS
     - +32.7 (flow)
     - 0
     - +9.5 (flow)
     - 0
     - 0, and 4,453 markers at the notch
     - 221,614 um2, 52%
   * - ``flat_timing_routed``, tile flat
     - routed
     - -42.3
     - -975
     - -36.6
     - -
     - -
     - -
   * - ``mutants_final``, both levels
     - bench and mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``004_port_signoff_pass``, partition 001d
     - sign-off, PASS
     - +37.4
     - 0
     - +4.0
     - 0
     - 0
     - 7,269 um2 cells, 52.9%
   * - ``005_tile_signoff_pass``, tile 002c
     - sign-off, PASS
     - +43.0
     - 0
     - +9.8
     - 0
     - 0 (870 of 4,350 windows)
     - 6,908 um2 top cells, 51.7%
   * - ``flat_timing_routed`` section 5, tile flat
     - routed
     - +37.0
     - 0
     - +4.1
     - -
     - -
     - -
   * - ``006_sizing_trials``, partition at P = 11 to 16
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 40,206 to 43,406 cells, 42,561 at P = 16
   * - ``007_port_scan_enable_slew``, partition 001e
     - sign-off, FAIL (slew)
     - +31.2
     - 0
     - +10.8
     - 0
     - 0
     - 27 checks passed
   * - ``009_port_signoff_001f``, partition 001f
     - sign-off, PASS
     - +75.6
     - 0
     - +8.6
     - 0
     - 0 (58 of 288 windows)
     - 7,303 um2 cells, 53.0%
   * - ``010_tile_signoff_002e``, tile 002e
     - sign-off, PASS
     - +73.8
     - 0
     - +2.7
     - 0
     - 0 (870 of 4,350 windows)
     - 6,963 um2 top cells, 51.7%
   * - ``010_tile_signoff_002e`` section 3, tile flat
     - routed
     - +54.0
     - 0
     - +9.6
     - -
     - -
     - -
   * - ``009_port_signoff_001f`` section 4, partition 001f
     - release, PASS
     - +75.6
     - 0
     - +8.6
     - 0
     - 0 (58 of 288 windows)
     - 7,303 um2 cells, 53.0%
   * - ``010_tile_signoff_002e`` section 5, tile 002e
     - release, PASS
     - +73.8
     - 0
     - +2.7
     - 0
     - 0 (870 of 4,350 windows)
     - 6,963 um2 top cells, 51.7%
   * - ``011_clean_build_1_0_1``, partition 001f, clean build of 27befb0
     - sign-off, PASS
     - +75.6
     - 0
     - +8.6
     - 0
     - 0 (58 of 288 windows)
     - 7,303 um2 cells, 53.0%
   * - ``011_clean_build_1_0_1``, tile 002e, clean build of 27befb0
     - sign-off, PASS
     - +73.8
     - 0
     - +2.7
     - 0
     - 0 (870 of 4,350 windows)
     - 6,963 um2 top cells, 51.7%
   * - ``011_clean_build_1_0_1`` section 4, tile flat at 81b4b0a
     - routed
     - +58.0
     - 0
     - +4.4
     - -
     - -
     - -
   * - ``011_clean_build_1_0_1`` section 6, partition 001f
     - release, PASS
     - +75.6
     - 0
     - +8.6
     - 0
     - 0 (58 of 288 windows)
     - 7,303 um2 cells, 53.0%
   * - ``011_clean_build_1_0_1`` section 6, tile 002e
     - release, PASS
     - +73.8
     - 0
     - +2.7
     - 0
     - 0 (870 of 4,350 windows)
     - 6,963 um2 top cells, 51.7%
   * - ``012_port_eco1``, partition 001f with ECO 1, eight checks
     - sign-off ``--only``, 14 passed
     - +46.8
     - 0
     - +11.8
     - 0
     - not run
     - 7,382 um2 cells, 53.3%
   * - ``013_tile_eco1``, tile ECO 1 on 002e, frozen and timing only
     - ECO layout, PARTIAL
     - +75.8
     - 0
     - +10.5
     - -
     - 0 router
     - 002e and 34 buffers, 51.7%
   * - ``014_port_eco1_first_whole``, ECO partition, clean rebuild, old bench
     - whole sign-off, FAIL on bench-driven checks only
     - +46.8
     - 0
     - +11.8
     - 0
     - 0
     - 7,382 um2 cells, 53.3%
   * - ``015_port_eco1_signoff``, ECO partition, bench of release 1.1
     - whole sign-off, PASS
     - +46.8
     - 0
     - +11.8
     - 0
     - 0 (58 of 288 windows)
     - 7,382 um2 cells, 53.3%
   * - ``016_eco1_whole_signoff``, ECO partition, commit e5a7189
     - whole sign-off, PASS
     - +46.8
     - 0
     - +11.8
     - 0
     - 0 (58 of 288 windows)
     - 7,382 um2 cells, 53.3%
   * - ``016_eco1_whole_signoff``, ECO tile, commit e5a7189
     - whole sign-off, PASS
     - +75.8
     - 0
     - +10.5
     - 0
     - 0 (870 of 4,350 windows)
     - 6,966 um2 top cells, 51.7%
   * - ``016_eco1_whole_signoff`` section 3, tile flat with ECO 1
     - routed
     - +41.8
     - 0
     - +10.5
     - -
     - -
     - -
   * - ``017_eco1_release``, ECO partition, commit be5ffc8
     - release run, PASS
     - +46.8
     - 0
     - +11.8
     - 0
     - 0 (58 of 288 windows)
     - 7,382 um2 cells, 53.3%
   * - ``017_eco1_release``, ECO tile, commit be5ffc8
     - release run, PASS
     - +75.8
     - 0
     - +10.5
     - 0
     - 0 (870 of 4,350 windows)
     - 6,966 um2 top cells, 51.7%
   * - ``018_eco1_make_signoff``, ECO partition, commit cd52bcf
     - ``make signoff`` from a clean checkout, PASS
     - +46.8
     - 0
     - +11.8
     - 0
     - 0 (58 of 288 windows)
     - 7,382 um2 cells, 53.3%
   * - ``018_eco1_make_signoff``, ECO tile, commit cd52bcf
     - ``make signoff`` from a clean checkout, PASS
     - +75.8
     - 0
     - +10.5
     - 0
     - 0 (870 of 4,350 windows)
     - 6,966 um2 top cells, 51.7%
   * - ``018_eco1_make_signoff`` section 3, tile flat with ECO 1
     - routed
     - +41.8
     - 0
     - +10.5
     - -
     - -
     - -
   * - ``019_grade_first_layouts``, grade partition 003a, commit 2e3d0d2
     - routed, flow's extraction
     - +19.4
     - 0
     - +10.4
     - 0
     - 0 router
     - 44,808 cells synthesized, 54%
   * - ``019_grade_first_layouts``, grade tile 004a
     - global route, stopped
     - -70.6
     - -70.6
     - +10.0
     - 0
     - -
     - 26,322 top cells synthesized, 52%
   * - ``019_grade_first_layouts``, grade partition 003b, commit c8548e6
     - routed, flow's extraction
     - +18.2
     - 0
     - +10.8
     - 0
     - 0 router
     - 54%
   * - ``019_grade_first_layouts``, grade tile 004b
     - routed, flow's extraction
     - +25.6
     - 0
     - +7.7
     - 0
     - 0 router
     - 52%
   * - ``020_grade_signoff``, grade partition 003b, commits c8548e6 and ab6ed68
     - whole sign-off, PASS (twice)
     - +14.6
     - 0
     - +10.8
     - 0
     - 0 (58 of 288 windows)
     - 7,489 um2 cells, 53.7%
   * - ``020_grade_signoff``, grade tile 004b, commit f516953
     - sign-off slack and electrical, electrical FAIL
     - +61.7
     - 0
     - +4.4
     - -
     - -
     - -
   * - ``020_grade_signoff``, grade tile 004c, commit 2e4fe31
     - whole sign-off, PASS
     - +41.0
     - 0
     - +9.9
     - 0
     - 0 (870 of 4,350 windows)
     - 6,844 um2 top cells, 51.6%
   * - ``020_grade_signoff`` section 4, grade tile flat
     - routed
     - +33.3
     - 0
     - +9.8
     - -
     - -
     - -
   * - ``020_grade_signoff`` section 4, grade partition 003b
     - release run, PASS
     - +14.6
     - 0
     - +10.8
     - 0
     - 0 (58 of 288 windows)
     - 7,489 um2 cells, 53.7%
   * - ``021_repair_tests``, credit pool and ACK window unit benches
     - simulation, FAIL before the mends, PASS after
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``022_release_1_1_1_signoff``, trial partition, tree of 25253aa
     - sign-off timing, electrical and slack FAIL on ``scan_en``
     - +30.0 (flow)
     - 0
     - -21.3 (shift, SS)
     - 0
     - -
     - -
   * - ``022_release_1_1_1_signoff``, partition 23b71732, commit ef3ff41
     - whole sign-off, PASS
     - +56.2
     - 0
     - +7.3
     - 0
     - 0 (58 of 288 windows)
     - 7,384 um2 cells, 53.3%
   * - ``022_release_1_1_1_signoff``, tile 8d8beba9, commit f845b0d
     - whole sign-off, PASS
     - +60.8
     - 0
     - +9.4
     - 0
     - 0 (870 of 4,350 windows)
     - 7,801 um2 top cells, 51.9%
   * - ``022_release_1_1_1_signoff``, tile flat, functional
     - routed
     - +57.9
     - 0
     - +9.4
     - -
     - -
     - -
   * - ``022_release_1_1_1_signoff``, tile flat, shift mode from ``scan_en``
     - routed
     - +4,620
     - 0
     - +41.8
     - -
     - -
     - -
   * - ``023_pool_cap_tests``, credit pool rules bench
     - simulation, FAIL before the limit at POOL_CAP, PASS after
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``024_release_1_1_2_tile``, tile 481d16bb, commit 8722d9e
     - whole sign-off, FAIL on setup, stopped
     - -2.1
     - -2.1
     - +10.1
     - 0
     - 0 (870 of 4,350 windows)
     - 33,161 top cells, 51.9%
   * - ``024_release_1_1_2_tile``, tile 3a48c5f8, commit 8c6d4d0
     - whole sign-off, PASS
     - +14.7
     - 0
     - +10.1
     - 0
     - 0 (870 of 4,350 windows)
     - 33,161 top cells, 51.9%
   * - ``024_release_1_1_2_tile``, tile flat, functional
     - routed
     - +45.0
     - 0
     - +8.8
     - -
     - -
     - -
   * - ``024_release_1_1_2_tile``, tile flat, shift mode from ``scan_en``
     - routed
     - +4,658
     - 0
     - +32.4
     - -
     - -
     - -
