Spree-AFD specification
=======================

Spree-AFD decides, for each descriptor that one of the eight egress pipes of the
switch enqueues, whether the packet is dropped. The aim is approximate fair
dropping: a flow that sends more than its queue's fair share in an interval
loses the excess with probability 1 - share/estimate, and a flow at or below the
share loses nothing. Network-control traffic (class 7) is never dropped. No
per-flow state is kept. Each pipe has its own slice, a hardened partition with a
count-min sketch of the bytes that each flow sent in the current interval. The
top holds the controller that recomputes the fair share of each of the 512
queues once per interval from the buffer manager's queue depths, the AHB-Lite
registers, the drop counters and the clock-domain crossings.

The port and register tables are in the interface description. This document
gives the behaviour behind them, the floorplan and the clocking.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - notes
   * - hardened slice
     - ``afd_slice``
     - eight instances ``u_slice0`` to ``u_slice7``, one per pipe
   * - top
     - ``afd_top``
     - controller, registers, counters, crossings
   * - core clock
     - ``clk``
     - 1.149 ns (870 MHz) for the base, 1.111 ns (900 MHz) and 1.052 ns
       (950.6 MHz) for the ECO revisions
   * - fabric clock
     - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
   * - core reset
     - ``rst_n``
     - active low, asynchronous to both clocks
   * - fabric reset
     - ``hresetn``
     - active low, asserted at any time, released on an ``hclk`` edge (AMBA)
   * - modes
     - ``func``, ``shift``
     - shift runs both clocks at 10 ns with ``scan_en`` and ``test_mode`` high
   * - sizing parameter
     - ``ROWS``
     - sketch rows, in the package, 5 (3 to 5 allowed)

ROWS is 5, the largest allowed value. The first synthesis at ROWS = 4 gave
9,344 cells per slice against the estimate of about 26,000, and the placed slice
at ROWS = 5 has 11,919 cells (block 114,581 against about 224,000). The design
therefore stays below the size estimate, and we neither pad it nor cut its
function. Each slice has 12 register files, 96 in the block.

Every clock in every mode has a setup uncertainty of 3% of its period and a hold
uncertainty of 8 ps. Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, and
hold also at FF.

Revisions
---------

Each level has two routed databases. The base database is signed off at
870 MHz. The ECO database is the base's with 31 cells of each slice and 7 cells
of the top swapped to a faster threshold voltage, with no cell moved and no wire
changed. It is signed off at 900 MHz and at 950 MHz, each time with the
revision's own constraints, and each clock has its own timing views of it.

.. list-table::
   :header-rows: 1

   * - ``clk``
     - database
     - constraints
     - views
   * - 870 MHz (1.149 ns)
     - base
     - ``constraints/``
     - the base's
   * - 900 MHz (1.111 ns)
     - ECO
     - ``constraints/`` with ``eco/afd_900mhz.patch``
     - the ECO database's at 900 MHz
   * - 950.6 MHz (1.052 ns)
     - ECO
     - ``constraints/`` with ``eco/afd_950mhz.patch``
     - the ECO database's at 950 MHz

Only the core period changes between revisions. The port budgets are shares of
it, and the setup uncertainty stays at 34.5 ps, 3% of the base's period.

Slice
-----

A slice takes one descriptor per cycle with no backpressure and returns one
decision per descriptor, exactly 12 cycles later. Cycle 0 is the cycle in which
the descriptor is on the slice's pins, and its decision is on the pins in cycle
12. Every slice port is registered right at the pin, apart from ``clk``,
``scan_en``, ``test_mode`` and the scan chain ends, which are buffered only.

Units and random bits
~~~~~~~~~~~~~~~~~~~~~

The sketch counts 64-byte units. A packet of ``len`` bytes counts

   units = (len + r) >> 6

where r is six fresh random bits, so that on average a packet counts len/64 and
small packets are not counted high. Units range from 0 to 256 (9 bits).

Each slice has a 32-bit xorshift generator. Its state after reset is
``0x2545F491 + slice_id * 0x9E3779B9`` (modulo 2^32), which is non-zero for every
slice. A valid descriptor that enters cycle 1 takes the current state as its random
word and advances the state by one step::

   s = s ^ (s << 13);  s = s ^ (s >> 17);  s = s ^ (s << 5)

