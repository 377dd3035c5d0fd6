Sign-off runs
=============

Slice
-----

The third full run of the slice (``signoff run signoff/afd_slice.toml --record``)
failed on one item, the slew at a scan-enable pin::

   electrical  slew/func/SS  1 pins over; worst u_row[4].u_sketch.index2[5]$_DFF_P_/SE 0.3395 ns (at most 0.32)

One INVx2 of the scan-enable tree drove 14 pins nearby and one pin 120 um away.
Both mode constraints hold ``scan_en`` constant, so the router's slew repair never
looked at that net. Its tree is now repaired a second time with the case analysis
lifted. The fourth run passes every check:

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - verdict
     - FAIL (electrical)
     - SIGNOFF PASS
   * - setup slack, SS
     - +58.9 ps
     - +59.5 ps
   * - hold slack, FF
     - +7.0 ps
     - +6.4 ps
   * - worst scan-enable slew
     - 339.5 ps
     - within 320 ps
   * - clock insertion, SS / skew / port skew
     - 
     - 171 ps / 13.7 ps / 7.8 ps
   * - IR drop
     - 
     - 0.99%
   * - DRC markers beyond the kit's stock ones, router markers
     - 
     - 0, 0
   * - power at TT
     - 
     - 93.9 mW
   * - cells placed, logic cells
     - 
     - 12,878, 10,934

``runs/signoff.csv`` is run 4's record. A clean clone rebuilt both levels from
empty in about 5.5 minutes with every DEF, LEF and Liberty file equal to the main
build's. Its slice run then failed only on the record, which was not yet
committed. The GDS files differ between builds, most likely by their time stamp,
so a remade GDS needs a fresh slice run before the top's levels check can pass.

Top
---

The first full run of the top failed on structure: the sign-off command takes
no bit ranges in an ``[[allow]]`` name, so ``ahb_haddr[31:12]``, ``ahb_haddr[1:0]``
and ``ahb_hwdata[31:20]`` matched nothing and 34 unread inputs were left unlisted,
and the allowances for the top's own chain ends matched nothing once its chains
were stitched. The bits are now listed one by one. That run was stopped in DRC
at 138 of 372 windows after about an hour at 4 cores. Two changes to the flow
came from it and from a timing-only run before it: every output port got its
own buffer (41 ports met logic), and a second hold pass after the full reroute
closed the one hold miss (``depth_value[7]`` to ``u_sweep.sample_depth[7]``,
-4.4 ps at FF).

The second full run covered every check but DRC:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack (ps)
     - hold slack (ps)
   * - func
     - SS
     - +78.9
     - +30.6
   * - func
     - TT
     - +261.3
     - +17.0
   * - func
     - FF
     - +319.4
     - +4.9
   * - shift
     - SS
     - +954.6
     - +30.6
   * - shift
     - FF
     - +1059.4
     - +4.9

27 checks passed, among them bench, coverage, mutants, gate simulation,
equivalence, RTL, structure, crossings, LVS, slack, electrical, clocks, routing
and levels. The one failing check is the static IR drop::

   FAIL  ir  0 of 2 items passed
         fail drop/VDD: 1.8659 % (at most 1), 13.1 mV at u_slice3 (214.704, 113.757)
         fail drop/VSS: 1.8174 % (at most 1), 12.7 mV at u_slice3 (214.704, 113.373)
         note: static, with ideal supplies: VDD over its 57 pin shapes on M7

The top's share is 1.0% of the 3% budget, and the slice takes 0.99% of its 2.0%.
The worst point is in the middle of the slice row, farthest from the feed
points, so the next grid needs a denser M7 strap pitch over the slices or more
feed points. DRC was left out of this run because the deck takes over two hours
on the top at 4 cores; it stands in the pending list. The run wrote the top's
record into ``runs/signoff.csv``.

The drop figure comes from how the analysis feeds a hardened block. It joins a
slice's whole current to the middle of each of its 38 M6 supply pins, at the
slice's centre line, so the current runs along the 0.288 um pins to the nearest
M7 strap. At a 10.8 um strap pitch against a 62.208 um slice pitch, that strap
lay from 0.06 um (``u_slice1``, 1.0 mV) to 5 um (``u_slice3``, 13.1 mV) away.
The grid now repeats every 10.368 um, a sixth of the slice pitch, with a VSS and
a VDD strap 0.336 um either side of every slice's centre line. With the eight
slices alone drawing 94 mW each, the grid stage read 2.45 mV in every slice, and
the top was placed and routed again on that grid (``top-route-2``).

The third full run of the top (``signoff run -j 11 signoff/afd_top.toml
--record``, commit 016edd8) passes every check, DRC included::

   PASS  ir           2 of 2 items passed, 2859 s
   PASS  drc          3 of 3 items passed, 1423 s
         note: the deck ran on 372 of the die's 1860 windows; --seed draws others
         note: 127426 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF PASS afd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - verdict
     - FAIL (ir), DRC not run
     - SIGNOFF PASS
   * - setup slack, SS
     - +78.9 ps
     - +85.3 ps
   * - hold slack, FF
     - +4.9 ps
     - +13.5 ps
   * - IR drop, VDD / VSS
     - 1.87% / 1.82%
     - 0.35% / 0.41% (2.45 / 2.88 mV)
   * - DRC markers beyond the kit's stock ones
     - not run
     - 0
   * - clock skew, port skew, clock slew at TT
     - 
     - 31.9 ps, 19.8 ps, 26.7 ps
   * - utilization
     - 50.9%
     - 51.2%

The DRC deck took 24 minutes at 11 cores. The slice's run was repeated on the
GDS that the merge now writes without time stamps (SIGNOFF PASS, same figures),
and the top's levels check found it.

