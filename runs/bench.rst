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

Survivors at the default draw:

- slice, a lost reset on the table read-valid pipeline (``read_valid3``): its
  input is low in every cycle of a reset of the minimum length, so no legal
  reset shows it.
- slice, row 0's lane-select bit stuck in the high macro's write data
  (``own4[1]``): a whole-word write then fills another lane with the count.
- top: one hash-mask bit of one row in one slice, the share field's bit 20 in
  one slice's state table, one comparator bit of one slice's row minimum, bit
  13 of a field of the controller's active configuration, one older-lane bit
  of a whole-word write, and the sweep's open flag in the sample-taken logic.

The survivors of the second kind each need a directed case, which the benches
are being extended with.
