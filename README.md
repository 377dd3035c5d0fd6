# Spree-AFD

Spree-AFD is the approximate fair dropping block of a 6.4 Tb/s switch. For every
descriptor that one of the eight egress pipes enqueues, it decides whether the
packet is dropped, so that heavy flows converge on their queue's fair share
without per-flow state. Each pipe has a hardened slice (`afd_slice`) with a
five-row count-min sketch in register files that gives one decision per cycle,
12 cycles after the descriptor. The top (`afd_top`) holds the PI controller that
recomputes the fair share of all 512 queues once per interval from the buffer
manager's depth stream, the AHB-Lite registers, the drop counters and the
crossings between the 870 MHz core clock and the 400 MHz fabric clock. The target
is ASAP7.

![Routed top with its eight slices](runs/afd_top_route.png)

Release 1.2 holds two routed databases of each level. The base database is
signed off at 870 MHz. The ECO database is the base's after a timing ECO
(threshold voltage swaps on 49 cells of the slice and 16 of the top, no cell
moved and no wire changed), and it is signed off at both 900 MHz and 950 MHz,
each clock with its own constraints and views. All six sign-off
configurations give SIGNOFF PASS with `--release` (see Release 1.2).

## Targets and results

Figures are at SS with 5% OCV and 34.5 ps of setup uncertainty at every
revision (3% of the base's period, which the specification's clock entry
binds), hold also at FF, from the runs named in the last column
(`runs/runs.rst` gives each run's commit). Figures that involve the register
files rest on their typical-only view and are estimates.

| target | specification | base (870 MHz) | 900 MHz | 950 MHz | run |
|---|---|---|---|---|---|
| database | | base | ECO | ECO | |
| decisions per cycle and slice | 100% | 100% | 100% | 100% | bench `workload` in `release-1.2` (0820628) |
| descriptor to decision | at most 12 cycles | 12 | 12 | 12 | bench `workload` in `release-1.2` (0820628) |
| core clock, slice | 1.149 ns, 1.111 ns, 1.052 ns | setup +59.5 ps, hold +6.4 ps | setup +63.1 ps, hold +6.4 ps | setup +4.1 ps, hold +6.4 ps | `slice-signoff-final` (ec013d0), `slice-eco-shared-signoff` (91721e8), `slice-950-signoff` (3161ecb), `release-1.2` (0820628) |
| core clock, top | as above | setup +85.3 ps, hold +13.5 ps | setup +62.1 ps, hold +13.5 ps | setup +3.1 ps, hold +13.5 ps | `top-signoff-final` (ec013d0), `top-eco-shared-signoff` (91721e8), `top-950-signoff` (3161ecb), `release-1.2` (0820628) |
| flat timing across the hierarchy | every mode and corner | setup +59.5 ps, hold +13.4 ps | setup +62.1 ps, hold +13.4 ps | setup +3.1 ps, hold +13.4 ps | `flat-timing-3` (ec013d0), `flat-timing-eco-shared` (0820628), `flat-timing-950` (ea40984), `release-1.2` (0820628) |
| fabric clock | 2.5 ns | met in every mode and corner | met | met | `release-1.2` (0820628) |
| static IR drop | 3% per rail, shared | slice 0.99% (share 2.0%), top 0.41% VSS, 0.35% VDD (share 1.0%) | slice 1.02%, top 0.42% | slice 1.06%, top 0.45% | `release-1.0` (0fc8b92), `slice-eco-shared-signoff`, `top-eco-shared-signoff`, `slice-950-signoff`, `top-950-signoff` |
| power at TT, workload at the revision's clock | | slice 93.9 mW, top 760.4 mW | 96.1 mW, 778.4 mW | 99.9 mW, 808.7 mW (slice leakage 1.5509 mW, base 1.5506 mW) | same runs |
| ECO changed instances | at most 4% per level | | 49 of 12,890 (0.38%, 9.5% of the budget), 16 of 24,183 (0.07%, 1.7% of the budget), the shared database | 49 of 12,890 (0.38%, 9.5% of the budget), 16 of 24,183 (0.07%, 1.7% of the budget); the sign-off counts 0 added, 49 and 16 resized, 0 moved | `eco900-round1-*` (91721e8), `eco950-round1-*` (3161ecb), `make check-frozen`, `check-frozen-950` |
| SLVT share | at most 25% per level | slice 1.3%, top 1.3% | slice 1.6%, top 1.3% | slice 1.6%, top 1.3% | `make check-routed`, `check-routed-eco`, `check-routed-eco-950` |
| slice utilization | 53% | 53.87% | same cells and places | same cells and places | `slice-signoff-final`, `make check-routed` in `release-1.0` (0fc8b92) |
| channels between slices | at most 12 um | 10.368 um | same layout | same layout | `make check-routed` in `release-1.0` (0fc8b92) |
| keep-out | about 6%, north-east, no cells or wires | 5.99%, none | same layout | same layout | `make check-routed` in `release-1.0` (0fc8b92) |
| die area | slice at most 10,722 um2, top at most 179,510 um2 | 10,721.5 and 179,509.9 um2 | same layout | same layout | `release-1.0` (0fc8b92), `release-1.2` |
| outline | about twice as wide as tall | 597.888 x 300.240 um (1.99) | same layout | same layout | `top-signoff-final` (ec013d0) |
| routing layers | slice M1 to M6, top M1 to M7 | as specified | same layout | same layout | `make check-routed` in `release-1.0` (0fc8b92) |
| slice size | about 26,000 cells | 12,878 placed cells (10,934 logic cells) at ROWS = 5 | same | same | `slice-signoff-final`, `runs/rows.rst` |
| block size | about 224,000 cells | 105,187 cells (17,715 in the top and 8 x 10,934 in the slices), 96 register files | same | same | `top-signoff-final` (ec013d0, `all_levels_cells`) |

## Release 1.2

Release 1.2 ships the 900 MHz revision on the 950 MHz revision's routed
databases. Round 0 had met 1.111 ns on the base's layout, so the 900 MHz
revision took no round of its own, and up to release 1.1 its layout was the
base's, which the sign-off's frozen check refused as equal to its start. The
ECO database meets 1.052 ns and therefore 1.111 ns, with more in hand (+63.1
and +62.1 ps against +21.5 and +47.3 ps), and one database per level now
serves both raised clocks. The release also fixes and proves the rounds' code
for changes that move cells or wires, and gathers the hand-off by database.

The release run (`release-1.2`, commit 0820628, in `runs/signoff.rst`) was one
uninterrupted `make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=4
SIGNOFF_JOBS=3` in a clean clone with an empty build folder, 208 minutes. It gave SIGNOFF PASS for all six configurations (`afd_slice`,
`afd_top`, `afd_slice_eco`, `afd_top_eco`, `afd_slice_950`, `afd_top_950`),
and every project step passed, the test round included. `make handoff` in that
clone gathered 64 files: two databases a level, with the top's LEF
and Liberty and the slice's views for each clock. Releases 1.0 (0fc8b92) and
1.1 (ea40984) stay buildable from their commits.

Closed:

- The 900 MHz revision at both levels: SIGNOFF PASS with the frozen check and
  the goal on changed cells (49 of 515, 16 of 967), flat timing at 1.111 ns,
  the netlist proofs against the base, routed scan shift and four-state
  reset, the comparison of macros and grid with the base and the check of the
  top's views (`runs/eco.rst`). `signoff/pending` is gone.
- The rounds' legalization and routing: the router's incremental session now
  opens before the first edit that moves cells or wires, every unchanged cell
  is locked, and untouched nets are held through the detailed route, which
  had moved two of them. A test round on the routed base slice (`make
  eco-round-test`, a step of `make signoff`) makes a resize to a wider
  footprint, a buffer insertion and a gate clone, and checks that only the
  new and resized cells moved, that every untouched net's wires equal the
  base's, that routing ended with no violation or antenna fault, the netlist
  proof, the changed-cell counts and the timing reports. It refuses a copy with
  a displaced cell and a moved wire.
- From releases 1.0 and 1.1: the base at 870 MHz and the 950 MHz revision,
  the top's hand-off views for every clock.

Open:

- The 950 MHz clock is met with little in hand: +4.1 ps setup in the slice and
  +3.1 ps at the top. The revisions carry the base's 34.5 ps of setup
  uncertainty, 2.9 ps more than 3% of 1.052 ns, because the locked clock entry
  binds it; the limits were used unchanged.
- Hold margins at FF are thin: +6.4 ps in the slice alone (its controller
  input ports, with a minimum input delay of 0; +13.4 ps in flat timing) and
  +13.5 ps at the top.
- The test round covers the slice only, and no functional ECO with spare
  cells, no metal-only change and no hold repair. An ECO route that stops on a
  pin it cannot reach has no recovery in the round code. Nets routed again by
  the test are judged by the router's DRC count and the antenna check, not by
  a sign-off run.
- The register files have typical-only timing views, so every figure through
  them is an estimate.
- The top's LEF cannot express the keep-out as a notch, because the kit's
  technology LEF has no overlap layer; the keep-out is left free of
  obstructions, and the chip places its monitor over the block's outline.
- Two of the top's 30 mutants survive. Both are equivalent, with the argument
  for each in `runs/bench.rst`.
- The slice stays below its size estimate at ROWS = 5, the largest allowed
  (`runs/rows.rst`).

## RTL freeze

The RTL is frozen at commit eefc819 (ROWS = 5). From there on an RTL change
needs a reason from a sign-off report, a review finding or a failing test. The
outline that follows from it is 597.888 x 300.240 um for `afd_top`
(179,510 um2, keep-out 103.680 um square at the north-east corner) and
51.840 x 206.820 um for `afd_slice` (10,722 um2), derived in the specification's
floorplan section.

## Build and test

The test command is

    make ci

which runs the sign-off command's design, bench, mutant and coverage checks on
both levels, takes the slice through placement and proves its netlist equal to
the RTL, runs the early sign-off checks on both placed levels, the floorplan,
SLVT, reset and scan checks, and shows each of the project's own checks refusing
a bad input. `.ci/run` installs what is missing and calls it with an empty home
folder; it takes about 10 minutes.

`make signoff` rebuilds both levels from the RTL to GDS and then runs each
sign-off run and each of the project's own checks as a step, side by side where
their inputs allow (`SIGNOFF_JOBS`, 3, with `SIGNOFF_CORES`, 4, for each
sign-off run): the sign-off command on the slice and the top of each revision,
flat timing across the hierarchy (`make flat-timing`), the routed floorplan
targets (`make check-routed`), the scan shift and four-state reset simulations
of the routed netlists, and for the 900 MHz and 950 MHz revisions
(`eco/eco.mk`) the shared ECO database, the comparison with the base
(`make check-frozen`, `check-frozen-950`) and the netlist proofs against the
base (`make equiv-eco`, `equiv-eco-950`), the test round of the ECO code
(`make eco-round-test`), and last the check of the top's views. A failing step is recorded in `build/signoff_steps` and the others
still run. `SIGNOFF_FLAGS=--release` applies the release bars. `make handoff`
then gathers the hand-off views.

Other targets: `make base-classes` (worst paths by class at 870 MHz),
`make eco-slice-950 eco-top-950` (the rounds of the ECO database), `make eco-round-test`, `make eco-pictures`,
`make top-views`,
`make synth-slice synth-top`, `make place-slice place-top`,
`make route-slice slice-views route-top gds`, `make equiv-slice`, `make slvt`,
`make pictures`, `make reset-x`, `make scan-shift-slice scan-shift-top`.
Results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs GNU make, Tcl 8.6 with tcllib, Python 3, OpenROAD, Yosys,
Verilator, KLayout, the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), and
the sign-off command `signoff`, which judges every level (`signoff/`). Synthesis,
place and route, simulation and the equivalence check are run by the tools named
in `tools/README.rst`, with their versions and the step each one runs.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `models/` | register-file models |
| `tb/` | reference model and testbenches |
| `tests/` | reset and scan shift benches, the test round of the ECO code |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | floorplan, power grid, placement and check scripts |
| `tools/` | make includes and scripts that hold the tools' commands |
| `eco/` | the timing ECOs: constraint patches, round scripts and reports, make include |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
