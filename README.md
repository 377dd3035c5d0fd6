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

Release 1.0 holds two revisions of the same routed block: the base, signed off
at 870 MHz, and the 900 MHz timing ECO revision. The base's routed databases
already meet 1.111 ns, so the ECO took no round and both revisions share one
netlist, layout and GDS. Both base levels give SIGNOFF PASS. The ECO levels pass
every check but the sign-off's frozen comparison, which refuses a layout equal
to its start, so they stand at SIGNOFF OPEN and are not signed off by the
command (see Release 1.0).

## Targets and results

Figures are at SS with 5% OCV and 3% setup uncertainty, hold also at FF, from
the runs named in the last column (`runs/runs.rst` gives each run's commit).
Figures that involve the register files rest on their typical-only view and are
estimates.

| target | specification | base (870 MHz) | ECO (900 MHz) | run |
|---|---|---|---|---|
| decisions per cycle and slice | 100% | 100% | 100% | bench `workload` in `release-1.0` (0fc8b92) |
| descriptor to decision | at most 12 cycles | 12 | 12 | bench `workload` in `release-1.0` (0fc8b92) |
| core clock, slice | 1.149 ns, then 1.111 ns | setup +59.5 ps, hold +6.4 ps | setup +21.5 ps, hold +6.4 ps | `slice-signoff-final` (ec013d0), `slice-eco-signoff` (1067414), `release-1.0` (0fc8b92) |
| core clock, top | 1.149 ns, then 1.111 ns | setup +85.3 ps, hold +13.5 ps | setup +47.3 ps, hold +13.5 ps | `top-signoff-final` (ec013d0), `top-eco-signoff` (1067414), `release-1.0` (0fc8b92) |
| flat timing across the hierarchy | every mode and corner | setup +59.5 ps, hold +13.4 ps | setup +21.5 ps, hold +13.4 ps | `flat-timing-3` (ec013d0), `flat-timing-eco` (1067414), `release-1.0` |
| fabric clock | 2.5 ns | met in every mode and corner | met | `release-1.0` (0fc8b92) |
| static IR drop | 3% per rail, shared | slice 0.99% (share 2.0%), top 0.41% VSS, 0.35% VDD (share 1.0%) | slice 1.02%, top 0.43% | `release-1.0` (0fc8b92) |
| ECO changed instances | at most 4% per level | | 0 of 12,890 (slice), 0 of 24,183 (top), 0% of the budget | `eco-round0-slice`, `eco-round0-top` (1067414), `make check-frozen` in `release-1.0` |
| slice utilization | 53% | 53.87% | same layout | `slice-signoff-final`, `make check-routed` in `release-1.0` (0fc8b92) |
| channels between slices | at most 12 um | 10.368 um | same layout | `make check-routed` in `release-1.0` (0fc8b92) |
| keep-out | about 6%, north-east, no cells or wires | 5.99%, none | same layout | `make check-routed` in `release-1.0` (0fc8b92) |
| die area | slice at most 10,722 um2, top at most 179,510 um2 | 10,721.5 and 179,509.9 um2 | same layout | `release-1.0` (0fc8b92) |
| outline | about twice as wide as tall | 597.888 x 300.240 um (1.99) | same layout | `top-signoff-final` (ec013d0) |
| SLVT share | at most 25% per level | slice 1.3%, top 1.3% | same cells | `make check-routed` in `release-1.0` (0fc8b92) |
| routing layers | slice M1 to M6, top M1 to M7 | as specified | same layout | `make check-routed` in `release-1.0` (0fc8b92) |
| slice size | about 26,000 cells | 12,878 placed cells (10,934 logic cells) at ROWS = 5 | same | `slice-signoff-final`, `runs/rows.rst` |
| block size | about 224,000 cells | 105,187 cells (17,715 in the top and 8 x 10,934 in the slices), 96 register files | same | `top-signoff-final` (ec013d0, `all_levels_cells`) |

## Release 1.0

Release 1.0 contains the RTL, testbenches, constraints, layout scripts and
sign-off configurations of both levels, the 900 MHz ECO as a constraint patch
and its round-0 stage in `eco/`, and `make handoff`, which gathers both
revisions' routed databases, GDS, netlists, SPEF, SDC and the slice's LEF and
Liberty with a manifest. The release run (`release-1.0`, commit 0fc8b92, in
`runs/signoff.rst`) rebuilt everything in a clean clone, byte for byte equal to
the main build, and ran the sign-off with `--release`: SIGNOFF PASS for
`afd_slice` and `afd_top`, and failures of `afd_slice_eco` and `afd_top_eco` on
their `tool:` rows alone. Its top and 900 MHz top steps had to be run a second
time in the clone, so it was not one uninterrupted `make signoff`.

Closed:

- Both levels at 870 MHz on the final limits, die area included: SIGNOFF PASS
  with `--release`.
- The 900 MHz revision: round 0 meets 1.111 ns at both levels, alone and
  flat, in every mode at SS and FF, so no ECO round was needed; its netlists
  are proved equal to the base's, and the routed scan shift and four-state
  reset simulations pass on them.
- Project checks of both revisions: flat timing, routed floorplan targets,
  scan shift, four-state reset, and the comparison of macros, power grid and
  instances with the base (`make check-frozen`, seen to refuse a damaged copy).
- DRC once more on each final GDS with another draw of windows (`--seed 7`):
  no marker beyond the kit's stock ones (`runs/signoff.rst`).

Open:

- The ECO revision is not signed off by the command. Its frozen check refuses
  a layout equal to its start ("frozen.start is the final layout itself"), and
  the goal on changed cells needs that check's figures. Both stand in
  `signoff/pending` as `tool:` rows, and `make check-frozen` and `make
  equiv-eco` stand in for them. `signoff run --release` therefore fails on the
  two ECO configurations.
- Hold margins at FF are thin: +6.4 ps in the slice alone (its controller
  input ports, with a minimum input delay of 0; +13.4 ps in flat timing) and
  +13.5 ps at the top.
- The register files have typical-only timing views, so every figure through
  them is an estimate.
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

`make signoff` rebuilds both levels from the RTL to GDS, runs the sign-off
command on the slice and then on the top, and then the project's own checks of
the routed levels: flat timing across the hierarchy (`make flat-timing`), the
routed floorplan targets (`make check-routed`), and the scan shift and four-state
reset simulations of the routed netlists. It then builds the 900 MHz revision
(`make eco`, `eco/eco.mk`), signs off its slice and top, and runs the same
checks on it, the comparison with the base (`make check-frozen`) and the
netlist proofs against the base (`make equiv-eco`). `SIGNOFF_FLAGS=--release`
applies the release bars. `make handoff` then gathers the hand-off views.

Other targets: `make base-classes` (worst paths by class at 870 MHz),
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
| `tests/` | reset and scan shift benches |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | floorplan, power grid, placement and check scripts |
| `tools/` | make includes and scripts that hold the tools' commands |
| `eco/` | the 900 MHz timing ECO: constraint patch, round reports, make include |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