The n-th valid descriptor after reset (n = 0, 1, ...) therefore takes the state
after n steps. Descriptors that are ignored (during reset or the table sweep) do
not advance it. The packet uses ``r = word[5:0]`` and the draw ``d = word[31:16]``.

Hashes
~~~~~~

Row r (0 to ROWS-1) maps the 64-bit signature to a 10-bit index with a fixed XOR
matrix: bit b of the index is the parity of ``sig & M[r][b]``, with

   M[r][b] = splitmix64(16 r + b + 1)

where splitmix64 is the usual 64-bit finalizer::

   z = x + 0x9E3779B97F4A7C15
   z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9
   z = (z ^ (z >> 27)) * 0x94D049BB133111EB
   return z ^ (z >> 31)

all modulo 2^64. For example M[0][0] = 0x910A2DEC89025CC1 and M[1][0] =
0x808475F02EE37363.

Sketch memory
~~~~~~~~~~~~~

A row holds 1,024 counters of 16 bits in two ``fakeregfile_128x64`` macros
(two-port, 64-bit words, bit mask). Index bits ``idx[9:3]`` are the word address
in both macros, ``idx[2]`` selects the macro and ``idx[1:0]`` the 16-bit lane. A
lane holds a 14-bit count in bits [13:0] and a 2-bit epoch in bits [15:14]. The
four lanes of one macro word form a sketch word; a row has 256 sketch words,
addressed by ``idx[9:2]``.

The count is the number of units that packets of the lane's interval added, and
saturates at 16,383.

Freshness flags
~~~~~~~~~~~~~~~

Counters are reset lazily. Each row keeps a freshness flag for each of its 256
sketch words in flip-flops, and a 2-bit flag epoch. All flags are cleared at once
when the interval changes. While a word's flag is clear, every lane of the word
counts as zero. The first write of a packet of the current interval to a word
with a clear flag writes the whole word: its own lane with the new count and the
other lanes with count zero, all with the packet's epoch. It then sets the flag.

A lane therefore counts as current only when its word's flag is set and its epoch
equals the packet's epoch. Lanes untouched for any number of intervals read as
zero, whatever the traffic, so the 2-bit epoch never aliases; the epoch only
separates the packets of the old and the new interval that are in flight at the
boundary.

Each slot of the pipeline (valid or not) carries the epoch, the elapsed fraction
and the drop enable that were on the ``ctl_`` pins in its cycle 0. The flags of
all rows are cleared, and the flag epoch takes the new value, at the clock edge at
which a slot enters cycle 2 with an epoch that differs from the slot ahead of it.
A write sets its word's flag only when the writer's epoch equals the flag epoch.
Reset clears every flag and sets the flag epoch to 0.

Pipeline
~~~~~~~~

Edge n is the clock edge at the end of cycle n-1, so a value registered at edge n
is seen in cycle n.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 1
     - input register (descriptor, epoch, fraction, drop enable, random word);
       units; one hash per row; fair-table read address; drop enable masked by
       the class
   * - 2
     - index register drives each row's read address and selects its flag; fair
       word out of the macro, with the same-edge bypass
   * - 3
     - sketch read data out of the macro; lane select; flag and epoch test;
       comparison of the packet's index and word with the two older packets'
   * - 4
     - the loop: stored count or a forwarded one, 14-bit add of the units,
       saturation, to the macro write pins and the forwarding register
   * - 5
     - updated counts carried to the centre
   * - 6
     - minimum over the rows
   * - 7, 8
     - estimate x draw; share from the fair word and the fraction
   * - 9
     - drop decision
   * - 10, 11
     - transport to the south pins
   * - 12
     - decision register, on the pins

The sketch macros are read at edge 3 and written at edge 5 of each packet. With
packet k in cycle 3, packet k-1 writes its word at the next edge and packet k-2
writes at the edge at which k reads, so neither write is in k's read data. The
loop therefore takes the count of k's own lane from the first of these rules that
applies:

1. k-1 is valid with the same index: k-1's written count, or zero if k-1's epoch
   differs from k's.
2. k-1 is valid with the same word and writes k's lane as zero (a whole-word
   write): zero.
