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

## Status

The signed-off release is 1.0.1. Release 1.1, the first change to the
released block, has passed the whole sign-off at both levels; its own
checks are met but for one, and its release runs at the tile are open.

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

What stands, from the runs of commits e5a7189 to 0f41968
(`runs/016_eco1_whole_signoff.rst`):

- **SIGNOFF PASS** at `llr_port_eco1` (29 checks) and at `llr_tile_eco1`
  (30 checks), in whole runs at commit e5a7189 on the clean build of
  record 014. Partition: setup +46.8 ps at SS, hold +11.8 ps at FF, DRC 0,
  97.6 mW. Tile: setup +75.8 ps at SS, hold +10.5 ps at FF, DRC 0,
  795.9 mW, drop 1.68%. At both levels the long-link failures run (429
  cycles each way) starts one replay per lost codeword, the new-flit rate
  (0.423 and 0.304) holds the floor of the specification, section 11
  (0.24), and the replay run replays the whole 256-flit bank.
- The ECOs: partition 658 cells added, 76 removed, none moved, 1,846 nets
  rerouted (record 012); tile 34 hold buffers added, 20 cells resized, 6
  moved, 104 nets rerouted (record 013). Both repeat from a clean checkout
  with the same DEF.
- The project's own checks ran on the sealed files of both runs: judged
  lists, scan shift through every chain, four-state reset simulation, flat
  timing across both levels (setup +41.8 ps at SS, hold +10.5 ps at FF),
  floorplan, macros and the tile's targets passed. The partition's
  target check **fails**: its failures runs, at 0 and at 429 cycles of
  link latency, measure no replay-latency sample. With one replay per
  loss these runs accept only a few NAKs that start replays; in a trace of
  the run at 0 cycles the one watched NAK was accepted within two cycles
  of a pause of two idle pulls, which the measurement leaves out (its
  replay came 4 cycles after acceptance). The run at 429 cycles was not
  traced. The latency is measured in the workload, link_latency and hold
  runs (at most 4 cycles), not in these two. The tile's whole failures run at 109 cycles
  each way passed (BENCH PASS, at most one replay start per NAKed
  number).
- The bench of release 1.1 gained cases N1, N2, W1 to W3 and N3 after the
  sign-off runs (commits 2cf0002 and 9fdc214), with `make
  bench-eco1-extra` (every run at the integration setting of
  `REPLAY_HOLD`, interoperation with a peer on either rule at both
  levels). N3 fails a copy of the RTL with the term of the tile draw's
  surviving mutant 107 at 1 on every VL, but the draw mutates VL 1 of
  port 4 and N3 runs on VL 0, so the draw still leaves 107 alive. The function checks of both levels pass on that bench in CI
  (a clean clone of 0f41968: 23 min 6 s, beside the tile's sign-off run).
- The partition's release run (`make release-llr_port_eco1`):
  **SIGNOFF PASS** with 30 checks, all 23 record items within tolerance,
  at commit 03b8bc9 on the same files. The tile's release run has not been run: a tile run needs
  about 2.5 hours, 33 GB of memory and 12 GB of disk.
- `make handoff` collects the 1.1 views (`build/handoff/1.1/`), the tile's views written one corner a
  session.

Open for release 1.1: the tile's release run; the partition's target
check (replay-latency samples in its failures runs); tile mutant 107,
which needs N3 on every VL.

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

The table gives the results of release 1.0.1, the signed-off release; the
results of release 1.1 at both levels are in
`runs/016_eco1_whole_signoff.rst`, section 2, beside those of 1.0.1.
It gives each target against the whole sign-off runs of commit 27befb0
(partition 001f, tile 002e) and, where marked, the project's own checks on
those layouts.

| target | limit | partition `llr_port` (001f) | tile `llr_tile` (002e) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 ns | setup +75.6 ps | setup +73.8 ps |
| hold at SS and FF | 8 ps uncertainty | +8.6 ps at FF | +2.7 ps at FF |
| flat timing across the hierarchy | met | | setup +58.0 ps at SS, hold +4.4 ps at FF (own script, commit 81b4b0a) |
| shift mode | 10 ns | setup +5.60 ns | setup +6.36 ns |
| FEC latency | at most 44 cycles | 41 at the partition pins | 42 |
| replay latency | at most 5 cycles | 2 | 3 |
| receive throughput | at least 106.25 Gb/s | 160 Gb/s | 160 Gb/s on every port |
| static IR drop | 0.6% partition, 2.4% top | 0.414% | 1.67% VDD, 1.58% VSS |
| power | | 97.2 mW | 793.9 mW, each partition at 97.22 mW |
| SLVT share | at most 28% of cells | 5.4% (own script) | 18.4% of the top's cells (own script) |
| macros per partition | eleven, none 256x128 | 8 `fakeram_256x64` + 3 `fakeregfile_64x64` | 88 in eight partitions, none 256x128 in the GDS (own script) |
| utilization | 50% at start | 49.9% at start, 53.0% routed | 51.7% routed |
| channels between partitions | at most 12 um | | 11.664 um (own script) |
| routing layers | M1 to M6, top M1 to M7 | M2 to M6 | M2 to M7, M8 and M9 power |
| DRC, LVS | clean | 0, lvs PASS (58 of 288 windows) | 0, lvs PASS (870 of 4,350 windows) |
| cells | 52,000 and 28,000 ceilings | 42,728 synthesized | 25,342 top cells synthesized |
| die area | 26,807 and 433,883 um2 | 26,806.7 um2 | 433,882.1 um2 |
| mutants, coverage | 85% and 70%, 90% | 93.3% and 90.0%, lines 98.8%, branches 98.2% | 93.3% and 85.0%, lines 99.0%, branches 98.3% |

The partition slot is 114.912 um by 233.280 um and the tile's L outline
749.520 um by 578.880 um, with the notch from (381.456, 302.400) um. The
latencies are the largest over every codeword and every accepted NAK of the
sustained workload and the failures run, at RTL and on both netlists
(`runs/008_latencies_in_workload.rst`).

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
- `make bench-eco1-extra` takes A = 57, right only at 16 Chien positions.
- The tile's twelve runs took 47 s in all in the function checks of the
  CI try of 7da7f64 (before N3, which adds about 1 s to the hold run),
  over the 40 s that keeps gate simulation and mutants short; the tile's
  bench also takes 9 to 13 minutes to build.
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
  and 12 GB of disk for its folder (record 016); two earlier tries of the
  tile's whole run were lost, one to the memory of a partition run beside
  it and one to a full disk. `make signoff` runs the two levels side by
  side under `make -j 2`, which this machine's 47 GB may not hold at the
  moment that the partition's mutant draw runs.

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
| `make signoff` | release 1.0.1 from a clean checkout to GDS, ECO 1 at both levels, then the sign-off command at `llr_port_eco1` and `llr_tile_eco1` (one after the other: the tile's run reaches 33 GB and 12 GB of disk, and the partition's mutant draw an estimated 15 GB, so `make -j 2` may not fit in 47 GB) and the project's own checks on the ECO layouts |
| `make signoff-1.0.1`, `make function-1.0.1` | the sign-off and the function checks of release 1.0.1 on the released RTL |
| `make release`, `make release-1.0.1` | the release runs of the sign-off command at each level of release 1.1 or 1.0.1, in `build/release` |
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
