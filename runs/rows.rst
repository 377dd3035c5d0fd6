Choice of ROWS
==============

The specification plans four sketch rows and allows three to five, chosen from
the cell count of the first synthesis so that a slice comes nearest 26,000
placed cells and the block 224,000.

.. list-table::
   :header-rows: 1

   * - ROWS
     - slice cells after synthesis
     - slice instances placed
     - block cells placed
   * - 4
     - 9,344
     - 11,733
     - not placed
   * - 5
     - 10,952
     - 13,807 (11,919 cells, 1,876 taps, 12 macros)
     - 114,581 cells and 96 macros

Each row adds about 1,600 cells (its hash, the loop logic between its two
macros and its 256 freshness flags). Even at five rows the slice stays at less
than half of the estimate, and the top's 19,229 placed cells are 20% above its
estimate of 16,000. ROWS is therefore set to 5, the largest allowed value. The
design is left below the estimate: nothing is added to reach a size and no
function is cut.

The difference from the estimate comes mainly from the sketch memory being in
register files rather than flops, and from the slice's narrow datapath (one
14-bit add per row, one 14 x 16 multiply). The top is larger than planned
because of the 512-bit record of updated queues and the commit hold and shadow
registers.
