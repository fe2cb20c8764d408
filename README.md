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

Both levels are routed to GDS from the RTL of commit e191855, which is
frozen (see the specification, section 16). Both levels give **SIGNOFF
PASS** in whole runs of the sign-off command: the partition on layout 001d
(`runs/004_port_signoff_pass.rst`) and the tile on layout 002c (29 checks
passed, levels among them, in 203 minutes), with their figures in
`runs/signoff.csv`. Flat timing across both levels passes at both corners on
those runs' parasitics (`runs/flat_timing_routed.rst`, section 5).
`signoff/pending` holds no open item. The project's scan shift, four-state
and target scripts were last run on the layouts before 001d and 002c and
were not run again on them, so the design is not yet signed off in full.

The figures come from those runs and from the benches on the frozen RTL.
`runs/README.rst` lists every run.

## Targets and results

| target | limit | partition `llr_port` (sign-off, 001d) | tile `llr_tile` (sign-off, 002c) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 ns | setup +37.4 ps | setup +43.0 ps |
| hold at SS and FF | 8 ps uncertainty | +4.0 ps at FF | +9.8 ps |
| flat timing across the hierarchy | met | | setup +37.0 ps at SS, hold +4.1 ps at FF (own script) |
| shift mode | 10 ns | setup +5.59 ns, hold +4.0 ps | slack PASS in shift |
| FEC latency | at most 44 cycles | 41 at the partition pins | 42 (tile bench) |
| replay latency | at most 5 cycles | 2 | 2 (tile bench) |
| receive throughput | at least 106.25 Gb/s | 160 Gb/s | 160 Gb/s on every port (tile bench) |
| static IR drop | 0.6% partition, 2.4% top | 0.414% | 1.68%, ir PASS |
| power | | 97.5 mW | 796.5 mW, each partition at 97.51 mW |
| SLVT share | at most 28% of cells | 3.8% (synthesis) | 6.5% of the top (synthesis) |
| macros per partition | eleven, none 256x128 | 8 `fakeram_256x64` + 3 `fakeregfile_64x64` | 88 in eight partitions |
| utilization at start | 50% | 49.9% (52.9% routed) | 52% routed |
| channels between partitions | at most 12 um | | 11.664 um |
| routing layers | M1 to M6, top M1 to M7 | M2 to M6 | M2 to M7, M8 and M9 power |
| DRC, LVS | clean | 0 and clean | drc PASS (870 windows), lvs PASS |
| cells | 52,000 and 28,000 planned ceilings | 42,561 synthesized | 25,478 top cells synthesized |
| mutants, coverage | 85% and 70%, 90% | 93% and 90%, lines 98.8%, branches 98.2% | mutants and coverage PASS |

The partition slot is 114.912 um by 233.280 um and the tile's L outline
749.520 um by 578.880 um, with the notch from (381.456, 302.400) um. The
tile's congestion map (`doc/figures/llr_tile_congestion.png`) and the
static drop maps of each rail (`make ir-maps`, `doc/figures/`) come from
the same layouts.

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
- A NAK that names an unsent flit (review row R14) has no directed bench case.
  It is covered by the replay pipeline model and by the workload's check of
  every replayed flit against the data first sent under its number.
- The benches have no PCS or channel latency, so the 1024-cycle hold after a
  core reset is exercised only at zero latency.
- Mutants that no bench catches and that change no specified output are
  listed with their reasons in `runs/mutants_final.rst`. One port mutant (the
  egress queue's count after a pop) is caught with the default seed only.
- After a rollback, idle VLs keep sending a NAK until a new flit of that VL
  commits, and a NAK repeated in every codeword restarts its replay once per
  codeword for one link round trip. Both cost bandwidth under failures, not
  correctness.
- One VL alone reaches about 0.67 flits per cycle with the default
  `INIT_WINDOW` of 128; 16 flits per 17 slots on a single VL needs about 180.
- The tile's DRC covered 870 of the die's 4,350 windows of 10 um, the share
  that the sign-off command draws; the rest of the GDS was not checked.
- The tile's timing view leaves out the path exceptions that name ports
  (the reset inputs' and the register crossing's maximum delays), so it is
  tighter there than the tile's own constraints.
- CI takes about an hour, mostly the tile's mutants, against an aim of 20
  minutes.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the reference
model's self-test, checks the generated vectors, runs the sign-off command's
function checks (lock, design, bench, mutants, coverage) at both levels, takes the
partition through synthesis, floorplan and global placement with the
floorplan and scan checks, proves that netlist equal to the RTL, and runs the
early constraint checks at both levels.

| target | what it does |
|---|---|
| `make ci` | the CI sequence above |
| `make model` | the Murphi models and the reference model's self-test (needs the rumur package; outside CI) |
| `make vectors` | regenerates `tests/cases/` from `model/gen_vectors.py` |
| `make synth-llr_port`, `make synth-llr_tile` | synthesis, with cells by unit |
| `make llr_port_place`, `make llr_tile_place` | floorplan, grid, scan and placement |
| `make llr_port_layout`, `make llr_tile_final` | clock tree, routing, fill and GDS |
| `make llr_tile_views`, `make handoff` | abstract and timing views of the tile; every hand-off view of both levels |
| `make ir-maps`, `make llr_tile_congestion_map` | static drop maps from the sign-off runs, the tile's congestion map |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. The synthesis, layout, simulation
and equivalence tools, their versions and which step each runs are listed in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the design, one module per file; `rtl/llr_params.vh` holds `CHIEN_POSITIONS` |
| `models/` | behavioural models of the SRAM macros |
| `tb/` | the self-checking benches of both levels |
| `tests/` | unit benches, scan and reset checks; `tests/cases/` holds generated vectors |
| `model/` | the reference model (code and link) and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the kit set-up script and the layout stages by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
