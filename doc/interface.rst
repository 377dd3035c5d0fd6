Spree-AFD interface
===================

This is what a user of the block sees at its ports and registers. The behaviour
behind it is in the specification. Cycles are ``clk`` cycles unless ``hclk`` is
named; cycle 0 of a transfer is the cycle in which it is on the pins.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low, at least 8 ``clk`` cycles
   * - ``hclk``
     - in
     - 1
     -
     - north
     - fabric clock
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - fabric reset, active low, at least 2 ``hclk`` cycles
   * - ``desc<p>_valid``
     - in
     - 1
     - ``clk``
     - south
     - descriptor of pipe p (0 to 7) is valid
   * - ``desc<p>_sig``
     - in
     - 64
     - ``clk``
     - south
     - flow signature
   * - ``desc<p>_queue``
     - in
     - 6
     - ``clk``
     - south
     - queue within the pipe
   * - ``desc<p>_len``
     - in
     - 14
     - ``clk``
     - south
     - packet length in bytes
   * - ``desc<p>_tag``
     - in
     - 10
     - ``clk``
     - south
     - returned with the decision
   * - ``dec<p>_valid``
     - out
     - 1
     - ``clk``
     - south
     - decision of pipe p, exactly 12 cycles after its descriptor
   * - ``dec<p>_drop``
     - out
     - 1
     - ``clk``
     - south
     - drop the packet; zero when ``dec<p>_valid`` is low
   * - ``dec<p>_tag``
     - out
     - 10
     - ``clk``
     - south
     - the descriptor's tag; zero when ``dec<p>_valid`` is low
   * - ``depth_valid``
     - in
     - 1
     - ``clk``
     - west
     - depth sample offered
   * - ``depth_queue``
     - in
     - 9
     - ``clk``
     - west
     - ``{pipe[2:0], queue[5:0]}``
   * - ``depth_value``
     - in
     - 20
     - ``clk``
     - west
     - queue depth Q(t)
   * - ``depth_ready``
     - out
     - 1
     - ``clk``
     - west
     - a sample is taken in a cycle with ``depth_valid`` and ``depth_ready``
       high; an offer that is not taken may be changed or withdrawn
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     -
     - ``hclk``
     - north
     - AHB-Lite slave inputs: ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hmastlock``, ``hwdata[31:0]``, ``hready``
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - ``hclk``
     - north
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - north
     - scan shift enable and test mode; low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - shift
     - north
     - chains 0 to 31: slice s chain c at bit 4s + c; 32 to 34 the top's
       ``clk`` chains; 35 the top's ``hclk`` chain

``hburst``, ``hprot`` and ``hmastlock`` are accepted and ignored.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low, from the top's distribution pipeline
   * - ``slice_id``
     - in
     - 3
     - north
     - tied at the top, slice p has ``slice_id`` p; seeds the random generator
   * - ``desc_valid``, ``desc_sig``, ``desc_queue``, ``desc_len``, ``desc_tag``
     - in
     - 1, 64, 6, 14, 10
     - south
     - descriptor
   * - ``dec_valid``, ``dec_drop``, ``dec_tag``
     - out
     - 1, 1, 10
     - south
     - decision, in cycle 12
   * - ``ctl_epoch``, ``ctl_fraction``, ``ctl_drop_enable``
     - in
     - 2, 8, 1
     - north
     - taken by each descriptor with its cycle 0
   * - ``ctl_write_valid``, ``ctl_write_queue``, ``ctl_write_fair``,
       ``ctl_write_state``
     - in
     - 1, 6, 16, 44
     - north
     - writes the queue's fair word and state word
   * - ``ctl_read_valid``, ``ctl_read_queue``
     - in
     - 1, 6
     - north
     - requests the queue's state word
   * - ``ctl_state_valid``, ``ctl_state_data``
     - out
     - 1, 44
     - north
     - the state word, in cycle 5 of its request; zero otherwise
   * - ``ctl_drop``
     - out
     - 1
     - north
     - high with each dropped decision, in its cycle 12
   * - ``ctl_ready``
     - out
     - 1
     - north
     - the table sweep after reset has ended
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - north
     - buffered, not registered
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - north
     - four chains

The state word holds Q(t-1) in bits [19:0] and the share (16.8) in bits [43:20].

Decisions
---------

Every valid descriptor gets its decision exactly 12 cycles later, with
``dec<p>_valid`` high and the descriptor's tag. ``dec<p>_drop`` is high when the
packet is dropped by the rule of the specification's Share and drop rule
section. The slice's ``ctl_drop`` is high in the same cycle, and the top adds it
to the slice's drop counter (DROPS_LO and DROPS_HI).

A descriptor of class 7 (``desc<p>_queue[2:0]`` = 7) carries network-control
traffic. It always gets ``dec<p>_drop`` low, its ``ctl_drop`` stays low, and the
drop counter does not count it. ``dec<p>_valid``, ``dec<p>_tag`` and the latency
are those of any other class. The drop enable in the table is the committed
CONTROL[0] that the descriptor takes in its cycle 0.

.. list-table::
   :header-rows: 1

   * - class (``desc<p>_queue[2:0]``)
     - drop enable
     - ``dec<p>_drop`` and ``ctl_drop``
     - drop counter
   * - 0 to 6
     - 0
     - low
     - unchanged
   * - 0 to 6
     - 1
     - high when the drop rule drops the packet
     - counts each drop
   * - 7
     - 0
     - low
     - unchanged
   * - 7
     - 1
     - low
     - unchanged

Registers
---------

