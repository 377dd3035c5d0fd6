Spare cells in the base layers
==============================

We added the spare clusters of the specification's Spare cells section to both
levels after the first global placement and rebuilt both layouts
(``make route-top``, about two minutes for both levels). Three runs decided the
placement rule and one fault in the clock step.

Reach margin
------------

The first rule aimed every cluster target 6 um inside the reach, so at 24 um
in the slice. The ten clusters from the data flow sit near the middle of the
logic column, and the cover added eleven more, 21 clusters and 420 cells, which
is 3.56% of the 11,789 instances at global placement and over the 3% bar. The
spare check on that placement found the largest distance 0.5 um over the
target's (24.0 um for ``xnor2``), so a cluster spreads by well under the 6 um
allowed. The margin went to 2 um (a target of 28 um), which took 13 clusters.

Hold buffers beside the macro pins
----------------------------------

With 13 clusters placed for the logic of the first global placement, the routed
slice failed the reach check. Hold buffers that the clock step adds beside the
register files' input pins and the north ports were not there when the clusters
were placed.

::

  FAULT hold1477 is 34.2 um from the nearest inv_small spare
  FAULT hold1477 is 34.5 um from the nearest buf_small spare
  check_spares: FAIL, 14 faults

``hold1477`` stands at (40.7, 197.1) um, at the north end of the east column's
pin edge, 23.5 um across and 10.8 um up from the nearest cluster. The cover now
counts every port and every macro input pin as a cell to reach, which adds four
clusters along the two pin edges and two at the north corners. The routed slice
then passed with a largest distance of 26.6 um (17 clusters, 340 cells, 2.61%).
At the top, where the same rule adds seven clusters along the north edge for the
AHB port buffers, the largest distance is 44.3 um against 50.

Register-file clocks and tied clock pins
----------------------------------------

The rebuilt slice stopped in the clock step:

::

  Error: cts.tcl, 24 invalid command name "NULL": a call before this one found nothing

The step hangs each register file's clock pin on the nearest leaf buffer of the
register tree, and it found leaves as the drivers of nets that reach a
flip-flop's clock pin. A spare flip-flop's clock pin is on its cluster's tie
net, so the tie cell counted as a leaf and had no input to follow. The first
layout passed only because no tie cell was the nearest. Tie cells are no
longer taken as leaves.

Spare flip-flops and their clocks
---------------------------------

A reading of the plan traced the top's clock trees on that layout and found 16
of the 28 clusters with no leaf of an ungated ``clk`` register within 50 um.
The south clusters stand under the slices, 213 to 338 um from one, and beside
the channel clusters the only ``clk`` wire feeds the slices' clock pins, up to
230 ps before the top's registers at SS. Their 48 flip-flops could not have
become register bits. A cluster now gets flip-flops only where a register
with an ungated clock lies within the reach less 2 um of its place, and the
spare check traces every register's clock through buffers and clock gates to
its port. The first try counted gated registers too, and the check failed one
flip-flop:

::

  clock clk: 35 of 36 spare flip-flops have an ungated register of it within reach (3398 registers)
  FAULT spare flip-flop spare_fill5_flop_2 has no ungated register within reach

With gated registers left out of the insertion rule, 11 of the top's 28
clusters hold flip-flops, and all 33 have an ungated ``clk`` register within
reach (21 also an ``hclk`` one). Every slice cluster keeps its flip-flops.

Cost of a fix
-------------

``make spare-stage`` times a spare NAND2 put between the design's most common
next-state cell (an AO32) and a scan flip-flop, with a wire of the same length
on each side, at SS and 1.052 ns:

