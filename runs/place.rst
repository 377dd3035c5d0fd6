Placement of both levels
========================

Both levels were taken through detailed placement at ROWS = 5 (``make place``),
with scan flops swapped in after the floorplan, chains stitched by location after
the first global placement, clock gates from the RTL, 5% OCV and the setup
uncertainty in.

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - utilization
     - instances
   * - afd_slice
     - +30.1
     - 0
     - -4.9
     - 52.89%
     - 13,807
   * - afd_top
     - -12.6
     - -19.1
     - -0.2
     - 34%
     - 33,858

The slice meets setup with margin. Its hold misses are at the port registers
before the clock tree exists, and hold is repaired after the tree.

The top's three failing paths are all inside the controller's step unit
(``u_step``), from the low partial product to the delta sum::

   u_step/part_a_low -> u_step/delta[37]     -12.6 ps
   u_step/gain_a     -> u_step/part_a_high[28] -5.7 ps

They are within the target of 5% of the period (-57 ps), so the RTL was left as
it is.

Compact top outline
-------------------

The first top outline stacked a band as tall as the keep-out above all eight
slices and centred the slice row, which gave a die of 732.240 x 367.200 um at 34%
utilization, with 14,621 of its 33,858 instances being taps. With the keep-out
beside slice 7 at the north-east corner the outline solves W - s = 493.776 um
(the slice row, its margin and a 4.32 um clearance) with W about 2H.

.. list-table::
   :header-rows: 1

   * - 
     - centred row, keep-out over a band
     - keep-out beside slice 7
   * - die
     - 732.240 x 367.200 um
     - 597.888 x 300.240 um (-33.2%)
   * - keep-out
     - 127.008 um, 6.00%
     - 103.680 um, 5.99%
   * - utilization
     - 34%
     - 50.93%
   * - instances (taps)
     - 33,858 (14,621)
     - 25,861 (6,677)
   * - setup WNS / TNS
     - -12.6 / -19.1 ps
     - +22.5 / 0 ps
   * - hold WNS at SS, ideal clocks
     - -0.2 ps
     - -4.9 ps

The worst setup path now ends at ``u_step.part_b_high[28]``, and the write-back
to slice 7 has +456 ps. The new hold misses are scan-input paths about 5 ps
short, which the hold repair after the clock tree takes. The first version of the
outline put the keep-out's south edge on a row boundary, where its obstructions
cut that row's VSS rail and the power-grid check stopped (PSM-0069); rows now
stop 1.08 um short of the keep-out.

A channel of 4.32 um between slices would shrink the die by another 16%
(546.480 x 274.320 um, +28.4 ps, hold -9.2 ps, no overflow), with the band
above the slices down to 32.9 um. We kept the planned 10.368 um until routing
shows how much of the channels the top's nets need.

The first pass of the slice's global placement left 14 overflowed edges, and the
second none. SLVT is 2.8% of the placed slice and 3.7% of the placed top
(``make slvt``), against the limit of 25%.

The floorplan check (``make check-floorplan``) passes both levels: four slice
chains of 3,025 flops in all, four top chains of 6,439 flops with the seven
synchronizer and reset-synchronizer flops left out of the chains, pins on their
edges and macros in their orientation. The flow's own checks stop the global
placement on a missing output delay, a constraint that matches nothing, a moved
macro and a cut supply (``make check-flow-bad``).

Not checked at this stage: clock tree, routing, extracted parasitics and the
fast corner.