Addresses are byte offsets of 32-bit registers; ``haddr[31:12]`` is ignored, so
the block decodes a 4 KiB window. Unlisted bits read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CONTROL
     - rw
     - 0
     - [0] drop enable
   * - 0x004
     - INTERVAL
     - rw
     - 32
     - [5:0] interval length L in units of 256 cycles; a write stores its
       bits [5:0] clamped to 4 to 35
   * - 0x008
     - FAIR_MIN
     - rw
     - 0x0004
     - [15:0] lower clamp of the fair share
   * - 0x00C
     - FAIR_MAX
     - rw
     - 0x3FFF
     - [15:0] upper clamp of the fair share
   * - 0x010
     - PROBE
     - rw
     - 0
     - [8:0] queue whose newest step the snapshot keeps
   * - 0x014
     - COMMIT
     - w
     -
     - writing 1 to bit 0 starts a commit; a write with bit 0 clear starts
       nothing; reads as zero
   * - 0x018
     - SNAPSHOT
     - w
     -
     - writing 1 to bit 0 starts a snapshot; a write with bit 0 clear starts
       nothing; reads as zero
   * - 0x01C
     - STATUS
     - r
     - 0
     - [0] commit busy, [1] snapshot busy (the command's request or its
       acknowledge is still high), [2] core in reset, [3] commit aborted, [4]
       snapshot aborted
   * - 0x020
     - OVERRUNS
     - r
     - 0
     - sweeps closed early, from the last snapshot
   * - 0x024
     - PROBE_SHARE
     - r
     - 0
     - [23:0] the probed queue's share (16.8), from the last snapshot
   * - 0x028
     - PROBE_DEPTH
     - r
     - 0
     - [19:0] the probed queue's depth at its step, from the last snapshot
   * - 0x040 + 16c
     - GAIN_A[c]
     - rw
     - 0x0100
     - [15:0] gain a of class c (0 to 7)
   * - 0x044 + 16c
     - GAIN_B[c]
     - rw
     - 0x00C0
     - [15:0] gain b of class c
   * - 0x048 + 16c
     - QREF[c]
     - rw
     - 0x00400
     - [19:0] reference depth of class c
   * - 0x100 + 8s
     - DROPS_LO[s]
     - r
     - 0
     - bits [31:0] of slice s's drop count, from the last snapshot
   * - 0x104 + 8s
     - DROPS_HI[s]
     - r
     - 0
     - bits [63:32], from the same snapshot

The configuration registers (CONTROL to PROBE, GAIN_A, GAIN_B, QREF) take effect
in the core only through a commit, at the first interval start after the commit's
acknowledge. After ``rst_n`` the core uses the reset values above until software
commits. The aborted bits are sticky; each clears when the next command of its
kind is accepted.

AHB-Lite transfers
~~~~~~~~~~~~~~~~~~

A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are
high at an ``hclk`` edge (address phase). A write takes ``ahb_hwdata`` at the end
of its data phase. A read returns the register's value in its data phase, so a
read right after a write to the same register returns the written value. Every
OKAY response has no wait state.

These transfers get the two-cycle ERROR response (``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high) and change nothing: an unmapped offset, a size
other than 32 bits, a write to a read-only register, a commit while STATUS[0] is
high, a snapshot while STATUS[1] is high, a command in the cycle right after an
accepted command of its kind (a write with bit 0 set), and a commit or snapshot
while STATUS[2] is high.
The decision is taken in the address phase, whatever the write data. A command
whose data phase meets the start of a core reset is answered OKAY, is not
started, and sets its aborted bit.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - packets of one flow in consecutive cycles, or 2 or 3 cycles apart
     - each packet's estimate includes every earlier packet of its interval
   * - a class-7 flow and other flows on one sketch counter
     - the class-7 packets' units are counted, so the other flows' estimates
       include them; no class-7 packet is dropped
   * - packets in flight at an interval boundary, on one sketch word
     - each packet counts with the interval of its cycle 0; the old interval's
       counts never appear in the new one
   * - a lane untouched for any number of intervals
     - reads as zero, at any load
   * - descriptor in cycle c, ``ctl_write`` of its queue in cycle w
     - the new fair word is used when c >= w + 1, the old one otherwise
   * - ``ctl_read`` and ``ctl_write`` of one queue in one cycle
     - the read returns the written word
   * - repeated depth sample of a queue within a sweep
     - taken and discarded; the queue gets one step
   * - queue missing from a sweep
     - keeps its share; the sweep closes at the next interval start and
       OVERRUNS counts it
   * - register write during an open commit
     - changes the register; the commit carries the values of its own start
   * - ``hresetn`` during an open commit
     - the core applies exactly the committed set
   * - ``rst_n`` during an open commit or snapshot
     - withdrawn, and its aborted bit set, if its request is still high when
       the ``hclk`` side sees the core reset; a command whose acknowledge has
       arrived has completed (a snapshot's copy is loaded) and is not marked
       aborted; after ``rst_n`` the core uses its defaults
   * - commit or snapshot while the previous one is open
     - ERROR, nothing changes
   * - read of a counter during a snapshot
     - the previous or the new complete snapshot while STATUS[1] is high, and
       the new one once it reads 0
   * - drop in the cycle of a snapshot's freeze
     - counted in exactly one snapshot interval; which one is free
   * - commit near an interval start (cycle R - 18)
     - applied from R if its data phase ends before ``clk`` edge R - 20, and
       from the next interval start if it ends after it; which of the two is
       free only within the synchronizer's uncertainty around that edge
