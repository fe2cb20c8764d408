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

This is release 1.0.1. Its design is that of release 1.0: the RTL frozen at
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

CI (`.ci/run`) took 19 min 37 s on a clean clone of commit 81b4b0a with an
empty home, beside the tile's release run. `runs/README.rst` lists every run.

## Targets and results

The table gives each target against the whole sign-off runs of commit 27befb0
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
reasoning, and are not yet closed.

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

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs four branches
side by side: the reference model's self-test with the generated vectors and
the decoder unit bench at 11 and 16 positions; the sign-off command's function
checks (lock, design, bench, mutants, coverage) of each level; and the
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
| `make llr_tile_views`, `make handoff` | abstract and timing views of the tile; every hand-off view of both levels |
| `make ir-maps`, `make llr_tile_congestion_map` | static drop maps from the sign-off runs, the tile's congestion map |
| `make size-trials` | synthesis of the partition at every `CHIEN_POSITIONS` from 11 to 16 |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command at both levels (side by side under `make -j 2`) and the project's own checks |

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