Clean rebuild
-------------

``make signoff SIGNOFF_CORES=12`` ran in a fresh clone of commit 210190d with an
empty build folder and finished with exit status 0 in 73 minutes, while other
jobs shared the machine. It synthesized and laid out both levels, and every
DEF, GDS, LEF and Liberty file it wrote is byte-identical to the main build's.
Both full runs compared their figures with ``runs/signoff.csv``::

   SIGNOFF PASS afd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS afd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing passes in every mode and corner
   check-routed passes

The routed scan shift (4 and 36 chains) and four-state reset simulations of
both levels passed in the same run.

Flat timing
-----------

``make flat-timing`` links both levels' final netlists from these sign-off runs,
with each slice's parasitics under its instance, and times every mode and
corner in a session of its own (about 100 s each). On the top of run 3:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
     - across the slice boundary, setup / hold (ps)
   * - func
     - SS
     - +59.5
     - +30.2
     - +289.2 / +46.9
   * - func
     - TT
     - +284.5
     - +23.0
     - +437.9 / +30.7
   * - func
     - FF
     - +329.0
     - +13.4
     - +493.4 / +15.0
   * - shift
     - SS
     - +980.0
     - +30.7
     - +6217.7 / +47.4
   * - shift
     - TT
     - +1041.2
     - +23.0
     - +6367.3 / +30.9
   * - shift
     - FF
     - +1071.3
     - +13.4
     - +6449.1 / +15.1

The slices' registers are clocked from 25.8 ps before (SS) to 15.0 ps after (FF)
the top's on average, with 50.6 ps between the earliest and the latest register
of the whole block at SS. On the top of run 2, flat hold at FF was +8.3 ps.

An earlier flat run, on the top build before the second hold pass, missed hold
by 7.7 ps at FF on ``depth_value[7]``, worse than the top's own view because the
port delays count from the mean clock arrival over all registers and the slices'
registers were clocked up to 19 ps before the top's.

Final limits
------------

The specification's limits gained the outline as a goal on die area (slice at
most 10,722 um2, top at most 179,510 um2), and the slice's cell ceiling fell to
22,000. Both levels were run again in full on the same routed databases (layout
scripts of commit 016edd8), with ``--record``:

- ``afd_slice``: SIGNOFF PASS, 28 checks passed. Die area 10,721.5 um2, setup
  +59.5 ps at SS, hold +6.4 ps at FF, 10,934 logic cells against the ceiling of
  22,000.
- ``afd_top``: 28 checks passed, die area 179,509.9 um2, setup +85.3 ps, hold
  +13.5 ps, and one failure::

     FAIL  levels       0 of 1 items passed, 0 s
           fail afd_slice: build/signoff/afd_slice_eco/report.json says FAIL

  The slice's 900 MHz revision has the same GDS as the base (see ``eco.rst``),
  and the levels check took the newer of the two runs with that GDS, which had
  failed at that time. The top's configuration now names the slice's run
  (``report`` under its ``[[macro]]``), and the levels check alone then passes.
  The release run below repeats both levels in full.

  That run also recorded the top's power as 8.9 mW, the top's own cells
  alone: with the levels check failing, no slice's power was counted. The
  release run's record check then refused the 760.4 mW that the top draws with
  its eight slices (93.9 mW each). The figure was renewed by ``signoff run
  --only levels,power --record``, which counts each slice with its own run's
  power.

Flat timing (``make flat-timing``) on these runs gives the figures of the table
above, unchanged: +59.5 ps setup at SS and +13.4 ps hold at FF. ``make
check-routed`` and the routed scan shift and four-state reset simulations
pass.

Worst paths by class
--------------------

``make base-classes`` times each level's routed base at 870 MHz with its
sign-off parasitics, one session per mode and corner, and sorts every
endpoint's worst path into a class (``runs/eco.rst`` lists the classes). Its
worst figures equal the sign-off's at both levels. Setup at SS, hold at FF, in
ps:

.. list-table:: afd_slice
   :header-rows: 1

   * - class
     - setup
     - worst setup path
     - hold
     - worst hold path
   * - multiply and compare
     - +59.5
     - ``u_decide.draw_line[88]`` to ``u_decide.product_high8[21]``
     - +21.9
     - ``u_decide.share8[1]`` to ``u_decide.share9[1]``
   * - sketch loop into the register-file write pins
     - +165.6
     - ``u_row[4].u_sketch.forward1[0]`` to ``u_sram_high`` ``wdata_in[27]``
     - +22.9
     - ``u_row[1].u_sketch.units4[8]`` to ``u_sram_low`` ``wdata_in[24]``
   * - register-file read and address
     - +559.6
     - ``u_tables.write_state2[11]`` to the state table's ``wdata_in[11]``
     - +15.5
     - ``u_input.queue[3]`` to the fair table's ``raddr_in[3]``
   * - other (hash, minimum, stages)
     - +78.0
     - ``u_minimum.carried[2]`` to ``u_minimum.estimate[2]``
     - +17.4
     - ``u_row[2].u_sketch.units3[6]`` to ``units4[6]``
   * - ports
     - +171.4
     - ``ctl_read_queue[2]`` to ``u_tables.read_queue1[2]``
     - +6.4
     - ``ctl_write_fair[3]`` to ``u_tables.write_fair1[3]``
   * - scan inputs, functional mode
     - +588.2
     - 
     - +8.9
     - ``scan_in[2]`` to ``u_row[3].u_sketch.forward2[5]``
   * - shift mode
     - +6320.3
     - 
     - +6.4
     - ``ctl_write_fair[3]`` to ``u_tables.write_fair1[3]``