3. Rules 1 and 2 for k-2.
4. The stored lane, if k's flag (as read at edge 3) is set and the lane's epoch
   equals k's; otherwise zero.

Packet k writes its whole word when its view of the flag is clear: the flag read
at edge 3 is clear, and neither k-1 nor k-2 is a valid write to the same word with
k's epoch. A whole-word write leaves out the lanes that k-1 and k-2 write in the
same word, because their writes are older. A partial write enables only k's lane.
The write drives the packet's epoch and count on its own lane and the epoch with
count zero on the others, with a mask of 16 bits for each enabled lane, and
enables one of the row's two macros. The match tests, masks and the stored count
are formed in cycle 3 and registered, so the loop holds only a select, the add and
the saturation. The forwarding registers hold the two newest written counts.

The estimate is the minimum of the rows' updated counts, this packet included.

Share and drop rule
~~~~~~~~~~~~~~~~~~~

The estimate counts units since the interval started, so it is compared with the
share for the elapsed part of the interval. With fair word f (16 bits), the
packet's elapsed fraction a (8 bits, taken in cycle 0 with its epoch) and its
units u, the share in 1/256 units is

   share = max(f x (a + 1), min(f, u) x 256)

The floor at the packet's own units keeps the first packet of a flow at or below
its share from being dropped; it is not a fixed 256 units, because a fair share
below 256 units is normal and the share must keep scaling there. A packet with
estimate e and draw d is dropped when all of these hold:

- its drop enable is set and f is not 0xFFFF (0xFFFF never drops),
- its class (``queue[2:0]``) is not 7,
- e x 256 > share,
- e x d >= share x 256.

The drop probability of a packet of class 0 to 6 is then 1 - share/(256 e) for
an estimate above the share, and zero at or below it. A dropped packet is still
counted in the sketch.

Class 7 carries the switch's network-control traffic, which fair dropping must
not lose. A class-7 packet is therefore never dropped, whatever its estimate,
share, draw and drop enable. It is still counted in the sketch, since other
flows on its counters must see its units, and the controller still steps its
queue's fair share. The class is tested in cycle 1, where the registered drop
enable is cleared for class 7 before it enters the share pipeline. From there
on a class-7 packet passes through the pipeline like any other, with its
decision in cycle 12.

Fair and state tables
~~~~~~~~~~~~~~~~~~~~~

Two ``fakeregfile_64x64`` macros hold one word per queue. The fair table holds the
fair share in bits [15:0], in 64-byte units per interval; the other bits are zero.
The state table holds the controller's state: the previous depth Q(t-1) in bits
[19:0] and the share with eight fraction bits (16.8) in bits [43:20]; the other
bits are zero.

The fair table is read by every slot at edge 2 and written by the controller. A
descriptor on the pins in cycle c uses the fair word written on the ``ctl_write``
pins in cycle c-1 or earlier (a read and a write of one entry at the same edge
takes the written value). The state table is read and written only by the
controller. A read request on the pins in cycle r returns, on ``ctl_state_*`` in
cycle r+5, the word written in cycle r or earlier.

After reset the slice writes every fair word as 0xFFFF and every state word with
share 0xFFFF.00 and depth 0, in a sweep of 64 cycles from an address counter that
reset clears. ``ctl_ready`` rises when the sweep ends. Until then descriptors are
ignored, ``dec_valid`` stays low and ``ctl_write`` and ``ctl_read`` requests are
ignored.

Decision
~~~~~~~~

``dec_valid``, ``dec_drop`` and ``dec_tag`` are on the pins in cycle 12 of every
valid descriptor, and ``ctl_drop`` is high in the same cycle when the decision is
a drop. ``dec_drop`` and ``dec_tag`` are zero when ``dec_valid`` is low.

Controller
----------

The controller runs on ``clk``.

Interval and epoch
~~~~~~~~~~~~~~~~~~

