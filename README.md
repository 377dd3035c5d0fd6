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

Each level has two routed databases. The base database is signed off at
870 MHz. The ECO database is the base's after a timing ECO by threshold
voltage swaps (31 cells of the slice, 7 of the top), and it serves both
900 MHz and 950 MHz. The base layers of both levels carry spare cells, so that
a functional fix after they are taped out can be made in metal alone: 17
clusters (340 cells) in each slice and 29 clusters (529 cells) at the top.

The slice ships release 2.0's layout with release 2.1's fix in metal and vias
alone (a descriptor of class 7 is never dropped). Release 2.2 mends two faults
of the top's controller at the depth stream and lays the top out anew from the
mended RTL, at both revisions. Its release run (`clean-2.2`,
`runs/signoff.rst`), one `make signoff SIGNOFF_FLAGS=--release` in a clean
clone of commit ceef04f, signed off all six configurations with SIGNOFF PASS,
and every one of the project's own steps passed. Figures below name the run
that made them.

## Targets and results

Figures are at SS with 5% OCV and 34.5 ps of setup uncertainty at every
revision (3% of the base's period, which the specification's clock entry
binds), hold also at FF, from the runs named in the last column
(`runs/runs.rst` gives each run's commit). Figures that involve the register
files rest on their typical-only view and are estimates.

| target | specification | base (870 MHz) | 900 MHz | 950 MHz | run |
|---|---|---|---|---|---|
| database | | base | ECO | ECO | |
| decisions per cycle and slice | 100% | 100% | 100% | 100% | bench `workload` in `clean-2.2` (ceef04f) |
| descriptor to decision | at most 12 cycles | 12 | 12 | 12 | bench `workload` in `clean-2.2` (ceef04f) |
| core clock, slice | 1.149 ns, 1.111 ns, 1.052 ns | setup +59.4 ps, hold +13.4 ps | setup +63.6 ps, hold +13.4 ps | setup +4.6 ps, hold +13.4 ps | `clean-2.2` (ceef04f), the same as `release-2.1` (5d7428e) |
| class 7 never dropped (release 2.1) | dec_drop and ctl_drop low for class 7, counted in the sketch | bench `control` (845 class-7 packets, none dropped; class 6 and others still dropped), top `snapshot` (drop counters), 2 own mutants killed | the same netlist function | the same | runs `control` and `snapshot` of the sign-off's RTL and gate-level benches in `clean-2.2` (ceef04f); `make control-class` for the own mutants, in CI |
| metal-only fix of the slice (release 2.1) | metal and vias alone on 2.0's databases | 4 spares, 11 nets routed again (255 um of wire added), 0 cells added, removed, moved or resized, new paths +774.9 ps setup, +60.3 ps hold | the same 4 spares and 11 nets, new paths +736.7 ps, +58.8 ps | new paths +677.7 ps, +58.8 ps | `[frozen]` in `clean-2.2` (ceef04f), `make fix` (`runs/eco.rst`) |
| depth stream (release 2.2) | no overrun for a sweep completed in the start cycle, no sample taken in reset | top runs `depth` and `reset_core` | the same netlist function | the same | the sign-off's RTL and gate-level benches in `clean-2.2` (ceef04f) |
| core clock, top | as above | setup +90.1 ps, hold +14.0 ps | setup +69.1 ps, hold +14.0 ps | setup +10.1 ps, hold +14.0 ps | `clean-2.2` (ceef04f) |
| flat timing across the hierarchy | every mode and corner | setup +59.4 ps, hold +13.4 ps | setup +63.6 ps, hold +13.4 ps | setup +4.6 ps, hold +13.4 ps | `clean-2.2` (ceef04f) |
| fabric clock | 2.5 ns | met in every mode and corner | met | met | `clean-2.2` (ceef04f) |
| static IR drop | 3% per rail, shared | slice 0.99% (share 2.0%), top 0.37% (share 1.0%) | slice 1.02%, top 0.38% | slice 1.06%, top 0.40% | `clean-2.2` (ceef04f) |
| power at TT, workload at the revision's clock | | slice 94.0 mW, top 760.5 mW | slice 96.2 mW, top 778.4 mW | slice 99.9 mW, top 808.8 mW | `clean-2.2` (ceef04f) |
| ECO changed instances | at most 4% per level | | slice 31 of 13,029 (0.24%, 6.0% of 521), top 7 of 22,153 (0.03%, 0.8% of 886), the shared database | the same; the sign-off counts 0 added, 31 and 7 resized, 0 moved | `make check-frozen`, `check-frozen-950` in `clean-2.2` (ceef04f) |
| SLVT share | at most 25% per level | slice 1.4%, top 3.3% | slice 1.5%, top 3.3% | slice 1.5%, top 3.3% | `make check-routed`, `check-routed-eco`, `check-routed-eco-950` in `clean-2.2` (ceef04f) |
| spare cells | 1% to 3% of the instances, reach about 30 um (slice) and 50 um (top) | slice 340 cells in 17 clusters (2.61%), largest reach 26.6 um; top 529 in 29 (2.39%), 43.7 um; after the slice's fix 336 slice spares left, and the remaining reach of `buf_large` (34.9 um), `aoi21` (30.5 um) and `mux2` (35.2 um) is past 30 um | same cells and places | same cells and places | `make check-spares` in `clean-2.2` (ceef04f) |
| slice utilization | 53% | 54.43% with spares, 54.0% without | same cells and places | same cells and places | `clean-2.2` (ceef04f), `make check-spares` |
| channels between slices | at most 12 um | 10.368 um | same layout | same layout | `make check-routed` in `clean-2.2` (ceef04f) |
| keep-out | about 6%, north-east, no cells or wires | 5.99%, none | same layout | same layout | `make check-routed` in `clean-2.2` (ceef04f) |
| die area | slice at most 10,722 um2, top at most 179,510 um2 | 10,721.5 and 179,509.9 um2 | same layout | same layout | `clean-2.2` (ceef04f) |
| outline | about twice as wide as tall | 597.888 x 300.240 um (1.99) | same layout | same layout | `clean-2.2` (ceef04f) |
| routing layers | slice M1 to M6, top M1 to M7 | as specified | same layout | same layout | `make check-routed` in `clean-2.2` (ceef04f) |
| slice size | about 26,000 cells | 13,357 placed cells with 340 spares (10,955 logic cells) at ROWS = 5 | same | same | `clean-2.2` (ceef04f), `runs/rows.rst` |
| block size | about 224,000 cells | 105,402 cells (17,762 in the top and 8 x 10,955 in the slices), 96 register files | same | same | `clean-2.2` (ceef04f) (`all_levels_cells`) |

## Release 2.2

Release 2.2 mends two faults of the controller's depth stream
(`rtl/afd_ctl_sweep.sv`, the specification's Sweep and Controller timing at
the ports):

- A sweep whose 512th distinct queue is taken in the interval-start cycle
  (R - 18) was counted as an overrun. The close is now judged one cycle later,
  once that sample has passed the record.
- `depth_ready` came straight from a register with a synchronous reset, so it
  stayed high until the next `clk` edge after `rst_n` fell and a sample could
  be taken while the controller was in reset. It is now gated with the core
  reset, which asserts at once. The depth stream is the core domain's only
  port with a handshake, since descriptors have no backpressure and the
  AHB-Lite port is on the fabric reset.

The top is laid out again from the mended RTL: its base through the flow, and
its ECO database by the same 950 MHz round script as in release 2.0, which
resized 7 cells this time. The slice's RTL did not change, and it ships
release 2.1's databases. Every ECO script and patch in `eco/` still runs in
`make signoff`: the slice's fix patches on release 2.0's slice databases, and
the top's round on the new base, so none is kept outside the build. Release
2.0's and 2.1's top databases stay buildable from 5892cef and 5d7428e.

The slice flow's spare step now takes the sketch rows from the netlist, as the
floorplan does. ROWS = 3 now gets through global placement (`runs/rows.rst`,
run `rows3-global`), and at ROWS = 5 the placement is unchanged. ROWS = 4 was
not run.

Done:

- RTL, and a directed check of each fault in the top bench (runs `depth` and
  `reset_core`), each seen to fail on release 2.1's RTL and pass after the
  mend (`runs/bench.rst`, run `bench-depth`). The bench model lets
  `depth_ready` fall in R - 17 when the 512th queue is taken in R - 18.
- The specification, interface and integration notes state the depth stream's
  timing at an interval start and under `rst_n`, and ten other places where
  they were silent or untrue were settled, each figure measured by simulation
  of the RTL: the first descriptor taken after `rst_n`, the decisions after
  `rst_n` falls, which interval a commit near an interval start applies from,
  the snapshot copy against STATUS[1], the aborted bits under `rst_n`, the
  probe before a newly committed queue is stepped, offers that are not taken,
  each slice's `slice_id`, and the reasons of the two qualified crossings.
- The new top base and its 950 MHz round (`runs/eco.rst`): 529 spares in 29
  clusters, the round resized 7 cells (7 of 886, 0.8% of the budget) and met
  1.052 ns by 10.1 ps in its own reports.
- Both levels' clock and route stages buffer the bare inputs again after
  repair, so that every input port keeps its own buffer.
- The release run (`clean-2.2`, `runs/signoff.rst`): `make signoff
  SIGNOFF_FLAGS=--release SIGNOFF_CORES=6 SIGNOFF_JOBS=3` in a clean clone of
  ceef04f with an empty build folder, 177 minutes. All six configurations
  SIGNOFF PASS with `--release`, and every step passed: the fix and its bad
  patches, flat timing at each clock in every mode and corner (hold +13.4 ps
  at FF, +18.5 ps across a slice boundary), `check-routed` and `check-spares`
  of both databases, the routed scan shift and four-state reset simulations,
  each revision's frozen comparison (7 resized of 22,153 at the top) and
  netlist proofs, round 0 at both clocks, the test round of the ECO code and
  the check of the top's views. Its databases and views equal the main
  build's byte for byte, and `make handoff` there gathered 72 files. The
  clone has no locked limits beside it, so the lock was compared by `signoff
  lock` in the main checkout (LOCK PASS). The main build's run `release-2.2`
  at e09585a gave the same figures with the lock compared, and failed only
  the check of the top's views.
- The check of the top's views, which failed in `release-2.2` at the AHB-Lite
  outputs by 6.0 ps, passes at all three clocks (runs `views-2.2` and
  `views-2.2r`, `runs/signoff.rst`). The place-and-route tool's timer had
  timed the inputs of one gate as switching together, which the sign-off's
  timer does not, and the flat scripts had lost the output ports' wires by
  reading the constraints after the parasitics. Both are mended, and every
  port group now agrees within 3.0 ps at SS and 0.8 ps at FF, with the
  tolerance still 5 ps. At FF the view can be the faster: it gives the base's
  descriptor inputs 0.8 ps more hold slack than flat timing. The slice's
  views, written as before, have the same port arcs and checks either way.
  Only their minimum period moves (0.6 ps at SS, 5.9 ps at FF).
  The ECO reports took the same mend after `clean-2.2` (17b503a), which
  moves only the slice's scan shift setup, by 1 ps.
- A test of the commit crossing at a core reset (`make commit-armed`, in CI),
  which catches the sign-off's surviving mutant of `armed`
  (`runs/bench.rst`).

Open:

- The top's mutants check catches 19 of 20 control mutants. The survivor,
  `armed` stuck at 1 in the commit crossing, differs only when the fabric's
  synchronizer of `rst_n` takes a second cycle, which no zero-delay simulation
  of the top shows, and the top bench cannot force a synchronizer that it also
  meets as a netlist cell. `make commit-armed-bad` catches it in a bench of the
  crossing alone (`runs/bench.rst`). The two other survivors are equivalent.
- The figures of the snapshot and commit crossings in the documents come from
  RTL simulation, where every synchronizer resolves in its first cycle. A real
  synchronizer can take one cycle more.
- ROWS = 3 was taken through global placement only.
- After release 2.1's fix, the slice's remaining spares of three kinds leave
  cells beyond the 30 um reach (`buf_large` 34.9 um, `aoi21` 30.5 um, `mux2`
  35.2 um), and the flow run on the current RTL places an 18th slice cluster
  with 3.02% spares, over the plan's 3% (release 2.1's open items).
