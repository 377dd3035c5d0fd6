Clock trees and routing
=======================

Both levels were taken from placement through the clock tree, routing and GDS
(``make route-slice slice-views gds``, ``make route-top``), with the SS and FF
corners loaded together for repair and each timing view of the slice written in
a session of its own corner.

Register files on the slice's tree
----------------------------------

Hanging the register files' clock pins on the leaf nets of the register tree
slowed those leaves' registers to 225 ps, 46 ps off the mean. Each register file
now gets its own buffer driven from the net above its leaf. The registers are then
within 8.9 ps of each other, and the register files are clocked about 35 ps after
them at SS, which eases their input hold.

Macro pins and the M5 pitch
---------------------------

With the east macro column on the M5 pitch, a track ran down the middle of the
register files' pins, and detailed routing left 1,535 markers there.

.. list-table::
   :header-rows: 1

   * - east column offset from the M5 pitch
     - router markers
   * - 0
     - 1,535
   * - -0.024 um
     - 20
   * - +0.016 um (the mirror of the west column)
     - 0

Slice sign-off runs
-------------------

The first full sign-off run of the slice failed on three items: ``test_mode``
unread (structure), the slew at one scan-enable pin at 323 ps against 320 ps and
four ports without a buffer (electrical), and hold at FF by 2.6 ps from
``scan_in[2]`` to a scan input (slack). Input ports then got buffers, global
routing a 10% slew margin and hold repair a 15 ps margin. The second run failed
only on ``test_mode`` (structure), one port without a buffer (``scan_in[1]``) and
the run record; 26 checks passed, slack, DRC, LVS, routing, IR drop and clocks
among them.

.. list-table::
   :header-rows: 1

   * - corner
     - setup slack (ps)
     - hold slack (ps)
     - clock insertion (ps)
   * - SS
     - +58.2
     - +5.2
     - 169
   * - TT
     - +257
     - +6.0
     - 128
   * - FF
     - +296
     - +3.0
     - 105

TNS is 0 at every corner, the register skew 13.7 ps, the port-register skew
7.9 ps, IR drop 0.99%, DRC 0 markers beyond the kit's stock ones, and the power
93.9 mW. ``test_mode`` has no reader in the slice, since the slice has no clock
gate or test multiplexer, and is allowed with that reason.

Top routing
-----------

The top routed with no global-routing overflow and no router markers, on the
routed slice's views. Its tree brings the slices' registers (clock pin plus
174 ps inside) within 15.1 ps of the top's own registers, whose mean arrival is
363 ps at SS; ``hclk`` arrives at 186 ps. Hold repair added 1,538 buffers, most of
them for the 15 ps margin on about 794 endpoints. The router's own timing with
extracted wires reads setup +68.8 ps and hold +6.1 ps. The top has had no
sign-off run yet.

The hold margins are thin: +3.0 ps in the slice at FF and about +6 ps at the top
by the router's estimate. The insertion delay that the top balances to is a
number in its clock-tree script, not read from the slice's views.