The interval is L x 256 cycles, with L from the committed configuration (4 to 35).
The elapsed fraction counts from 0 to 255 and steps every L cycles. When it wraps,
a new interval starts: the epoch (2 bits) increments and a sweep starts. Epoch and
fraction reach all slices in the same cycle through one broadcast register. The
longest interval is 35 x 256 = 8,960 cycles, so that a flow at the pipe's line
rate (800 Gb/s at 870 MHz, 1.8 units a cycle) stays below the counter's
saturation at 16,383 within one interval. The shortest, 1,024 cycles, covers a
sweep of 512 samples at one a cycle plus the round trip.

Sweep
~~~~~

At the start of an interval the controller clears its 512-bit record of updated
queues and asserts ``depth_ready``. Each accepted sample carries the queue number
``{pipe[2:0], queue[5:0]}`` and its depth Q. A sample of a queue already updated
in this sweep is accepted and discarded, so a queue gets one step per interval.
Any other sample sets the queue's bit, reads the queue's state word from its
slice, computes the new share and writes the fair and state tables. Samples are
pipelined at one a cycle; the record makes a second read of a queue in flight
impossible. The sweep ends, and ``depth_ready`` falls, once 512 distinct queues
have been accepted. A sweep still open at the next interval start is closed and
counted as an overrun, and the queues it missed keep their share.

PI step
~~~~~~~

With class c = ``queue[2:0]`` and the committed gains a_c and b_c (16 bits, in
2^-16 share units per depth unit) and reference Qref_c (20 bits)::

   delta = b_c (Q(t-1) - Qref_c) - a_c (Q(t) - Qref_c)          (exact, signed)
   x     = share + floor(delta / 256)                              (16.8)
   share = min(max(x, fair_min . 00), fair_max . 00)

The fair word written is ``share[23:8]``, and the state word takes Q(t) and the
new share. The clamp to fair_max applies last, so fair_max wins over fair_min.

Write-back and read-return
~~~~~~~~~~~~~~~~~~~~~~~~~~

The write-back is one broadcast bus with a slice select, and the state read
returns on one bus into which each slice's return is ORed (each slice drives zero
when it has nothing to return). Both are registered every two slices along the
channel. Registers on the request and return paths of the nearer slices pad
their latency to that of slices 6 and 7, so every slice's round trip is the same
and the returns arrive in the order of the requests. The write-back needs no
handshake.

Probe
~~~~~

The committed probe queue selects one queue whose newest step is kept (share and
depth). The snapshot copies it with the counters, so that software can follow
one queue's share. Until a newly committed probe queue is stepped, the probe
keeps the last step of the queue probed before.

Controller timing at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These cycle relations are fixed by the pipeline and are what the testbench
predicts. Let R be the first cycle of an interval in which ``depth_ready`` is
high.

- A descriptor on the top's pins in cycle R - 13 or later takes the interval's
  epoch, fraction and drop enable; one in cycle R - 14 or earlier takes the
  previous ones. All slices change in the same cycle.
- In cycle R - 13 + m the descriptors take fraction floor(m / L), for
  0 <= m < 256 L, where L is the interval length applied at the interval's
  start.
- Before the first interval the epoch, fraction and drop enable are 0, and the
  first interval has epoch 1.
- A depth sample taken in cycle t is written to its slice's tables so that a
  descriptor on the top's pins in cycle t + 25 or later uses the new fair word,
  and one in cycle t + 24 or earlier the old one.
- After ``rst_n`` is released (edge 1 is the first ``clk`` edge with ``rst_n``
  high, and edge n begins cycle n), the slices' ``ctl_ready`` rises after edge
  70 and the first ``depth_ready`` after edge 90. A descriptor on the pins in
  cycle 70 or later is taken, and one in an earlier cycle is ignored.
- The interval start is cycle R - 18. A commit whose AHB-Lite data phase ends
  before ``clk`` edge R - 20 applies from R, and one that ends after it from
  the next start, because its request passes a two-flop synchronizer on
  ``clk`` before the core copies the set. The interval length and the drop
  enable of a commit apply at the interval start. The gains, references, clamps and the probe queue apply to samples
  taken in cycle R - 32 or later, which reaches back into the last 15 cycles of
  a sweep that runs to the end of its interval. Copying the whole set twice to
  avoid this was not worth its 457 flip-flops.
- If the 512th distinct queue is taken in cycle t, ``depth_ready`` is still
  high in cycle t + 1, unless t + 1 is R - 17. A sample taken then is a repeat
  and is discarded. A sweep closed by the next interval start processes every
  sample taken before that start.
