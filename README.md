# nanning-llr

nanning-llr is the link-layer tile of a 128-port HPC switch, built on ASAP7.
It terminates eight 106.25 Gb/s links. Each link arrives as RS(272,257)
codewords over GF(2^10), and carries 128-bit flits on four virtual lanes
under link-level retry with credits. One port partition (`llr_port`:
decoder, ack unit, transmit framer and a four-VL replay store on eight
256x64 SRAMs, with the codeword delay line on three 64x64 register files) is
hardened once and placed eight times in the tile top (`llr_tile`), which
holds the crossbar slices, the shared credit pool and the register port.
The block comes in two speed grades of one design in the same outline,
slots and pins: release 1.1.2 runs the core clock at 1.0 GHz, and release
1.2 at 1.1 GHz. Release 1.2 was laid out from the sources before the
repairs of releases 1.1.1 and 1.1.2 and has not been laid out again since.

![Routed tile of release 1.1.2: six partitions on the south leg, two on the west leg, the notch at the northeast](doc/figures/llr_tile_routed.png)

The picture is of the routed tile of release 1.1.2 (record 024), drawn at
commit 8c6d4d0 by `make llr_tile_routed_picture`.

## Status

**Release 1.1.2 (1.0 GHz) gives SIGNOFF PASS at both levels, but is not
signed off: the top's own logic synthesizes to 33,161 cells against its
ceiling of 28,000** (`tile-top-cells` in `signoff/pending`, specification
section 12.2). Release 1.1.2 is release 1.1.1 with the credit pool's limit
at POOL_CAP: no grant takes a VL's credits out above POOL_CAP, also after
a write of POOL_RESERVE or POOL_CAP with credits out, and the pool's unit
bench fails on the sources before the repair (record 023). The partition
is release 1.1.1's, unchanged, with its SIGNOFF PASS at `llr_port_eco1`
(commit ef3ff41, record 022). The tile was laid out anew from the RTL at
commit 79f3a85. The whole run of its first layout missed setup by 2.1 ps
on one crossbar input and passed every other check that ended, DRC and
LVS among them. The second layout mends that miss in the timing ECO
(commit 1cd41b9), and its whole run gave SIGNOFF PASS at `llr_tile_eco1`
(commit 8c6d4d0, record 024, 29 checks). The own checks passed on the
files that this run sealed (`make own-checks`, 20 min). The release runs
of the sign-off command and `make signoff` from a clean checkout have not
been run for releases 1.1.1 and 1.1.2.

Release 1.1.1 (records 021 and 022) repaired release 1.1's credit pool
accounting when POOL_RESERVE changes or a return races a grant and the
check of a VL's last ACK after the NAK of its codeword, and timed
`scan_en` in the shift mode.

**Release 1.2 (1.1 GHz) is deferred.** Its figures below are of release
1.1's sources before the repairs, laid out at commits ab6ed68 and 2e4fe31
(record 020), where both levels gave SIGNOFF PASS and its partition's
release run passed. It carries the faults that releases 1.1.1 and 1.1.2
mend. `make signoff-1.2` would lay it out again from the repaired sources,
which has not been done.

Release 1.1 (commit cd52bcf, records 017 and 018) was an ECO on the routed
databases of release 1.0.1. Its ECO scripts and patches
(`flow/llr_port_eco1.mk`, `flow/llr_tile_eco1.mk`, `flow/llr_port_eco1/`,
`flow/llr_tile_eco1/`, `eco/eco1_rtl.patch`), the targets of release 1.0.1
and its sign-off configurations (`signoff/llr_port.toml`,
`signoff/llr_tile.toml`) stay in the tree outside the build and CI; they run
at commit 29c30c1.

`signoff/pending` holds one open item, the top's cell count. CI
(`.ci/run` on a clean clone with an empty home) passed in 19 min 3 s at
commit 69315cd. The history of the releases
is in
[doc/release_notes.rst](doc/release_notes.rst),
[doc/release_notes_1.1.rst](doc/release_notes_1.1.rst),
[doc/release_notes_1.1.1.rst](doc/release_notes_1.1.1.rst),
[doc/release_notes_1.1.2.rst](doc/release_notes_1.1.2.rst) and
[doc/release_notes_1.2.rst](doc/release_notes_1.2.rst).

