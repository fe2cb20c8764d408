# nanning-llr

nanning-llr is the link-layer tile of a 128-port HPC switch, built on ASAP7 at
1.0 GHz. It terminates eight 106.25 Gb/s links. Each link arrives as
RS(272,257) codewords over GF(2^10), and carries 128-bit flits on four virtual
lanes under link-level retry with credits. One port partition (`llr_port`:
decoder, ack unit, transmit framer and a four-VL replay store on eight
256x64 SRAMs, with the codeword delay line on three 64x64 register files) is
hardened once and placed eight times in the tile top (`llr_tile`), which holds
the crossbar slices, the shared credit pool and the register port.

![Routed tile: six partitions on the south leg, two on the west leg, the notch at the northeast](doc/figures/llr_tile_routed.png)

The picture is of the routed tile layout 002e of release 1.0.1 (record
010, drawn at commit 8b4a502); ECO 1 of release 1.1 adds, resizes or
moves 60 of its top cells and keeps its outline, partitions and macros.

## Status

The released block is release 1.1. `make signoff`, run as one command
from a clean checkout of commit cd52bcf with an empty build folder,
rebuilt release 1.0.1 and ECO 1 at both levels and gave SIGNOFF PASS at
`llr_port_eco1` and `llr_tile_eco1`, and every own check passed on the
files that those runs sealed. The release runs of the sign-off command
passed at both levels on that build too, every recorded figure within
tolerance. Release 1.0.1 stays signed off
as the base of the ECO.

### Release 1.1 (ECO 1)

Release 1.1 adds a replay hold per VL, so that a lost codeword starts one
replay of each VL that it NAKs instead of one per repeated NAK, with the
port register `REPLAY_HOLD` (0x12, default 1024; 0 gives the release 1.0
rule). The rule is in the specification, sections 6.3, 7.3, 7.4, 8, 10.2,
11 and 15, the interface, sections 5.2 and 6, and the integration notes,
section 11; `doc/eco1.rst` is the change's record,
`doc/design_review.rst`, section 2, holds the review rows E1 to E10, and
`doc/release_notes_1.1.rst` holds the release notes. The RTL and bench
changes are patches in `eco/`, applied by `make eco1-sources` to
`build/eco1/src`, and the ECO is a script on the routed databases of
release 1.0.1 at each level (`flow/llr_port_eco1*`, `flow/llr_tile_eco1*`,
`flow/eco1/`).

What stands, from the runs of commits e5a7189 to cd52bcf
(`runs/016_eco1_whole_signoff.rst`, `runs/017_eco1_release.rst`,
`runs/018_eco1_make_signoff.rst`):

- **SIGNOFF PASS** from a clean checkout: `make signoff` at commit
  cd52bcf, with an empty build folder, exited 0 after 3 h 6 min. Both
  layouts came out with the DEF checksums of the earlier clean builds,
  the runs with `--record` left every line of `runs/signoff.csv` as it
  was, and the own checks inside the same command passed. The partition's
  run passed 28 checks and the tile's 29; the lock check was not
  applicable in that clone, and passed at both levels when run alone in
  the working checkout.
- **SIGNOFF PASS** in the release runs (`make release`, `signoff run
  --release`) at commit be5ffc8: `llr_port_eco1` with 30 checks and all
  23 recorded figures within tolerance, `llr_tile_eco1` with 31 checks and
  all 24 within tolerance. The whole runs at commit e5a7189 passed with 29
  and 30 checks on the same layouts, the clean build of record 014.
  Partition: setup +46.8 ps at SS, hold +11.8 ps at FF, DRC 0, 97.6 mW.
  Tile: setup +75.8 ps at SS, hold +10.5 ps at FF, DRC 0, 795.9 mW, drop
  1.68%. At both levels the long-link failures run (429 cycles each way)
  starts one replay per lost codeword, the new-flit rate (0.423 and 0.304)
  holds the floor of the specification, section 11 (0.24), and the replay
  run replays the whole 256-flit bank.
- The project's own checks (`make own-checks OWN_RUNS=build/release`, at
  commit eedcc0c) passed on the files that the release runs sealed:
  judged lists, scan shift through every chain, the four-state reset
  simulation on RTL and final netlists, flat timing across both levels
  (setup +41.8 ps at SS, hold +10.5 ps at FF), the targets of both levels
  (the partition's failures runs now measure the replay latency, 4 and 3
  NAKs at most 4 cycles), floorplan, macros, and the tile's failures run at 109 cycles each way
  (at most one replay start per NAKed number).
- The ECOs: partition 658 cells added, 76 removed, none moved, 1,846 nets
  rerouted (record 012); tile 34 hold buffers added, 20 cells resized, 6
  moved, 104 nets rerouted (record 013). Both repeat from a clean checkout
  with the same DEF.