The multiply and compare limits the slice's setup::

   Startpoint: u_decide.draw_line[88]$_DFF_P_
   Endpoint: u_decide.product_high8[21]$_DFF_P_
                         186.0  186.0   clock network delay (propagated)
                               1200.3   data arrival time
                         153.4 1302.4   clock network delay (propagated)
                         -34.5 1267.9   clock uncertainty
                          22.2 1290.1   clock reconvergence pessimism
                         -30.2 1259.9   library setup time
                                 59.5   slack (MET)

Its hold is limited by the controller's write ports, whose minimum input delay
is 0 at the slice alone. Inside the top, flat timing gives the slices +13.4 ps.

.. list-table:: afd_top
   :header-rows: 1

   * - class
     - setup
     - worst setup path
     - hold
     - worst hold path
   * - controller (core clock)
     - +85.3
     - ``u_step.error_before[18]`` to ``u_step.part_b_high[28]``
     - +17.2
     - ``u_core_reset.stage[0]`` to ``stage[1]``
   * - write-back and read return, slices 6 and 7
     - +351.6
     - ``u_bus.g_pair[3].write_pipe[0][39]`` to ``u_slice7/ctl_write_state[39]``
     - +64.6
     - ``u_slice6/ctl_state_data[6]`` to ``u_bus.return_chain[138]``
   * - write-back and read return, slices 0 to 5
     - +307.9
     - ``u_bus.g_pair[0].write_pipe[3][28]`` to ``u_slice0/ctl_write_state[28]``
     - +46.6
     - ``u_slice5/ctl_state_data[4]`` to ``u_bus.return_chain[92]``
   * - fabric clock registers
     - +2197.5
     - ``u_ahb_registers.registers[384]`` to ``u_commit_cdc.hold[384]``
     - +26.1
     - ``u_core_reset_fabric.meta`` to ``q``
   * - ports
     - +187.7
     - ``depth_value[11]`` to ``u_sweep.sample_depth[11]``
     - +14.9
     - ``depth_queue[4]`` to ``u_sweep.sample_queue[4]``
   * - crossings
     - +941.6
     - ``u_commit_cdc.hold[335]`` to ``u_config.shadow[335]``
     - 
     - no hold check
   * - scan inputs, functional mode
     - +449.9
     - ``scan_in[33]`` to ``u_config.active[167]``
     - +13.5
     - ``u_commit_cdc.hold[360]`` to ``u_ahb_slave.data_address[6]``
   * - shift mode
     - +980.0
     - 
     - +14.2
     - 

The controller's PI step limits the top's setup::

   Startpoint: u_step.error_before[18]$_DFF_P_
   Endpoint: u_step.part_b_high[28]$_DFF_P_
                         366.5  366.5   clock network delay (propagated)
                               1357.8   data arrival time
                         317.3 1466.3   clock network delay (propagated)
                         -34.5 1431.8   clock uncertainty
                          42.2 1474.0   clock reconvergence pessimism
                         -30.8 1443.1   library setup time
                                 85.3   slack (MET)

The sketch loop, which the specification expected to be the hardest path, keeps
+165.6 ps, and the write-back to the slices beside the keep-out +351.6 ps.

DRC on other windows
--------------------

The kit's deck checks a fifth of each die's windows of 10 um, drawn by the
run. Each final GDS (the two revisions share them) was checked once more with
another draw (``signoff run --only drc --seed 7``):

.. list-table::
   :header-rows: 1

   * - level
     - windows
     - markers beyond the kit's stock ones
     - stock markers
     - run time
   * - afd_slice
     - 36 of 126
     - 0
     - 12,176 (12,013 in the first draw)
     - 7 minutes at 3 cores
   * - afd_top
     - 372 of 1,860
     - 0
     - 127,715 (127,426 in the first draw)
     - 44 minutes at 5 cores

Together with the first draws, at most 72 of the slice's 126 windows and at most 744 of
the top's 1,860 have been checked, so most of each die has still not been
seen by the deck.

The 950 MHz revision has GDS of its own, since its swapped cells carry other
implant layers. Each was checked once more with a third draw
(``signoff run --only drc --seed 11``):

.. list-table::
   :header-rows: 1

   * - level
     - windows
     - markers beyond the kit's stock ones
     - stock markers
     - run time
   * - afd_slice at 950 MHz
     - 36 of 126
     - 0
     - 12,425
     - 7 minutes at 4 cores
   * - afd_top at 950 MHz
     - 372 of 1,860
     - 0
     - 127,969
     - 43 minutes at 4 cores

Release run
-----------

``make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--release`` ran in a fresh clone
of commit c7e5c2e with an empty build folder. It synthesized and laid out both
levels in about 5 minutes, and every DEF, GDS, LEF and Liberty file and the
top's netlist it wrote is byte-identical to the main build's. The clone was
moved on to 10882fe and then to 0fc8b92 while it ran, to take the 900 MHz
top's record and the corrected power record. Those commits change no layout
or constraint input. They add the slice LEF comparison and the netlist proof's
bad-input run to ``eco/eco.mk`` and ``tools/equiv.mk``, which the run's later
steps read afresh. Its verdicts::

   SIGNOFF PASS afd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL afd_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   flat timing passes in every mode and corner
   check-routed passes
   SIGNOFF FAIL afd_slice_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults

The top's record held the power without the slices (see Final limits). The top
was run again in the clone, with the record renewed and ``--release``::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS afd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

