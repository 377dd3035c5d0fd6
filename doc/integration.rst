Integration notes
=================

Spree-AFD is delivered as one hard block, ``afd_top``, that contains eight
hardened ``afd_slice`` partitions and 96 ``fakeregfile`` macros. These notes say
what the chip needs to provide and what it gets back.

Revisions
---------

Each level ships as two routed databases. The base database serves 870 MHz.
The ECO database is the base's with 31 cells of each slice and 7 cells of the
top swapped to a faster threshold voltage, with no cell moved and no wire
changed (``runs/eco.rst``). It serves both 900 MHz and 950 MHz. Each clock is
signed off on its database with its own constraints, and has its own timing
views.

.. list-table::
   :header-rows: 1

   * - ``clk``
     - use
     - database
     - constraints
     - views
   * - 870 MHz (1.149 ns)
     - the current pipe clock
     - base
     - ``constraints/``
     - ``base/LEVEL``
   * - 900 MHz (1.111 ns)
     - once the pipe clock rises for the next stepping
     - ECO
     - ``constraints/`` with ``eco/afd_900mhz.patch``
     - ``eco/LEVEL/900mhz``
   * - 950.6 MHz (1.052 ns)
     - a faster pipe clock
     - ECO
     - ``constraints/`` with ``eco/afd_950mhz.patch``
     - ``eco/LEVEL/950mhz``

A chip that may run either raised clock needs only the ECO database. Its
timing is closed with the views of the clock that it runs.

Clocks and resets
-----------------

- ``clk`` is the pipe clock, 870 MHz on the base database, 900 MHz or
  950.6 MHz on the ECO database. ``hclk`` is the fabric clock, 400 MHz. They
  are asynchronous, and the block contains every crossing between them.
- Balance the chip's clocks to the block's insertion delay, from its clock pin
  to its registers, below. The slices' registers lie within 26 ps of the top's
  mean at every corner.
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

.. list-table:: Insertion delay from the pin to the registers (ps)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``, mean of the top's registers
     - 349
     - 259
     - 208
   * - ``clk``, all registers, slices included
     - 318 to 369
     - 241 to 279
     - 197 to 231
   * - ``hclk``
     - 173 to 180
     - 125 to 133
     - 97 to 106

These come from the top's sign-off run and the flat timing of both levels
(``runs/signoff.rst``).

Data paths
----------

- Descriptors of pipe p enter on ``desc<p>_*`` and its decision leaves on
  ``dec<p>_*`` exactly 12 cycles later, with the descriptor's tag. There is no
  backpressure in either direction.
- The buffer manager offers queue depths on ``depth_*`` with valid/ready. The
  block asks for at most one sample a cycle during a sweep, and a sweep needs
  every one of the 512 queues once per interval.
- Port timing budgets are shares of the ``clk`` period outside the block, so
  they scale with the revision: descriptors 40% (460 ps at 870 MHz, 444 ps at
  900 MHz, 421 ps at 950 MHz), decisions 45% (517, 500 and 473 ps), the depth
  stream 55% (632, 611 and 579 ps), AHB-Lite 50% of the ``hclk`` period
  (1,250 ps). They count from the
  mean clock arrival at the block's registers, and inputs are expected from a
  register near the block edge. Hold is met with 0 ps outside.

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
- Static IR drop: the specification's 3% per rail is shared out as 1.0% for
  the top's grid and 2.0% for each slice's. The top measured 0.37%, 0.38%
  and 0.40% at 870, 900 and 950 MHz, the slice 0.99%, 1.02% and 1.06%, so
  the chip's grid above M7 has about 1.5% left.
- Scan: 36 chains, 32 of them in the slices (4 each, 756 or 757 flip-flops),
  and 4 in the top (1,634, 1,635, 1,635 and 1,536). Chain 35 is clocked by
  ``hclk``, the others by ``clk``. Shift at 100 MHz with ``scan_en`` and
  ``test_mode`` high. In functional mode both are held low.

Spare cells
-----------

Each level carries clusters of spare cells for a functional fix in metal and
vias alone (the specification's Spare cells section gives the mix and the
reach). The hand-off lists them per database in ``LEVEL_spares.tsv``, one line
a cell with its instance, master, kind, cluster, lower-left corner in um and
orientation. A fix script takes the nearest spare of the kind it needs to the
net it changes, moves the spare's inputs off ``spare_CLUSTER_low`` onto its
new nets, connects its output, and routes only those nets in an incremental
session with every other wire held, as the ECO rounds do. A spare whose
inputs all sit on its cluster's tie net is unused. A spare flip-flop's clock
pin goes to the leaf net of an ungated register beside it, never to a branch
that feeds a slice's clock pin (which arrives up to 230 ps before the top's
registers at SS) or to a leaf behind a clock gate. Its scan enable stays tied low
unless the fix also stitches it into a chain, which changes the chain lengths
below. The spares are in no chain and no clock tree, and their outputs are
open, so the scan, timing and power figures hold with them in. The
specification's Spare cells section gives the slack that a fix takes.

