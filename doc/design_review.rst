Design review
=============

The plan was reviewed twice before its RTL was written, by readers who had no
part in it and who worked concrete cases through it. Every finding below was
shown by a failing case. The table keeps the case, its severity, what was done
and the test or run that now covers it. Bench runs are named as
``bench:+test=NAME`` of the slice bench (``afd_slice_tb``) or the top bench
(``afd_top_tb``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A flow at twice its share, arriving evenly, is not dropped until its
       count reaches the whole interval's share, and keeps 1.69 shares.
     - high
     - The slice compares the estimate with the share for the elapsed part of
       the interval (fair x (fraction + 1) / 256), formed in cycles 3 to 8.
     - slice ``share`` (fraction 0, 127, 128 and 255), slice ``fairness``
       (two flows in one queue keep 320.0 and 306.0 units at a share of 300)
   * - R2
     - A transfer in the first ``hclk`` cycle after ``hresetn`` is answered
       OKAY and lost; commit and snapshot are answered OKAY during ``rst_n``.
     - high
     - ``hresetn`` is the synchronous reset of the ``hclk`` flip-flops; the
       core reset reaches ``hclk`` through a reset synchronizer, and commit and
       snapshot get ERROR while it is asserted.
     - top ``reset_fabric`` (a transfer in the first cycle after
       ``hresetn``), top ``reset_core`` (commit and snapshot during ``rst_n``)
   * - R3
     - A counter read during a snapshot mixes an old high word with a new low
       word.
     - high
     - The core freezes all counters, and the ``hclk`` side loads its own copy
       when the synchronized acknowledge arrives. Reads before the copy loads
       return the previous snapshot and reads after it the new one, and
       software reads the counters once STATUS[1] reads 0.
     - top ``snapshot``, top ``reset_snapshot``; a counter that crosses a
       32-bit boundary is not reached in a short run
   * - R4
     - ``hresetn`` or a register write before the core copies a commit gives
       the core defaults or a mix.
     - high
     - Hold registers, loaded when the commit starts and not cleared by
       ``hresetn``, are the crossing's data.
     - top ``commit``, top ``reset_commit``
   * - R5
     - Tables at opposite ends of the two columns make them 190.4 um tall.
     - high
     - Both tables at the south end of their columns, 162.4 um at ROWS = 4
       and 196.96 um at ROWS = 5.
     - ``make check-floorplan`` on the placed slice (columns 196.96 um at
       ROWS = 5)
   * - R6
     - A light periodic flow reads its counts of four intervals ago as current.
     - medium
     - Replaced by the freshness flags of the second review (C1).
     - slice ``boundary``, slice ``rows``
   * - R7
     - A repeated depth sample gets two steps and another queue none.
     - medium
     - The controller keeps a 512-bit record of the queues updated in the
       sweep and discards repeats; a sweep open at the next interval start is
       closed and counted.
     - top ``depth``
   * - R8
     - A table sweep held in reset writes only word 0.
     - medium
     - The sweep runs in the 64 cycles after the slice's reset ends, from a
       cleared counter; the sketch needs none because reset clears its flags.
     - slice ``reset``, ``make reset-x`` (four-state, RTL) and
       ``make reset-x-placed`` (placed netlists)
   * - R9
     - Rounding lengths up counts 66-byte packets 94% high.
     - medium
     - units = (len + r) >> 6 with six fresh random bits.
     - slice ``rounding``
   * - R10
     - A registered ``scan_en`` at the slice pin shifts its own enable away.
     - medium
     - ``clk``, ``scan_en``, ``test_mode`` and the chain ends are buffered only.
     - ``make scan-shift-slice`` and ``make scan-shift-top`` on the placed
       netlists
   * - R11
     - Share 0 and a zero-unit packet drop, although the estimate is not above
       the share.
     - low
     - Drop only when the estimate is above the share.
     - slice ``share``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - At full load the idle-cycle scrub never runs, and a light flow that
       returns every fourth interval reads its old counts as current.
     - high
     - A freshness flag for each sketch word, cleared at each interval change;
       a clear word reads as zero and its first write zeroes the other lanes.
       The scrub is removed.
     - slice ``boundary`` (a light flow in intervals 0, 4, 8 and 12 under eight
       heavy flows: none of its 80 packets dropped), slice ``rows``
   * - C2
     - An interval of any length is allowed, so a line-rate flow saturates its
       counter and is under-dropped; serial samples need about 10,000 cycles.
     - high
     - INTERVAL is limited to 4 to 35 units of 256 cycles, and samples are
       pipelined at one a cycle.
     - top ``registers`` (clamp), top ``depth`` (sweep rate), slice
       ``saturate``
   * - C3
     - The fixed floor of 256 units stops the elapsed-time scaling for shares
       below 256, so heavy flows keep several shares.
     - high
     - The floor is the smaller of the fair share and the packet's own units,
       and the share keeps its eight fraction bits.
     - slice ``share``, slice ``fairness`` (at a fair share of 100, flows of
       1,000 and 200 one-unit packets keep 102.4 and 98.6 units)
   * - C4
     - A core reset during an open commit hangs the crossing or applies the
       configuration from before the reset.
     - high
     - The ``hclk`` side withdraws open requests while it sees the core reset
       and reports them aborted; the core ignores a request until it has seen
       it at zero.
     - top ``reset_commit`` (``rst_n`` in every cycle of a commit)
   * - C5
     - A packet that takes the old epoch in the last cycle of an interval is
       compared with the new interval's share.
     - medium
     - Epoch and fraction change in one broadcast cycle and each descriptor
       carries both from its cycle 0.
     - slice ``boundary``

Spare cells
-----------

The spare plan (the specification's Spare cells section) changed the floorplan
after the RTL freeze, so it was read in the same way before the databases of
release 2.0 were signed off. Six cases were shown against the first layouts
with spares.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The reach was justified as 10 ps of wire delay for 30 um, half of the
       wire's RC. Timed with the x1 cells that drive the wire, a spare NAND2
       with 30 um a side costs about 120 ps at SS, and at 1.052 ns the
       multiply and compare and the PI step have a few ps.
     - high
     - The specification gives the cost of a fix against the wire length from
       a timed stage and names the paths on which a fix costs clock
       frequency. The reach stays at 30 and 50 um.
     - ``make spare-stage`` (124.6 ps at 30 um, ``runs/spares.rst``)
   * - S2
     - At the top, the south-edge and channel clusters held flip-flops with no
       register clock within 50 um (``south7`` 338 um from the nearest
       ``clk`` leaf of a register), and the only nearby clock wire fed the
       slices' clock pins, up to 230 ps early.
     - high
     - A cluster gets flip-flops only where a register with an ungated clock
       is within reach. The spare check traces each register's clock and fails
       a spare flip-flop without an ungated register in reach.
     - ``make check-spares`` (top: 12 of 29 clusters with flip-flops, 36 of 36
       near an ungated ``clk`` register, 21 near ``hclk``)
   * - S3
     - The check bounds only the nearest spare of each kind, so a fix that
       needs a fourth flip-flop or a second cluster's gates can be 38 to
       40 um from it (``u_input.drop_enable``: ``fill1`` at 9.8 um, ``row4``
       at 38.1 um).
     - medium
     - The specification plans a fix to fit one cluster and says how far the
       second one can be.
     - stated limit, no test
   * - S4
     - The 4% ECO budget counted the spares, which no round may change, while
       the spare share left them out.
     - low
     - The ECO budget and the frozen comparison leave the spares out, and
       the comparison fails on a changed spare.
     - ``make check-frozen``, ``check-frozen-950``, the rounds' reports
   * - S5
     - The count was derived as what a 31 um column needs, which would be
       eight clusters, not the 17 placed.
     - low
     - The specification derives the count from the data-flow clusters and
       those the reach adds at the pin edges and corners.
     - ``make check-spares``
   * - S6
     - The fix procedure said nothing of how a metal-only fix is proved to
       keep the base layers or to match the changed RTL.
     - low
     - The integration notes describe the fix as an ECO with its patch, its
       sign-off configuration with ``base_layers`` frozen and its proof.
     - release 2.1's fix: ``[frozen]`` of the slice configurations and
       ``make fix`` (C1 to C5 below)

Review of the class 7 change
----------------------------

Release 2.1 never drops a descriptor of class 7 and makes the change in metal
alone on release 2.0's databases (the specification's Share and drop rule and
Spare cells sections, the integration notes' Release 2.1 section). The plan of
the change was reviewed by a reader who had no part in it, against the routed
2.0 slice, its spare list and OpenSTA runs on its 950 MHz database. The RTL
change itself held in every case worked (class 7 with the drop enable
toggling, the fair table's bypass, a fair word of 0xFFFF, an interval start,
classes 6 and 7 back to back, reset), and exactly one next state changes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - No cluster is within reach of all the logic. The queue registers sit at
       the south edge (27.5, 16.8 um), the drop enable register at (11.8,
       187.7) and ``u_share.enable2`` at (12.7, 161.7). A single cluster near
       ``enable2`` puts about 143 um of wire on each queue register's output,
       whose slew then reaches 396 ps against the 320 ps limit, and the fair
       table's bypass path loses 239 ps.
     - high
     - The patch script splits a fix whose inputs lie out of reach: the class
       is decoded in ``fill2`` beside the queue registers and driven north by
       that cluster's ``buf_large``, and the next state is formed by one gate
       of ``share`` beside ``enable2``. The specification's Spare cells
       section states the rule.
     - ``eco/afd_slice_fix_base.tsv``; ``make fix`` (paths through the new
       nets at each clock); the sign-off's electrical check on the fixed
       databases
   * - C2
     - With the RTL edited in place, the flow would synthesize, place and
       route the slice again from the new RTL, and the sign-off and the
       hand-off would judge and ship a layout that was never taped out.
     - high
     - The shipped databases come only from release 2.0's, rebuilt from its
       commit, plus the patch. The flow's final stages are no longer
       declared, and each slice configuration freezes ``base_layers``
       against its own 2.0 layout. The RTL carries the change by intent: the
       sign-off's ``rtl`` and ``equiv`` compare the fixed netlists with it.
     - ``make start-databases``, ``start-compare``; ``[frozen]`` of
       ``afd_slice``, ``afd_slice_eco``, ``afd_slice_950``
   * - C3
     - If the top configurations kept naming release 2.0's slice GDS and
       views, the top merged with the fixed slice would never be signed off.
     - medium
     - The slice's fixed databases take the paths that the top
       configurations name, its views are written again from them and the
       top's GDS is merged again with the fixed slice.
     - ``afd_top``, ``afd_top_eco`` and ``afd_top_950`` sign-off runs, flat
       timing, ``make check-top-views``
   * - C4
     - The 950 MHz slice passed with +4.6 ps, and its next paths (+5.4 and
       +5.9 ps, ``u_share.fraction4`` to ``scaled5``) lie beside the
       ``share`` cluster. A metal-only change cannot win slack back, so new
       wires there must not cost any.
     - medium
     - Every endpoint class of each fixed database is timed at each clock
       before and after the fix, with the same extraction.
     - ``make fix`` (``build/fix/*/summary.txt`` against
       ``build/fix/*/start/summary.txt``); ``afd_slice_950`` sign-off
   * - C5
     - The frozen check with ``base_layers`` keeps cells, places and fill,
       so a route that moved untouched wires would still pass.
     - low
     - A sign-off goal caps the rerouted nets at the 11 that the patch
       touches, and a comparison of the nets with the start fails on any
       other difference.
     - goal ``nets_rerouted`` of the slice configurations;
       ``scripts/compare_nets.py`` in ``make fix``
