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

Release 2.0 adds spare cells to the base layers of both levels, so that a
functional fix after the base layers are taped out can be made in metal
alone: 17 clusters (340 cells) in each slice and 28 clusters (509 cells) at
the top, placed at the data flow's registers and wherever a logic cell would
be out of reach. Each level again has two routed databases. The base database
is signed off at 870 MHz. The ECO database is the base's after a timing ECO by
threshold voltage swaps (31 cells of the slice, 4 of the top), and it serves
both 900 MHz and 950 MHz. The figures below come from the release run
`release-2.0` at commit 5892cef (`runs/runs.rst`, `runs/signoff.rst`), which
signs off all six configurations with `--release` and equals the main build
(`main-2.0`) byte for byte.

## Targets and results

Figures are at SS with 5% OCV and 34.5 ps of setup uncertainty at every
revision (3% of the base's period, which the specification's clock entry
binds), hold also at FF, from the runs named in the last column
(`runs/runs.rst` gives each run's commit). Figures that involve the register
files rest on their typical-only view and are estimates.

| target | specification | base (870 MHz) | 900 MHz | 950 MHz | run |
|---|---|---|---|---|---|
| database | | base | ECO | ECO | |
| decisions per cycle and slice | 100% | 100% | 100% | 100% | bench `workload` in `release-2.0` (5892cef) |
| descriptor to decision | at most 12 cycles | 12 | 12 | 12 | bench `workload` in `release-2.0` (5892cef) |
| core clock, slice | 1.149 ns, 1.111 ns, 1.052 ns | setup +59.4 ps, hold +13.4 ps | setup +63.6 ps, hold +13.4 ps | setup +4.6 ps, hold +13.4 ps | `release-2.0` (5892cef) |
| core clock, top | as above | setup +101.3 ps, hold +4.8 ps | setup +70.9 ps, hold +4.8 ps | setup +11.9 ps, hold +4.8 ps | `release-2.0` (5892cef) |
| flat timing across the hierarchy | every mode and corner | setup +59.4 ps, hold +6.7 ps | setup +63.6 ps, hold +6.7 ps | setup +4.6 ps, hold +6.7 ps | `release-2.0` (5892cef) |
| fabric clock | 2.5 ns | met in every mode and corner | met | met | `release-2.0` (5892cef) |
| static IR drop | 3% per rail, shared | slice 0.99% (share 2.0%), top 0.46% (share 1.0%) | slice 1.02%, top 0.47% | slice 1.06%, top 0.50% | `release-2.0` (5892cef) |
| power at TT, workload at the revision's clock | | slice 94.0 mW, top 760.5 mW | slice 96.2 mW, top 778.4 mW | slice 99.9 mW, top 808.8 mW | `release-2.0` (5892cef) |
| ECO changed instances | at most 4% per level | | slice 31 of 13,029 (0.24%, 6.0% of 521), top 4 of 21,875 (0.02%, 0.5% of 875), the shared database | the same; the sign-off counts 0 added, 31 and 4 resized, 0 moved | `release-2.0` (5892cef), `make check-frozen`, `check-frozen-950` |
| SLVT share | at most 25% per level | slice 1.4%, top 2.6% | slice 1.5%, top 2.6% | slice 1.5%, top 2.6% | `make check-routed`, `check-routed-eco`, `check-routed-eco-950` in `release-2.0` (5892cef) |
| spare cells | 1% to 3% of the instances, reach about 30 um (slice) and 50 um (top) | slice 340 cells in 17 clusters (2.61%), largest reach 26.6 um; top 509 in 28 (2.33%), 44.0 um | same cells and places | same cells and places | `make check-spares` in `release-2.0` (5892cef) |
| slice utilization | 53% | 54.43% with spares, 54.0% without | same cells and places | same cells and places | `release-2.0` (5892cef), `make check-spares` |
| channels between slices | at most 12 um | 10.368 um | same layout | same layout | `make check-routed` in `release-2.0` (5892cef) |
| keep-out | about 6%, north-east, no cells or wires | 5.99%, none | same layout | same layout | `make check-routed` in `release-2.0` (5892cef) |
| die area | slice at most 10,722 um2, top at most 179,510 um2 | 10,721.5 and 179,509.9 um2 | same layout | same layout | `release-2.0` (5892cef) |
| outline | about twice as wide as tall | 597.888 x 300.240 um (1.99) | same layout | same layout | `release-2.0` (5892cef) |
| routing layers | slice M1 to M6, top M1 to M7 | as specified | same layout | same layout | `make check-routed` in `release-2.0` (5892cef) |
| slice size | about 26,000 cells | 13,357 placed cells with 340 spares (10,934 logic cells) at ROWS = 5 | same | same | `release-2.0` (5892cef), `runs/rows.rst` |
| block size | about 224,000 cells | 105,187 cells (17,715 in the top and 8 x 10,934 in the slices), 96 register files | same | same | `release-2.0` (5892cef) (`all_levels_cells`) |

## Release 2.0

Release 2.0 designs spare cells into the base layers of both levels and signs
every revision off again on the new bases. The spare plan is in the
specification's Spare cells section, the integration notes say how a fix
finds and uses a spare, and the hand-off carries each database's spare list
(`LEVEL_spares.tsv`). `make check-spares` measures the mix, ties, share and
reach on each routed database and fails a slice without one cluster; it runs
as a step of `make signoff`, and on the placed slice in CI. The plan was
reviewed like the architecture, and its six cases are in the review table
(`doc/design_review.rst`, S1 to S6).

The release run (`release-2.0`, `runs/signoff.rst`): one uninterrupted
`make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=4 SIGNOFF_JOBS=3` in a
clean clone of commit 5892cef with an empty build folder, 275 minutes on
2026-12-27. All six configurations SIGNOFF PASS with `--release`, the record
compared, and every project step passes, the spare check and its bad input
included. Its databases, GDS, netlists, views and lists are byte-identical to
the main build's. `make handoff` in that clone gathered 68 files, the spare
list of each level's base and ECO database among them. The lock item of the
sign-off was not applicable in the clone, whose folder has no locked limits
beside it; `signoff lock` in the main checkout at the same commit passes.

Done (main build `main-2.0`, repeated by the release run):

- Spare cells in both bases: 17 clusters and 340 cells in the slice (2.61% of
  13,029 instances, largest reach 26.6 um of 30), 28 clusters and 509 cells
  at the top (2.33% of 21,875, 44.0 um of 50), with flip-flops only where an
  ungated register is in reach (every slice cluster, 11 at the top). The
  slice's utilization is 54.0% without them and 54.4% with them. The flow
  checks them unchanged at every stage and in every round, and the spare
  check passes on each routed database and refuses a slice without one
  cluster.
- The bases at 870 MHz: `afd_slice` and `afd_top` SIGNOFF PASS, the
  structure check with the spares in and no exception for them; flat timing
  in every mode and corner, `check-routed`, routed scan shift (36 chains) and
  four-state reset simulations, and the test round of the ECO code on the
  new routed slice.
- The ECO database derived again by the same round scripts: 31 swaps in the
  slice, 4 at the top, no cell moved, no net routed again, no spare changed.
  `afd_slice_eco`, `afd_top_eco` (900 MHz) and `afd_slice_950`,
  `afd_top_950` (950 MHz) SIGNOFF PASS with their frozen checks against the
  new bases and the changed-cell goals; `check-frozen`, the netlist proofs
  against the base, flat timing, `check-routed`, and the routed simulations
  pass at both clocks (`runs/eco.rst`).
- Two failures on the way, fixed: hold at the top's depth-stream inputs
  (-4.5 ps at FF, `runs/spares.rst`), and the frozen check's refusal of a top
  revision whose round had changed nothing (`runs/eco.rst`).

Open:

- The release run's sign-off did not compare the locked limits (lock item
  not applicable in the clone's folder); the comparison was made by
  `signoff lock` in the main checkout at the same commit.
- Hold at FF is thin at the top: +4.8 ps on the scan input of chain 32 into
  its first flip-flop (the sign-off runs of both databases), +6.7 ps in flat
  timing.
- The 950 MHz clock is met with little in hand in the slice (+4.6 ps), under
  the locked 34.5 ps of setup uncertainty.
- A functional fix through a spare at the reach costs about 125 ps at SS in
  the slice and 185 ps at the top (`make spare-stage`). At 1.052 ns the
  multiply and compare, the share scaling, the row minimum, the sketch loop
  and the top's PI step have less than 25 ps, so a fix there costs clock
  frequency (review case S1). A fix is planned within one cluster, and the
  next cluster can be about 40 um away in the slice (S3).
- No metal-only fix has been made with the spares, and the test round of the
  ECO code covers the slice only, with no hold repair and no recovery if an
  ECO route stops on a pin it cannot reach.
- The register files have typical-only timing views, so every figure through
  them is an estimate.
- The top's LEF cannot express the keep-out as a notch, because the kit's
  technology LEF has no overlap layer.
- Two of the top's 30 mutants survive, both equivalent (`runs/bench.rst`).
- The slice stays below its size estimate at ROWS = 5 (`runs/rows.rst`).

Releases 1.0 (0fc8b92), 1.1 (ea40984), 1.2 (0820628) and 2.0 (5892cef) stay
buildable from their commits.

## RTL freeze

The RTL is frozen at commit eefc819 (ROWS = 5). From there on an RTL change
needs a reason from a sign-off report, a review finding or a failing test. The
outline that follows from it is 597.888 x 300.240 um for `afd_top`
(179,510 um2, keep-out 103.680 um square at the north-east corner) and
51.840 x 206.820 um for `afd_slice` (10,722 um2), derived in the specification's
floorplan section.

Release 2.1 makes one change after the freeze. A descriptor of class 7
(`desc_queue[2:0]` = 7) is never dropped, because that class carries the
switch's network-control traffic. The slice masks the drop enable with the class
in cycle 1, ahead of the share pipeline, so that one register's next state
changes and the fix is made from spare cells in metal alone on the databases of
release 2.0.

## Build and test

The test command is

    make ci

which runs the sign-off command's design, bench, mutant and coverage checks on
both levels, takes the slice through placement and proves its netlist equal to
the RTL, runs the early sign-off checks on both placed levels, the floorplan,
SLVT, reset, scan and spare checks, and shows each of the project's own checks
refusing a bad input. `.ci/run` installs what is missing and calls it with an empty home
folder; it takes about 10 minutes.

`make signoff` rebuilds both levels from the RTL to GDS and then runs each
sign-off run and each of the project's own checks as a step, side by side where
their inputs allow (`SIGNOFF_JOBS`, 3, with `SIGNOFF_CORES`, 4, for each
sign-off run): the sign-off command on the slice and the top of each revision,
flat timing across the hierarchy (`make flat-timing`), the routed floorplan
targets (`make check-routed`), the spare check of each database (`make
check-spares`), the scan shift and four-state reset simulations
of the routed netlists, and for the 900 MHz and 950 MHz revisions
(`eco/eco.mk`) the shared ECO database, the comparison with the base
(`make check-frozen`, `check-frozen-950`) and the netlist proofs against the
base (`make equiv-eco`, `equiv-eco-950`), the test round of the ECO code
(`make eco-round-test`), and last the check of the top's views. A failing step is recorded in `build/signoff_steps` and the others
still run. `SIGNOFF_FLAGS=--release` applies the release bars. `make handoff`
then gathers the hand-off views.

Other targets: `make base-classes` (worst paths by class at 870 MHz),
`make eco-slice-950 eco-top-950` (the rounds of the ECO database), `make eco-round-test`, `make eco-pictures`,
`make top-views`, `make spare-pictures`, `make spare-stage`,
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
