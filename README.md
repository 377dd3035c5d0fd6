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

Both levels give SIGNOFF PASS at 870 MHz in their last full runs, and flat
timing across the hierarchy passes in every mode and corner. The 900 MHz timing
ECO has not started (see Status).

## Targets and results

Figures come from the sign-off runs and the project's own checks at the commit
named in `runs/runs.rst`, at SS with 5% OCV and 3% setup uncertainty, hold also
at FF. Figures that involve the register files rest on their typical-only view
and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| decisions per cycle and slice | 100% | 100% | slice and top bench, `workload` |
| descriptor to decision | at most 12 cycles | 12 | slice and top bench, `workload` |
| core clock, base, slice | 1.149 ns | setup +59.5 ps (SS), hold +6.4 ps (FF) | `slice-signoff` |
| core clock, base, top | 1.149 ns | setup +85.3 ps (SS), hold +13.5 ps (FF) | `top-signoff-2` |
| flat timing across the hierarchy | 1.149 ns | setup +59.5 ps (SS), hold +13.4 ps (FF), every mode and corner | `flat-timing-2` (`runs/signoff.rst`) |
| fabric clock | 2.5 ns | met in every mode and corner | `top-signoff-2` |
| static IR drop | 3% per rail, shared | slice 0.99% (share 2.0%), top 0.41% on VSS and 0.35% on VDD (share 1.0%) | `slice-signoff`, `top-signoff-2` |
| slice utilization | 53% | 53.87% | `slice-signoff`, `make check-routed` |
| channels between slices | at most 12 um | 10.368 um | `make check-routed` |
| keep-out | about 6%, north-east, no cells or wires | 5.99%, none | `make check-routed` |
| outline | about twice as wide as tall | 597.888 x 300.240 um (1.99) | `top-route` |
| SLVT share | at most 25% per level | slice 1.3%, top 1.3% | `make check-routed` |
| routing layers | slice M1 to M6, top M1 to M7 | as specified | `make check-routed` |
| slice size | about 26,000 cells | 10,934 logic cells at ROWS = 5 | `slice-signoff`, `runs/rows.rst` |
| block size | about 224,000 cells | 114,581 cells, 96 register files | `top-place-compact` |
| core clock after ECO | 1.111 ns | not started | |

## Status

Closed:

- Specification, interface, integration notes and the design review table in
  `doc/`, with every finding of both reviews covered by a named run.
- Full RTL of both levels at ROWS = 5, with the reference model in `tb/`.
- Slice and top testbenches, self-checking against the model: sustained workload,
  a directed run for each review finding, resets alone and together at minimum
  length. Mutants: slice 30 of 30 and 20 of 20, top 28 of 30 and 20 of 20.
  Coverage: slice 100% of lines and branches, top 100% and 99%.
- Constraints by mode, synthesis, floorplan, power grid, scan, clock trees,
  routing and GDS of both levels; the slice's LEF and Liberty at SS, TT and FF.
- Full sign-off runs: SIGNOFF PASS for the slice and for the top, DRC and
  static IR drop included.
- Equivalence of the placed slice (with its chains) with the RTL; four-state
  reset simulation and scan shift simulation on the RTL and the routed netlists
  of both levels; flat timing; routed floorplan checks.
- The top's M7 grid, aligned to the slices, brought its drop from 1.87% to
  0.41% (`runs/signoff.rst`).
- `make signoff` from a clean clone: SIGNOFF PASS at both levels, and every
  project check of the routed levels passes (`runs/signoff.rst`).

Open:

- Hold margins are thin at FF: +6.4 ps in the slice, +13.5 ps at the top.
- The 900 MHz timing ECO and its hand-off views.
- The slice is below its size estimate even at the largest allowed ROWS
  (`runs/rows.rst`).
- Two of the top's 30 mutants survive; both are equivalent (`runs/bench.rst`).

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
reset simulations of the routed netlists.

Other targets: `make synth-slice synth-top`, `make place-slice place-top`,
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
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