- A sweep that is still open at the next interval start takes its last sample
  in cycle R - 18; ``depth_ready`` is low from cycle R - 17 until the new sweep
  opens. If that sample is the sweep's 512th distinct queue, the sweep is
  complete and no overrun is counted.

Registers and crossings
-----------------------

The AHB-Lite slave runs on ``hclk`` with no wait states and takes 32-bit
transfers only. An unmapped address, a size other than 32 bits, a write to a
read-only register, or a command that cannot be taken gets the two-cycle ERROR
response and changes nothing.

Configuration
~~~~~~~~~~~~~

Software writes the configuration registers and then the commit command. The
commit loads every configuration register into hold registers, which ``hresetn``
does not clear, and starts a 4-phase request to ``clk``. The core copies the hold
registers into its shadow registers, acknowledges, and applies the shadow set at
the next interval start. A register write or an ``hresetn`` during an open commit
therefore cannot change what the core copies. A commit written while the previous
handshake has not returned to zero gets ERROR.

Drop counters and snapshot
~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight 64-bit counters count each slice's drops on ``clk``; they wrap. The snapshot
command starts a 4-phase request. The core freezes all eight counters, the overrun
count and the probe into core-side registers in one cycle and acknowledges. When
the synchronized acknowledge arrives, the ``hclk`` side loads its own copy, which
is what AHB reads. STATUS[1] falls once the acknowledge has returned to zero,
two or three ``hclk`` cycles after the copy loads. A read before the copy loads
returns the previous snapshot and a read after it the new one, so both halves of
a counter read after STATUS[1] reads 0 come from one snapshot. A snapshot
written while the previous handshake has not returned to zero gets ERROR.

Handshake rules
~~~~~~~~~~~~~~~

Each side of a 4-phase handshake returns its own signal to zero in its reset and
never starts a transfer until the other side's signal is zero. The ``hclk`` side
sees the core's reset through a two-flop synchronizer: while it is asserted the ``hclk`` side withdraws any open request, sets the command's
aborted status bit and answers commit and snapshot with ERROR. After its reset
the core ignores a request until it has seen it at zero. Neither reset alone can
hang a handshake or apply a configuration from before a core reset.

Synchronizers are two flip-flops behind the ``afd_sync`` wrapper.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 8 ``clk`` cycles
     - controller, slices (pipelines, flags, random state, then the table sweep),
       counters, core side of the crossings, shadow configuration (to defaults)
     - ``hclk`` registers, the last snapshot, hold registers
   * - ``hresetn``
     - 2 ``hclk`` cycles
     - AHB slave, configuration registers (to defaults), ``hclk`` side of the
       crossings, the ``hclk`` snapshot copy
     - the core's committed configuration, counting, hold registers

``rst_n`` asserts asynchronously. Decisions due in the cycle in which ``rst_n``
falls and in the next three cycles still appear, and later ones do not. It is
released through the core's reset
synchronizer (two flip-flops) and a distribution pipeline of two registers to the
slices, whose port register makes a third. 8 cycles cover the synchronizer and
the distribution and leave every slice's synchronous reset asserted for at least
two edges. 8 cycles (9.2 ns) also span more than three ``hclk`` cycles, so the
``hclk`` side's synchronized copy of the core reset is asserted for at least one
cycle and aborts an open command.

First cycles after ``rst_n`` ends: the slices are in reset for 5 more cycles and
then sweep their tables for 64; ``dec_valid`` stays low and descriptors are
ignored throughout. ``depth_ready`` stays low until every slice reports ready and
the first interval starts. On ``hclk``, commit and snapshot get ERROR until the
synchronized core reset releases (two ``hclk`` edges); other registers and the
last snapshot are served throughout.

``hresetn`` is used directly as the synchronous reset of the ``hclk`` flip-flops,
so the slave takes a transfer in the first cycle after it ends. From the first
``hclk`` edge with ``hresetn`` low, ``ahb_hreadyout`` is high, ``ahb_hresp`` is
OKAY and no transfer is taken. An ERROR response that is in its first cycle when
``hresetn`` is asserted is cut short by that edge.

