.. ---------------------------------------------------------------
.. 023_pool_cap_tests.rst  Tests of the credit pool's limit at POOL_CAP
.. ---------------------------------------------------------------

============================================
Tests of the credit pool's limit at POOL_CAP
============================================

1 What ran
==========

In release 1.1.1 the credit pool granted each port's reserve left with no
check of the VL's credits out against POOL_CAP. A write of POOL_RESERVE or
POOL_CAP with credits out can leave more shared entries out than the new
shared part, and then a port below its reserve was still granted while
the VL was at or over its capacity. The pool's rules bench
(``tests/unit/llr_credit_pool_rules_tb.sv``) was made to check this, and
was run on the RTL before the mend (commit 1cd1a0e) and on the mended RTL
(commit 79f3a85), in the simulator with seed 1, by the command of
``make unit-llr_credit_pool_rules_tb``, with the RTL of 1cd1a0e laid in a
copy for the first run.

The bench changed in four ways:

* Every grant is held to POOL_CAP of the sizes in force, reserve grants
  too. Before, reserve grants were exempt from that check.
* At a rest, a port below its reserve may wait only while its VL's
  credits out are at POOL_CAP or above.
* Within the arbiter's latency after a write, a grant may follow any
  POOL_CAP and any POOL_RESERVE of that span together, since the two are
  separate registers that the bench writes in one cycle. Without this, the
  random case failed once at seeds 2 and 3 on a grant that followed the
  new POOL_CAP and the old POOL_RESERVE two cycles after a write.
* Three cases are added. C raises POOL_RESERVE from 32 to 128
  (POOL_CAP / 8) after 2,000 cycles of traffic at the dry pool with
  windows of 255, which spreads the holdings between 116 and 138 on VL 0.
  D cuts POOL_CAP to 900 while port 7 runs on a window of 8 with a peer
  that sends on 5% of cycles, so that it holds less than its reserve of
  32 (23 and 18 credits on VL 0 at the write in the two runs). E is C with the ports over the new reserve then
  kept idle, holding their credits and their returns, while the others
  get their returns back and go on sending.

In C, D and E the crossbar's returns stop before the write, and the case
then checks the grants after the write, the peak of the credits out
against the larger of POOL_CAP and the credits out once the write has
reached the rounds, and the rests with the returns held and after them.

2 Results
=========

The case lines of both runs are listed below.

=====================================  ===================================  ==========================
Case                                   Before the mend (1cd1a0e)            Mended (79f3a85)
=====================================  ===================================  ==========================
grant latency                          PASS, 4 cycles                       PASS, 4 cycles
steady load                            PASS                                 PASS
A, reserve raised to 100               PASS, peak 1,024                     PASS, peak 1,024
B, reserve lowered to 32               PASS, peak 1,024                     PASS, peak 1,024
C, reserve raised to 128               FAIL, 20 errors, peak 1,047          PASS, peak 1,024
D, POOL_CAP cut to 900                 FAIL, 81 errors, peak 1,024          PASS, peak 1,008, no grant
                                                                            after the write
E, C with idle holders                 FAIL, 6,272 errors, 1,054 out        PASS, 1,024 out with the
                                       with the holders idle                holders idle
raise, then lower                      PASS                                 PASS
race, reserve 32                       PASS, 0 of 80 rests wrong            PASS, 0 of 80
race, shared part 2 to 7               PASS, 0 of 72 rests wrong            PASS, 0 of 72
race, reserve 255                      PASS, 0 of 20 rests wrong            PASS, 0 of 20
random, no reserve, writes at reset    PASS                                 PASS
random, writes at reset                FAIL, 127 errors                     PASS
random writes under traffic            FAIL, 6,869 errors                   PASS
=====================================  ===================================  ==========================

Lines of the run before the mend::

    ERROR case D, POOL_CAP cut, port 7 under its reserve cycle 11364: VL 2 grant '{'h0, 'h0, 'h0, 'h0, 'h0, 'h0, 'h0, 'h1} takes credits out 1007 -> 1008, shared 765 -> 765 of 644 (POOL_CAP 900, POOL_RESERVE 32)
    ERROR case E, reserve raised, idle holders of shared entries cycle 14602: VL 0 grant '{'h3, 'h0, 'h0, 'ha, 'h0, 'hf, 'h0, 'h5} takes credits out 1021 -> 1054, shared 30 -> 30 of 0 (POOL_CAP 1024, POOL_RESERVE 128)
    BENCH FAIL 13369 errors

The errors of the random case with writes at reset come from sizes with
POOL_CAP under 8 x POOL_RESERVE, which the interface does not allow but
the bench writes at times (POOL_CAP 0 with POOL_RESERVE 1, for example).
The mended pool keeps the limit there too. The random cases' stimulus
depends on the grants, so the two runs did not drive the same traffic.

3 A coarser mend
================

A copy of the RTL before the mend was changed to hold every port's reserve
left at 0 while the shared free count is below zero or a reserve change is
being applied. It passes D, and fails C with 10 errors and E with 37, on
ports left waiting under their reserve with the VL's credits out at 1,022
of 1,024::

    ERROR case C, reserve raised to POOL_CAP / 8, uneven holdings cycle 3089: rest after the write: port 1 VL 0 waits for 255 with 124 out, under its reserve of 128, VL out 1022 of 1024

Such a pool stops every reserve grant of a VL for as long as one port's
peer holds shared entries unspent. The mended pool grants from the reserve
up to POOL_CAP less the credits out instead (interface, section 4).

4 What was not run
==================

The level benches do not write POOL_RESERVE or POOL_CAP under traffic, so
the limited rounds are exercised by this unit bench alone. The bench runs
at seed 1 in the unit benches and in CI; the mended pool also passed it at
seeds 2 to 8, run once by hand.
