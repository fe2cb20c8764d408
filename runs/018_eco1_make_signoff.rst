.. ---------------------------------------------------------------
.. 018_eco1_make_signoff.rst  Release 1.1 by make signoff, clean checkout
.. ---------------------------------------------------------------

===============================================
Release 1.1 by ``make signoff``, clean checkout
===============================================

1 What ran
==========

Release 1.1 had been signed off from layouts that make built, with the
sign-off runs, release runs and own checks started one by one as make
targets (records 014, 016 and 017). This run is the README's single
command. A clean clone of commit cd52bcf, on a newly started machine with
an empty build folder (a link to a folder outside the checkout), ran
``make signoff`` under ``/usr/bin/time -v``, with the default thread
counts. It exited 0 after 3 h 6 min 5 s of wall time.

The steps and their times, from the log and the files' dates, were:

================================================  ================
Step                                              Wall time
================================================  ================
Kit set-up, synthesis and layout of ``llr_port``  1 min 39 s
(release 1.0.1, layout 001f)
ECO 1 of the partition, views and constraints     about 4 min
Sign-off of ``llr_port_eco1`` (four jobs)         about 21 min
Partition views of 1.0.1, tile synthesis and      about 8 min
layout 002e, ECO 1 of the tile
Sign-off of ``llr_tile_eco1`` (ten jobs)          about 2 h 14 min
Own checks on the sealed files                    18 min
================================================  ================

The largest process reached 29.2 GB (``Maximum resident set size``), and
the memory in use, sampled each minute, at most 32.1 GB of 47 GB. The
build folder held 23 GB at the end.

2 Sign-off results
==================

Both levels passed::

    SIGNOFF PASS llr_port_eco1: 28 passed; not applicable: lock, antenna,
    rebuilt, levels, faults, record
    judged_layout: 19 files sealed with verdict PASS
    SIGNOFF PASS llr_tile_eco1: 29 passed; not applicable: lock, antenna,
    rebuilt, faults, record
    judged_layout: 25 files sealed with verdict PASS

Each run has one check less than its whole run of record 016, the lock
check. It compares the configuration's locked limits with the locked copy
that the sign-off command looks for outside the checkout, and the clone
had none beside it. The limit files of ``signoff/`` are byte for byte
that copy, and ``signoff run signoff/LEVEL.toml --only lock`` from the
project's working checkout passed at both levels (``PASS lock 2 of 2
items passed``).

``make signoff`` runs with ``--record``. The partition's run wrote 21
figures and the tile's 22 to ``runs/signoff.csv``, and the file did not
change in a single line, so every recorded figure of records 016 and 017
was reproduced exactly. The layouts equal those of the earlier clean
builds, compared by checksum:

==========================================  ==============  ===============
File                                        This run        Earlier record
==========================================  ==============  ===============
``build/llr_port/final.def``, 1.0.1         403cbfa5...     011, 014
``build/llr_tile/final.def``, 1.0.1         e4d42b39...     011
``build/llr_port_eco1/synth_eco.v``         0c8c48ce...     017
``build/llr_port_eco1/final.def``           85775fd7...     012, 014, 016
``build/llr_tile_eco1/final.def``           ad6d7c4b...     016, 017
==========================================  ==============  ===============

The figures of both runs are therefore those of record 016: partition
setup +46.8 ps at SS, hold +11.8 ps at FF, 97.6 mW, drop 0.414%, DRC 0 in
58 of 288 windows; tile setup +75.8 ps at SS, hold +10.5 ps at FF, shift
setup +6.36 ns, 795.9 mW, drop 1.68%, DRC 0 in 870 of 4,350 windows,
utilization 51.7%. Both draws left the survivors of record 017 (partition
6, 23, 98, 99 and 108; tile 0, 22, 98, 112 and 114), at 93.3% and 85.0%
at each level.

The partition's timing views were written one corner a session, from
constraints without ``set_driving_cell``. The fast view's clock-to-output
is that of the fast corner: ``csr_ack`` reads 202.5 ps at the smallest
load in ``llr_port_fast.lib``, against 355.6 ps in ``llr_port_slow.lib``.

3 Own checks
============

``make own-checks`` ran inside ``make signoff`` on the files that both
runs sealed. Every check passed:

=======================================  ======================================
Check                                    Result
=======================================  ======================================
Judged lists, and their negative check   PASS, 19 and 25 files as judged; the
                                         check failed on both bad inputs
Scan shift through every chain           PASS, the partition's four chains of
                                         1,622, 1,622, 1,622 and 1,621 flops,
                                         the tile's 37 chains of 57,837 flops
Four-state reset simulation, RTL and     PASS at both levels, 200 cycles
final netlists
Flat timing, SS                          setup +41.8 ps, hold +24.6 ps, no
                                         endpoint below 0
Flat timing, FF                          setup +274.1 ps, hold +10.5 ps, no
                                         endpoint below 0
Targets, partition                       PASS: SLVT 5.4%, eleven macros; the
                                         failures runs at 0 and 429 cycles
                                         measure 4 and 3 NAKs, at most 4
                                         cycles, in the bench, synthesized
                                         and final netlist runs
Targets, tile                            PASS: SLVT 18.4%, channels 11.664
                                         um, FEC at most 42 and replay at
                                         most 4 cycles in every run
Floorplan, final                         PASS at both levels
Macros                                   PASS in 30 checks
Long-link failures run of the tile, 109  BENCH PASS, at most one replay start
cycles each way                          per lost codeword, 0.502 new flits
                                         per cycle on the worst port
=======================================  ======================================

4 Release runs and hand-off on this build
=========================================

The release runs of record 017 judged layouts with the same checksums at
commit be5ffc8. They were run again on this build, from the same clone,
with ``make release-llr_tile_eco1`` (ten jobs) and ``make
release-llr_port_eco1`` (four jobs, at the kernel's highest kill
priority) started one minute apart. Make rebuilt no layout. The memory
in use, sampled each minute, reached 44.7 GB of 47 GB about eight minutes
in, while both runs were in their early checks.

The partition's run took 26 min 43 s and gave::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS llr_port_eco1: 29 passed; not applicable: lock, antenna,
    rebuilt, levels, faults
    judged_layout: 19 files sealed with verdict PASS

with setup +46.8 ps at SS, hold +11.8 ps at FF, and mutants at 93.3% and
85.0%.

The tile's run took 2 h 22 min 47 s, with 33.7 GB in its largest
process and the CI try of commit fefecad beside it for 24 minutes, and
gave::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS llr_tile_eco1: 30 passed; not applicable: lock, antenna,
    rebuilt, faults
    judged_layout: 25 files sealed with verdict PASS

The level check read the partition's release report, which had passed by
then.

``make handoff`` then ran in the same clone in 3 min 36 s. It
wrote the tile's views one corner a session and collected both levels'
views under ``build/handoff/1.1``. The tile's DEF there has the checksum
of the judged one (ad6d7c4b...).