An acknowledge that reaches the ``hclk`` side after ``hresetn`` has withdrawn the
snapshot request does not load the copy, which keeps its reset value of zero
until the next snapshot.

Both resets together clear both sides; the handshakes start from zero.

Scan and clock gates
--------------------

Every control flip-flop except synchronizer stages has a synchronous reset,
because the kit's scan flip-flops have no reset pin. Data registers that are
always loaded before they are read (the hold registers, the core's frozen
snapshot, the pipeline's data fields) have none. Flip-flops are swapped to scan flip-flops after
the floorplan and stitched by location after the first global placement. Each
slice has four chains and the top four of its own (three on ``clk``, one on
``hclk``); the slices' chains go straight to top ports. Chains never mix clocks
and none ends on a synchronizer's first stage. Shift mode holds ``scan_en`` and
``test_mode`` high. Clock gates (``afd_clock_gate``, the kit's ICG) take
``scan_en`` on their test pin. Scan outputs are tied low in the RTL until
stitching.

Floorplan
---------

The eight slices stand in one row along the south edge, pipe 0 at the west,
10.368 um apart. Each slice's descriptor and decision pins face its own stretch
of the south edge. Above the slice row runs a horizontal channel for the
write-back and read-return buses, and above that a band holds the top's logic
under the AHB pins on the north edge. The depth stream enters on the west edge
above the slice row. The keep-out is a square of 6% of the outline at the
north-east corner, beside slice 7, with a placement blockage, routing blockages
on M1 to M7, no rows and no power straps. The write-back therefore runs farthest
to the slices beside the keep-out.

Inside a slice the macros stand in two columns at the west and east edges, pin
edges facing the centre (the west column mirrored). Row r's two macros sit side
by side at one height, with its loop logic between them. The fair table is at the
south end of the west column and the state table at the south end of the east
column. Descriptor and decision pins are on the south edge, everything else on
the north.

The main sizes follow from the macros and the placed cells:

.. list-table::
   :header-rows: 1

   * - size
     - value
     - derivation
   * - column height
     - 196.96 um
     - 28.0 (table) + 5 x 33.6 (sketch macros) + 5 x 0.192 (gaps on the M4 pitch)
   * - slice core
     - 49.248 x 202.500 um
     - column, a 1.08 um halo and a 4.32 um band of rows for the north port
       registers, rounded to rows; the width gives 53% utilization to the placed
       cells, taps and macros (3,277 um2 of macros)
   * - slice die
     - 51.840 x 206.820 um
     - core with 1.296 um and 2.16 um margins
   * - slice pitch
     - 62.208 um
     - slice die and a channel of 10.368 um, within the 12 um limit
   * - slice row
     - 487.296 um
     - eight slices and seven channels, from the west margin of 2.16 um
   * - keep-out
     - 103.680 um square
     - s = sqrt(0.06 W H) at the north-east corner, its west edge 4.32 um east of
       slice 7, so W - s = 2.16 + 487.296 + 4.32 = 493.776 um
   * - top die
     - 597.888 x 300.240 um
     - W about 2H with W - s = 493.776 um, so H = 493.776 / (2 - sqrt(0.12)),
       rounded up to rows; 179,510 um2, keep-out 5.99%
   * - logic band
     - 58.86 um
     - above the slice row (y = 10.8 um, 206.82 um tall) and the 21.6 um bus
       channel

The alternative, a keep-out over a band above the whole slice row, solves
H - s = 239.22 um and gives a die of 734.832 x 367.200 um, half as large again,
so it was not taken. The top's logic is not held in a region: the placer puts
the controller above slices 3 and 4, where its paths to the bus channel are
shortest. These figures are from the placements at ROWS = 5 recorded with the
runs.

Spare cells
-----------

Both levels carry clusters of spare cells in their base layers, so that a
functional fix after tape-out of the base layers can be made in metal and vias
alone. Every cluster holds the same mix. The logic spares are LVT, the flavour
that timing repair used most, because a metal-only fix cannot change a cell's
threshold voltage later. The flip-flops are the design's own register kind.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - use in a fix
   * - ``inv_small``
     - ``INVx1_ASAP7_75t_L``
     - 2
     - invert a signal, or the select of the mux below
   * - ``inv_large``
     - ``INVx4_ASAP7_75t_L``
     - 1
     - invert onto a heavy load
   * - ``buf_small``, ``buf_large``
     - ``BUFx2_ASAP7_75t_L``, ``BUFx4f_ASAP7_75t_L``
     - 1 each
     - add delay for hold, or split a long or loaded net
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - gate a signal with an enable or a condition, in both polarities
   * - ``aoi21``, ``oai21``
     - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 1 each
     - add a term to an existing condition in one stage
   * - ``xor2``, ``xnor2``
     - ``XOR2x1_ASAP7_75t_L``, ``XNOR2x1_ASAP7_75t_L``
     - 1 each
     - correct a compare or parity bit, or invert under a condition
   * - ``mux2``
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - a 2:1 mux with an ``inv_small`` on the select, since the kit has no mux
       cell
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 1 each
     - a new constant, such as a changed reset value or a disabled feature
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 3
     - up to three register bits, clocked from the leaf net of a register
       beside the cluster (``clk`` at every spare flip-flop, ``hclk`` also at
       21 of the top's 33); the cell has only QN and no reset, so a bit with
       a reset takes a gate of the cluster

A cluster is these 19 cells and its own ``TIELOx1_ASAP7_75t_L``
(``spare_CLUSTER_tie``), which holds every spare input low through the net
``spare_CLUSTER_low``. Spare outputs are open. The spare flip-flops therefore
have their clock, data, scan input and scan enable tied low, so they are in no
clock tree and no scan chain. Every spare is named ``spare_CLUSTER_KIND_N``.
A cluster gets its three flip-flops only where a register with an ungated
clock lies within the reach (less 2 um) of its place, because a spare
flip-flop must join the leaf net of such a register. Elsewhere the cluster
holds the logic spares alone.

Clusters are placed by query once the first global placement has spread the
cells. In the slice, one cluster stands at the centre of each sketch row's loop
registers (the forwarding, stored-count and unit registers of ``u_row[r]``), one
at the hash result registers, one at the multiply and compare (``u_decide``),
one at the fair-share scaling (``u_share``), one at the descriptor and decision
port registers and one at the table and control port registers. At the top, one
stands at the controller's PI step and one at its sweep and timer, one at the
AHB-Lite registers, one at each crossing, one in the bus channel over each
slice and one under each slice's stretch of the south edge, where its port
buffers stand. More clusters are then added until every logic cell, port and
macro input pin is within the reach less 2 um of a cluster, because the port
and hold buffers of later steps stand beside those pins. Each added cluster
takes the centre of the cells it is added for.

The reach rule is a Manhattan distance from the centre of every logic cell to
the centre of the nearest spare of each kind, 30 um in the slice and 50 um at
the top. For the flip-flops it is measured from every register, and every
spare flip-flop must have an ungated register of some clock within the reach.
The rule bounds the nearest spare of each kind only, so a fix is planned to
fit one cluster: at most three register bits with the logic that the cluster
holds, and fewer where each bit needs an enable or a reset. A second cluster can be up to about 40 um away in the slice.

A fix whose inputs come from registers farther from the changed register than
the reach is split in two. The inputs out of reach are combined first, in the
cluster nearest to their registers, into one signal, and the cluster's
``buf_large`` drives that signal to the cluster nearest to the changed
register, where the rest of the next state is formed. This needs the next
state to depend on the far inputs through one signal only, which the patch
script checks. The first fix, in release 2.1, is of this kind: the class bits
exist only in the cycle-1 queue registers at the south edge, and the drop
enable pipeline starts at the north end of the slice, about 145 um away.

Once a fix has used spares, the reach rule is still judged with every spare
in place, used or not, since it bounds the plan and not what is left of it.
The spare check then also reports the reach of the spares that remain, kind by
kind, and names each kind that the fix has pushed past the limit. Used spares
leave the spare list, so that the next fix cannot take them.

.. list-table::
   :header-rows: 1

   * - level
     - clusters (data flow and reach, with flip-flops)
     - spare cells
     - share of the instances
     - largest reach
     - mean reach
   * - slice
     - 17 (10 and 7, 17)
     - 340
     - 2.61% of 13,029
     - 26.6 um (23.7 um for flip-flops)
     - 10.6 to 10.9 um
   * - top
     - 29 (21 and 8, 12)
     - 529
     - 2.39% of 22,153
     - 43.7 um (41.2 um for flip-flops)
     - 16.6 to 17.1 um

The count is the ten or 21 clusters of the data flow and those that the reach
then adds: seven in the slice along the macros' pin edges and at its corners,
and eight at the top, seven along the north edge for the AHB-Lite port buffers
and one 43 um below it. The
spares add 45.1 um2 to the slice, whose utilization goes from 54.0% to 54.4%.
The instance counts leave the spares out, here and in the ECO budget.

A fix is not free. With a spare NAND2 put into a path of the design's most
common next-state cell (an AO32 between two scan flip-flops), and a wire of the
same length on each side, the path loses at SS:

.. list-table::
   :header-rows: 1

   * - wire a side
     - 0 um
     - 10 um
     - 20 um
     - 30 um
     - 50 um
   * - slack lost (ps)
     - 27.4
     - 54.5
     - 89.8
     - 124.6
     - 183.0

Most of it is the wire's load on the two x1 drivers, and the wire's own RC is
6 ps of the 124.6 ps at 30 um. A fix at the reach therefore needs about 125 ps
of slack in the slice and 185 ps at the top. Most paths have that at 870 MHz,
but at 1.052 ns the multiply and compare, the share scaling, the row minimum,
the sketch loop and the top's PI step are within 25 ps of the period, so a
functional fix on those paths costs clock frequency unless it reuses a cell of
the path in place.

Spares are inserted as fixed cells with dont_touch, so that no later step
sizes, buffers, moves or removes them. The flip-flops get dont_touch only once
the clock tree is built, because the tree builder stops on a dont_touch
flip-flop. The tie nets have dont_touch too, so that repair does not split
their fanout. Each stage of the flow fails if a spare has changed, and an ECO
round fails if it changed one.

Power and clock
---------------

Slices route on M1 to M6 and the top on M1 to M7, power included. A slice has M1
and M2 rails, M5 straps over the macros' M4 supply pins and M6 straps that are its
supply pins; the top's M7 straps cross the slices and join their M6. Static IR
drop is shared as 2.0% in the slice and 1.0% at the top, at 2.5 mW per
``fakeregfile_128x64`` and 1.5 mW per ``fakeregfile_64x64``.

The top's M7 straps (0.544 um wide, VSS and VDD 0.672 um apart) repeat every
10.368 um, a sixth of the slice pitch, so every slice sees the same grid. One
VSS and one VDD strap lie 0.336 um either side of each slice's centre line. The
drop analysis draws a slice's current at the middle of each of its M6 supply
pins, and along a 0.288 um M6 pin a few micrometres cost several millivolts at
94 mW a slice, so a strap must stand beside that point.

The slice's clock tree is built inside it to a mean insertion delay of at most
190 ps at SS, with every register within 30 ps of that mean. The register files
are clocked from buffers of their own off the register tree, about 35 ps after
the registers, which eases their input hold. The top's tree runs from the north
pin down to the channel and along it to each slice's clock pin, and is balanced
so that a slice's registers (its clock pin plus the slice's insertion delay) and
the top's own registers see the same arrival.

.. list-table::
   :header-rows: 1

   * - slice clock tree
     - SS
     - TT
     - FF
   * - mean insertion delay (ps)
     - 169
     - 128
     - 105

The register skew in the slice is 13.7 ps and the skew of its port registers
7.9 ps (slice sign-off run recorded with the runs).

Port budgets
------------

The top's budgets are the specification's: descriptors 40% and decisions 45% of
the ``clk`` period, the depth stream 55% both ways, AHB-Lite 50% of the ``hclk``
period. A slice's descriptor pins are reached through the top's port buffer and
up to about 100 um of wire, which we allow 10% of the period, so the slice's
budgets are 50% for ``desc_*`` inputs and 55% for ``dec_*`` outputs. The ``ctl_*``
pins face a top register in the channel, within about 150 um, so they get 60% both
ways. In shift mode every scan port has 30% of the 10 ns period.