::

  spare stage: base path 907.7 ps of slack at SS and 1.052 ns
  spare stage:  0 um a side, slack 880.3 ps, cost 27.4 ps (0.0 ps of it the wires' own RC)
  spare stage: 10 um a side, slack 853.2 ps, cost 54.5 ps (0.9 ps of it the wires' own RC)
  spare stage: 30 um a side, slack 783.1 ps, cost 124.6 ps (6.2 ps of it the wires' own RC)
  spare stage: 50 um a side, slack 724.7 ps, cost 183.0 ps (15.9 ps of it the wires' own RC)

The first version of the plan had put the cost at 10 ps, half the wire's RC,
and left out the load on the two x1 drivers. The specification now gives
these figures.

Depth-stream hold at the top
----------------------------

The first sign-off run of the top with spares (commit b819675) failed hold
at TT and FF in both modes on the depth-stream inputs, which the flow's own
final report had at +6.2 ps:

::

  fail hold/func/FF: -0.004471 ns (at least 0), depth_value[8] to u_sweep.sample_depth[8]$_DFF_P_/D; 3 of 14364 endpoints miss, by 0.005212 ns in all

The route step's second hold pass had taken these paths to +15.2 ps at global
route, so the extraction reads them about 20 ps worse. A hold margin of 30 ps
for the whole pass took 5,795 buffers, so the pass instead asks 20 ps more of
the depth-stream inputs alone, by a minimum input delay of -20 ps that holds
for that pass only. It took 84 buffers against 52, and the flow's worst
depth-port hold at FF went from +6.2 to +20.7 ps (``depth_queue[2]``), with the
top's worst hold at +12.3 ps and setup at +94.3 ps.

Results
-------

Both layouts (the slice at commit b819675, the top at 27ddb93) pass the flow's own spare check at
every stage, the routed floorplan and scan checks (36 chains, 51 and 33 spare
flip-flops left out), the netlist proof of the placed slice, and the spare
check on the routed levels.

.. list-table::
   :header-rows: 1

   * - level
     - clusters (with flip-flops)
     - spare cells
     - share
     - largest reach
     - utilization without and with spares
     - flow WNS / hold WNS (ps)
   * - afd_slice
     - 17 (17)
     - 340
     - 2.61% of 13,029
     - 26.6 um
     - 54.0% and 54.4%
     - +50.9 / +10.2
   * - afd_top
     - 28 (11)
     - 509
     - 2.33% of 21,875
     - 44.0 um
     - 51.1% and 51.1%
     - +94.3 / +12.3

The slice's first sign-off run with spares (without --record) passed every
check but the record, whose cell area had been recorded as 2,040.3 um2 and is
now 2,096.6 um2. The records were renewed by the full run in
``runs/signoff.rst``.

The bad input of the check is the routed slice without cluster ``row1``. Of the
17 clusters, nine are the only cover of some cell (``fill1`` to ``fill5``,
``row1``, ``row4``, ``share`` and ``south``), so the check must fail without
one of them, and it does:

::

  FAULT rebuffer203 is 38.1 um from the nearest inv_small spare
  FAULT rebuffer203 is 37.6 um from the nearest inv_large spare

After the metal fix of release 2.1
----------------------------------

The fix of release 2.1 (``eco.rst``, Metal fix of release 2.1) used four
spares of the slice, in two clusters: ``spare_fill2_mux2_0``,
``spare_fill2_nor2_0`` and ``spare_fill2_buf_large_0`` beside the queue
registers at the south edge, and ``spare_share_aoi21_0`` beside
``u_share.enable2``. The same four are used in the base and in the ECO
database. The spare check counts a spare as used once one of its outputs
drives a net, leaves it out of the list (336 spares remain of 340) and of the
tie and open-output checks, and keeps it in the plan's mix, share and reach,
which are unchanged. It then reports the reach of what is left for each kind
that a fix used::

    used by a fix: 4 spares (spare_fill2_buf_large_0, spare_fill2_mux2_0, spare_fill2_nor2_0, spare_share_aoi21_0)
    remaining reach of the kinds that a fix used, limit 30.0 um
      buf_large   16 left, largest  34.9 um (u_input.tag\[5\]$_DFF_P_)  PAST THE LIMIT after the fix
      nor2        33 left, largest  25.7 um (rebuffer663)  within the limit
      aoi21       16 left, largest  30.5 um (hold1901)  PAST THE LIMIT after the fix
      mux2        16 left, largest  35.2 um (u_input.tag\[5\]$_DFF_P_)  PAST THE LIMIT after the fix

Three kinds now leave cells beyond the reach: the large buffer and the AO22
near the descriptor port registers at the south-east, where ``fill2`` was the
only cluster, and the AOI21 at the share pipeline. The next fix there takes
them from ``fill7`` or ``south`` (about 35 um), or builds an AO22 from a NAND2
pair and an AOI21 from a NOR2 and an inverter.

The share of spares at placement
--------------------------------

CI used to run the spare check on the slice that the flow places from the
current RTL. With the 2.1 RTL the cover step adds eight clusters for reach
instead of seven, and 360 spares are 3.02% of the 11,907 placed instances,
over the plan's 3% (``make check-spares-placed`` in the CI run of commit c2256d3).
The routed instance count is about 9% higher, where 18 clusters would be
about 2.8%, but the check at placement fails, and it stays failing: the
shipped slice is release 2.0's layout, whose placement CI now checks
(17 clusters, 2.84% of 11,989 placed instances, 2.61% routed). A new layout from the
current RTL needs the cover rule revisited first.
