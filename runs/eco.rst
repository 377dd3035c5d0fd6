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
  flat, takes no further round. Its revision's database is then the last
  round's, here the base's (``ECO_SLICE_ROUNDS`` and ``ECO_TOP_ROUNDS`` in
  ``eco/eco.mk`` are empty).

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

Sign-off of the revision
------------------------

Each revision has its own configuration (``signoff/afd_slice_eco.toml``,
``signoff/afd_top_eco.toml``) with the base's limits, the patched constraints,
the workload run at 1.111 ns, a ``[frozen]`` table on the base's routed DEF
(ports, logic, clock tree, pins, pin order and outline) and a goal of at most
4% changed instances. The top reads the slice revision's views and GDS.

Both full runs (main build) pass every check but the frozen check and what
follows from it, and stand at SIGNOFF OPEN::

   OPEN  frozen       0 of 1 items passed, 6 s
         error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  goals        4 of 5 items passed, 0 s
         error eco_changed_cells: this run measured no figure cells_added; ...
   SIGNOFF OPEN afd_slice_eco (not signed off): 27 passed; open: frozen, goals

   OPEN  levels       0 of 1 items passed, 0 s
         fail afd_slice: build/signoff/afd_slice_eco/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN afd_top_eco (not signed off): 27 passed; open: frozen, levels, goals

The frozen check refuses a layout equal to its start, and the changed-cell
figures come only from that check. No round changed a cell, so both items
stand in ``signoff/pending`` as ``tool:`` rows. The top's levels item is open
because the slice's run is. The project's own checks stand in for the two
rows:

- ``make check-frozen`` compares each revision's DEF with its base's: every
  macro's place and orientation, every line of the supply nets, every
  instance's cell and place, and the slice's LEF. It counts 0 instances added,
  resized or moved at both levels, and it refuses a copy with one register file
  moved by a track and one grid via stack dropped (``make check-frozen-bad``).
- ``make equiv-eco`` proves each revision's routed netlist equal to its base's,
  register by register and in every mode, with the register files and the
  slices compared at their pins (``EQUIVALENT (mode strict)`` at both levels).
  The same proof refuses a copy of the slice with one AND2 turned into an OR2
  (``make equiv-eco-bad``).

.. list-table::
   :header-rows: 1

   * - figure
     - afd_slice
     - afd_top
   * - setup slack, SS
     - +21.5 ps
     - +47.3 ps
   * - hold slack, FF
     - +6.4 ps
     - +13.5 ps
   * - power, workload at 1.111 ns
     - 96.1 mW (93.9 at 1.149 ns)
     - 778.3 mW, the slices included
   * - IR drop
     - 1.02% (share 2.0%)
     - 0.43% (share 1.0%)
   * - clock skew, port skew
     - 13.7 ps, 7.8 ps
     - 31.9 ps, 19.8 ps
   * - DRC markers beyond the kit's stock ones
     - 0
     - 0

Flat timing at 1.111 ns (``make flat-timing-eco``) passes in every mode and
corner: setup +21.5 ps at SS (a path inside the slices), hold +13.4 ps at FF,
and +262.6 ps setup across the slice boundary. The routed floorplan checks and
the routed scan shift (36 chains) and four-state reset simulations pass on the
revision's netlists.

In the release run (``signoff.rst``) both revisions were signed off again with
``--release``, under which an open item fails: the two 900 MHz configurations
failed on these items alone, and every other check passed.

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