- The bench gained, after the whole runs, cases N1, N2, W1 to W3 and N3,
  case N3 on VLs 1 to 3, and a lost codeword on each VL in every failures
  run. The sign-off command's draw now catches tile mutant 107 (control
  mutants 85.0%). `make bench-eco1-extra` (every run at the integration
  setting of `REPLAY_HOLD`, interoperation with a peer on either rule)
  passes its 26 runs.
- `make handoff` collects the 1.1 views (`build/handoff/1.1/`), the
  tile's views written one corner a session.

`signoff/pending` holds no open item, and nothing is open in the
sign-off of release 1.1.
CI (`.ci/run` on a clean clone with an empty home) took 20 min 1 s at
commit 04392c0 on an idle machine, and 24 min 22 s at commit fefecad
beside the tile's release run of record 018.

### Release 1.0.1

Release 1.0.1's design is that of release 1.0: the RTL frozen at
commit 4422f99 with `CHIEN_POSITIONS` = 16 (see the specification, sections
12.2 and 16), with the same constraints, floorplan and flow settings.
Release 1.0.1 changes the build: the tile's synthesis waits for the
partition's routed timing view, the own checks read only the layouts that
the sign-off runs judged, and the default thread count is the eight that the
run records name (`doc/release_notes.rst`, section 2).

`make -j 2 signoff` in a clean checkout of commit 27befb0, with an empty
build folder, rebuilt both levels to GDS (partition layout 001f, tile layout
002e) and gave **SIGNOFF PASS** at both levels in whole runs of the sign-off
command, with every recorded figure equal to that of release 1.0. The
project's own checks then passed in the same run on the files that the two
runs had sealed: scan shift through every chain, the four-state reset
simulation on RTL and final netlists, flat timing across both levels at SS
and FF on the sign-off parasitics, the target, floorplan and macro checks,
and the failures run at 109 cycles of link latency. Flat timing was run again
at commit 81b4b0a, which reads the parasitics before the constraints
(`runs/011_clean_build_1_0_1.rst`). A second clean build of 27befb0 gave the
same DEF and netlist checksums at both levels, and the release runs
(`signoff run --release`) passed at both levels on that second build, the
tile with all 19 record items within tolerance. The figures below come from these
runs.

`signoff/pending` holds no open item, and nothing is open in the sign-off.

CI took 19 min 37 s on a clean clone of commit 81b4b0a, on the release
1.0.1 bench. `runs/README.rst` lists every run.

## Targets and results

The table gives the results of release 1.1, the released block, against
each target: the release runs of the sign-off command at commit be5ffc8 on
the ECO layouts of both levels (partition 001f with ECO 1, tile 002e with
ECO 1) and, where marked, the project's own checks on the files that those
runs sealed (`runs/017_eco1_release.rst`). `make signoff` at commit
cd52bcf gave every figure of the table again, from a clean checkout
(`runs/018_eco1_make_signoff.rst`). The results of release 1.0.1 stand
beside them in `runs/016_eco1_whole_signoff.rst`, section 2.

| target | limit | partition `llr_port_eco1` | tile `llr_tile_eco1` |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 ns | setup +46.8 ps | setup +75.8 ps |
| hold at SS and FF | 8 ps uncertainty | +11.8 ps at FF | +10.5 ps at FF |
| flat timing across the hierarchy | met | | setup +41.8 ps at SS, hold +10.5 ps at FF (own script) |
| shift mode | 10 ns | setup +5.59 ns | setup +6.36 ns |
| FEC latency | at most 44 cycles | 41 at the partition pins | 42 |
| replay latency | at most 5 cycles | 4 | 4 |
| receive throughput | at least 106.25 Gb/s | 160 Gb/s | 160 Gb/s on every port |
| replay capacity | 256 flits per VL | 256 | 256 |
| restarts per lost codeword, 429 cycles each way | at most 1 (goal of ECO 1) | 1 | 1 |
| static IR drop | 0.6% partition, 2.4% top | 0.414% | 1.68% and 1.59% on the two rails |
| power | | 97.6 mW | 795.9 mW |
| SLVT share | at most 28% of cells | 5.4% (own script) | 18.4% of the top's cells (own script) |
| macros per partition | eleven, none 256x128 | 8 `fakeram_256x64` + 3 `fakeregfile_64x64` (own script) | 88 in eight partitions, none 256x128 in the GDS (own script) |
| utilization | 50% at start | 49.9% at start, 53.3% routed | 51.7% routed |
| channels between partitions | at most 12 um | | 11.664 um (own script) |
| routing layers | M1 to M6, top M1 to M7 | M1 to M6 (own script) | M1 to M7, M8 and M9 power (own script) |
| DRC, LVS | clean | 0, lvs PASS (58 of 288 windows) | 0, lvs PASS (870 of 4,350 windows) |
| cells | 52,000 and 28,000 ceilings | 43,315 synthesized | 25,342 top cells synthesized |
| die area | 26,807 and 433,883 um2 | 26,806.7 um2 | 433,882.1 um2 |
| mutants, coverage | 85% and 70%, 90% | 93.3% and 85.0%, lines 99.0%, branches 98.5% | 93.3% and 85.0%, lines 99.1%, branches 98.5% |

