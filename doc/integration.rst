Integration notes
=================

Spree-AFD is delivered as one hard block, ``afd_top``, that contains eight
hardened ``afd_slice`` partitions and 96 ``fakeregfile`` macros. These notes say
what the chip needs to provide and what it gets back.

Clocks and resets
-----------------

- ``clk`` is the pipe clock, 870 MHz for the base and 900 MHz for the ECO
  revision. ``hclk`` is the fabric clock, 400 MHz. They are asynchronous, and
  the block contains every crossing between them.
- ``rst_n`` may be asserted at any time for at least 8 ``clk`` cycles. It is
  synchronized inside. After it the block ignores descriptors for about 70
  cycles while the slices sweep their tables, and ``dec<p>_valid`` stays low
  for that time. The pipes must tolerate this (a packet without a decision is
  kept).
- ``hresetn`` follows AMBA: asserted at any time for at least 2 ``hclk``
  cycles, released on an ``hclk`` edge. It is not synchronized inside.
- Either reset alone is safe. The core keeps its committed configuration and
  counting through ``hresetn``, and software must commit again after
  ``rst_n``.

Data paths
----------

- Descriptors of pipe p enter on ``desc<p>_*`` and its decision leaves on
  ``dec<p>_*`` exactly 12 cycles later, with the descriptor's tag. There is no
  backpressure in either direction.
- The buffer manager offers queue depths on ``depth_*`` with valid/ready. The
  block asks for at most one sample a cycle during a sweep, and a sweep needs
  every one of the 512 queues once per interval.
- Port timing budgets: descriptors 40% and decisions 45% of the ``clk`` period
  outside the block, the depth stream 55%, AHB-Lite 50% of the ``hclk``
  period. Inputs are expected from a register near the block edge.

Software
--------

1. After ``rst_n``, wait until STATUS[2] reads 0.
2. Write INTERVAL, FAIR_MIN, FAIR_MAX, the class gains and references, PROBE
   and CONTROL.
3. Write 1 to COMMIT. The configuration is applied at the first interval start
   after the acknowledge, which STATUS[0] falling shows.
4. To read the drop counters, write 1 to SNAPSHOT, wait until STATUS[1] reads
   0, then read DROPS_LO and DROPS_HI of each slice.

A command answered with ERROR did nothing and may be repeated.

Physical
--------

- The outline is about twice as wide as tall, with a square keep-out of 6% of
  its area at the north-east corner for the chip's process and thermal monitor.
  The block puts no cell, signal wire or strap there.
- Descriptors and decisions are on the south edge in pipe order, the depth
  stream on the west, AHB-Lite, clocks, resets and test on the north.
- The block routes on M1 to M7. The chip's grid connects on M7 and above.
- Scan: 36 chains, 32 of them in the slices. Shift at 100 MHz with
  ``scan_en`` and ``test_mode`` high.

Hand-off views
--------------

``make gds slice-views`` builds the hand-off views of the 870 MHz revision:

.. list-table::
   :header-rows: 1

   * - view
     - ``afd_slice``
     - ``afd_top``
   * - GDS
     - ``build/afd_slice/final/afd_slice.gds``
     - ``build/afd_top/final/afd_top.gds``, with the slices merged
   * - netlist, SPEF, SDC
     - ``build/afd_slice/final/``
     - ``build/afd_top/final/``
   * - LEF
     - ``build/afd_slice/views/afd_slice.lef``
     - not built
   * - Liberty at SS, TT and FF
     - ``build/afd_slice/views/``
     - not built

The views of the 900 MHz revision come with its timing ECO, which is not built
yet.
