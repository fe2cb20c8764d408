.. ---------------------------------------------------------------
.. 021_repair_tests.rst  Tests of the three repairs of release 1.1.1
.. ---------------------------------------------------------------

===========================================
Tests of the three repairs of release 1.1.1
===========================================

1 What ran
==========

Release 1.1's RTL (the tree at commit 7957e4b) had three faults against
the interface and the specification. Each got a test in the project's own
unit benches before its mend was judged, and each test was run on the RTL
before the mend and on the mended RTL, in the simulator, with seed 1. The
commands are those of ``make unit-llr_credit_pool_rules_tb`` and
``make unit-llr_port_ack_window_tb``, with the RTL of commit 7957e4b laid
in a copy for the first run.

=================================  ==============================  =========================
Fault                              Cause                           Bench
=================================  ==============================  =========================
A write of POOL_RESERVE with       reserve and shared counts       ``llr_credit_pool_rules``
credits out over-grants the pool   split before the grant and      
                                   never split again               
A return between a demand's        the same split, two cycles      ``llr_credit_pool_rules``
split and its grant leaves a       before the grant                
shared entry counted                                               
A NAK and an older last ACK of     the ACK checked against the     ``llr_port_ack_window``
one VL in one codeword move the    pointer before the NAK          
ack pointer back                                                   
=================================  ==============================  =========================

2 Credit pool
=============

The bench drives ``llr_credit_pool`` as the tile does, keeps its own count
of credits out per port and VL, and checks every grant against the shared
part and POOL_CAP of the sizes in force, and POOL_FREE and the waiting
ports at every rest. The case lines of both runs are listed below.

=====================================  ===================================  ===================
Case                                   Before the mend (7957e4b)            Mended (318758e)
=====================================  ===================================  ===================
grant latency                          PASS, 4 cycles                       PASS, 4 cycles
steady load                            PASS                                 PASS
A, reserve raised to 100               FAIL, 370 errors, peak 1,568 out     PASS, peak 1,024
B, reserve lowered to 32               FAIL, 398 errors, peak 1,568 out     PASS, peak 1,024
raise, then lower                      FAIL, 11,151 errors, peak shared     PASS, peak shared
                                       1,183, POOL_FREE 416 at rest         768, POOL_FREE 0
race, reserve 32                       FAIL, 20 of 80 rests wrong           PASS, 0 of 80
race, shared part 2 to 7               FAIL, 19 of 72 rests wrong           PASS, 0 of 72
race, reserve 255                      FAIL, 20 of 20 rests wrong           PASS, 0 of 20
random, no reserve, writes at reset    PASS                                 PASS
random, writes at reset                PASS                                 PASS
random writes under traffic            FAIL, 31,971 errors                  PASS
=====================================  ===================================  ===================

Lines of the run before the mend::

    CASE A, reserve raised: FAIL, 370 errors, VL0 out 1024 at the write, +441 granted (allowed 0), peak 1568
    CASE race, reserve 32: FAIL, 20 errors, wrong rests by return delay +0 to +4: 7/9 5/15 8/18 0/22 0/16
    BENCH FAIL 43987 errors

The race shows only with returns up to two cycles after the refill
request, as the fault's cause predicts. The random case with writes at
reset passes on the RTL before the mend at seed 1 but fails at some other
seeds with the race's pattern, so it is not counted as a clean case. The
bench also passed on a pool written from the interface's rules alone,
outside the project, as a check of the bench itself.

3 ACK window after a NAK
========================

The bench brings one partition's link UP, sends flits 0 to 69 on one VL,
acknowledges up to 52, and sends one codeword with NAK(v, 55) and
ACK(v, 53) in the VL's three ACK slots, then probes the pointer with ACKs
and a second NAK(v, 54). It reads CW_GOOD, ACK_DROPPED, NAK_ACCEPTED and
NAK_IGNORED over the register bus and checks every flit pulled.

=========================  ==================================  ===========
Case                       Before the mend (7957e4b)           Mended
                                                               (f8ff77d)
=========================  ==================================  ===========
stale ACK, VL 0            FAIL, pointer 54, flits 54 to 69    PASS
                           sent again
stale ACK, VL 2            FAIL, the same                      PASS
stale ACK, VL 0, hold on   FAIL, the same                      PASS
ACK of n - 1, VL 1         PASS                                PASS
ACK past n, VL 0           PASS                                PASS
ACK past n, VL 3, hold on  PASS                                PASS
=========================  ==================================  ===========

Lines of the run before the mend::

    ERROR cycle 1979: NAK 55 ACK 53: ACK_DROPPED +0, expected +1
    ERROR cycle 2365: NAK 54 ACK 54: NAK_ACCEPTED +1, expected +0
    ERROR cycle 2365: NAK 54 ACK 54: flits sent: VL 0 54..69, expected none
    BENCH FAIL 15 errors

The reference model of the link had the same ordering fault and was mended
with the RTL (``make model-test``: 1,926 passed). The ACK checker of the
release 1.1 bench, which is locked, still checks the ACK against the pointer
before the codeword. None of its codewords mixes a valid NAK with an older
last ACK of the same VL, so it passes on both RTLs and cannot see this
fault.

4 Level benches on the mended RTL
=================================

The whole bench list of both levels ran on the mended RTL in the sign-off
command's function checks (record 022). Before that, the partition's
twelve bench runs and the tile's workload and failures runs passed in the
simulator on the mended replay store, and the tile's workload and failures
runs on the mended pool.

5 Cost
======

Trial syntheses of the module alone at 1.0 ns, outside the project's
flow, gave the figures below. The pool's growth is the per-port count of
the reserve left and the recount of the shared entries out.

======================  ============  ============  =============================
Module                  Before        After         Worst setup slack, estimate
======================  ============  ============  =============================
``llr_credit_pool``     13,410 cells  20,489 cells  met before and after repair
``llr_replay_store``    5,747 cells   5,804 cells   new compare +18.9 ps
======================  ============  ============  =============================
