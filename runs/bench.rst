Testbenches and mutants
=======================

Both benches are checked by the sign-off command in Verilator
(``signoff run signoff/NAME.toml --only lock,design,bench,mutants``), and every
run also passes in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - level
     - runs
     - simulated time
     - decisions per cycle and slice
     - latency
     - mutants, all
     - mutants, control
   * - afd_slice
     - 10
     - 1.3 s
     - 100%
     - 12 cycles
     - 29 of 30
     - 19 of 20
   * - afd_top
     - 10
     - 0.9 s
     - 100%
     - 12 cycles
     - 25 of 30 (bar 26)
     - passes

The slice bench first reached only 22 of 30, because a fault in one sketch row is
hidden by the minimum over the rows. The ``rows`` run probes every word of every
row with signatures solved for chosen indices and a fraction chosen so that a
one-unit change of the estimate changes the decision; with it the slice reaches
29 of 30 at the default draw and 26 and 28 at seeds 2 and 3. Line and branch
coverage of the slice RTL is 100% (221 lines, 67 branches).

The first Verilator build of the slice bench produced 55 MB of C++ that did not
compile in 30 minutes, because every task was inlined with its checking code
into each of about 40 call sites. The checks now run once per cycle in methods
of a bench class, and the build takes about 70 s.

Survivors at the default draw, at the time of that table:

- slice, a lost reset on the table read-valid pipeline (``read_valid3``): its
  input is low in every cycle of a reset of the minimum length, so no legal
  reset shows it.
- slice, row 0's lane-select bit stuck in the high macro's write data
  (``own4[1]``): a whole-word write then fills another lane with the count.
- top: one hash-mask bit of one row in one slice, the share field's bit 20 in
  one slice's state table, one comparator bit of one slice's row minimum, bit
  13 of a field of the controller's active configuration, one older-lane bit
  of a whole-word write, and the sweep's open flag in the sample-taken logic.

Directed runs added since then catch all of these but two top mutants, which
are equivalent.

Top survivors
-------------

The top's mutants check (run ``top-signoff-2``) catches 28 of 30 and 20 of 20
control mutants. The two survivors cannot be seen at any output:

- ``afd_slice_hash.sv`` line 13, row 4 of slice 7. The mask bit that the mutant
  inverts is 0, so the mutant turns a constant 0 into 1 and inverts index bit 8
  of that row for every signature. The index is only compared with other
  indices of the same row, sliced for lane and macro (bits 2 to 0), or used as
  an address. Every word of the row is therefore only renamed, and no count
  changes. A build with that index bit inverted passed all 13 top runs.
- ``afd_sketch_row.sv`` line 146, row 1 of slice 6, bit 0 of the older-lane
  mask from the write two slots ahead. It differs only when a whole-word write
  meets a lane 0 that the write two slots ahead filled in the previous
  interval. The original leaves that lane with the old epoch and its count, the
  mutant writes the new epoch with a count of zero, and both read as zero for
  the rest of the interval. The word's freshness flag stays clear for the next
  two packets, so neither takes the lane from the write path. A one-row
  comparison of 2 million random cycles at each of three interval gaps (6 to 12,
  3 to 5 and 1 to 2 cycles) found no count that differed after reset.

The ``collisions`` run was written against the first survivor before it was
found to be equivalent, and stays as a test of the hash. In every pipe a heavy
flow (24 packets of 250 units) is followed by 14 light flows whose signatures
differ from it by a vector of the hash kernel, so they share its counter in
every row and are dropped like it. The kernel is solved in the bench from the
model's masks (dimension 14, reaching all 64 signature bits). A self-test
replays the traffic through the model with each of the 3,200 single mask bits
flipped in turn and needs a changed decision for every one; with one kernel
vector left out it reported 400 mask bits that changed nothing. The bench's
list in ``design.json`` is full at twelve runs, so ``collisions`` is an extra
bench, run by the mutants and coverage checks and not by the bench check.