## Targets and results

The table gives each release's results against its targets. Release
1.1.2's partition is release 1.1.1's, with the figures of its whole run at
commit ef3ff41 (record 022); the tile's come from the whole run at commit
8c6d4d0 and the own checks on the files that it sealed (record 024).
Release 1.2's come from the whole runs and own checks of record 020. "Own"
marks a figure of the project's own scripts; the rest are the sign-off
command's.

| target | limit | 1.1.2 partition | 1.1.2 tile | 1.2 partition | 1.2 tile |
|---|---|---|---|---|---|
| cells of logic | 52,000 and 28,000 | 43,540 | **33,161 of the top, missed** | 44,307 | 25,930 of the top |
| core clock at SS, 0.63 V, 100 C | 1.0 ns, 0.909 ns | setup +56.2 ps | setup +14.7 ps | setup +14.6 ps | setup +41.0 ps |
| hold at SS and FF | 8 ps uncertainty | +7.3 ps at FF | +10.1 ps at FF | +10.8 ps at FF | +9.9 ps at FF |
| flat timing across the hierarchy | met | | setup +45.0 ps, hold +8.8 ps (own) | | setup +33.3 ps, hold +9.8 ps (own) |
| shift mode | 10 ns | setup +4.61 ns, from `scan_en` | setup +5.59 ns, from `scan_en` | setup +5.66 ns | setup +6.28 ns |
| `scan_en` in the shift mode | 3.0 ns at the tile, 4.0 ns at the partition (own budgets) | setup +4.61 ns | setup +5.59 ns; flat setup +4.66 ns, hold +32.4 ps (own) | not timed | not timed |
| FEC latency | at most 44 cycles | 41 | 42 | 41 | 42 |
| replay latency | at most 5 cycles | 4 | 4 | 4 | 4 |
| receive throughput | at least 106.25 Gb/s | 160 Gb/s | 160 Gb/s | 176 Gb/s | 176 Gb/s on every port |
| replay capacity | 256 flits per VL | 256 | 256 | 256 | 256 |
| restarts per lost codeword, 429 cycles each way | at most 1 | 1 | 1 | 1 | 1 |
| static IR drop | 0.6% partition, 2.4% top | 0.414% | 1.68% | 0.440% | 1.78% |
| power, sustained workload | | 97.8 mW | 797.3 mW | 103.2 mW | 842.0 mW |
| SLVT share | at most 28% of cells | 5.8% (own) | 20.3% of the top's cells (own) | 6.6% (own) | 24.2% of the top's cells (own) |
| macros per partition | eleven, none 256x128 | 8 + 3 (own) | 88 in eight partitions, none 256x128 (own) | 8 + 3 (own) | 88 in eight partitions, none 256x128 (own) |
| utilization | 50% at start | 50.3% at start, 53.3% routed | 51.9% routed | 50.6% at start, 53.7% routed | 51.6% routed |
| channels between partitions | at most 12 um | | 11.664 um (own) | | 11.664 um (own) |
| DRC, LVS | clean | 0, PASS | 0, PASS | 0, PASS | 0, PASS |
| die area | 26,807 and 433,883 um2 | 26,806.7 um2 | 433,882.1 um2 | 26,806.7 um2 | 433,882.1 um2 |
| mutants, coverage | 85% and 70%, 90% | 93.3%, 85.0%, lines 99.0% | 90.0%, 85.0%, lines 98.8% | 93.3%, 85.0%, lines 99.0% | 93.3%, 85.0%, lines 99.1% |

The partition slot is 114.912 um by 233.280 um and the tile's L outline
749.520 um by 578.880 um, with the notch from (381.456, 302.400) um, in
both grades. The latencies are the largest over every codeword and every
accepted NAK of the sustained workload and the failures runs, at RTL and on
both netlists. DRC covers the windows that the sign-off command draws, and
the memories have typical timing views only, so every path through them is
an estimate.

## Known weaknesses

These are open in release 1.1.2, and, where they say so, in the grade. They
were found by the benches' authors, by the model checking, by the sign-off
runs or by reasoning.