A functional fix is an ECO like the timing rounds. The RTL change is a patch
in ``eco/`` that make applies to a copy, the fix is a script on the routed
database of the release it starts from, and it has a sign-off configuration
of its own whose ``[frozen]`` table keeps the base layers (``base_layers``,
the same cells in the same places, fill included) and names the metal and via
layers that may change. The sign-off's equivalence check then proves the fixed
netlist against the patched RTL's synthesis.

Release 2.1
-----------

Release 2.1 never drops a descriptor of class 7, the switch's network-control
traffic (the specification's Share and drop rule section). The change is in the
slice alone and comes after release 2.0 was taped out, so it is made in metal
and vias on each slice database of release 2.0, the base and the ECO database.
The changed next state is built from four spare cells: three in cluster
``fill2`` beside the queue registers at the south edge, which decode the class
and drive it north on a net of 159 um, and one AOI21 in cluster ``share``
beside the register that takes the masked drop enable. No cell is added,
removed, moved or resized, the used spares' inputs come off their tie net,
fill stays, and every other wire is held: the slice's DEF differs from release
2.0's in 11 nets alone. Every database of both levels ships as release 2.1.

For the chip this changes:

- ``afd_slice``: the netlist, DEF, GDS and SPEF (a few spare gates connected and
  their nets routed again). The Liberty views are written again from the fixed
  database. The changed path runs from register to register inside the slice,
  so the port arcs are not expected to move beyond extraction noise, although
  the tables' index points can differ. The top's view check holds them
  against flat timing. The LEF abstract is byte for byte release 2.0's, and
  the pins, their order and the outline do not change.
- ``afd_top``: its own DEF, netlist and SPEF are those of release 2.0. Its GDS
  is merged again with the fixed slice's, and flat timing, the top's views and
  its checks are run again with the fixed slice.
- Software: the register map is unchanged. The drop counters never count a
  class-7 descriptor, since none is dropped.

A chip floorplanned and routed with the abstracts of release 2.0 keeps them,
and takes the new GDS, the slice's new netlist and the new timing views.

Hand-off views
--------------

``make handoff`` gathers both databases of each level after ``make signoff``,
with ``manifest.tsv`` naming each file's checksum and the run that made it.
The database files and parasitics lie in ``build/handoff/DATABASE/LEVEL``
(``base`` or ``eco``), and each clock's constraints and views beside them, in
the level's folder for the base and in ``900mhz`` and ``950mhz`` for the ECO
database. Both clocks of the ECO database are signed off on the same
extraction, and the hand-off refuses to gather them if the two runs' SPEF
files differ. The Liberty files hold no period, but the sign-off, the flat
timing and the check of the views below were made at one clock each.

.. list-table::
   :header-rows: 1

   * - view
     - ``afd_slice``
     - ``afd_top``
   * - routed database (the router's ``.odb`` and DEF), netlist, GDS
     - yes
     - yes, with the slices merged into the GDS
   * - SPEF at SS, TT and FF
     - from the sign-off's extraction
     - from the sign-off's extraction, top level only
   * - SDC of ``func`` and ``shift``
     - as the sign-off read them at SS
     - as the sign-off read them at SS
   * - LEF, Liberty at SS, TT and FF
     - yes, written one corner a session
     - yes, written one corner a session, with the slices' views inside
   * - spare cells (``LEVEL_spares.tsv``)
     - from the spare check of the database
     - from the spare check of the database, top level only

The written SDC has the port delays resolved against a register's clock pin
(``-reference_pin``), which keeps them at the mean clock arrival at every
corner. ASAP7 has one set of extraction rules, so the three SPEF files of a
level are equal.

The top's LEF obstructs M1 to M7 and the implant layers over the outline but
the north-east keep-out, which it leaves open, so that the chip can place its
process and thermal monitor there and route to it. The kit's technology LEF
has no overlap layer, so the footprint stays a rectangle, and the monitor is
placed as a fixed instance over the block's outline.

The top's Liberty views carry the block's 5% OCV in their setup and hold
checks but not in their delay arcs. The chip derates the block's instance as
its own cells and adds no check derate. Port budgets count from the mean clock
arrival at the block's registers, not from the view's clock pin, which lies
before the block's clock tree of about 350 ps at SS. The views are written
from an extraction of the top made as the sign-off makes it.
``make check-top-views`` (and ``-eco``, ``-950``) times a one-instance wrapper
of each view at SS and FF with the port budgets and compares the worst slack
of each port group with flat timing of both levels, and fails beyond 5 ps. The
views are written with the inputs of one gate timed one by one, as the
sign-off's timer times them. In runs ``views-2.2`` and ``views-2.2r`` every
group agrees within 3.0 ps at SS, where the view is always the slower, and
within 0.8 ps at FF over the three clocks. At FF the view can be the faster:
at 870 MHz it gives the descriptor inputs 0.8 ps and the decision outputs 0.5
ps more hold slack than flat timing, so a hold budget read from the view keeps
0.8 ps in hand.
