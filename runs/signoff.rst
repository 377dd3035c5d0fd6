Sign-off runs
=============

Slice
-----

The third full run of the slice (``signoff run signoff/afd_slice.toml --record``)
failed on one item, the slew at a scan-enable pin::

   electrical  slew/func/SS  1 pins over; worst u_row[4].u_sketch.index2[5]$_DFF_P_/SE 0.3395 ns (at most 0.32)

One INVx2 of the scan-enable tree drove 14 pins nearby and one pin 120 um away.
Both mode constraints hold ``scan_en`` constant, so the router's slew repair never
looked at that net. Its tree is now repaired a second time with the case analysis
lifted. The fourth run passes every check:

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - verdict
     - FAIL (electrical)
     - SIGNOFF PASS
   * - setup slack, SS
     - +58.9 ps
     - +59.5 ps
   * - hold slack, FF
     - +7.0 ps
     - +6.4 ps
   * - worst scan-enable slew
     - 339.5 ps
     - within 320 ps
   * - clock insertion, SS / skew / port skew
     - 
     - 171 ps / 13.7 ps / 7.8 ps
   * - IR drop
     - 
     - 0.99%
   * - DRC markers beyond the kit's stock ones, router markers
     - 
     - 0, 0
   * - power at TT
     - 
     - 93.9 mW
   * - cells placed, logic cells
     - 
     - 12,878, 10,934

``runs/signoff.csv`` is run 4's record. A clean clone rebuilt both levels from
empty in about 5.5 minutes with every DEF, LEF and Liberty file equal to the main
build's. Its slice run then failed only on the record, which was not yet
committed. The GDS files differ between builds, most likely by their time stamp,
so a remade GDS needs a fresh slice run before the top's levels check can pass.
