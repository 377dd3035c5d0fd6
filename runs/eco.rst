900 MHz timing ECO
==================

The second revision takes the signed-off routed databases of the base from
1.149 ns to 1.111 ns. RTL, floorplan, pins, macros, clock tree and grid are
frozen, and at most 4% of a level's instances may be added, resized or moved
over all rounds.

Method
------

- The revision's constraints are the base's with ``eco/afd_900mhz.patch``
  applied to a copy in ``build/eco/constraints``. The patch sets the core period
  to 1111 ps. Port budgets are set as shares of the period, so they follow it.
  The setup uncertainty stays at 34.5 ps. The specification's clock entry for
  each level (1.149 ns, 34.5 ps) is the first that sign-off matches, so its
  constraint check wants at least 34.5 ps here too. That is 1.2 ps more than 3%
  of 1.111 ns, so every setup slack below is 1.2 ps worse than with 33.3 ps.
- Each round starts with a timing report (``eco/timing.tcl``) in the open
  timer: the round's routed netlist, the parasitics that sign-off extracted from
  it, the revision's constraints, one session for each mode at SS and at FF.
  Every endpoint's worst path is sorted into a class by its ends
  (``eco/classes.tcl``), and ``eco/summary.tcl`` gives WNS, TNS and the failing
  endpoints per class. On the base at 1.149 ns these reports give exactly the
  sign-off's worst setup and hold slack at both levels.
- The budget counts every instance of the routed base but fillers and tap
  cells (the kit's end caps are tap cells), so the register files and, at the
  top, the eight slices are in it: 12,890 instances in the slice (4% is 515) and
  24,183 at the top (967).
- A level that meets 1.111 ns at SS and hold at FF in both modes, alone and
  flat, takes no further round. Round 0 met it at both levels, so the
  revision needs no round of its own. Up to release 1.1 its databases were
  the base's. Since release 1.2 it ships on the 950 MHz revision's databases
  (round 1 of each level), which meet the faster clock, so one database per
  level serves both raised clocks. The sign-off's frozen check, which refused
  the base's layout because it equals its start, can now judge the revision.

Classes
-------

.. list-table::
   :header-rows: 1

   * - class
     - paths
   * - ``sketch_loop``
     - into the write data and mask pins of the sketch's 128x64 register
       files: read data, counter select, bypass, add and saturate
   * - ``register_files``
     - from a register file's read data, or into its address, enable or the
       tables' write pins
   * - ``multiply_compare``
     - into the share scaling (``u_share``) and the drop decision's multiply and
       compare (``u_decide``)
   * - ``other``
     - the rest of the slice: hashing, row minimum, input and output stages
   * - ``slices_0_5``, ``slices_6_7``
     - the top's paths to or from a slice's pins: the controller's write-back
       and the read return, split off for the two slices beside the keep-out
   * - ``controller``
     - the top's own core-clock registers (sweep, PI step, bus, counters)
   * - ``fabric``
     - the top's ``hclk`` registers (AHB-Lite slave and registers)
   * - ``ports``
     - from an input port or to an output port
   * - ``crossings``
     - between ``clk`` and ``hclk``, bounded by ``set_max_delay``
   * - ``scan``
     - into a scan input (``SI``) in functional mode; in shift mode every path
       is scan (``scan (shift)``)

Slice
-----

.. list-table::
   :header-rows: 1

   * - round
     - WNS SS (ps)
     - TNS SS (ps)
     - hold WNS FF (ps)
     - failing endpoints
     - added
     - resized
     - moved
     - changed in total
     - share of the 4% budget
     - what the round did
   * - 0
     - +21.5
     - 0
     - +6.4
     - 0
     - 0
     - 0
     - 0
     - 0 of 12,890
     - 0 of 515
     - timing only: the routed base meets 1.111 ns, so no round follows

Round 0 by class (``build/eco/afd_slice/round0/summary.txt``)::

    class              endpoints   setup SS     TNS SS  failing     hold FF
    multiply_compare         384       21.5        0.0        0        21.9
    other                   2451       40.0        0.0        0        17.4
    ports                    247      156.2        0.0        0         6.4
    register_files           254      521.6        0.0        0        15.5
    scan                    3025      561.6        0.0        0         8.9
    sketch_loop             1280      127.6        0.0        0        22.9
    scan (shift)            7641     6320.3        0.0        0         6.4

The multiply and compare limits the slice, as at 870 MHz. Its worst path runs
from the random draw's register through the partial-product adders of the
decision's multiply::

    Startpoint: u_decide.draw_line[88]$_DFF_P_
    Endpoint: u_decide.product_high8[21]$_DFF_P_
                          186.0  186.0   clock network delay (propagated)
                                 1200.3   data arrival time
                          153.4 1264.4   clock network delay (propagated)
                          -34.5 1229.9   clock uncertainty
                           22.2 1252.1   clock reconvergence pessimism
                          -30.2 1221.9   library setup time
                                   21.5   slack (MET)

Synthesis aimed at 1,111 ps from the start (``SYNTH_AIM`` in ``tools/``), so
the base was built with this margin. The worst hold path is a port path,
``ctl_write_fair[3]`` into ``u_tables.write_fair1[3]``, with the input's
minimum delay at 0. In the flat timing of the top, where the controller's
register drives that pin through the top's wires, the slices' worst hold is
+13.4 ps.

Top
---

.. list-table::
   :header-rows: 1

   * - round
     - WNS SS (ps)
     - TNS SS (ps)
     - hold WNS FF (ps)
     - failing endpoints
     - added
     - resized
     - moved
     - changed in total
     - share of the 4% budget
     - what the round did
   * - 0
     - +47.3
     - 0
     - +13.5
     - 0
     - 0
     - 0
     - 0
     - 0 of 24,183
     - 0 of 967
     - timing only, with the slice's 900 MHz views: the routed base meets
       1.111 ns, so no round follows

Round 0 by class (``build/eco/afd_top/round0/summary.txt``)::

    class              endpoints   setup SS     TNS SS  failing     hold FF
    controller              4728       47.3        0.0        0        17.2
    crossings               1057      903.6        0.0        0           -
    fabric                   467     2197.5        0.0        0        26.1
    ports                   2062      170.6        0.0        0        14.9
    scan                    6439      423.3        0.0        0        13.5
    slices_0_5               621      269.9        0.0        0        46.6
    slices_6_7               216      313.6        0.0        0        64.6
    scan (shift)            8864      980.0        0.0        0        14.2

The controller's PI step limits the top. The write-back to slices 6 and 7,
beside the keep-out, keeps 313.6 ps, because it leaves a pipeline register of
the bus (``u_bus.g_pair[3].write_pipe``) and goes straight to the slice's pins::

    Startpoint: u_step.error_before[18]$_DFF_P_
    Endpoint: u_step.part_b_high[28]$_DFF_P_
                          366.5  366.5   clock network delay (propagated)
                                 1357.8   data arrival time
                          317.3 1428.3   clock network delay (propagated)
                          -34.5 1393.8   clock uncertainty
                           42.2 1436.0   clock reconvergence pessimism
                          -30.8 1405.1   library setup time
                                   47.3   slack (MET)

Round 1 at 1.111 ns
-------------------

The shared databases are timed again with the 900 MHz constraints, the top
with the shared slice's 900 MHz views (``build/eco/LEVEL/round1``). Both
levels meet 1.111 ns in both modes, with more setup slack than the base's
layout gave (+21.5 ps in the slice and +47.3 ps at the top in round 0).

.. list-table::
   :header-rows: 1

   * - figure
     - afd_slice
     - afd_top
   * - WNS SS, func (ps)
     - +63.1 (multiply and compare)
     - +62.1 (controller)
   * - TNS SS, func (ps)
     - 0
     - 0
   * - WNS SS, shift (ps)
     - +6320.3
     - +980.0
   * - hold WNS FF, func (ps)
     - +6.4 (ports)
     - +13.5 (scan)
   * - hold WNS FF, shift (ps)
     - +6.4
     - +13.1
   * - failing endpoints
     - 0
     - 0
   * - added, resized, moved
     - 0, 49, 0
     - 0, 16, 0
   * - changed in total
     - 49 of 12,890 (0.38%)
     - 16 of 24,183 (0.07%)
   * - share of the 4% budget
     - 49 of 515 (9.5%)
     - 16 of 967 (1.7%)
   * - SLVT share
     - 1.6% (203 of 12,878 cells)
     - 1.3% (318 of 24,175 cells)

Slice round 1 by class (``build/eco/afd_slice/round1/summary.txt``)::

    class              endpoints   setup SS     TNS SS  failing     hold FF
    multiply_compare         384       63.1        0.0        0        21.9
    other                   2451       75.2        0.0        0        17.4
    ports                    247      156.2        0.0        0         6.4
    register_files           254      521.6        0.0        0        15.5
    scan                    3025      561.6        0.0        0         8.9
    sketch_loop             1280      127.6        0.0        0        22.9
    scan (shift)            7641     6320.3        0.0        0         6.4

Top round 1 by class (``build/eco/afd_top/round1/summary.txt``)::

    class              endpoints   setup SS     TNS SS  failing     hold FF
    controller              4728       62.1        0.0        0        17.2
    crossings               1057      903.6        0.0        0           -
    fabric                   467     2197.5        0.0        0        26.1
    ports                   2062      170.6        0.0        0        13.6
    scan                    6439      423.3        0.0        0        13.5
    slices_0_5               621      271.2        0.0        0        47.2
    slices_6_7               216      317.3        0.0        0        65.3
    scan (shift)            8864      980.0        0.0        0        13.1

Hold at FF in the slice stays at the base's +6.4 ps, on the same port path.
The top's class report reads +13.1 ps in shift mode on ``scan_in[30]`` into
``u_slice7/scan_in[2]``, as at 950 MHz: the shared slice's views come from
the rounds' extraction, which is made as the sign-off's, and the base's views
from the router's. Round 0 of the top, which make now times with the same
views, reads +13.1 ps there too (+14.2 ps with the base's views in release
1.1). The sign-off and flat timing below give the base's figures.

Sign-off of the revision
------------------------

Each level has its own configuration (``signoff/afd_slice_eco.toml``,
``signoff/afd_top_eco.toml``) with the base's limits, the 900 MHz
constraints, the workload run at 1.111 ns, a period goal of at most 1.111 ns,
``[frozen]`` on the base's routed DEF (ports, logic, clock tree, pins, pin
order and outline) and the goal on ``cells_added + cells_resized +
cells_moved`` (at most 515 and 967). Both name the shared database's DEF and
GDS. The top reads the slice's 900 MHz views and the shared slice's GDS, and
its levels check reads the slice's 900 MHz run.

