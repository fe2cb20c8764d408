.. ----------------------------------------------------------------------
.. release_notes_1.1.2.rst  Release notes of the tile, release 1.1.2
.. ----------------------------------------------------------------------

======================================
nanning-llr release 1.1.2 notes
======================================

Release 1.1.2 is release 1.1.1 with one repair in the tile's credit pool.
No grant now takes a VL's credits out above POOL_CAP, also after a write of
POOL_RESERVE or POOL_CAP with credits out. The partition is that of release
1.1.1, unchanged, with its layout and its SIGNOFF PASS at ``llr_port_eco1``
(commit ef3ff41). The tile was synthesized and laid out anew from the RTL
at commit 79f3a85 (record "Tile layout and whole sign-off of release
1.1.2"). The whole run of its first layout missed setup by 2.1 ps on one
crossbar input, which the timing ECO of the second layout mends. The whole
run of the second layout gave SIGNOFF PASS at ``llr_tile_eco1`` (commit
8c6d4d0, 29 checks), and the project's own checks passed on the files that
that run sealed.

The release is not signed off: the top's own logic synthesizes to 33,161
cells against the specification's ceiling of 28,000 (section 12.2), an
open item in ``signoff/pending``.

1  What changed from release 1.1.1
==================================

The repair is listed below. The pool's unit bench fails on the sources of
release 1.1.1 and passes on the repaired ones (record "Tests of the credit
pool's limit at POOL_CAP").

=====================================  ==========================================
Fault in release 1.1.1                 Repair
=====================================  ==========================================
After a write of POOL_RESERVE or       While the shared free count is below zero,
POOL_CAP with credits out, a port      and while a new POOL_RESERVE takes effect,
below its reserve was granted while    a VL's rounds are limited: one port in
its VL was at or over POOL_CAP, up to  round-robin order is granted from its
1,054 credits out on a VL of 1,024     reserve left, up to POOL_CAP less the
and 1,024 on a VL cut to 900           credits out (``llr_credit_pool``)
=====================================  ==========================================

The interface states the limited rounds (section 4), and sections 5.2 and 6
refer to them. Ports, registers, latencies and the link format are those of
release 1.1.1. Stage one of the pool now plans from the reserve left less
the two rounds in flight, which its own counter always equalled, and drops
that counter, so the top's own logic grows by 322 cells only, from 32,839
to 33,161.

2  Layouts
==========

The partition's layout, views and GDS are release 1.1.1's. The tile is laid
out by the stages of release 1.1.1, unchanged, in the outline of release
1.0.

============  ============  =========  ========================================
Level         Module        Instances  Layout
============  ============  =========  ========================================
Partition     ``llr_port``  8          release 1.1.1's, DEF 23b71732
Top           ``llr_tile``  1          new, DEF 3a48c5f8 (first layout
                                       481d16bb)
============  ============  =========  ========================================

3  Runs behind the release
==========================

.. list-table::
   :header-rows: 1
   :widths: 28 16 18 38

   * - Run
     - Level
     - Result
     - Figures
   * - Pool's rules bench before and after the repair (record "Tests of
       the credit pool's limit at POOL_CAP")
     - Credit pool
     - Fail before, pass after
     - 5 of 14 cases fail before, 13,369 errors, peaks of 1,054 out of
       1,024; all pass after
   * - Whole sign-off run of the partition, commit ef3ff41 (release
       1.1.1)
     - ``llr_port_eco1``
     - SIGNOFF PASS, 28 checks
     - Setup +56.2 ps at SS, hold +7.3 ps at FF (func), drop 0.414%,
       97.8 mW, mutants 93.3% and 85.0%
   * - Whole sign-off run of the tile's first layout, commit 8722d9e
     - ``llr_tile_eco1``
     - FAIL on slack, stopped
     - Setup -2.1 ps at SS on one endpoint, xbi0_ready to
       u_ingress0/tile_cw_valid; 18 checks passed, DRC and LVS among them
   * - Whole sign-off run of the tile's second layout, commit 8c6d4d0
     - ``llr_tile_eco1``
     - SIGNOFF PASS, 29 checks
     - Setup +14.7 ps at SS, hold +10.1 ps at FF (func), shift setup
       +5.59 ns from ``scan_en``, drop 1.68%, 797.3 mW, DRC 0 (870 of 4,350
       windows), lines 98.8%, branches 97.9%, mutants 90.0% and 85.0%, one
       replay start per lost codeword and 0.304 new flits per cycle,
       3 h 09 min beside two CI trials, 28.2 GB peak
   * - Own checks (``make own-checks``) on the sealed files
     - Both levels
     - Passed
     - Judged lists, scan shift, four-state reset simulation, flat timing (setup +45.0 ps
       at SS, hold +8.8 ps at FF), flat timing of the shift mode from
       ``scan_en`` to all 57,962 scan enable pins (setup +4,658 ps, hold
       +32.4 ps at FF), the targets (SLVT 5.8% and 20.3%, channels
       11.664 um), floorplan, macros, the long-link failures run, the unit benches and the
       pool mutants against the unit bench

4  Open
=======

The top's cell count is over its ceiling. The release runs of the sign-off command
(``make release``) and ``make signoff`` from a clean checkout with an empty
build folder have not been run for release 1.1.1 or 1.1.2.
Release 1.2 is deferred: its layouts are of the sources of release 1.1.
