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

ROWS = 3 through global placement
---------------------------------

ROWS may be 3 to 5, so we took the slice flow through global placement with
``ROWS = 3`` in the package (``make place-slice-global`` in a copy of the tree,
run ``rows3-global``). At 425b348 synthesis, the floorplan and the power grid
went through, since the floorplan counts the sketch rows from the register
files it finds, but the spare step of global placement looped over rows 0 to 4
and stopped on the first row that does not exist::

   floorplan: 3 sketch rows, 8 macros
   Error: global_place.tcl, 33 spares: no register matches u_row?3?.u_sketch.forward* ...

The spare step now takes the rows from the register files of the netlist as
well (985469e). With that change the same copy reached the end of global
placement::

   floorplan: core 50.112 x 135.000 um
   spares: 8 clusters from the data flow, 5 more for a reach of 28 um
   spares: 260 cells in 13 clusters, 0 without flip-flops

At ROWS = 5 the change leaves the placement as it was: the global placement's
database, DEF, netlist, spare list and scan chain order are byte for byte those
of 425b348. Only global placement was run at ROWS = 3. Its detailed placement,
clock tree, routing and sign-off were not run.

.. list-table::
   :header-rows: 1

   * - ROWS = 3
     - at 425b348
     - at 985469e
   * - slice cells after synthesis
     - 7,736
     - 7,736
   * - global placement
     - stops in the spare step
     - passes, 13 clusters, 260 spares