Up to release 1.1 the revision's layout was the base's, and the frozen check
refused it ("frozen.start is the final layout itself"), so the frozen item
and the changed-cell goal stood in ``signoff/pending`` as ``tool:`` rows. On
the shared database both full runs in the main build (commit 91721e8) gave
SIGNOFF PASS, and ``signoff/pending`` is gone::

   PASS  frozen       6 of 6 items passed, 349 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS afd_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  frozen       6 of 6 items passed, 266 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS afd_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The sign-off counts 0 cells added, 49 resized and 0 moved in the slice, 0, 16
and 0 at the top, no cell removed and no net rerouted, as ``make
check-frozen`` does.

.. list-table::
   :header-rows: 1

   * - figure
     - afd_slice
     - afd_top
   * - setup slack, SS
     - +63.1 ps (+21.5 ps on the base's layout)
     - +62.1 ps (+47.3 ps)
   * - hold slack, FF
     - +6.4 ps
     - +13.5 ps
   * - power at TT, workload at 1.111 ns
     - 96.1 mW (93.9 mW at 1.149 ns, 99.9 mW at 1.052 ns)
     - 778.4 mW, the slices included (760.4 mW and 808.7 mW)
   * - IR drop
     - 1.02% VDD, 0.93% VSS (share 2.0%)
     - 0.36% VDD, 0.42% VSS (share 1.0%)
   * - clock skew, port skew
     - 13.7 ps, 7.8 ps
     - 31.9 ps, 19.8 ps
   * - DRC markers beyond the kit's stock ones
     - 0
     - 0

Power at 1.111 ns is within 0.1 mW of the base's layout at the same clock
(96.1 and 778.3 mW in release 1.1): the swapped cells' leakage and speed
change little at TT.

Flat timing at 1.111 ns (``make flat-timing-eco``, both levels with the
900 MHz runs' parasitics, main build at 0820628) passes in every mode and
corner, with the base's flat hold::

    func   SS  PASS setup 62.1 ps (TNS 0.0)  hold 30.2 ps (TNS 0.0)  across slices setup 262.6 hold 46.9
    func   FF  PASS setup 311.9 ps (TNS 0.0)  hold 13.4 ps (TNS 0.0)  across slices setup 472.5 hold 15.0
    shift  FF  PASS setup 1071.3 ps (TNS 0.0)  hold 13.4 ps (TNS 0.0)  across slices setup 6449.1 hold 15.1

The top's 900 MHz views, written from the shared database with the 900 MHz
constraints, agree with flat timing within 2.3 ps at the ports
(``make check-top-views-eco``). The routed floorplan checks, the routed scan
shift of all 36 chains and the four-state reset simulation, ``make
check-frozen`` (0 added, 49 and 16 resized, 0 moved; macros, grid and the
slice's LEF equal to the base's) and the netlist proofs against the base
(``EQUIVALENT (mode strict)`` at both levels) pass on the revision, with their
bad inputs refused. The release run repeats all of them (``signoff.rst``).

950 MHz timing ECO
==================

The third revision takes the same signed-off routed databases of the base to
1.052 ns (950.6 MHz), under the rules of the 900 MHz revision: RTL, floorplan,
pins, macros, clock tree and grid frozen, at most 4% of each level's instances
added, resized or moved over all rounds (515 in the slice, 967 at the top), and
SLVT at most 25% of each level's cells.

Method
------

- The constraints are the base's with ``eco/afd_950mhz.patch`` applied to a
  copy in ``build/eco_950/constraints``: the core period is 1052 ps, and the
  port budgets follow it as shares. The setup uncertainty stays at 34.5 ps,
  because the specification's clock entry (1.149 ns, 34.5 ps) binds first, so
  every setup slack here is 2.9 ps worse than with 3% of 1.052 ns (31.6 ps).
  Hold uncertainty is 8 ps, scan shift 10 ns.
- Round 0 is the routed base timed at 1.052 ns, as for 900 MHz. Each later
  round is a script of its own (``eco/afd_slice_950_round1.tcl``,
  ``eco/afd_top_950_round1.tcl``) that make runs on the previous round's
  database: the changes, legalization with every unchanged cell locked,
  routing of the nets whose pins changed or moved, fill, and the database,
  DEF and netlist (``eco/round.tcl``). Make then extracts the round's DEF,
  reports it by class and merges its GDS.
- The rounds' extraction is made as the sign-off makes it, with the
  platform's via resistances on the cut layers (``scripts/extract.tcl``). On
  the base DEF it gives the sign-off's SPEF line for line. The router's own
  extraction, which the base flow writes, put the slice's worst endpoint at
  1.052 ns 7.4 ps lower (-44.9 against -37.5 ps, 273 drivers unannotated), so
  round reports read from it would not match the sign-off.
- A round's own timer and the sign-off's differ by a few ps on single arcs
  (the slice's worst endpoint read -40.6 ps in the round against -37.5 ps in
  the report). The swap rule therefore takes candidates from every path to an
  endpoint within 10 ps of the target, and the figures below are all from the
  reports, which give the sign-off's numbers.

Order of changes
----------------

Round 0 missed by 37.5 ps on 21 endpoints in the slice and by 11.7 ps on 13
endpoints at the top. Every failing path is an adder or compare chain with RVT
and LVT cells on it, and the slice's SLVT share was 1.3%, so a threshold
voltage swap came first: it keeps the cell's footprint and pins, so it moves
no cell and no wire, the parasitics stay valid, and legalization and routing
have nothing to do. Sizing, then buffering and cloning, were kept for paths
that swaps could not close. We expected about 50 swaps in the slice and 20 at
the top, under a tenth of each budget.

The swap rule (``swap_failing_paths`` in ``eco/round.tcl``) takes the worst
endpoint at SS and swaps the slowest cell on its paths that has a faster
flavour (RVT to LVT, LVT to SLVT). A swap is kept only if its own path gains,
the worst setup slack does not fall, and hold at FF stays at or above the
base's (+6.4 ps slice, +13.5 ps top) or the round's start where that is
lower. Registers, clock cells and register files are never swapped. It stops
when every endpoint has 3 ps in hand. Each kept swap is written to the round's
``changes.tsv`` with the path that asked for it.

Slice
-----

.. list-table::
   :header-rows: 1

   * - round
     - WNS SS (ps)
     - TNS SS (ps)
     - hold WNS FF (ps)
     - failing endpoints
     - added
     - resized
     - moved
     - changed in total
     - share of the 4% budget
     - SLVT
     - what the round did
   * - 0
     - -37.5
     - -359.5
     - +6.4
     - 21
     - 0
     - 0
     - 0
     - 0
     - 0 of 515
     - 1.34%
     - timing only: 8 endpoints of the multiply and compare, 13 of the
       row minimum and the share scaling fail
   * - 1
     - +4.1
     - 0
     - +6.4
     - 0
     - 0
     - 49
     - 0
     - 49 of 12,890 (0.38%)
     - 49 of 515 (9.5%)
     - 1.58%
     - 52 swaps on 49 cells (22 RVT to LVT, 30 LVT to SLVT), no cell
       moved, no net routed again

Round 0 by class (``build/eco_950/afd_slice/round0/summary.txt``)::

    class              endpoints   setup SS     TNS SS  failing     hold FF
    multiply_compare         384      -37.5     -238.2        8        21.9
    other                   2451      -19.0     -121.3       13        17.4
    ports                    247      132.6        0.0        0         6.4
    register_files           254      462.6        0.0        0        15.5
    scan                    3025      520.3        0.0        0         8.9
    sketch_loop             1280       68.6        0.0        0        22.9
    scan (shift)            7641     6320.3        0.0        0         6.4

The worst path is the 900 MHz one, the random draw into the decision's
multiply, now 37.5 ps short. The ``other`` class fails in the row minimum
(``u_minimum.carried`` into ``u_minimum.estimate``) and in the fair-share
scaling (``u_share.fraction4`` into ``u_share.scaled5``). Round 1 by class::

    class              endpoints   setup SS     TNS SS  failing     hold FF
    multiply_compare         384        4.1        0.0        0        21.9
    other                   2451       16.2        0.0        0        17.4
    ports                    247      132.6        0.0        0         6.4
    register_files           254      462.6        0.0        0        15.5
    scan                    3025      520.3        0.0        0         8.9
    sketch_loop             1280       68.6        0.0        0        22.9
    scan (shift)            7641     6320.3        0.0        0         6.4

From the round's log and report::

    swap _15652_ AO332x1_ASAP7_75t_R -> AO332x1_ASAP7_75t_L: u_share.fraction4[4]$_DFF_P_/QN -> u_share.scaled5[23]$_DFF_P_/D from -40.6 to -21.1 ps
    swap _13340_ AO32x1_ASAP7_75t_L -> AO32x1_ASAP7_75t_SL: u_decide.draw_line[82]$_DFF_P_/QN -> u_decide.product_low8[21]$_DFF_P_/D from -37.8 to -27.7 ps
    threshold voltage swaps: 52, setup 3.5 ps at SS, hold 6.6 ps at FF, SLVT 1.58%
    legalization: 49 changed cells keep their footprint and sites
    routing: no net touched, the wiring stays as routed

    Startpoint: u_minimum.estimate[1]$_DFF_P_
    Endpoint: u_decide.product_high8[20]$_DFF_P_
                            1147.1   data arrival time
                            1151.2   data required time
                               4.1   slack (MET)

Hold did not move at any class's worst endpoint. The worst hold path is still
the controller input port ``ctl_write_fair[3]`` (+6.4 ps, the base's figure).

The slice changed in the middle rows only, where the decision and share
arithmetic are placed (``runs/afd_slice_950_changes.png``, each changed cell
marked by a red square 3 um wide).

Top
---

The top is timed with the views of the 950 MHz slice.

.. list-table::
   :header-rows: 1

   * - round
     - WNS SS (ps)
     - TNS SS (ps)
     - hold WNS FF (ps)
     - failing endpoints
     - added
     - resized
     - moved
     - changed in total
     - share of the 4% budget
     - SLVT
     - what the round did
   * - 0
     - -11.7
     - -57.7
     - +13.1
     - 13
     - 0
     - 0
     - 0
     - 0
     - 0 of 967
     - 1.31%
     - timing only: the PI step (``u_step``) fails
   * - 1
     - +3.1
     - 0
     - +13.1
     - 0
     - 0
     - 16
     - 0
     - 16 of 24,183 (0.07%)
     - 16 of 967 (1.7%)
     - 1.32%
     - 16 swaps (15 RVT to LVT, 1 LVT to SLVT) in the PI step and the drop
       counters' adders, no cell moved, no net routed again

Round 0 by class (``build/eco_950/afd_top/round0/summary.txt``)::

    class              endpoints   setup SS     TNS SS  failing     hold FF
    controller              4728      -11.7      -57.7       13        17.2
    crossings               1057      844.6        0.0        0           -
    fabric                   467     2197.5        0.0        0        26.1
    ports                   2062      144.0        0.0        0        13.6
    scan                    6439      382.0        0.0        0        13.5
    slices_0_5               621      212.2        0.0        0        47.2
    slices_6_7               216      258.3        0.0        0        65.3
    scan (shift)            8864      980.0        0.0        0        13.1

Round 1 by class::

    class              endpoints   setup SS     TNS SS  failing     hold FF
    controller              4728        3.1        0.0        0        17.2
    crossings               1057      844.6        0.0        0           -
    fabric                   467     2197.5        0.0        0        26.1
    ports                   2062      144.0        0.0        0        13.6
    scan                    6439      382.0        0.0        0        13.5
    slices_0_5               621      212.2        0.0        0        47.2
    slices_6_7               216      258.3        0.0        0        65.3
    scan (shift)            8864      980.0        0.0        0        13.1

A first form of the rule swapped only on each endpoint's worst path in the
round's own timer. It stopped at +0.9 ps in the report, because that timer
ranked another path first at ``u_step.part_b_high[28]`` whose cells were
already SLVT, while the report's worst path to the same endpoint, from
``u_step.error_before[8]``, was still RVT. The window of 10 ps closed that
gap with one more swap::

    Startpoint: u_step.gain_a[9]$_DFF_P_
    Endpoint: u_step.part_a_high[21]$_DFF_P_
                            1341.8   data arrival time
                            1344.8   data required time
                               3.1   slack (MET)

Hold at FF is +13.1 ps, 0.4 ps under the base's +13.5 ps, on the shift-mode
path from ``scan_in[30]`` through one buffer into ``u_slice7/scan_in[2]``. No
round changed it. It moved with the slice's views: the 950 MHz views are
written from the slice's round-1 extraction, which is the sign-off's, while
the base's and the 900 MHz views come from the router's extraction, and the
hold time that the FF view gives ``scan_in[2]`` is 2.0 ps larger. The same
path read +14.2 ps with the base's views. Flat timing, which reads the
sign-off's extraction of both levels, gives the figure that counts (below).

Sign-off of the 950 MHz revision
--------------------------------

``signoff/afd_slice_950.toml`` and ``signoff/afd_top_950.toml`` hold the
limits and checks of the 900 MHz configurations, the patched constraints, the
workload run at 1.052 ns, a period goal of at most 1.052 ns, ``[frozen]`` on
the base's routed DEF (ports, logic, clock tree, pins, pin order and outline)
and the goal on ``cells_added + cells_resized + cells_moved`` (at most 515 and
967). The top reads the 950 MHz slice's views and GDS, and its levels check
reads that slice's run. Both full runs in the main build gave SIGNOFF PASS with
no pending row::

   PASS  frozen       6 of 6 items passed, 87 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS afd_slice_950: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  frozen       6 of 6 items passed, 252 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS afd_top_950: 30 passed; not applicable: antenna, rebuilt, faults, record

The sign-off's own count of the changes and the project's agree
(``make check-frozen-950``, which counts every instance of the DEF but fillers
and tap cells against the base's):

.. list-table::
   :header-rows: 1

   * - figure
     - afd_slice, sign-off
     - afd_slice, project
     - afd_top, sign-off
     - afd_top, project
   * - cells added
     - 0
     - 0
     - 0
     - 0
   * - cells resized
     - 49
     - 49
     - 16
     - 16
   * - cells moved
     - 0
     - 0
     - 0
     - 0
   * - cells removed, nets rerouted
     - 0, 0
     - 
     - 0, 0
     - 
   * - share of the 4% budget
     - 49 of 515
     - 49 of 515
     - 16 of 967
     - 16 of 967

.. list-table::
   :header-rows: 1

   * - figure
     - afd_slice
     - afd_top
   * - setup slack, SS
     - +4.1 ps
     - +3.1 ps
   * - hold slack, FF
     - +6.4 ps
     - +13.5 ps
   * - power at TT, workload at 1.052 ns
     - 99.9 mW (93.9 mW at 1.149 ns)
     - 808.7 mW, the slices included (760.4 mW at 1.149 ns)
   * - leakage at TT
     - 1.5509 mW (1.5506 mW in the base)
     - 0.00841 mW, the top's own cells (0.00839 mW in the base)
   * - IR drop
     - 1.06% VDD, 0.97% VSS (share 2.0%)
     - 0.37% VDD, 0.45% VSS (share 1.0%)
   * - SLVT share
     - 1.6%
     - 1.3%
   * - DRC markers beyond the kit's stock ones
     - 0
     - 0

The register files' view gives 1.5468 mW of the slice's leakage at TT in both
runs (the sign-off's ``power/instances.tsv``), so the swaps show in the
standard cells' share alone: 3.84 uW in the base and 4.06 uW at 950 MHz, 6%
more for 30 new SLVT and 22 new LVT cells. The rise in total power follows the
clock.

The sign-off gives the top +13.5 ps of hold at FF, the base's figure, where
the class report of round 1 read +13.1 ps on the shift-mode path into
``u_slice7/scan_in[2]``.

Flat timing at 1.052 ns (``make flat-timing-eco-950``, both levels with
their sign-off parasitics) passes in every mode and corner::

    func   SS  PASS setup 3.1 ps (TNS 0.0)  hold 30.2 ps (TNS 0.0)  across slices setup 215.1 hold 46.9
    func   FF  PASS setup 285.3 ps (TNS 0.0)  hold 13.4 ps (TNS 0.0)  across slices setup 440.1 hold 15.0
    shift  FF  PASS setup 1071.3 ps (TNS 0.0)  hold 13.4 ps (TNS 0.0)  across slices setup 6449.1 hold 15.1

Hold in flat timing is +13.4 ps at FF, the base's flat figure, so no path
lost hold margin across the hierarchy. The routed floorplan checks
(``make check-routed-eco-950``), the routed scan shift of all 36 chains and
the four-state reset simulation (``make routed-simulations-eco-950``), the
comparison of macros and grid with the base (``make check-frozen-950``: 12
macros and 23,315 grid lines of the slice, 8 slices and 185,555 grid lines of
the top unchanged, and the slice's LEF equal to the base's) and the netlist
proofs against the base (``make equiv-eco-950``, ``EQUIVALENT (mode strict)``
at both levels) pass on the revision.

Test round of the moving and routing path
=========================================

The 950 MHz rounds only swapped threshold voltages, so the rounds' code for
legalization, incremental routing and fill had never moved a cell or routed a
net. ``make eco-round-test`` runs a test round (``tests/eco_round``) on a copy
of the routed base slice at 1.052 ns, through the same procedures of
``eco/round.tcl`` as the shipped rounds. Nothing of it ships. It is a step of
``make signoff`` and takes about 2.5 minutes, most of it in the extraction,
the reports, the proof and the reading of the DEFs. CI does not run it,
because CI builds no routed slice.

Changes to the round code
-------------------------

- The router updates the routes of edits only inside an incremental session
  of the global router that is open when the edits are made. Up to release 1.1
  the session opened after the edits and the legalization. ``begin_edits`` now
  opens it before the first edit that moves cells or wires, and
  ``route_touched`` closes it and refuses touched nets when no session is
  open. Swap rounds open none, because inside a session the router took the
  wires off every net of a swapped cell (192 nets in the slice's 950 MHz
  round).
- Touched nets are those whose pins changed, new nets, and the nets of moved
  cells and of cells that took another footprint. They lose their wires, and
  the session's end routes them globally before the detailed route.
- Legalization locks every unchanged cell and sets it placed again after.
- The router moves routed neighbours out of the way of the nets that it
  routes. In the first test run two untouched nets changed: ``_01398_`` got a
  jog of 0.144 um on M3 with two M2 segments and two vias, and an end of
  ``_01403_`` moved 36 nm to make way for ``_07670_``, a net of the resized
  cell. With ``_01403_`` put back, the router's check found a short between
  the two. Neither dont_touch on the untouched nets nor routing them as the
  first nets kept them in place. The round therefore holds every untouched
  net through the detailed route: the net is made special and gets a copy of
  its wire as special shapes, which the router treats as fixed, and the copies
  go again afterwards. The router's closing count sees each held via as a cut
  short with its own copy (124,958 in the test), so the wiring is counted
  again with the copies removed.

The 950 MHz rounds, run again with the changed code, give DEFs and netlists
byte-identical to the ones signed off in release 1.1.

Changes of the test round
-------------------------

The worst path at SS runs from ``u_share.fraction4[4]`` to
``u_share.scaled5[23]`` (-40.6 ps in the round's own timer).

.. list-table::
   :header-rows: 1

   * - change
     - rule
     - result
   * - resize to a wider footprint
     - the slowest data cell of the path that has a stronger drive of its
       function and flavour on a wider master takes the next such drive
     - ``_15652_`` AO332x1 to AO332x2 (RVT), moved by one site
   * - buffer on a net with fanout
     - on the path's net with the most loads, a BUFx2 (RVT) takes every load
       but the path's own and those with less than 50 ps of setup slack
     - ``eco_buffer2071`` on ``_01297_``, 14 of its 16 loads
   * - cloned gate
     - the gate of the path with the most loads is copied with its master and
       inputs, and the copy takes the half of its loads with the most slack
     - ``eco_clone`` of ``_15651_`` (INVx1, SLVT), 6 of its 13 loads

Results
-------

``build/tests/eco_round/checks.log``::

    PASS placement: 14766 cells of the base and 14768 of the round compared, 1 moved (_15652_)
    PASS untouched wires: 11 touched nets, 14263 untouched nets compared, all equal to the base
    PASS routing: 11 nets routed again, 0 violations, 0 antenna violations
    PASS proof: passes: EQUIVALENT (mode strict)
    PASS changed instances: added, resized, moved: 2 1 1 against the base, 2 1 1 in the round; 3 distinct of 12890
    PASS timing: setup -37.5 ps at SS (TNS -351.8 ps, 21 failing endpoints), hold 6.4 ps at FF

The test round does not aim to close 1.052 ns. Its worst path after the
changes is the base's, ``u_decide.draw_line[88]`` to
``u_decide.product_high8[21]`` at -37.5 ps, and hold stays at +6.4 ps on the
port path ``ctl_write_fair[3]``. Of 13,989 nets held, none changed.

``make eco-round-test-bad`` gives the checks a copy of the round's DEF with
one unchanged cell one site east and one M2 segment of an untouched net 36 nm
north. The checks refuse it::

    FAIL placement: ... 2 moved (_12081_ _15652_); 1 faults: _12081_ moved unlisted, + PLACED ( 36774 102330 ) FS -> + PLACED ( 36828 102330 ) FS
    FAIL untouched wires: 11 touched nets, 14263 untouched nets compared; 1 untouched nets' wires differ from the base, among them _00001_
    FAIL changed instances: added, resized, moved: 2 1 2 against the base, 2 1 1 in the round; 4 distinct of 12890

The run without held wires failed the same check on ``_01398_`` and
``_01403_``. The old order, with the session opened after the edits, also
routed clean, with other wires on the touched nets and two other untouched
nets moved, so the checks see its effect only through the moved neighbours.

Not covered
-----------

- A functional ECO with spare cells, and a metal-only change.
- The top level: the test runs on the slice only.
- Hold repair by the router's repair commands, and repeated antenna repair
  after long nets are routed again.
- The detailed route of an ECO stopping on a pin without an access point on
  an untouched net, which can happen on routed ASAP7 blocks. It did not occur
  here, and the round has no recovery for it (destroying that net's wires as
  well and routing again).
- Nets routed again are checked by the router's own DRC count, by the antenna
  check and by extraction and timing, not by a sign-off run.

Timing ECO on the bases with spare cells
========================================

Release 2.0 rebuilds both bases with their spare cells, and the ECO database
is derived again from them by the same round scripts
(``eco/afd_slice_950_round1.tcl``, ``eco/afd_top_950_round1.tcl``). Vt swaps
still sufficed at both levels, so no round and no kind of change was added.
The slice's round met 1.052 ns with swaps as before. The top's base now meets
1.052 ns by 4.3 ps at round 0, and the round with its old target of 3 ps made
no change, so the revision's database equalled the base and the sign-off's
frozen check refused it (``error run: frozen.start is the final layout
itself``). The top's round now takes every path under 10 ps to 10 ps. The
rounds leave the spares alone: each round compares every spare's master,
place, status and nets before and after, and ``make check-frozen`` fails on a
changed spare. The 4% budget now counts the instances without fillers, tap
cells and spares, 13,029 in the slice (521) and 21,875 at the top (875).
The sign-off's goal stays at 515 and 967 changed cells. Figures are from the
main-build run ``main-2.0`` (``runs/runs.rst``), the slice's at b819675 and
the top's base at 27ddb93 and its rounds at ee40f7c. Hold is at FF, setup
at SS, and ``shift`` is the scan shift mode at 100 MHz.

Slice
-----

.. list-table::
   :header-rows: 1

   * - round
     - clock
     - WNS func (ps)
     - TNS func (ps)
     - hold func (ps)
     - WNS shift (ps)
     - hold shift (ps)
     - failing
     - added, resized, moved
     - share of the budget
     - SLVT
   * - 0 (base)
     - 1.052 ns
     - -37.6
     - -206.2
     - +13.4
     - +6311.3
     - +13.4
     - 22
     - 0, 0, 0
     - 0 of 521
     - 1.42%
   * - 1
     - 1.052 ns
     - +4.6
     - 0
     - +13.4
     - +6311.3
     - +13.4
     - 0
     - 0, 31, 0
     - 31 of 521 (6.0%)
     - 1.46%
   * - 0 (base)
     - 1.111 ns
     - +21.4
     - 0
     - +13.4
     - +6311.3
     - +13.4
     - 0
     - 0, 0, 0
     - 0 of 521
     - 1.42%
   * - 1 (shared)
     - 1.111 ns
     - +63.6
     - 0
     - +13.4
     - +6311.3
     - +13.4
     - 0
     - 0, 31, 0
     - 31 of 521 (6.0%)
     - 1.46%

At 1.052 ns round 0 fails 6 endpoints of the multiply and compare (-37.6 ps)
and 16 of the sketch loop (-9.1 ps). The sketch loop had +68.6 ps on the base
without spares, whose rows now hold a cluster each beside their loop
registers. Round 1 swapped 31 cells (26 RVT to LVT, 5 LVT to SLVT), against 49
on the old base, and moved no cell and routed no net again::

    threshold voltage swaps: 31, setup 4.6 ps at SS, hold 13.4 ps at FF, SLVT 1.46%
    legalization: 31 changed cells keep their footprint and sites
    routing: no net touched, the wiring stays as routed

Round 1 by class at 1.052 ns::

    class              endpoints   setup SS     TNS SS  failing     hold FF
    multiply_compare         384        4.6        0.0        0        16.5
    other                   2451       16.6        0.0        0        22.0
    ports                    247      126.7        0.0        0        14.0
    register_files           254      491.1        0.0        0        18.7
    scan                    3025      484.0        0.0        0        13.4
    sketch_loop             1280        8.2        0.0        0        21.9
    scan (shift)            7641     6311.3        0.0        0        13.4

Hold at FF is +13.4 ps in both modes, up from +6.4 ps on the old base, whose
worst hold path was the controller input ``ctl_write_fair[3]``.

The shift figures above left out the wire to the scan output ports, which the
reports have read since release 2.2 (``signoff.rst``, Views of the top). With
it, the shift setup of the ECO database is +6,310.3 ps.

Top
---

The top is timed with the views of the 950 MHz slice at 1.052 ns and of the
900 MHz slice at 1.111 ns.

.. list-table::
   :header-rows: 1

   * - round
     - clock
     - WNS func (ps)
     - TNS func (ps)
     - hold func (ps)
     - WNS shift (ps)
     - hold shift (ps)
     - failing
     - added, resized, moved
     - share of the budget
     - SLVT
   * - 0 (base)
     - 1.052 ns
     - +4.3
     - 0
     - +4.7
     - +983.9
     - +5.4
     - 0
     - 0, 0, 0
     - 0 of 875
     - 2.62%
   * - 1
     - 1.052 ns
     - +11.9
     - 0
     - +4.7
     - +983.9
     - +5.4
     - 0
     - 0, 4, 0
     - 4 of 875 (0.5%)
     - 2.63%
   * - 0 (base)
     - 1.111 ns
     - +63.3
     - 0
     - +4.7
     - +983.9
     - +5.4
     - 0
     - 0, 0, 0
     - 0 of 875
     - 2.62%
   * - 1 (shared)
     - 1.111 ns
     - +63.3
     - 0
     - +4.7
     - +983.9
     - +5.4
     - 0
     - 0, 4, 0
     - 4 of 875 (0.5%)
     - 2.63%

The round swapped two RVT cells to LVT and two LVT cells to SLVT, all in the
PI step's multiplier (``u_step.gain_a`` and ``u_step.error_now`` into
``u_step.part_a_low[28]``, ``u_step.share_3`` into ``u_step.sum[29]``)::

    threshold voltage swaps: 4, setup 11.6 ps at SS, hold 4.8 ps at FF, SLVT 2.63%
    legalization: 4 changed cells keep their footprint and sites
    routing: no net touched, the wiring stays as routed

Round 1 by class at 1.052 ns::

    class              endpoints   setup SS     TNS SS  failing     hold FF
    controller              4724       11.9        0.0        0        18.7
    crossings               1057      848.0        0.0        0           -
    fabric                   467     2191.5        0.0        0        26.2
    ports                   2062      173.0        0.0        0        14.9
    scan                    6439      485.4        0.0        0         4.7
    slices_0_5               625      259.9        0.0        0        55.9
    slices_6_7               216      250.8        0.0        0        69.3
    scan (shift)            8897      983.9        0.0        0         5.4

Hold at FF is +4.7 ps, on the scan input of chain 32 into its first
flip-flop, against +13.5 ps on the old base. The new base's route step asks
20 ps more hold of the depth-stream inputs (``spares.rst``), which were the
worst before.

Metal fix of release 2.1
========================

Release 2.1 never drops a descriptor of class 7 (the specification's Share and
drop rule). Release 2.0's databases were taken as taped out, so the change is
made on them in metal and vias alone, as a round of its own on each slice
database: the base (870 MHz) and the ECO database (900 and 950 MHz). The top's
own databases are release 2.0's. Figures below are from the main build at
commit c293ef6 (run ``main-2.1``, ``build/fix``).

Method
------

- ``make start-databases`` rebuilds release 2.0's databases of both levels
  from commit 5892cef with that commit's flow and rounds. ``make
  start-compare`` against the release run ``release-2.0`` found 54 files
  identical and 15 different only in a SPEF date line, a log's run-time lines
  or a stamp's checksum of such a SPEF. No database, DEF, GDS, netlist or view
  differs.
- The equivalence checker compared release 2.0's synthesis of the slice with
  the new one, register by register. One point differs,
  ``u_share.enable2$_DFF_P_:data``, with the queue registers
  ``u_input.queue[0..2]`` and ``u_input.drop_enable`` as its leaves.
- ``scripts/spare_patch.py`` computes the new next state from the new
  synthesis and the old one from the routed netlist, as truth tables over those
  registers. The queue registers lie at the south edge, about 145 um from
  ``enable2``, out of the 30 um reach, so the next state is split into a part
  over the queue bits and a part beside the register. Each part is mapped onto
  the fewest spare gates by a search over trees of the spare kinds, and takes
  the cluster nearest to the logic it serves. The old next state (the existing
  inverter's output ``_12072_``) must be used, so that no cell is left
  without a load.
- ``eco/afd_slice_fix.tcl`` applies the kept patch (``eco/afd_slice_fix_base.tsv``,
  ``eco/afd_slice_fix_eco.tsv``) in an incremental session, routes the nets
  whose pins changed with every other net held, and ``scripts/compare_nets.py``
  compares every net with the start.

The patch
---------

Both databases take the same patch, since the timing rounds changed no spare
and no net name::

    # far part in cluster fill2: class7_fix_3 = nor2(_00399_, mux2(_00400_, _00400_, _00398_, _00398_)), driven across by its large buffer
    # near part in cluster share: next state = aoi21(class7_fix_3, _12072_, _03021_)

The ``mux2`` spare (AO22) serves as an OR of ``queue[2]`` and ``queue[0]``
inverted (the queue registers have only QN), the NOR2 then gives ``queue[2:0]
= 7``, and the AOI21 forms ``drop_enable & !(queue[2:0] = 7)`` from the
inverter's output and the drop enable register's QN.

.. list-table::
   :header-rows: 1

   * - spare
     - kind
     - cluster
     - serves
     - distance
   * - ``spare_fill2_mux2_0``
     - AO22x1, LVT
     - fill2
     - ``u_input.queue[1]``
     - 14.4 um
   * - ``spare_fill2_nor2_0``
     - NOR2x1, LVT
     - fill2
     - ``u_input.queue[1]``
     - 14.2 um
   * - ``spare_fill2_buf_large_0``
     - BUFx4f, LVT
     - fill2
     - ``u_input.queue[1]``
     - 14.6 um
   * - ``spare_share_aoi21_0``
     - AOI21x1, LVT
     - share
     - ``u_share.enable2``
     - 16.0 um

The used spares and the registers that they serve, marked on the fixed
slice (``make fix-picture``): the queue registers and ``fill2`` at the south
edge, ``enable2`` and ``share`` near the north end.

.. image:: afd_slice_fix.png
   :width: 130px

The patch script refuses a patch that names a cell missing from the spare
list, and one whose AOI21 is taken from cluster ``fill5`` at the south edge,
out of reach of ``enable2`` (``make fix-patch-bad``)::

    FAULT line 4: spare_fill2_buf_large_9 is not in the spare list
    FAULT line 18: spare_fill5_aoi21_0 is 145.8 um from u_share.enable2$_DFF_P_, out of the 30.0 um reach

Routing
-------

On both databases the round routed 11 nets again, held 14,147, and ended
with 0 violations and 0 antenna violations. The DEF differs from release
2.0's in those 11 nets alone: every other net, every component and the power
grid are unchanged, byte for byte (``build/fix/*/nets.tsv``). The fix adds
255.2 um of wire, 159.4 um of it on the net across the slice.

.. list-table::
   :header-rows: 1

   * - net
     - what changed
     - wire before
     - wire after
   * - ``_00398_``, ``_00399_``, ``_00400_``
     - queue registers' QN, now also to the ``fill2`` spares
     - 2.3, 2.2, 10.1 um
     - 16.5, 15.8, 16.9 um
   * - ``_03021_``
     - drop enable register's QN, now also to the AOI21
     - 11.9 um
     - 42.3 um
   * - ``_12072_``
     - the inverter's output, moved from ``enable2`` to the AOI21
     - 22.1 um
     - 38.1 um
   * - ``class7_fix_1`` to ``class7_fix_4``
     - new: inside ``fill2``, across the slice, into ``enable2``
     - 0
     - 0.1, 0.8, 159.4, 16.2 um
   * - ``spare_fill2_low``, ``spare_share_low``
     - tie nets, which lost the used inputs
     - 8.8, 9.3 um
     - 7.8, 8.0 um

New paths
---------

Every new path runs from a cycle-1 register (a queue register or the drop
enable register) to ``enable2``, one full cycle. Timed with each database's
own extraction, before and after the fix (``build/fix/*/summary.txt``,
``*_through.tsv``):

.. list-table::
   :header-rows: 1

   * - clock
     - database
     - new paths, setup at SS
     - new paths, hold at FF
     - WNS before and after
     - TNS before and after
   * - 870 MHz
     - base
     - +774.9 ps
     - +60.3 ps
     - +51.4 and +51.4 ps
     - 0 and 0
   * - 900 MHz
     - ECO
     - +736.7 ps
     - +58.8 ps
     - +63.6 and +63.6 ps
     - 0 and 0
   * - 950 MHz
     - ECO
     - +677.7 ps
     - +58.8 ps
     - +4.6 and +4.6 ps
     - 0 and 0

No endpoint class moved in setup, at any clock. In hold, two classes moved by
0.1 ps (ports +14.7 to +14.6 ps at 870 MHz, register files +18.7 to
+18.8 ps in the ECO database). The worst hold of the new paths is the drop
enable register's own, through the AOI21's B input. These reports use the
flow's extraction of the base, which reads setup 8 ps lower than the
sign-off's (+51.4 against +59.4 ps); the sign-off's figures are in
``signoff.rst``.

Timing ECO of the relaid top
============================

Release 2.2 lays the top out again from the mended RTL (``runs/signoff.rst``),
so the 950 MHz round ran again on the new base with the same script
(``eco/afd_top_950_round1.tcl``), from the base's sign-off parasitics, which
``make`` extracts alone before the round. The 900 MHz revision ships on the
same database, as before. The slice's databases are release 2.1's.

The round started at -6.9 ps at SS and +14.0 ps at FF, with the PI step's
multiplier as the worst class again, and swapped seven cells, all on paths
from ``u_step.gain_b`` and ``u_step.error_before`` into ``u_step.part_b_low``
and ``u_step.part_b_high``::

    round start: setup -6.9 ps at SS, hold 14.0 ps at FF
    round end: 7 changes, setup 10.1 ps at SS, hold 14.0 ps at FF, SLVT 3.29%
    legalization: 7 changed cells keep their footprint and sites
    routing: no net touched, the wiring stays as routed

Round 1 by class at 1.052 ns, with the round's own extraction::

    class              endpoints   setup SS     TNS SS  failing     hold FF
    controller              4715       10.1        0.0        0        17.3
    crossings               1057      851.6        0.0        0           -
    fabric                   467     2201.7        0.0        0        25.0
    ports                   2062      122.1        0.0        0        17.0
    scan                    6440      457.1        0.0        0        14.0
    slices_0_5               634      239.1        0.0        0        48.8
    slices_6_7               217      246.2        0.0        0        63.9
    scan (shift)            8904      977.7        0.0        0        14.1
    instances without fillers, tap cells and spares: 22153, of which 4% is 886

.. list-table::
   :header-rows: 1

   * - round
     - clock
     - WNS func (ps)
     - TNS func (ps)
     - hold (ps)
     - added, resized, moved
     - share of the budget
     - SLVT
   * - 0 (base)
     - 1.052 ns
     - -6.9
     - -11.8 (3 endpoints)
     - +14.0
     - 0, 0, 0
     - 0 of 886
     - 3.3%
   * - 1
     - 1.052 ns
     - +10.1
     - 0
     - +14.0
     - 0, 7, 0
     - 7 of 886 (0.8%)
     - 3.29%

At 1.111 ns round 0 of the new base meets by 52.1 ps with 14.0 ps of hold
(``make eco-reports``), so the 900 MHz revision again needs no round of its
own and ships on the 950 MHz database.

The first layout of this RTL (run ``top-2.2``) took six of the same swaps,
and a full adder (``_24857_``) where this one took an XOR2 (``_24616_``), and
met 1.052 ns by 13.8 ps. It was laid out again
for the port buffer fault of ``attempt-2.2``, and the budget follows the new
base's 22,153 instances. The sign-off's figures of both revisions are in
``signoff.rst``.
