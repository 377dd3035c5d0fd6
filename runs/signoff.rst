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
