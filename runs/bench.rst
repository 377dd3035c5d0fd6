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
     - 11
     - 1.5 s
     - 100%
     - 12 cycles
     - 30 of 30
     - 20 of 20
   * - afd_top
     - 12
     - 1.2 s
     - 100%
     - 12 cycles
     - 28 of 30
     - 20 of 20

The figures are from the sign-off runs of the release attempt at commit
c2256d3 (``attempt-2.1``). Line and branch coverage are 221 of 221 and 67 of
67 in the slice, 556 of 556 and 201 of 202 at the top.

Release 2.1 added the class 7 rule. The model marks a class-7 descriptor as
never dropped and keeps its units in the sketch. The slice's ``control`` run
sends 24 flows on queues 6, 7, 14, 15, 62, 63 and six others under load with
the drop enable on, off, toggling every cycle and on again: 845 class-7
packets, none dropped, against 344 of 620 in class 6 and 606 of 1,035 in the
other classes. It puts a class-7 packet in each cycle from six before to six
after an interval start, and checks that a class-7 flow's units raise the
estimate of a light class-6 flow on the same counters (20 of 20 of its
packets dropped). The top's ``snapshot`` run reads every drop counter over
AHB-Lite before and after three committed phases: pipes 0 to 3 sending class
7 alone count 0 drops while pipes 4 to 7 count 563 to 617, then all count 0
with the drop enable off, then the roles swap. Two own mutants of the RTL,
the exemption removed and class 6 exempted in its place, each fail both runs
(``make control-class``, in CI). The top's run list was already at its
limit of 12, so its class 7 checks sit in ``snapshot``.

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

Depth stream at an interval start and under rst_n
-------------------------------------------------

Two faults of the controller's depth stream were found after release 2.1, and
the top bench gained a directed check for each (run ``bench-depth``, at
eac259f, with the RTL before the mend taken from b23b96f).

- A sweep whose 512th distinct queue is taken in the interval-start cycle
  (R - 18) was counted as an overrun. The close was judged in the start cycle
  from the sample register, one cycle behind the pins, so the sample taken in
  that cycle was never seen completing the sweep. Run ``depth`` now commits
  INTERVAL = 4, offers all 512 queues from R' - 529 to R' - 18 with the probe
  queue last, and checks OVERRUNS, PROBE_SHARE, PROBE_DEPTH and ``depth_ready``
  in R' - 17. Two neighbours run beside it: the 512th queue taken in R' - 19
  (no overrun) and one queue missing (one overrun).
- ``depth_ready`` stayed high until the next ``clk`` edge after ``rst_n`` fell,
  because it came straight from a register with a synchronous reset, so a
  sample was taken while the controller was in reset. Run ``reset_core`` now
  drops ``rst_n`` between edges, once in each half of the cycle, under a sample
  offered in every cycle, and checks ``depth_ready`` low 1 ps after the fall and
  at each of the 8 edges of the reset.

The bench model expected ``depth_ready`` high in R - 17 when the 512th queue
is taken in R - 18. It now lets it fall there, as the specification's
controller timing says.

.. list-table::
   :header-rows: 1

   * - run, seed 1
     - RTL before the mend
     - RTL after the mend
   * - ``depth``
     - BENCH FAIL: "sweep ending in R - 18: OVERRUNS went from 4 to 5, but a
       complete sweep is no overrun"
     - BENCH PASS (512, 513 and 511 samples taken; OVERRUNS 4, 4 and 5)
   * - ``reset_core``
     - BENCH FAIL: "depth_ready 1 1 ps after rst_n fell 0.250 ns into the
       cycle", "depth_ready 1 at clk edge 1 after rst_n fell, so a sample was
       taken in reset"
     - BENCH PASS
   * - the other 10 listed runs and ``collisions``
     - pass
     - pass

Seeds 2 to 7 gave the same verdicts. The sign-off's design and bench checks
pass on the mended RTL, and its mutants check catches 28 of 30 (the two
equivalent survivors above) and 19 of 20 control mutants. The changed RTL
drew a new control mutant that survives, ``afd_top_commit_cdc.sv`` line 72,
``armed`` stuck at 1, which is taken up in the next section. The four drawn mutants of the sweep were caught. Of nine
mutants of the mended lines made by hand, eight fail a run; the ninth, the
reset of the new close register removed, is equivalent, because
``depth_ready`` is low in reset and the register clears at the first edge.

Commit request at a core reset
------------------------------

``armed`` keeps the core from taking a commit request that was raised before
its reset. The ``hclk`` side withdraws that request on the third ``hclk`` edge
after ``rst_n`` falls (two for its synchronizer, one for the request register),
at most 7.5 ns after the fall. The core's flops leave reset only on the third
``clk`` edge after ``rst_n`` rises, because the core's reset synchronizer adds
two edges, and they see the request through the two-flop synchronizer that
sampled it on the first of those edges. A request withdrawn before the first
``clk`` edge after the rise is therefore never seen, and with an 8-cycle
``rst_n`` that edge comes at least 8.4 ns after the fall at 1.052 ns. The
record of ``bench-depth`` put a window of about 0.13 ns at 1.052 ns; it left
out the two edges of the core's reset synchronizer, and there is no window.

``make commit-armed`` runs the commit crossing with both reset synchronizers
of ``afd_top`` in a bench of its own, 60,000 trials at each clock. Each trial
raises a request, lets ``rst_n`` fall 0 to 4 ns later, while the request is
still open, and raises it again 8 cycles later. A random wait before each
request moves the phase between the clocks, and the run fails unless the fall
has landed in all 2,500 bins of 50 phases of ``clk`` by 50 of ``hclk``. A
stale cycle is one in which the core is out of reset and sees the request
while ``armed`` is low, so the mutant would copy. The run passes when no copy
is made after a reset. In a second run the fabric's synchronizer of ``rst_n``
resolves one ``hclk`` cycle late, as a real synchronizer can, which the bench
makes by forcing its first stage over the first edge after the fall.

.. list-table::
   :header-rows: 1

   * - ``clk`` period
     - synchronizers on time: stale cycles, least margin
     - fabric's synchronizer late: stale cycles, copies
   * - 1.149 ns
     - 0, 1.742 ns
     - 8,705, 0
   * - 1.111 ns
     - 0, 1.397 ns
     - 12,838, 0
   * - 1.052 ns
     - 0, 0.923 ns
     - 30,662, 0

The margin is the time from the request's withdrawal to the first ``clk``
edge after ``rst_n`` rises. ``make commit-armed-bad`` builds the mutant that
the sign-off drew: it makes no copy with the synchronizers on time (the
same 0 stale cycles at 1.052 ns), and with the late synchronizer it takes the
old request 8,699 times at 1.149 ns and fails, as it should. With ``rst_n``
held for 7 cycles instead of 8 (``+reset_cycles=7``, outside the
specification), the margin at 1.052 ns falls to -0.129 ns and 243 stale
cycles appear with the synchronizers on time.

The mutant therefore differs only when a synchronizer of the design takes its
second cycle, which no zero-delay simulation of the top shows. The top bench
cannot force the synchronizer itself, because the sign-off runs the same bench
on the netlists, where that flop is a cell under a flattened name. The sign-off's mutants check
keeps counting it as a survivor, and ``make commit-armed-bad`` is the test that
catches it (run ``commit-armed``, 48a6066).
