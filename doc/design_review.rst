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
       when the synchronized acknowledge arrives; reads meanwhile return the
       previous snapshot.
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
