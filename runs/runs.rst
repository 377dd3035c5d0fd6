Runs
====

One line per run that reached a stage. Slack is at SS with 5% OCV and 3% setup
uncertainty, ideal clocks before the clock tree, and placement parasitics. The
register files have a typical view only, so every figure through them is an
estimate. The commit is the one whose RTL and scripts made the run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
     - commit
   * - rows4-synth
     - afd_slice
     - synthesis, ROWS = 4
     - estimate only
     - 
     - 
     - 
     - 
     - 9,344 cells
     - cfeebca
   * - rows4-place
     - afd_slice
     - detailed placement, ROWS = 4
     - +57.6
     - 0
     - not read
     - 0
     - not routed
     - 11,733 instances
     - cfeebca
   * - slice-synth
     - afd_slice
     - synthesis
     - +43 (estimate)
     - 
     - 
     - 
     - 
     - 4,859 um2, 10,952 cells
     - f349ebe
   * - top-synth
     - afd_top
     - synthesis, slices as black boxes
     - +31 (estimate)
     - 
     - 
     - 
     - 
     - 2,873 um2, 17,729 cells
     - f349ebe
   * - slice-place
     - afd_slice
     - detailed placement
     - +30.1
     - 0
     - -4.9
     - 0
     - not routed
     - 5,274 um2 (52.89%), 13,807 instances
     - f349ebe
   * - top-place
     - afd_top
     - detailed placement, slices as abstracts
     - -12.6
     - -19.1
     - -0.2
     - 3 edges
     - not routed
     - 89,684 um2 (34%), 33,858 instances
     - f349ebe
   * - top-place-compact
     - afd_top
     - detailed placement, keep-out beside slice 7
     - +22.5
     - 0
     - -4.9
     - 0
     - not routed
     - 179,510 um2 die, 50.93%, 25,861 instances
     - 8b57731
   * - slice-signoff-2
     - afd_slice
     - routed, sign-off run (SS, TT, FF)
     - +58.2
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - 53.9%
     - f2607e7
   * - slice-signoff
     - afd_slice
     - full sign-off run, SIGNOFF PASS
     - +59.5
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 53.87%, 12,878 cells
     - 294fccc
   * - top-signoff
     - afd_top
     - full sign-off run without DRC
     - +78.9
     - 0
     - +4.9 (FF)
     - 0
     - not run
     - 50.9%, IR drop 1.87%
     - ebcd866
   * - flat-timing
     - both
     - flat timing, six modes and corners
     - +59.5
     - 0
     - +8.3 (FF)
     - 
     - 
     - 
     - ebcd866
   * - top-route
     - afd_top
     - routed, router's estimate
     - +68.8
     - 0
     - +6.1
     - 0
     - 0
     - 1,538 hold buffers added
     - f2607e7
   * - top-grid-2
     - afd_top
     - power grid, drop into the slices alone at 94 mW each
     - 
     - 
     - 
     - 
     - 
     - 2.45 mV (0.35%) on VDD, was 13.1 mV
     - 016edd8
   * - top-route-2
     - afd_top
     - routed, router's estimate
     - +69.9
     - 0
     - +11.3
     - 0
     - 0
     - 51.2%
     - 016edd8
   * - top-signoff-2
     - afd_top
     - full sign-off run, SIGNOFF PASS
     - +85.3
     - 0
     - +13.5 (FF)
     - 0
     - 0 beyond the kit's stock markers
     - 51.2%, IR drop 0.35% VDD, 0.41% VSS
     - 016edd8
   * - flat-timing-2
     - both
     - flat timing, six modes and corners
     - +59.5
     - 0
     - +13.4 (FF)
     - 
     - 
     - 
     - 016edd8
   * - signoff-clean
     - both
     - ``make signoff`` from a clean clone, SIGNOFF PASS at both levels
     - +59.5 (slice), +85.3 (top)
     - 0
     - +6.4 (slice), +13.5 (top)
     - 0
     - 0
     - as top-signoff-2
     - 210190d
   * - slice-signoff-final
     - afd_slice
     - full sign-off run on the final limits, SIGNOFF PASS
     - +59.5
     - 0
     - +6.4 (FF)
     - 0
     - 0 beyond the kit's stock markers
     - 10,721.5 um2 die, 53.87%, IR drop 0.99%
     - ec013d0
   * - top-signoff-final
     - afd_top
     - full sign-off run on the final limits, 28 checks pass, levels fails on the
       900 MHz slice run that shares the slice's GDS
     - +85.3
     - 0
     - +13.5 (FF)
     - 0
     - 0 beyond the kit's stock markers
     - 179,509.9 um2 die, 51.18%, IR drop 0.41%
     - ec013d0
   * - flat-timing-3
     - both
     - flat timing of the final runs, six modes and corners
     - +59.5
     - 0
     - +13.4 (FF)
     - 
     - 
     - 
     - ec013d0
   * - eco-round0-slice
     - afd_slice
     - 900 MHz round 0, timing only, meets
     - +21.5
     - 0
     - +6.4 (FF)
     - 
     - 
     - 0 of 12,890 instances changed
     - 1067414
   * - eco-round0-top
     - afd_top
     - 900 MHz round 0 with the slice's 900 MHz views, timing only, meets
     - +47.3
     - 0
     - +13.5 (FF)
     - 
     - 
     - 0 of 24,183 instances changed
     - 1067414
   * - slice-eco-signoff
     - afd_slice
     - full sign-off run of the 900 MHz revision, SIGNOFF OPEN on the frozen
       check's ``tool:`` rows
     - +21.5
     - 0
     - +6.4 (FF)
     - 0
     - 0 beyond the kit's stock markers
     - IR drop 1.02%
     - 1067414
   * - top-eco-signoff
     - afd_top
     - full sign-off run of the 900 MHz revision, SIGNOFF OPEN on the frozen
       check's ``tool:`` rows and on the slice's open run
     - +47.3
     - 0
     - +13.5 (FF)
     - 0
     - 0 beyond the kit's stock markers
     - IR drop 0.43% with the slices' power
     - 1067414
   * - flat-timing-eco
     - both
     - flat timing of the 900 MHz runs, six modes and corners
     - +21.5
     - 0
     - +13.4 (FF)
     - 
     - 
     - 
     - 1067414
   * - drc-seed7-slice
     - afd_slice
     - DRC alone on the final GDS with ``--seed 7``, 36 other windows of 126
     - 
     - 
     - 
     - 
     - 0 beyond the kit's stock markers
     - 
     - 1067414
   * - drc-seed7-top
     - afd_top
     - DRC alone on the final GDS with ``--seed 7``, 372 other windows of 1,860
     - 
     - 
     - 
     - 
     - 0 beyond the kit's stock markers
     - 
     - 1067414
   * - release-1.0
     - both, both revisions
     - ``make signoff`` with ``--release`` from a clean clone, the top and the
       900 MHz top steps run again (``signoff.rst``): SIGNOFF PASS for both
       base levels, the 900 MHz levels fail only on their ``tool:`` rows
     - +59.5 / +85.3 (base), +21.5 / +47.3 (900 MHz)
     - 0
     - +6.4 / +13.5 (FF)
     - 0
     - 0 beyond the kit's stock markers
     - as the main build, byte for byte
     - 0fc8b92
   * - eco950-round0-slice
     - afd_slice
     - 950 MHz round 0: the routed base timed at 1.052 ns, sign-off's
       parasitics
     - -37.5
     - -359.5
     - +6.4 (FF)
     - 
     - 
     - 21 failing endpoints
     - 6239f9e
   * - eco950-round1-slice-first
     - afd_slice
     - 950 MHz round 1, first swap rule: 47 cells swapped; its sign-off run
       passed and was replaced by the next
     - +4.1
     - 0
     - +6.4 (FF)
     - 0
     - 
     - 47 of 515
     - 6239f9e
   * - eco950-round0-top
     - afd_top
     - 950 MHz round 0 with the 950 MHz slice's views
     - -11.7
     - -57.7
     - +13.1 (FF)
     - 
     - 
     - 13 failing endpoints
     - 6239f9e
   * - eco950-round1-top-first
     - afd_top
     - 950 MHz round 1, first swap rule with the hold floor at the round's
       start: stopped on an endpoint whose worst path in the round's timer
       was all SLVT (``eco.rst``)
     - +0.9
     - 0
     - +13.1 (FF)
     - 0
     - 
     - 15 of 967
     - 6239f9e with that change
   * - eco950-round1-slice
     - afd_slice
     - 950 MHz round 1: 52 threshold voltage swaps on 49 cells, nothing moved
       or routed
     - +4.1
     - 0
     - +6.4 (FF)
     - 0
     - 
     - 49 of 515, SLVT 1.58%
     - 3161ecb
   * - eco950-round1-top
     - afd_top
     - 950 MHz round 1: 16 threshold voltage swaps, nothing moved or routed
     - +3.1
     - 0
     - +13.1 (FF)
     - 0
     - 
     - 16 of 967, SLVT 1.32%
     - 3161ecb
   * - slice-950-signoff
     - afd_slice
     - full sign-off of the 950 MHz slice with ``--record``: SIGNOFF PASS
       (frozen: 0 added, 49 resized, 0 moved, 0 nets rerouted)
     - +4.1
     - 0
     - +6.4 (FF)
     - 0
     - 0 beyond the kit's stock markers
     - 10,721.5 um2 die, 99.9 mW
     - 3161ecb
   * - top-950-signoff
     - afd_top
     - full sign-off of the 950 MHz top with ``--record``: SIGNOFF PASS
       (frozen: 0 added, 16 resized, 0 moved, 0 nets rerouted; levels on
       ``slice-950-signoff``)
     - +3.1
     - 0
     - +13.5 (FF)
     - 0
     - 0 beyond the kit's stock markers
     - 179,509.9 um2 die, 808.7 mW with the slices
     - 3161ecb
   * - flat-timing-950
     - both
     - flat timing at 1.052 ns, both levels' sign-off parasitics, every mode
       and corner
     - +3.1
     - 0
     - +13.4 (FF)
     - 
     - 
     - 
     - ea40984
   * - drc-seed11-top-950
     - afd_top
     - DRC alone on the 950 MHz GDS with ``--seed 11``, 372 other windows of
       1,860
     - 
     - 
     - 
     - 
     - 0 beyond the kit's stock markers
     - 
     - 3161ecb
   * - top-views
     - afd_top
     - the top's LEF and Liberty of each revision, timed in a one-instance
       wrapper at SS and FF against flat timing at the ports
       (``make check-top-views``, ``-eco``, ``-950``); the damaged copy is
       refused
     - within 2.2 ps of flat (base, 900 MHz), 2.2 ps (950 MHz)
     - 
     - within 3.0 ps of flat (base, 900 MHz), 1.0 ps (950 MHz)
     - 
     - 
     - keep-out open on 13 layers
     - ea40984
   * - drc-seed11-slice-950
     - afd_slice
     - DRC alone on the 950 MHz GDS with ``--seed 11``, 36 other windows of
       126
     - 
     - 
     - 
     - 
     - 0 beyond the kit's stock markers
     - 
     - 3161ecb
   * - release-1.1
     - both, three revisions
     - one uninterrupted ``make signoff`` with ``--release`` from a clean
       clone, 176 minutes (``signoff.rst``): SIGNOFF PASS for both base levels
       and both 950 MHz levels, the 900 MHz levels fail only on their
       ``tool:`` rows, every project check passes; ``make handoff``, 78 files
     - +59.5 / +85.3 (base), +21.5 / +47.3 (900 MHz), +4.1 / +3.1 (950 MHz)
     - 0
     - +6.4 / +13.5 (FF)
     - 0
     - 0 beyond the kit's stock markers
     - as the main build, byte for byte
     - ea40984
   * - eco900-round1-slice
     - afd_slice
     - round 1 of the ECO database timed at 1.111 ns, func and shift
     - +63.1
     - 0
     - +6.4 (FF)
     - 
     - 
     - 0 added, 49 resized, 0 moved of 12,890; SLVT 1.6%
     - 91721e8
   * - eco900-round1-top
     - afd_top
     - round 1 of the ECO database timed at 1.111 ns with the slice's 900 MHz
       views, func and shift
     - +62.1
     - 0
     - +13.1 (FF, class report)
     - 
     - 
     - 0 added, 16 resized, 0 moved of 24,183; SLVT 1.3%
     - 91721e8
   * - slice-eco-shared-signoff
     - afd_slice
     - full sign-off of the 900 MHz revision on the ECO database with
       ``--record``: SIGNOFF PASS (frozen: 0 added, 49 resized, 0 moved)
     - +63.1
     - 0
     - +6.4 (FF)
     - 0
     - 0 beyond the kit's stock markers
     - IR drop 1.02%, 96.1 mW
     - 91721e8
   * - top-eco-shared-signoff
     - afd_top
     - full sign-off of the 900 MHz top on the ECO database with
       ``--record``: SIGNOFF PASS (frozen: 0 added, 16 resized, 0 moved;
       levels on ``slice-eco-shared-signoff``)
     - +62.1
     - 0
     - +13.5 (FF)
     - 0
     - 0 beyond the kit's stock markers
     - IR drop 0.42%, 778.4 mW with the slices
     - 91721e8
   * - flat-timing-eco-shared
     - both
     - flat timing at 1.111 ns of the two runs above, every mode and corner;
       the top's 900 MHz views within 2.3 ps of it at the ports
     - +62.1
     - 0
     - +13.4 (FF)
     - 
     - 
     - 
     - 0820628
   * - eco-round-test
     - afd_slice
     - test round of the ECO code on the routed base at 1.052 ns: a wider
       resize, a buffer, a clone, legalization, routing of 11 nets with 13,989
       held, fill; every check passes, the bad copy is refused
     - -37.5
     - -351.8
     - +6.4 (FF)
     - 0
     - 0 violations, 0 antenna
     - 2 added, 1 resized, 1 moved
     - 797e444
   * - release-1.2
     - both, two databases, three clocks
     - one uninterrupted ``make signoff`` with ``--release`` from a clean
       clone, 208 minutes (``signoff.rst``): SIGNOFF PASS for all six
       configurations, every project step passes, the test round included;
       ``make handoff``, 64 files
     - +59.5 / +85.3 (base), +63.1 / +62.1 (900 MHz), +4.1 / +3.1 (950 MHz)
     - 0
     - +6.4 / +13.5 (FF)
     - 0
     - 0 beyond the kit's stock markers
     - as the main build, byte for byte but the SPEF's date line
     - 0820628
   * - spares-route
     - both
     - routed layouts with spare cells (``spares.rst``): slice 17 clusters,
       340 cells; top 28 clusters, 509 cells, flip-flops in 11
     - +50.9 / +94.3 (flow)
     - 0
     - +10.2 / +12.3 (flow, FF)
     - 0
     - 0
     - slice 54.4% with spares, 54.0% without
     - 27ddb93
   * - top-signoff-spares-1
     - afd_top
     - sign-off of the first top with spares: FAIL on hold at TT and FF in
       both modes, depth-stream inputs (``spares.rst``)
     - +101 (SS)
     - 0
     - -4.5 (FF)
     - 0
     - not reached
     - 3,778 um2 of cells
     - b819675
   * - main-2.0
     - both, two databases, three clocks
     - the steps of ``make signoff`` with ``--record`` in the main build, the
       slice's at b819675, the top's base at 27ddb93 and its ECO at ee40f7c
       (``signoff.rst``)
     - +59.4 / +101.3 (base), +63.6 / +70.9 (900 MHz), +4.6 / +11.9 (950 MHz)
     - 0
     - +13.4 / +4.8 (FF)
     - 0
     - 0 beyond the kit's stock markers
     - slice 2,096.6 um2 of cells, top 3,781.1 um2
     - ee40f7c
   * - release-2.0
     - both, two databases, three clocks
     - one uninterrupted ``make signoff`` with ``--release`` from a clean
       clone, 275 minutes (``signoff.rst``): SIGNOFF PASS for all six
       configurations, every project step passes, the spare check and the
       test round included; ``make handoff``, 68 files with the spare lists
     - +59.4 / +101.3 (base), +63.6 / +70.9 (900 MHz), +4.6 / +11.9 (950 MHz)
     - 0
     - +13.4 / +4.8 (FF)
     - 0
     - 0 beyond the kit's stock markers
     - as the main build, byte for byte but the SPEF's date line
     - 5892cef
   * - main-2.1
     - slice, both databases, three clocks
     - the metal fix in the main build (``make databases fix``): the start
       databases, the patch, the round and the reports before and after at
       each clock (``eco.rst``)
     - new paths +774.9 (870 MHz), +736.7 (900 MHz), +677.7 (950 MHz)
     - 0
     - new paths +60.3 / +58.8 (FF)
     - 0
     - 0 in the round's route
     - 4 spares, 11 nets, 255 um of wire
     - c293ef6
   * - attempt-2.1
     - both, two databases, three clocks
     - ``make signoff`` with ``--release`` from a clean clone (``signoff.rst``):
       the three slices SIGNOFF PASS; the tops failed the checks that read
       the top's synthesis, which the build no longer made, and the 900 MHz
       top ran out of memory; the four checks passed once the synthesis was
       made
     - +59.4 / +101.3 (base), +63.6 (900 MHz slice), +4.6 / +11.9 (950 MHz)
     - 0
     - +13.4 / +4.8 (FF)
     - 0
     - 0 beyond the kit's stock markers
     - the fixed slice databases as in main-2.1, byte for byte
     - c2256d3
   * - release-2.1
     - both, two databases, three clocks
     - one uninterrupted ``make signoff`` with ``--release`` from a clean
       clone, 169 minutes (``signoff.rst``): SIGNOFF PASS for all six
       configurations with the lock compared, the slices' frozen check
       against their own 2.0 layout, every project step passes; ``make
       handoff``, 72 files with the patches and the spare lists after the fix
     - +59.4 / +101.3 (base), +63.6 / +70.9 (900 MHz), +4.6 / +11.9 (950 MHz)
     - 0
     - +13.4 / +4.8 (FF)
     - 0
     - 0 beyond the kit's stock markers
     - the top's DEF and database as the start's from 5892cef, byte for byte
     - 5d7428e
   * - top-2.2
     - afd_top, both databases
     - the top laid out from the mended RTL in the main build (``make
       eco-top-950``): the base through the flow's final stage, its sign-off
       parasitics and slack alone, and the 950 MHz round (``eco.rst``)
     - base +89.6 (sign-off slack alone), round 1 at 1.052 ns +13.8 (round's
       reports, from -7.4)
     - 0
     - +13.8 (FF)
     - 0
     - 0 (router), 0 antenna
     - 529 spares in 29 clusters, 22,199 instances; 7 cells resized
     - 935399a
   * - attempt-2.2
     - both, two databases, three clocks
     - ``make signoff`` with ``--release`` from a clean clone
       (``signoff.rst``): the three slices SIGNOFF PASS; the base and 950 MHz
       tops failed the port buffer item (``depth_valid`` met logic directly)
       and the 950 MHz top the record item; stopped before the 900 MHz top
     - +59.4 (slice), +13.8 (950 MHz top)
     - 0
     - +13.4 / +13.8 (FF)
     - 0
     - 0 beyond the kit's stock markers
     - the top as in top-2.2, byte for byte
     - 5150718
   * - main-2.2
     - both, two databases, three clocks
     - ``make signoff`` with ``--release`` in the main build (``signoff.rst``),
       the top laid out again with the port buffer fix: five of six
       configurations SIGNOFF PASS, the 900 MHz top's run not ended when the
       session stopped
     - +59.4 / +90.1 (base), +63.6 / run not ended (900 MHz), +4.6 / +10.1 (950 MHz)
     - 0
     - +13.4 / +14.0 (FF)
     - 0
     - 0 beyond the kit's stock markers
     - top 3,807.3 um2 of cells, 529 spares, 22,153 instances; 7 cells resized
       in the ECO database
     - 49f5fe3
   * - release-2.2
     - both, two databases, three clocks
     - ``make signoff`` with ``--release`` in the main build, 166 minutes
       (``signoff.rst``): all six configurations SIGNOFF PASS with the lock
       compared; every step passes but ``top-views`` (the AHB-Lite outputs
       6.0 ps slower in the top's SS view than in flat timing); ``make
       handoff``, 72 files
     - +59.4 / +90.1 (base), +63.6 / +69.1 (900 MHz), +4.6 / +10.1 (950 MHz)
     - 0
     - +13.4 / +14.0 (FF)
     - 0
     - 0 beyond the kit's stock markers
     - the databases of main-2.2, up to date for e09585a
     - e09585a
   * - views-2.2
     - afd_top, three clocks
     - the top's views written again with inputs of one gate timed one by
       one, and the flat port slacks with the output ports' wires
       (``signoff.rst``, Views of the top): ``check-top-views`` passes at
       870, 900 and 950 MHz, every group within 3.0 ps at SS and 0.8 ps at
       FF; flat timing unchanged
     - +59.4 / +63.6 / +4.6 (flat)
     - 0
     - +13.4 (flat, FF)
     - 
     - 
     - the databases of release-2.2
     - ceef04f
   * - views-2.2r
     - afd_top, 870 MHz
     - the base's views check again in a clean clone of af5c9b4 with the
       base's databases and sign-off runs (``signoff.rst``, Views of the
       top): the same SS table as ``views-2.2``, at FF every group within
       0.8 ps (``desc_in``, view the faster)
     - +59.4 / +90.1
     - 0
     - +13.4 / +14.0 (FF)
     - 
     - 
     - the base's databases, rebuilt
     - af5c9b4
   * - clean-2.2
     - both, two databases, three clocks
     - ``make signoff`` with ``--release`` in a clean clone, 177 minutes
       (``signoff.rst``): all six configurations SIGNOFF PASS, every step
       passes, the top's views check included; ``make handoff``, 72 files
     - +59.4 / +90.1 (base), +63.6 / +69.1 (900 MHz), +4.6 / +10.1 (950 MHz)
     - 0
     - +13.4 / +14.0 (FF)
     - 0
     - 0 beyond the kit's stock markers
     - the databases of release-2.2, byte for byte
     - ceef04f
   * - rows3-global
     - afd_slice
     - global placement with ROWS = 3 (``rows.rst``): stopped in the spare
       step at 425b348, passes with the rows taken from the netlist
     - not timed
     - 
     - 
     - not read
     - not routed
     - 7,736 cells, 260 spares in 13 clusters
     - 985469e

Records: ``rows.rst`` (the choice of ROWS and the cell counts), ``place.rst``
(placement of both levels), ``bench.rst`` (testbenches and mutants),
``route.rst`` (clock trees and routing), ``signoff.rst`` (sign-off runs of both
levels, flat timing and the worst paths by class), ``eco.rst`` (the 900 MHz
and 950 MHz timing ECOs and the test round of the ECO code), ``spares.rst``
(the spare cells).