The partition slot is 114.912 um by 233.280 um and the tile's L outline
749.520 um by 578.880 um, with the notch from (381.456, 302.400) um. The
latencies are the largest over every codeword and every accepted NAK of the
sustained workload and the failures runs, at RTL and on both netlists; the
worst replay latency of 4 cycles is the worst legal pull pattern of the
specification, section 10.2, which the bench of release 1.1 produces.

## Known weaknesses

These were found by the benches' authors, by the model checking or by
reasoning, and are not yet closed. The first group is of release 1.0.1's
bench and design. The release 1.1 bench closes the missing reference model
of the ack unit, the untested long links and the seed-dependent mutant;
the hold closes the repeated restarts.

- The benches have no reference model of the ack unit. Which flits are
  forwarded is not predicted, `FLIT_DUPLICATE` is only printed, and of
  `NAK_ACCEPTED` and `NAK_IGNORED` only the sum is checked.
- At the tile, forced failures under `xbi_ready` stalls are not predicted:
  only their sum and a nonzero forced count are checked.
- The replay-latency check decides which NAKs are accepted by a rule that is
  narrower than the RTL's ignore rule. A case between the two would show as a
  false error, never as a false pass.
- The benches run the link at zero latency and at 109 cycles each way. Longer
  links, up to the bound of about 430 cycles that the hold after a core reset
  allows, are not exercised.
- The level benches run at `CHIEN_POSITIONS` = 16 only. The decoder unit
  bench runs at every value, and in CI at 11 and 16.