- The register files have typical-only timing views, so every figure through
  them is an estimate.

## Release 2.1

Release 2.1 never drops a descriptor of class 7 (`desc_queue[2:0]` = 7), the
switch's network-control traffic (the specification's Share and drop rule).
The slice masks its cycle-1 drop enable with the class, which changes one
register's next state (`u_share.enable2`) and adds none. Release 2.0's
databases were taken as taped out, so the change is made on them in metal
alone: `make start-databases` rebuilds them from commit 5892cef, and they
equal the release run `release-2.0` but for date lines. The equivalence
checker finds the one changed register between the two syntheses, and
`scripts/spare_patch.py` maps its new next state onto spares and writes the
patch (`eco/afd_slice_fix_base.tsv`, `eco/afd_slice_fix_eco.tsv`): three
spares of `fill2` beside the queue registers decode the class and drive it
159 um north, and one AOI21 of `share` forms the new next state beside the
register. The patch applies to the slice's base and ECO database as a round
of its own, which routes 11 nets again and holds the other 14,147 routed
nets (the round's log), so that the DEF differs from 2.0's in those nets alone
(`runs/eco.rst`). The top's
DEF, netlist and SPEF are 2.0's, its GDS merges the fixed slice, and the
slice's LEF is 2.0's byte for byte. The plan of the change was reviewed
(`doc/design_review.rst`, C1 to C5).

Done:

- RTL, specification, interface and integration notes; the model and both
  benches follow the rule (slice run `control`, top run `snapshot`), and two
  own mutants, the exemption removed and class 6 exempted, each fail both
  runs (`make control-class`, in CI).
- The start databases and the fix on both slice databases, with the patch
  refused on two bad inputs (`make fix-patch-bad`, in CI).
- The release run (`release-2.1`, `runs/signoff.rst`): one uninterrupted
  `make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=4 SIGNOFF_JOBS=3` in a
  clean clone of commit 5d7428e under the project's folder, with an empty
  build folder, 169 minutes on 2026-12-27. All six configurations SIGNOFF
  PASS with `--release` and the lock compared. `afd_slice`, `afd_slice_eco`
  and `afd_slice_950` each carry the frozen check against their own 2.0
  layout (`base_layers`, clock tree, ports, pins, pin order, outline: 0
  cells added, removed, resized or moved, 11 nets rerouted), equiv with the
  new synthesis, rtl with the new RTL and the kept patch equal to the
  rebuilt one; the top's revisions keep their frozen check against the
  top's base (4 cells resized). Every figure equals release 2.0's.
- In the same run every step of `make signoff` passed: the fix and its bad
  patches, flat timing with the fixed slice in every mode and corner at each
  clock (hold +6.5 ps at FF, against +6.7 ps in 2.0), check-routed and
  check-spares of both databases, the routed scan shift and four-state reset
  simulations, the netlist proofs, the test round, and the top's views
  against flat timing at all three clocks. The slice's Liberty views are
  written again from the fixed databases; their tables' index points differ
  from 2.0's, and the top's view check holds their arcs. `make handoff`
  there gathered 72 files: the 2.1 databases, the kept patches, the patch
  and spare-check scripts and the spare lists as they stand after the fix.
- The attempt at c2256d3 (`attempt-2.1`) had failed the three top runs for
  two faults of the build, both fixed before the release run: the top's
  synthesis, which its sign-off compares, was no longer built (b710ccc), and
  three top runs side by side ran out of memory (b37283f).
- The benches were open for this change; from release 2.1 they are locked
  again.

Open:

- The sign-off's frozen check refuses a start equal to the final layout
  ("frozen.start is the final layout itself"), so the top's unchanged
  databases are shown equal to 2.0's by comparison of the files, not by a
  frozen check. The top's revisions keep their frozen check against the
  top's base.
- After the fix, the remaining spares of three kinds leave cells beyond the
  30 um reach in the slice (`buf_large` 34.9 um, `aoi21` 30.5 um, `mux2`
  35.2 um; `runs/spares.rst`).
- The flow, run on the 2.1 RTL, places an 18th spare cluster in the slice
  and its spares take 3.02% of the placed instances, over the plan's 3%
  (`make check-spares-placed`); CI checks release 2.0's placement, which
  ships.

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

Release 2.2 changes the controller's depth stream, for two failing tests of the
top bench. A sweep closed by an interval start is judged one cycle later, so
that a sweep completed by the sample taken in the start cycle is no overrun,
and `depth_ready` is gated with the core reset, so that no sample is taken
while the controller is in reset. The top is laid out again from this RTL.

## Build and test

The test command is

    make ci

which runs the sign-off command's design, bench, mutant and coverage checks on
both levels, takes the slice through placement and proves its netlist equal to
the RTL, runs the early sign-off checks on both placed levels, the floorplan,
SLVT, reset, scan and spare checks and the commit crossing's test at a core
reset (`make commit-armed`), and shows each of the project's own checks
refusing a bad input. `.ci/run` installs what is missing and calls it with an empty home
folder; it takes about 15 minutes. The top's placement in CI reads the views of
the fixed slice, so CI rebuilds release 2.0's slice base from its commit and
applies the fix to it, and also shows the patch check refusing bad patches.

`make signoff` first builds every database. Release 2.0's slice databases are
rebuilt from commit 5892cef by that commit's own Makefile, flow and rounds
(`make start-databases`, in `build/start-2.0`; the target fails when the
commit is not in the checkout's history). They then take the metal fix
(`eco/fix.mk`): the registers changed since 2.0's synthesis, the kept patch
checked against the spare list, the round that applies it, and the comparison
of every net with the start. The top's base is laid out from the current RTL
with the fixed slice's views, and its ECO database is made by the 950 MHz
round (`eco/afd_top_950_round1.tcl`) from the base's sign-off parasitics,
which the sign-off's parasitics check extracts alone beforehand. Then it
runs each sign-off run and each of the project's own checks as a step, side by
side where their inputs allow (`SIGNOFF_JOBS`, 3, with `SIGNOFF_CORES`, 4, for
each sign-off run): the sign-off command on the slice and the top of each revision,
flat timing across the hierarchy (`make flat-timing`), the routed floorplan
targets (`make check-routed`), the spare check of each database (`make
check-spares`), the scan shift and four-state reset simulations
of the routed netlists, and for the 900 MHz and 950 MHz revisions
(`eco/eco.mk`) the shared ECO database, the comparison with the base
(`make check-frozen`, `check-frozen-950`) and the netlist proofs against the
base (`make equiv-eco`, `equiv-eco-950`), the test round of the ECO code
(`make eco-round-test`), the fix's reports and its patch check on bad
inputs (`make fix fix-patch-bad`), the revisions' round 0 at their clocks
(`make eco-reports`, `eco-reports-950`), and last the check of the top's
views. A failing step is recorded in `build/signoff_steps` and the others
still run. `SIGNOFF_FLAGS=--release` applies the release bars. `make handoff`
then gathers the hand-off views.

Other targets: `make databases` (every database, without the sign-off),
`make start-compare REFERENCE=FOLDER` (the start databases against another
build folder, file by file), `make fix-patches` (the patches as the script
writes them now), `make fix-picture`, `make control-class` (the class 7
mutants), `make commit-armed commit-armed-bad` (a commit request at a core
reset), `make base-classes` (worst paths by class at 870 MHz),
`make eco-slice-950 eco-top-950` (the ECO database), `make eco-round-test`, `make eco-pictures`,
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
| `eco/` | the timing ECOs (constraint patches, round scripts and reports) and the metal fix (its patches and round), make includes |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
