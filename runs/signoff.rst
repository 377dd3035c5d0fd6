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

Flat timing
-----------

``make flat-timing`` links both levels' final netlists from these sign-off runs,
with each slice's parasitics under its instance, and times every mode and
corner in a session of its own (about 2 minutes each):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
     - across the slice boundary, setup / hold (ps)
     - clock skew, top to slice registers (ps)
   * - func
     - SS
     - +59.5
     - +30.6
     - +300.8 / +48.2
     - 24.2
   * - func
     - TT
     - +263.6
     - +18.2
     - +440.2 / +23.2
     - 14.8
   * - func
     - FF
     - +324.5
     - +8.7
     - +484.3 / +9.8
     - 22.9
   * - shift
     - FF
     - +1071.3
     - +8.3
     - +6458.7 / +9.4
     - 21.0

An earlier flat run, on the top build before the second hold pass, missed hold
by 7.7 ps at FF on ``depth_value[7]``, worse than the top's own view because the
port delays count from the mean clock arrival over all registers and the slices'
registers were clocked up to 19 ps before the top's.