- Mutants that no bench catches and that change no specified output are
  listed with their reasons in `runs/mutants_final.rst`; they were judged by
  reasoning, not proved. One port
  mutant (the egress queue's count after a pop) is caught with the default
  seed only.
- After a rollback, idle VLs keep sending a NAK until a new flit of that VL
  commits, and a NAK repeated in every codeword restarts its replay once per
  codeword for one link round trip. Both cost bandwidth under failures, not
  correctness.
- One VL alone reaches about 0.67 flits per cycle with the default
  `INIT_WINDOW` of 128; 16 flits per 17 slots on a single VL needs about 180.
- DRC covered the share of windows that the sign-off command draws (58 of the
  partition's 288 and 870 of the tile's windows of 10 um); the rest of
  each GDS was not checked.
- The memories have typical timing views only, so every path through them,
  and the timing views of both levels, are estimates.
- The layout flow's stages read the constraints before the parasitics, so
  their port budgets count from another reference register than sign-off's,
  and the router's extraction differs from sign-off's by about 3 ps. On
  layout 002e the flow's ECO reads the tile's worst input hold path at
  +14.4 ps where sign-off reads +2.7 ps, so the flow repairs hold against
  optimistic figures. The hand-off constraints were resolved in the same
  order and name `u_egress6/tile_ready[0]` as the reference for `clk`,
  where sign-off picks `u_ingress6/tile_flit[125]`; input hold timed with
  them reads about 8 ps better than sign-off's.
- The tile's timing view leaves out the path exceptions that name ports
  (the reset inputs' and the register crossing's maximum delays), so it is
  tighter there than the tile's own constraints.

Found in the work on release 1.1:

- The hold cases N1, N2 and W1 to W3 were seen to fail on mutated copies
  of the RTL at the partition only. N1 does not show on its own that a
  restart clears the timer (at 1024 a restart that kept the old timer
  passes the case), and it uses pointers n, n + 5 and n + 6 rather than
  the specification's 40, 45 and 60.
- The write cases W1 and W2 hold back the written ports' codewords while
  the register write runs (about 580 cycles at the tile), and the tile's
  write must end within 72 cycles (59 measured); a slower write fails the
  case. W3 rests on losses staggered by 32 flits a port, and fails, not
  passes, if the traffic changes so that the reference model loses
  certainty.
- The tile's twelve runs took 49 s in all in the function checks of the
  CI try of be5ffc8, over the 40 s that keeps gate simulation and mutants
  short; the tile's bench also takes 9 to 13 minutes to build.
- Of the hold cases only the first variant of N3 runs on VLs 1 to 3;
  every other hold case, the second variant of N3 included, runs on VL 0
  only. Case E1's forced failure writes the slot-0 tag, so it cannot move
  to another VL as it stands.
- The new-flit goal of the long-link run (at least 0.24 per cycle) is the
  floor of the specification, section 11, for that run's own loss-free
  port and loss count; it is a bound for the run, not a figure of the
  link.
- The setting rule of `REPLAY_HOLD` (the loop plus 17 cycles) covers an
  error of up to 8 cycles in each direction's link latency; a PCS whose
  latency moves by a whole codeword needs its largest latency used.
- The partition's ECO copies cones by a comparison on random patterns, and
  equivalence of the final netlist to the patched RTL is the proof. Its
  list of removed gates in `[frozen]` is written by name and must be
  renewed if the patch changes.
- After ECO 1 the partition's worst setup path (+46.8 ps) runs through the
  new logic, against +75.6 ps in release 1.0.1.
- A tile sign-off run needs about 33 GB of memory for its largest process
  and 12 GB of disk for its folder (records 016 and 017); two earlier tries
  of the tile's whole run were lost, one to the memory of a partition run
  beside it and one to a full disk. Under `make -j 2` the two levels run
  side by side, which this machine's 47 GB may not hold at the moment that
  the partition's mutant draw runs; the release runs of record 017 reached
  40.2 GB, sampled each minute, with the partition's run started 77
  minutes after the tile's, and those of record 018 44.7 GB with the two
  runs started a minute apart.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs four branches
side by side: the reference model's self-test with the generated vectors and
the decoder unit bench at 11 and 16 positions; the sign-off command's function
checks (lock, design, bench, mutants, coverage) of each ECO level, on the
patched sources of release 1.1; and the
partition through synthesis, floorplan and global placement with the
floorplan and scan checks, the equivalence of that netlist to the RTL, and the
early constraint checks at both levels.

| target | what it does |
|---|---|
| `make ci` | the CI sequence above |
| `make model` | the Murphi models and the reference model's self-test (needs the rumur package; outside CI) |
| `make vectors` | regenerates `tests/cases/` from `model/gen_vectors.py` |
| `make synth-llr_port`, `make synth-llr_tile` | synthesis, with cells by unit |
| `make llr_port_place`, `make llr_tile_place` | floorplan, grid, scan and placement |
| `make llr_port_layout`, `make llr_tile_final` | clock tree, routing, timing ECO, fill and GDS |
| `make llr_tile_views`, `make handoff`, `make handoff-1.0.1` | abstract and timing views of the tile; every hand-off view of both levels of release 1.1 or 1.0.1, in `build/handoff` |
| `make ir-maps`, `make llr_tile_congestion_map` | static drop maps from the sign-off runs, the tile's congestion map |
| `make size-trials` | synthesis of the partition at every `CHIEN_POSITIONS` from 11 to 16 |
| `make eco1-sources` | the sources of release 1.1: the patches in `eco/` applied to a copy in `build/eco1/src` |
| `make llr_port_eco1_layout`, `make llr_tile_eco1_final` | ECO 1 on the routed release 1.0.1 databases, with the partition's views |
| `make signoff` | release 1.0.1 from a clean checkout to GDS, ECO 1 at both levels, then the sign-off command at `llr_port_eco1` and `llr_tile_eco1` (one after the other: the tile's run reaches 33 GB and 12 GB of disk, and the partition's mutant draw an estimated 15 GB, so `make -j 2` may not fit in 47 GB) and the project's own checks on the ECO layouts; 3 h 6 min from an empty build folder, at most 32 GB in use and 23 GB of build folder (record 018) |
| `make signoff-1.0.1`, `make function-1.0.1` | the sign-off and the function checks of release 1.0.1 on the released RTL |
| `make release`, `make release-1.0.1` | the release runs of the sign-off command at each level of release 1.1 or 1.0.1, in `build/release` |
| `make own-checks`, `make own-checks OWN_RUNS=build/release` | the project's own checks of release 1.1 on the files that its whole runs or its release runs sealed (`make own-checks-1.0.1` for release 1.0.1) |
| `make bench-eco1-extra` | every bench run of release 1.1 at the integration setting of `REPLAY_HOLD`, and interoperation with a peer on either rule at both levels |
| `make bench-eco1-release-h1`, `make mutant-egress-pop` | case H1 of the hold on the release RTL (an expected failure); mutant 3 of the draw at seeds 1 to 8 |

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. The synthesis, layout, simulation
and equivalence tools, their versions and which step each runs are listed in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the design, one module per file; `rtl/llr_params.vh` holds `CHIEN_POSITIONS` |
| `models/` | behavioural models of the SRAM macros and the clock gate |
| `tb/` | the self-checking benches of both levels |
| `tests/` | unit benches, scan and reset checks; `tests/cases/` holds generated vectors |
| `model/` | the reference model (code and link) and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the kit set-up script and the layout stages by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