- The top's own logic synthesizes to 33,161 cells against its ceiling of
  28,000. The credit pool takes 22,235 of them: every port keeps its
  credits out per VL against the reserve, with a round of three stages on
  each VL in every cycle.

- At the tile, forced failures under `xbi_ready` stalls are not predicted:
  only their sum and a nonzero forced count are checked.
- The replay-latency check decides which NAKs are accepted by a rule that is
  narrower than the RTL's ignore rule. A case between the two would show as a
  false error, never as a false pass.
- The ACK checker of the release 1.1 bench, which is locked, checks a VL's
  last ACK against the pointer before the codeword's NAK, the fault that
  release 1.1.1 mended in the RTL. None of its codewords mixes the two, so it
  passes on both RTLs; the project's unit bench `llr_port_ack_window_tb`
  checks the rule.
- The level benches run at `CHIEN_POSITIONS` = 16 only, where the framer
  builds no sof spacing. The decoder unit bench runs at every value, and in
  CI at 11 and 16. The tile's transmit spacing bench
  (`llr_tile_tx_spacing_tb`) checks the framing and the sof spacing at
  the tile's PCS transmit ports in CI at 11 and 16, with no traffic, so
  it holds empty slots only.
- The level benches never write POOL_RESERVE or POOL_CAP under traffic. The
  pool's unit bench does, at the pool's own pins.
- After a return races a grant, POOL_FREE can read up to three entries per
  port low for one cycle, and those credits are offered again three cycles
  later. A VL's rounds are limited for two cycles once a new POOL_RESERVE
  takes effect, and for as long as a size write leaves more shared entries
  out than the new shared part; a limited round grants to one port, at
  most every other cycle, so the VL refills slowly until returns bring the
  shared entries back within the shared part. Near the reserve boundary the
  round-robin turn follows the shared parts planned in stage one, which a
  racing return can make differ from the parts granted.
- The pool's rules bench writes POOL_CAP and POOL_RESERVE in one cycle,
  which the register port cannot, so after a write it accepts a grant that
  follows any POOL_CAP and any POOL_RESERVE of the arbiter's latency.
- Mutants that no level bench catches and that change no specified output
  are listed with their reasons in `runs/mutants_final.rst`; they were
  judged by reasoning, not proved (partition 6, 23, 98, 99 and 108; tile 0,
  22, 96, 99 and 113). Tile 5 of the present draw and tile 31 of release
  1.1.1's are caught by the pool's unit bench (`make mutant-pool-survivors`).
- After a rollback, idle VLs keep sending a NAK until a new flit of that VL
  commits, which costs bandwidth under failures, not correctness.
- One VL alone reaches about 0.67 flits per cycle with the default
  `INIT_WINDOW` of 128; 16 flits per 17 slots on a single VL needs about 180.
- DRC covered only the windows that the sign-off command draws (the
  partition's 58 of 288 and the tile's 870 of 4,350 windows of 10 um).
- The memories have typical timing views only, so every path through them,
  and the timing views of both levels, are estimates.
- The partition's timing views are written with `scan_en` held at 0, so
  they have no arc at its pin. The tile's run times `scan_en` to the top's
  scan flops and clock gates only; the path on into the partitions is
  timed by the partition's run from its pin and, whole, by the flat timing
  of the own checks.
- The layout flow's stages read the constraints before the parasitics, so
  their port budgets count from another reference register than sign-off's
  (28 ps earlier on the crossbar inputs of the tile's first layout of
  release 1.1.2). Only the tile's timing ECO counts them again after its
  last extraction, and it mends what misses there by threshold swaps
  alone. The router's extraction differs from sign-off's.
- The tile's timing view leaves out the path exceptions that name ports,
  so it is tighter there than the tile's own constraints.
- The hold cases N1, N2 and W1 to W3 were seen to fail on mutated copies
  of the RTL at the partition only. N1 does not show on its own that a
  restart clears the timer, and it uses pointers n, n + 5 and n + 6 rather
  than the specification's 40, 45 and 60.
- The write cases W1 and W2 hold back the written ports' codewords while
  the register write runs, and the tile's write must end within 72 cycles
  (59 measured). W3 rests on losses staggered by 32 flits a port.