That second run emptied the top's sign-off folder, whose parasitics the 900 MHz
top's round 0 reads, while ``make signoff`` went on, so the run's 900 MHz top
steps failed for want of them. They were run again in the clone, as the
recipe has them (``eco-top``, the sign-off run with ``--release``, flat timing,
routed checks and simulations, the frozen comparison and the netlist
proofs)::

   SIGNOFF FAIL afd_top_eco (not signed off): 28 passed; failed: frozen, levels, goals; not applicable: antenna, rebuilt, faults
   flat timing passes in every mode and corner
   check-routed passes
   check_frozen: afd_slice passes, 12 macros and 23315 power grid lines are unchanged
   check_frozen: afd_top passes, 8 macros and 185555 power grid lines are unchanged
   check_frozen refused build/checks/afd_slice_frozen_bad.def, as it should
   EQUIVALENT (mode strict)
   EQUIVALENT (mode strict)
   the proof refused build/eco/equiv_bad/afd_slice.v, as it should

The routed scan shift (4 and 36 chains) and four-state reset simulations of
both revisions passed in the same clone, and the flat timing of both revisions
gave the figures of the main build (+59.5 and +21.5 ps setup at SS, +13.4 ps
hold at FF).

Under ``--release`` an open item fails, so the two 900 MHz configurations fail
on their ``tool:`` rows alone (frozen and the changed-cell goal; the top's
levels item follows the slice's verdict). Every other check of all four
configurations passed, the record included.

Release 1.1
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=4 SIGNOFF_JOBS=3`` ran
once, without a break, in a fresh clone of commit ea40984 with an empty build
folder, from 09:39 to 12:35 UTC (176 minutes). It synthesized and laid out
both levels, took the 900 MHz and 950 MHz revisions through their rounds and
views, and ran 20 steps, at most three side by side with 4 cores for each
sign-off run. Every DEF, GDS, LEF, Liberty file, netlist and round change list
that we compared with the main build is byte-identical to it (both levels of
the base and of the 950 MHz revision). The verdicts::

   SIGNOFF PASS afd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS afd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL afd_slice_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL afd_top_eco (not signed off): 28 passed; failed: frozen, levels, goals; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS afd_slice_950: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS afd_top_950: 31 passed; not applicable: antenna, rebuilt, faults

Under ``--release`` an open item fails, so the two 900 MHz configurations fail
on their ``tool:`` rows alone (frozen and the changed-cell goal; the top's
levels item follows the slice's verdict). Every other check of the six
configurations passed, the record included. The project's steps all passed::

   flat timing passes in every mode and corner        (base +59.5 / +13.4 ps, 900 MHz +21.5 / +13.4 ps, 950 MHz +3.1 / +13.4 ps)
   check-routed passes                                 (each revision)
   SCAN-SHIFT PASS, RESET-X PASS                       (routed netlists of each revision)
   check_frozen: afd_slice passes, 12 macros and 23315 power grid lines are unchanged
   check_frozen: afd_top passes, 8 macros and 185555 power grid lines are unchanged
   afd_slice: of 12890 instances without fillers and tap cells, 0 added, 49 resized, 0 moved, 49 distinct (0.38% of the base, 4% is 515)
   afd_top: of 24183 instances without fillers and tap cells, 0 added, 16 resized, 0 moved, 16 distinct (0.07% of the base, 4% is 967)
   check_frozen refused build/checks/afd_slice_frozen_bad.def, as it should
   EQUIVALENT (mode strict)                            (both levels of both revisions against the base)
   the proof refused build/eco/equiv_bad/afd_slice.v, as it should
   the views of afd_top, 870 MHz, agree with flat timing
   the views of afd_top, 900 MHz, agree with flat timing
   the views of afd_top, 950 MHz, agree with flat timing
   the check refused the views in build/top_views/bad, as it should

``make signoff`` itself ended with ``signoff fails: eco-slice eco-top``, the two
900 MHz sign-off steps, as expected. ``make handoff`` in the same clone then
gathered 78 files of the three revisions with their manifest, whose last line
names commit ea40984.

Release 1.2
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=4 SIGNOFF_JOBS=3`` ran
once, without a break, in a fresh clone of commit 0820628 with an empty build
folder, from 14:32 to 18:01 UTC (208 minutes). It synthesized and laid
out both levels, built the ECO database's rounds, the views of each clock and
the test round, and ran 23 steps, at most three side by side with 4 cores for
each sign-off run. Every DEF, GDS, netlist, LEF, Liberty file, round change list and
constraint file that we compared with the main build is byte-identical to it,
the test round's DEF included, and the SPEF files differ only in their date
line. The verdicts::

   SIGNOFF PASS afd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS afd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS afd_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS afd_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS afd_slice_950: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS afd_top_950: 31 passed; not applicable: antenna, rebuilt, faults

All six configurations pass under ``--release``, the record included, with no
pending row. The project's steps all passed::

   flat timing passes in every mode and corner        (base +59.5 / +13.4 ps, 900 MHz +62.1 / +13.4 ps, 950 MHz +3.1 / +13.4 ps)
   check-routed passes                                 (each database)
   SCAN-SHIFT PASS, RESET-X PASS                       (routed netlists of each database, at each step)
   check_frozen: afd_slice passes, 12 macros and 23315 power grid lines are unchanged
   check_frozen: afd_top passes, 8 macros and 185555 power grid lines are unchanged
   afd_slice: of 12890 instances without fillers and tap cells, 0 added, 49 resized, 0 moved, 49 distinct (0.38% of the base, 4% is 515)
   afd_top: of 24183 instances without fillers and tap cells, 0 added, 16 resized, 0 moved, 16 distinct (0.07% of the base, 4% is 967)
   check_frozen refused build/checks/afd_slice_frozen_bad.def, as it should
   EQUIVALENT (mode strict)                            (both levels of the ECO database against the base, at each clock)
   the proof refused build/eco/equiv_bad/afd_slice.v, as it should
   check_round: passes                                 (the test round, six checks)
   check_round refused build/tests/eco_round/bad/afd_slice.def, as it should
   the views of afd_top, 870 MHz, agree with flat timing
   the views of afd_top, 900 MHz, agree with flat timing
   the views of afd_top, 950 MHz, agree with flat timing
   the check refused the views in build/top_views/bad, as it should
   signoff: every step passed

``make handoff`` in the same clone then gathered 64 files with their
manifest, whose last line names commit 0820628: for each level the base
database and the ECO database, each with its parasitics, and the constraints
and views of every clock that it serves.

Main build of release 2.0
-------------------------

The bases with spare cells were signed off in the main build, every step of
``make signoff`` with ``--record`` (``SIGNOFF_CORES`` 4 for the slices and
the base top, 6 for the two revisions of the top), so that
``runs/signoff.csv`` holds the new figures. The steps ran in three parts,
because two of them failed and were fixed in between. The slice's steps ran
at b819675 and passed. The top's first sign-off failed on hold at the
depth-stream inputs (``spares.rst``), and the base top's steps ran again at
27ddb93 and passed. The top's revisions then failed the frozen check,
because the top's round made no change and the revision's database equalled
the base (``eco.rst``), and they ran again at ee40f7c. None of these runs had
``--release``. The verdicts::

   SIGNOFF PASS afd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS afd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS afd_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS afd_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS afd_slice_950: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS afd_top_950: 30 passed; not applicable: antenna, rebuilt, faults, record

With ``--record`` the record item writes the figures and compares nothing, so
it reads as not applicable. Setup at SS and hold at FF, in ps:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup
     - hold
     - power at TT (mW)
     - IR drop
     - changed cells
   * - afd_slice
     - +59.4
     - +13.4
     - 94.0
     - 0.99%
     - 
   * - afd_top
     - +101.3
     - +4.8
     - 760.5
     - 0.46%
     - 
   * - afd_slice_eco
     - +63.6
     - +13.4
     - 96.2
     - 1.02%
     - 31 resized
   * - afd_top_eco
     - +70.9
     - +4.8
     - 778.4
     - 0.47%
     - 4 resized
   * - afd_slice_950
     - +4.6
     - +13.4
     - 99.9
     - 1.06%
     - 31 resized
   * - afd_top_950
     - +11.9
     - +4.8
     - 808.8
     - 0.50%
     - 4 resized

The project's steps::

   flat timing passes in every mode and corner        (base +59.4 / +6.7 ps, 900 MHz +63.6 / +6.7 ps, 950 MHz +4.6 / +6.7 ps)
   check-routed passes                                 (each database)
   check_spares: pass                                  (both levels of each database)
   check_spares refused a slice without cluster row1, as it should
   SCAN-SHIFT PASS, RESET-X PASS                       (routed netlists of each database)
   afd_slice: of 13029 instances without fillers, tap cells and spares, 0 added, 31 resized, 0 moved, 31 distinct (0.24% of the base, 4% is 521)
   afd_top: of 21875 instances without fillers, tap cells and spares, 0 added, 4 resized, 0 moved, 4 distinct (0.02% of the base, 4% is 875)
   check_frozen refused build/checks/afd_slice_frozen_bad.def, as it should
   EQUIVALENT (mode strict)                            (both levels of the ECO database against the base, at each clock)
   check_round: passes                                 (the test round on the new routed slice)
   check_round refused build/tests/eco_round/bad/afd_slice.def, as it should
   the views of afd_top, 870 MHz, agree with flat timing   (within 3.7 ps, dec_out setup)
   the views of afd_top, 900 MHz, agree with flat timing   (within 2.4 ps)
   the views of afd_top, 950 MHz, agree with flat timing   (within 2.5 ps)
   the check refused the views in build/top_views/bad, as it should

The top's revision steps took 106 minutes with two top sign-off runs side by
side at 6 cores each. The release run of 2.0 follows.

Release 2.0
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=4 SIGNOFF_JOBS=3`` ran
once, without a break, in a fresh clone of commit 5892cef with an empty build
folder, from 01:21 to 05:56 UTC on 2026-12-27 (275 minutes). It synthesized
and laid out both levels with their spare cells, built the ECO database's
rounds, the views of each clock and the test round, and ran the 23 steps, at
most three side by side with 4 cores for each sign-off run. The base top's
sign-off took 93 minutes, and the two top revisions 103 (950 MHz) and 125
minutes (900 MHz) side by side; each slice's took 14 minutes. The verdicts::

   SIGNOFF PASS afd_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS afd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS afd_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS afd_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS afd_slice_950: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS afd_top_950: 30 passed; not applicable: lock, antenna, rebuilt, faults

All six configurations pass under ``--release``, with no pending row, and
the record item compares each run's figures with ``runs/signoff.csv`` and
passes. The lock item was not applicable in this clone, because the locked
limits it compares against are not present next to the clone's folder; the
limits under ``signoff/`` are the same files in the main checkout at the same
commit, where ``signoff lock`` gave ``LOCK PASS`` (0 of 7 locked files
missing or changed, 0 pending rows). The figures equal those of the main
build (``main-2.0``) to the last digit the sign-off prints:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS (ps)
     - hold at FF (ps)
     - power at TT (mW)
     - changed cells
   * - afd_slice
     - +59.4
     - +13.4
     - 94.0
     - 
   * - afd_top
     - +101.3
     - +4.8
     - 760.5
     - 
   * - afd_slice_eco
     - +63.6
     - +13.4
     - 96.2
     - 31
   * - afd_top_eco
     - +70.9
     - +4.8
     - 778.4
     - 4
   * - afd_slice_950
     - +4.6
     - +13.4
     - 99.9
     - 31
   * - afd_top_950
     - +11.9
     - +4.8
     - 808.8
     - 4

The project's steps all passed::

   flat timing passes in every mode and corner        (each database)
   check-routed passes                                 (each database)
   check_spares: pass                                  (both levels of each database: slice 340 cells in 17 clusters, largest reach 26.6 um of 30; top 509 in 28, 44.0 um of 50)
   check_spares refused a slice without cluster row1, as it should
   SCAN-SHIFT PASS, RESET-X PASS                       (routed netlists of each database)
   afd_slice: of 13029 instances without fillers, tap cells and spares, 0 added, 31 resized, 0 moved, 31 distinct (0.24% of the base, 4% is 521)
   afd_top: of 21875 instances without fillers, tap cells and spares, 0 added, 4 resized, 0 moved, 4 distinct (0.02% of the base, 4% is 875)
   EQUIVALENT (mode strict)                            (both levels of the ECO database against the base, at each clock)
   check_round: passes                                 (the test round on the routed slice)
   check_round refused build/tests/eco_round/bad/afd_slice.def, as it should
   the views of afd_top, 870 MHz, agree with flat timing   (within 3.7 ps at SS, 1.4 ps at FF)
   the views of afd_top, 900 MHz, agree with flat timing   (within 2.4 ps at SS, 1.4 ps at FF)
   the views of afd_top, 950 MHz, agree with flat timing   (within 2.5 ps at SS, 1.4 ps at FF)
   signoff: every step passed

The views of each level are written one corner a session and from
constraints without a driving cell on the clock port; the slice's FF view
gives its first register output 197.7 ps against 350.1 ps in its SS view,
and the top's FF views agree with flat hold timing within 1.4 ps, so no
view carries the slow corner's delays into the fast corner.

Every DEF, GDS, database, netlist, LEF, Liberty file, constraint file, round
change list and spare list that the clone built outside ``build/signoff`` is
byte-identical to the main build's (181 files: 29 DEF, 6 GDS, 22 databases,
73 netlists, 7 LEF, 20 Liberty, 10 SDC and 12 change and spare lists, with 2
SPEF files), and the other 10 SPEF files differ only in their date line.

``make handoff`` in the same clone then gathered 68 files with their
manifest, whose last line names commit 5892cef: for each level the base
database and the ECO database, each with its parasitics, its spare list
(``afd_slice_spares.tsv``, ``afd_top_spares.tsv``, from the spare check of
that database) and the constraints and views of every clock that it serves.

Release 2.1 attempt
-------------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=4 SIGNOFF_JOBS=3`` ran in
a fresh clone of commit c2256d3 with an empty build folder, under the
project's folder so that the lock item applies, from 08:18 UTC on 2026-12-27
(run ``attempt-2.1``). It rebuilt release 2.0's databases from commit
5892cef (49 minutes, of which 21 for the top's base parasitics and 20 for
the ECO database's rounds), applied the metal fix to both slice databases,
and started the steps at 09:10. The slices' sign-off runs took 14 minutes
each, side by side::

   SIGNOFF PASS afd_slice: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS afd_slice_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS afd_slice_950: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF FAIL afd_top (not signed off): 26 passed; failed: gatesim, size, equiv, record; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL afd_top_950 (not signed off): 27 passed; failed: gatesim, size, equiv, record; not applicable: antenna, rebuilt, faults

The three tops started together, and the 900 MHz top's run was killed by the
kernel when the machine ran out of memory (its Python process held 17.9 GB,
the other two 10 and 7.4 GB, with 36 MB left). The other two failed the
checks that read the top's synthesis, which nothing in the build made any
more: the top's final database is copied from release 2.0's, which no longer
depends on it. Their other checks passed, DRC, LVS, timing and the levels
check on the fixed slice included. Both faults are fixed: make signoff builds
both levels' synthesis first (b710ccc), and the 900 MHz top waits for the
base's (b37283f). In the same clone, the top's synthesis was then made (byte
for byte release 2.0's) and the four checks that failed passed::

   PASS  size         2 of 2 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  gatesim      24 of 24 items passed, 279 s
   PASS  record       2 of 2 items passed, 0 s

The slice configurations carry the frozen check against their own release
2.0 layout, the goal on rerouted nets and the comparison of the kept patch
with a rebuilt one:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS (ps)
     - hold at FF (ps)
     - power at TT (mW)
     - frozen against 2.0
   * - afd_slice
     - +59.4
     - +13.4
     - 94.0
     - 0 added, 0 removed, 0 resized, 0 moved, 11 nets rerouted
   * - afd_slice_eco
     - +63.6
     - +13.4
     - 96.2
     - the same
   * - afd_slice_950
     - +4.6
     - +13.4
     - 99.9
     - the same
   * - afd_top
     - +101.3
     - +4.8
     - 760.5
     - the top's databases are release 2.0's
   * - afd_top_950
     - +11.9
     - +4.8
     - 808.8
     - 0 added, 4 resized, 0 moved against the top's base

Every figure equals release 2.0's. The fixed databases of the clone equal the
main build's byte for byte, the top's DEF and the slice's LEF equal release
2.0's. The run took 187 minutes and ended with ``signoff fails: base-top
950-top eco-top``; the other 23 of its 26 steps passed: the three slice runs, the fix and
its bad patches, the routed scan shift and four-state reset simulations at
every clock, the test round of the ECO code, check-routed and check-spares of
both databases, the ECO database's frozen comparison with the base (31
resized of 13,029 in the slice, 4 of 21,875 at the top), the netlist proofs
against the base, the revisions' round 0, flat timing in every mode and
corner at each clock, and the top's views against flat timing at all three
clocks. Flat timing reads each level's sign-off extraction; at 900 MHz that
was the killed run's, written before it was killed, of the database that 950
MHz shares. Flat timing with the fixed slice:

.. list-table::
   :header-rows: 1

   * - clock
     - setup at SS
     - hold at FF
     - hold across a slice boundary at FF
   * - 870 MHz
     - +59.4 ps
     - +6.5 ps (``scan_in[32]`` into the top)
     - +16.3 ps
   * - 950 MHz
     - +4.6 ps
     - +6.5 ps
     - +16.3 ps

Release 2.0 read +6.7 and +16.5 ps of hold at FF on the same top paths. The sign-off's
frozen check refuses a start that equals the final layout ("frozen.start is
the final layout itself", tried on the top's base), so the top's databases
are shown to be release 2.0's by comparison of the files.

Release 2.1
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=4 SIGNOFF_JOBS=3`` ran
once, without a break, in a fresh clone of commit 5d7428e with an empty build
folder, under the project's folder so that the lock item applies, from 16:20
to 19:10 UTC on 2026-12-27 (169 minutes, run ``release-2.1``; the largest
process held 19.5 GB, and the machine's used memory peaked at about 32 GB of
47).
It rebuilt release 2.0's databases of both levels from commit 5892cef,
synthesized both levels of the current RTL, applied the metal fix to both
slice databases and started the steps at 16:57. The three slices' sign-off
runs took 9 minutes side by side; the base top's and the 950 MHz top's took
54 and 55 minutes side by side, and the 900 MHz top's, which waits for the
base's, 52 minutes. The verdicts::

   SIGNOFF PASS afd_slice: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS afd_slice_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS afd_slice_950: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS afd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS afd_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS afd_top_950: 31 passed; not applicable: antenna, rebuilt, faults

All six configurations pass under ``--release`` with the locked limits
compared (the lock item passed in each), no pending row, and the record item
comparing each run's figures with ``runs/signoff.csv``. In each slice
configuration the rebuilt item found the kept patch equal to the one the
fix step wrote in this run. The top's base has
no frozen check: the sign-off refuses a start that equals the final layout,
and the top's own layout is release 2.0's (below). Figures from each run's
report:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS (ps)
     - hold at FF (ps)
     - power at TT (mW)
     - IR drop
     - frozen
   * - afd_slice
     - +59.4
     - +13.4
     - 94.0
     - 0.99%
     - against its own 2.0 layout: 0 added, 0 removed, 0 resized, 0 moved, 11 nets rerouted
   * - afd_slice_eco
     - +63.6
     - +13.4
     - 96.2
     - 1.02%
     - the same
   * - afd_slice_950
     - +4.6
     - +13.4
     - 99.9
     - 1.06%
     - the same
   * - afd_top
     - +101.3
     - +4.8
     - 760.5
     - 0.46%
     - not applicable
   * - afd_top_eco
     - +70.9
     - +4.8
     - 778.4
     - 0.47%
     - against the top's base: 0 added, 0 removed, 4 resized, 0 moved
   * - afd_top_950
     - +11.9
     - +4.8
     - 808.8
     - 0.50%
     - the same

Every figure equals release 2.0's and the attempt's (``attempt-2.1``). The
slices' benches decide in every cycle with 12 cycles of latency, and their
lines, branches, mutants and control mutants are at 100%; the top's branches
are at 99.5% and its mutants at 93.3%.

The project's steps all passed (``signoff: every step passed``)::

   fix: the patch written for each slice database and applied; spare_patch refused both bad patches, as it should
   flat timing passes in every mode and corner        (each clock; hold at FF +6.5 ps, +16.3 ps across a slice boundary)
   check-routed passes                                 (each database)
   check_spares: pass                                  (each database; used by a fix: 4 spares, remaining reach buf_large 34.9 um, aoi21 30.5 um, mux2 35.2 um PAST THE LIMIT after the fix)
   check_spares refused a slice without cluster row1, as it should
   SCAN-SHIFT PASS, RESET-X PASS                       (routed netlists of each database)
   afd_slice: of 13029 instances without fillers, tap cells and spares, 0 added, 31 resized, 0 moved, 31 distinct (0.24% of the base, 4% is 521)
   afd_top: of 21875 instances without fillers, tap cells and spares, 0 added, 4 resized, 0 moved, 4 distinct (0.02% of the base, 4% is 875)
   EQUIVALENT (mode strict)                            (both levels of the ECO database against the base, at each clock)
   check_round: passes                                 (the test round on the routed slice; its bad round refused)
   the views of afd_top, 870 MHz, agree with flat timing   (within 3.7 ps at SS, 1.4 ps at FF)
   the views of afd_top, 900 MHz, agree with flat timing   (within 2.4 ps at SS, 1.4 ps at FF)
   the views of afd_top, 950 MHz, agree with flat timing   (within 2.4 ps at SS, 1.4 ps at FF)

Flat timing with the fixed slice, from the same run:

.. list-table::
   :header-rows: 1

   * - clock
     - setup at SS
     - hold at FF
     - hold across a slice boundary at FF
   * - 870 MHz
     - +59.4 ps
     - +6.5 ps
     - +16.3 ps
   * - 900 MHz
     - +63.6 ps
     - +6.5 ps
     - +16.3 ps
   * - 950 MHz
     - +4.6 ps
     - +6.5 ps
     - +16.3 ps

Inside the clone, the top's shipped DEF, netlist and database of both
databases are byte for byte those that the same run rebuilt from commit
5892cef, its sign-off SPEF files differ from the start's only in their date
line, and the slice's LEF of each database equals the start's. The top's GDS
differs from the start's, as it merges the fixed slice. The clone's files
were not compared with another build: neither the main build of this commit
nor release 2.0's run folder was on the machine when the run ended. The
start databases' equality to release 2.0's files was shown at commit c293ef6
(``runs/eco.rst``, ``make start-compare``).

``make handoff`` in the same clone then gathered 72 files with their
manifest, whose last line names commit 5d7428e: for each level the base
database and the ECO database, each with its parasitics, its spare list as
it stands after the fix (336 slice spares, 509 at the top), the constraints
and views of every clock that it serves, the slice's kept patch of each
database (``afd_slice_fix.tsv``), and the patch and spare-check scripts.

Release 2.2 attempt
-------------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=4 SIGNOFF_JOBS=3`` ran in
a fresh clone of commit 5150718 with an empty build folder, under the
project's folder, from 01:37 UTC on 2026-12-28 (run ``attempt-2.2``). It
rebuilt release 2.0's slice databases from 5892cef, applied the metal fix,
laid out the top from the mended RTL, extracted the top base's parasitics and
ran the top's 950 MHz round, all equal to the main build's files byte for
byte (the parasitics but for their date line), and started the steps at
02:20. The three slices passed as in release 2.1, and both top runs that
finished failed::

   SIGNOFF PASS afd_slice: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS afd_slice_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS afd_slice_950: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF FAIL afd_top_950 (not signed off): 29 passed; failed: electrical, record; not applicable: antenna, rebuilt, faults
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: depth_valid
   FAIL  record       17 of 18 items passed
           fail eco_changed_cells: 7, recorded as 4 (within 0.08)

The base top's run failed the same port buffer item, and we stopped the run
before its verdict and before the 900 MHz top started. The steps that had
ended passed (the slices' runs, the fix, the databases, the routed
simulations of the base and the test round).

At global placement, repair had put a buffer on ``depth_valid`` as the
input's only load, so the clock stage's port buffer step took it for the
input's own buffer and added none. Repair in the same stage then removed
that buffer, and ``depth_valid`` met the AND gate of the sample register
directly. Both levels' clock and route stages now buffer the bare inputs
again after repair (b002cca); on the top the clock stage buffers that one
input and the route stage none. The record item failed because the top's ECO
database now has 7 changed cells, against 4 in release 2.0's, so
``runs/signoff.csv`` is written again from the run that follows.

Release 2.2
-----------

The top was laid out once more with the port buffer fix (b002cca), its
950 MHz round was run again on the new base (``eco.rst``), and
``runs/signoff.csv`` took the ECO database's 7 changed cells from a run of the
frozen and goals checks alone with ``--record`` (49f5fe3), since a release run
cannot write the record. Then ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=6 SIGNOFF_JOBS=3`` ran in the main build at commit 49f5fe3, from
04:09 UTC on 2026-12-28 (run ``main-2.2``). Its databases are the ones that
``make`` built from committed files in that build during the session, and the
first top layout of the same flow but for b002cca was reproduced byte for byte
by the clean clone of ``attempt-2.2``. A second clean-clone run of 49f5fe3
did not fit in the session. The verdicts::

   SIGNOFF PASS afd_slice: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS afd_slice_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS afd_slice_950: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS afd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS afd_top_950: 31 passed; not applicable: antenna, rebuilt, faults

The 900 MHz top's run (``afd_top_eco``) started at 05:22 and had not ended
when this record was written, so it has no verdict here

Figures from each run's report:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS (ps)
     - hold at FF (ps)
     - power at TT (mW)
     - IR drop
     - frozen
   * - afd_slice
     - +59.4
     - +13.4
     - 94.0
     - 0.99%
     - against its own 2.0 layout: 0 added, 0 removed, 0 resized, 0 moved, 11 nets rerouted
   * - afd_slice_eco
     - +63.6
     - +13.4
     - 96.2
     - 1.02%
     - the same
   * - afd_slice_950
     - +4.6
     - +13.4
     - 99.9
     - 1.06%
     - the same
   * - afd_top
     - +90.1
     - +14.0
     - 760.5
     - 0.37%
     - not applicable (a new layout)
   * - afd_top_eco
     - not finished
     - not finished
     - not finished
     - not finished
     - against the top's base: 0 added, 0 removed, 7 resized, 0 moved
   * - afd_top_950
     - +10.1
     - +14.0
     - 808.8
     - 0.40%
     - the same

The slices' figures equal release 2.1's. At the top, hold at FF is +14.0 ps
against +4.8 ps in release 2.0, and setup at the base +90.1 ps against
+101.3 ps. The top's SLVT share is 3.3% of its cells (2.6% in release 2.0).
The top's mutants check catches 93.3% and its control mutants 95.0%
(``bench.rst``), its branches 99.5%.

The project's steps::

   fix: the patch written for each slice database and applied; spare_patch refused both bad patches, as it should
   flat timing passes in every mode and corner        (870 and 950 MHz; hold at FF +13.4 ps, +18.5 ps across a slice boundary)
   check-routed passes                                 (base and ECO database)
   check_spares: pass                                  (base and ECO database; top 529 spares, 2.39% of 22153, largest reach 43.7 um)
   SCAN-SHIFT PASS, RESET-X PASS                       (routed netlists of the base and the ECO database)
   afd_top: of 22153 instances without fillers, tap cells and spares, 0 added, 7 resized, 0 moved, 7 distinct (0.03% of the base, 4% is 886)
   EQUIVALENT (mode strict)                            (both levels of the ECO database against the base, at 950 MHz)
   check_round: passes                                 (the test round on the routed slice; its bad round refused)

Not ended when this record was written: the 900 MHz top's run and the steps
that wait for it (its flat timing, routed checks, simulations, frozen
comparison and proofs, and the check of the top's views at all three
clocks)