- Each level's bench runs take about 42 s in all, over the 40 s that the
  sign-off command names for short gate simulation and mutants.
- Of the hold cases only the first variant of N3 runs on VLs 1 to 3;
  every other hold case runs on VL 0 only. Case E1's forced failure writes
  the slot-0 tag, so it cannot move to another VL as it stands.
- The new-flit goal of the long-link run (at least 0.24 per cycle) is a
  bound for that run, not a figure of the link, and the setting rule of
  `REPLAY_HOLD` covers an error of up to 8 cycles in each direction's link
  latency.
- The grade's top uses 24.2% SLVT cells against the ceiling of 28%, so
  little Vt room is left for an ECO there. In the grade the tile's tree
  clocks the partitions' registers about 120 ps ahead of the top's; the
  partition's `pcs_tx_ready` budget counts this (specification, section
  17.2), no other budget does.
- The GDS carries the dates of its writing, so a rebuilt layout with the
  same DEF has a new GDS, and a tile's run needs its partition's PASS on
  that GDS again.
- A tile run needs about 33 GB of memory for its largest process and 12 GB
  of disk, so `make signoff` runs the tile's run alone, after the
  partition's.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs four branches
side by side: the reference model's self-test with the generated vectors,
the decoder unit bench at 11 and 16 positions, the project's unit
benches and the transmit spacing bench on the framer mutant; the sign-off command's function checks (lock, design, bench,
mutants, coverage) of each level of release 1.1.2; and the flow, which
synthesizes and places the partition, checks its floorplan and scan
targets, proves that netlist equal to the RTL, and runs the early
constraint checks of both levels. The lock check of every configuration
compares the project's copies of the locked files, the limits of both
grades and the release 1.1 bench included, with the locked originals; in a
clone that has no locked copy beside it, the sign-off command reports it as
not applicable.

| target | what it does |
|---|---|
| `make ci` | the CI sequence above |
| `make signoff` | release 1.1.2 from a clean checkout: both levels from synthesis to GDS, the sign-off command at the partition and then at the tile, and the own checks |
| `make signoff-1.2` | the same for the 1.1 GHz grade, from the repaired sources |
| `make release-LEVEL` | the release run of the sign-off command at one level, in `build/release` |
| `make own-checks`, `make own-checks-1.2` | the own checks of release 1.1.2 or 1.2 on the files that their runs sealed |
| `make synth-llr_port`, `make synth-llr_tile`, `make llr_port_layout`, `make llr_tile_final` | synthesis of release 1.1.2 with cells by unit, which fails on a level over its cell ceiling, and its layout |
| `make unit-benches` | the unit benches of the credit pool and of the partition's ACK window, and the tile's transmit spacing bench at 11 and 16 positions |
| `make mutant-pool-survivors`, `make mutant-framer-spacing` | the unit benches on mutated copies of the credit pool and of the framer, which must fail |
| `make grade-TARGET` | any layout target in the grade's folders, for example `make grade-llr_port_layout` or `make grade-llr_tile_final` |
| `make synth-llr_port_1100mhz`, `make synth-llr_tile_1100mhz` | the grade's synthesis, with cells by unit |
| `make handoff`, `make handoff-1.2` | every hand-off view of a release, in `build/handoff` |
| `make abstract-check` | the grade partition's abstract against release 1.1.2's |
| `make model`, `make vectors` | the Murphi models (needs the rumur package; outside CI), the generated vectors |

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. The synthesis, layout, simulation
and equivalence tools, their versions and which step each runs are listed in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the design, one module per file; `rtl/llr_params.vh` holds `CHIEN_POSITIONS` |
| `eco/` | the bench change of release 1.1, which make applies to a copy, and the RTL patch of its ECO, outside the build |
| `models/` | behavioural models of the SRAM macros and the clock gate |
| `tb/` | the self-checking benches of both levels |
| `tests/` | unit benches, scan, reset and abstract checks; `tests/cases/` holds generated vectors |
| `model/` | the reference model (code and link) and the Murphi models |
| `constraints/` | SDC by level, grade and mode |
| `flow/` | the kit set-up script and the layout stages by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
