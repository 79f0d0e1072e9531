Interface of foc
================

The block takes FFT bins of eight receive antennas in FFT order, per-PRB LS channel estimates of
the slot's two DMRS symbols and one descriptor per slot, and returns every subcarrier in frequency
order with each user's carrier frequency offset removed and the leakage between neighbouring
subcarriers cancelled. Registers are reached over a daisy-chained byte ring on its own clock.
This document gives what is seen at the ports and registers, in enough detail to verify the block
from outside. The arithmetic is in the specification.

Ports
-----

All streams are AXI4-Stream in the ``core_clk`` domain: a beat transfers on a rising edge where
``tvalid`` and ``tready`` are both high. Data are two's complement, I in the upper half.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 12 55

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - south-west
     - Core clock, 1105.92 MHz (period 904.22 ps)
   * - ``core_rst_n``
     - in
     - 1
     - south-west
     - Core reset, active low, asserted asynchronously, released synchronously inside
   * - ``ring_clk``
     - in
     - 1
     - north
     - Ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - Ring reset, active low
   * - ``bin_tdata``
     - in
     - 32
     - west
     - FFT bin, I [31:16], Q [15:0]
   * - ``bin_tuser``
     - in
     - 8
     - west
     - [2:0] antenna, [6:3] symbol in slot, [7] first antenna-symbol of a slot
   * - ``bin_tlast``
     - in
     - 1
     - west
     - Last bin of an antenna-symbol
   * - ``bin_tvalid``, ``bin_tready``
     - in, out
     - 1
     - west
     - Handshake
   * - ``ls_tdata``
     - in
     - 32
     - west
     - LS estimate of one PRB and antenna, I [31:16], Q [15:0]
   * - ``ls_tuser``
     - in
     - 12
     - west
     - [6:0] UE, [7] DMRS symbol (0 first, 1 second), [11:8] DMRS symbol spacing in symbols
   * - ``ls_tlast``
     - in
     - 1
     - west
     - Last estimate of one DMRS symbol
   * - ``ls_tvalid``, ``ls_tready``
     - in, out
     - 1
     - west
     - Handshake
   * - ``desc_tdata``
     - in
     - 64
     - north
     - One allocation of a slot descriptor
   * - ``desc_tlast``
     - in
     - 1
     - north
     - Last beat of a slot descriptor
   * - ``desc_tvalid``, ``desc_tready``
     - in, out
     - 1
     - north
     - Handshake
   * - ``out_tdata``
     - out
     - 32
     - east
     - Cancelled subcarrier, I [31:16], Q [15:0]
   * - ``out_tuser``
     - out
     - 8
     - east
     - ``bin_tuser`` of the antenna-symbol the subcarrier belongs to
   * - ``out_tlast``
     - out
     - 1
     - east
     - Subcarrier 3275 of an antenna-symbol
   * - ``out_tvalid``, ``out_tready``
     - out, in
     - 1
     - east
     - Handshake
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - north
     - Ring bytes from the previous node, ``ring_clk`` domain
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - north
     - Ring bytes to the next node, ``ring_clk`` domain
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable; also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - south
     - Test mode: reset synchronizers bypassed
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - south
     - Scan chains 0 to 7; chain 7 holds the ``ring_clk`` flops

Every output is driven straight from a flop. Each input goes to its first flop through at most one
gate. The timing budgets at the pins (external delay against the mean clock arrival at the
registers) are 362 ps for ``bin_*``, 452 ps for ``ls_*`` and ``desc_*``, 407 ps for ``out_*``
and 4.0 ns for the ring, in both directions and with 0 ns as the minimum.

Bins
----

An antenna-symbol is 3,276 bins in FFT order: bin b = 0 is DC (subcarrier 1638), the positive
frequencies follow and the negative frequencies come last. The output subcarrier index is
f = (b + 1638) mod 3276. ``bin_tlast`` is set on b = 3275 only. An antenna-symbol with another
number of bins is not supported.

``bin_tuser`` is taken from the first bin of each antenna-symbol and must be the same on all its
bins. Bit 7 is set on the first antenna-symbol of a slot only, and starts a new slot. The symbol
field gives the symbol index l in the slot (0 to 13), which sets the common phase. Antennas and
symbols may come in any order within a slot, and a slot may have fewer than 14 symbols.

The block accepts one bin per cycle. In steady state with ``out_tready`` high it takes at most
3,400 cycles per antenna-symbol (3,276 plus the bank swap). ``bin_tready`` falls when both
reorder banks are full, while a slot waits for its descriptor, and during core reset.

Output
------

Subcarriers leave in frequency order f = 0 to 3275, one antenna-symbol after another, in the
order the antenna-symbols arrived. ``out_tuser`` repeats the antenna-symbol's ``bin_tuser``.
Subcarriers outside every allocation pass unchanged. The output does not depend on the timing of
``out_tready`` or of any input handshake.

From the cycle a subcarrier's word is read from its reorder macro to the cycle the subcarrier is
on the output, at most 27 cycles pass, for every subcarrier read while ``out_tready`` is high. A
subcarrier read while the output queue is still draining after a hold waits for the queue on top.

Slot descriptors
----------------

A descriptor is 1 to 16 or more beats; the last has ``desc_tlast``. Each beat describes one
allocation:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [6:0]
     - UE
     - User number, 0 to 127; selects the tracked offset
   * - [15:7]
     - first PRB
     - 0 to 272
   * - [24:16]
     - PRB count
     - 1 to 273
   * - [25]
     - valid
     - 0: the beat carries no allocation (an empty descriptor is one such beat)
   * - [63:26]
     - reserved
     - Ignored

Allocations must come in ascending first PRB and must not overlap. A valid beat is dropped and
``STATUS.desc_error`` set when its count is 0, when first + count exceeds 273, or when it starts
below the end of the previous kept allocation. Valid beats after the 16th kept allocation are
dropped and ``STATUS.desc_overflow`` set. Such a beat sets desc_overflow only. Allocation a covers subcarriers 12 x first to
12 x (first + count) - 1.

The n-th descriptor after a core reset applies to the n-th slot. The block holds one complete
descriptor ahead of the slot in use, so the next slot's descriptor can arrive at any time during
the current slot; ``desc_tready`` stays low while that buffer is full. When a slot starts before
its descriptor has arrived, the block waits for the descriptor before the slot's first
antenna-symbol is output, and the output is unchanged. Until the first slot after a reset, every
subcarrier is unallocated.

LS estimates
------------

For each slot the channel estimator sends the LS estimates of the first DMRS symbol
(``ls_tuser[7]`` = 0), then those of the second (``ls_tuser[7]`` = 1), each closed by ``ls_tlast``.
Only allocated PRBs are sent, for every antenna, in the same order for both symbols, at most
2,184 per symbol. ``ls_tuser[6:0]`` names the UE that owns the PRB. ``ls_tuser[11:8]`` is the
distance in symbols between the two DMRS symbols and is read from the last beat of the second
symbol.

The estimates are taken from this block's own output, so they carry the residual offset that the
block has not yet removed. At the end of the second symbol the block measures each UE's residual
and adds ``LOOP_GAIN``/256 of it to the UE's tracked offset. The update is rejected, leaving every
tracked offset unchanged and clearing what was accumulated, when the two symbols' counts differ,
when the first symbol had more than 2,184 estimates, when the spacing is 0, or when no first
symbol came before the second. A rejected update sets the matching ``STATUS`` bit and counts in
``REJECT_COUNT``. Every finished update, rejected or not, counts in ``UPDATE_COUNT``.

The estimate counts of both DMRS symbols saturate at 4,095, and the mismatch check compares the
saturated counts. A slot with 4,096 and 4,095 estimates is therefore rejected for ``ls_overflow``
alone.

A slot's offsets are latched once, before its first antenna-symbol is processed, and hold for the
whole slot. An update that finishes before a slot's latch is used by that slot, and one that
finishes after it is used from the next slot on. If the latch and the end of an update would begin
in the same cycle, the update finishes first. To make the output predictable, an update should end
either before a slot's first bins are offered or after that slot's first output beat has been
seen.

``ls_tready`` is low during core reset and while the offset table is cleared after it
(128 cycles). It falls for three cycles when the UE changes between estimates of the second
symbol, and a second-symbol estimate that arrives during an update waits until the update ends
(about 150 cycles plus 26 per UE that accumulated, at most 3,478 cycles). Estimates of a first symbol
keep flowing during an update.

A write to ``EST_SHIFT`` during an LS stream, or to ``LOOP_GAIN`` during an update, takes effect at
an estimate or UE that is not specified: the order is free there. Set both between slots.

From release 1.2 an accepted update skips a UE whose accumulated level is below ``MIN_LEVEL``
(the level is defined in the specification, 0 to 38,156). Only UEs that had a second-symbol
estimate in the slot are visited. A skipped UE's tracked offset stays unchanged, its accumulator
is cleared, and ``WEAK_COUNT`` counts it. A visited UE with both sums zero has level 0. A rejected
update counts no UE. ``WEAK_COUNT`` saturates after 65,535 skipped UEs (512 updates of 128 weak
UEs), and only a core reset clears it. The update registers ``MIN_LEVEL`` in its first cycle, so a write
that completes during an update applies from the next update and never within one.

Register ring
-------------

Nodes are chained ``ring_out`` to ``ring_in`` and addressed by hop count. A packet is five
consecutive bytes with ``ring_in_valid`` high; ``ring_in_valid`` is low for at least one cycle
between packets.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Byte
     - Content
   * - 0
     - Hop count
   * - 1
     - [1:0] command: 0 write, 1 read, 2 read-back, 3 none; [3:2] status (0 in a request); [7:4] 0
   * - 2
     - Register address
   * - 3
     - Data [15:8]
   * - 4
     - Data [7:0]

Every byte leaves the node one ``ring_clk`` cycle after it entered; byte 0 leaves decremented by
one. The node executes a packet that arrives with hop count 0. A write or read starts a core
access when its fifth byte arrives, and takes a few ring cycles to cross to the core clock and
back. A read stores its data in the node. A later read-back packet to the same node collects
them: as it passes, the node writes its status into byte 1 [3:2] and its stored data into bytes 3
and 4. A read-back changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Status
     - Name
     - Meaning
   * - 0
     - idle
     - Nothing executed since the ring reset
   * - 1
     - pending
     - The last write or read has not completed
   * - 2
     - done
     - The last write or read completed; after a read, bytes 3 and 4 hold its data
   * - 3
     - error
     - A write or read arrived while one was pending and was dropped, or the core was reset while
       an access was pending. It stays until the next write or read arrives, also after the
       pending access has completed.

A packet with fewer than five bytes is not executed, and bytes past the fifth are forwarded
unchanged.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 10 46

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - read
     - 0xF0C1
     - Block identifier
   * - 0x01
     - EST_SHIFT
     - read/write
     - 8
     - [3:0] right shift of each correlation product before accumulation
   * - 0x02
     - LOOP_GAIN
     - read/write
     - 64
     - [7:0] loop gain in 1/256
   * - 0x03
     - STATUS
     - read, write 1 to clear
     - 0
     - [0] ls_mismatch, [1] ls_overflow, [2] desc_error, [3] desc_overflow, [4] ls_spacing
   * - 0x04
     - REJECT_COUNT
     - read
     - 0
     - Rejected updates, saturating at 0xFFFF
   * - 0x05
     - UPDATE_COUNT
     - read
     - 0
     - Finished updates, wrapping
   * - 0x08
     - MIN_LEVEL
     - read/write
     - 0
     - [15:0] level below which an accepted update leaves a UE's tracked offset unchanged (release
       1.2)
   * - 0x09
     - WEAK_COUNT
     - read
     - 0
     - UEs skipped by the level gate, saturating at 0xFFFF (release 1.2)
   * - 0x80 to 0xFF
     - OFFSET[u]
     - read/write
     - 0
     - Tracked offset of UE u = address - 0x80, in 1/65536 of the subcarrier spacing

Bits above a register's field read 0 and ignore writes.

``MIN_LEVEL`` and ``WEAK_COUNT`` were added in release 1.2 at addresses that release 1.1's
testbench never writes. Its register run writes 0xFFFF to 0x06, 0x07, 0x10, 0x3F, 0x40 and 0x7F
and expects 0 back, and reads 0x77 under traffic, so any of those addresses would have broken it.
With ``MIN_LEVEL`` at its reset value the block behaves exactly as release 1.1.

Other addresses read 0 and ignore writes; the access still completes with status done. Writing
``OFFSET[u]`` changes only the tracked offset, not what the UE has accumulated in the current
slot. The register values other than ``OFFSET`` are reset by the core reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Resource
     - Outcome
   * - Offset table port
     - One access per cycle, by fixed priority: the clear after reset, the slot-end update,
       accumulation of the second DMRS symbol, the slot's offset latch, ring access. A ring
       OFFSET access waits from the first estimate of a second DMRS symbol until its update has
       ended, however long the LS stream pauses, so a ring write is never overwritten by a held
       copy. A ring table access also waits while the slot's offset latch is requested or reads,
       and the latch waits for a ring access that is between its read and its write-back, so a
       slot takes one offset for each UE. A ring read during a slot returns the tracked offset as
       last written. The latch and the slot-end update exclude each other as described under LS
       estimates.
   * - Reorder banks
     - The writer fills one bank while the reader empties the other; they swap when both are
       done. Order is fixed, no request can meet another.
   * - Coefficient table halves
     - A new (slot, symbol) gets the half that the previous antenna-symbol did not use; the
       generator waits until no subcarrier still to be selected uses that half. The reader waits
       for the half to be ready. Order is fixed.
   * - ``MIN_LEVEL`` and the update
     - The update registers ``MIN_LEVEL`` in its first cycle and uses that value for every UE. A
       write that completes in the core before then applies to the update, a later one from the
       next update. The first cycle is not visible at the ports, so a write that completes close
       to the end of the second DMRS symbol may apply to either update: the order is free there.
   * - ``WEAK_COUNT`` and the update
     - ``WEAK_COUNT`` counts in the cycle that each skipped UE is written back. A read during an
       update returns the count as it stands in that cycle, so it may include part of the
       update's UEs: the order is free there.
   * - Ring node
     - One access pending at a time. A second write or read while one is pending is dropped with
       status error. A read-back may pass at any time and returns the status as it is.

Resets
------

``core_rst_n`` and ``ring_rst_n`` may be asserted at any time, alone or together, and must stay
low for at least 40 ns (four ``ring_clk`` cycles) with both clocks running. A core reset loses the
antenna-symbols, descriptors and LS estimates in flight. After the release, registers hold their
reset values, the offset table is cleared, and the next descriptor applies to the next slot. A
ring access pending at a core reset ends with status error. Outside a reset, ring_clk may stop
while no ring access is pending; the core keeps processing.

The core outputs take fixed values during a core reset. Counting the first rising ``core_clk``
edge with ``core_rst_n`` low as edge 1, each output below holds its value from the given edge
until ``core_rst_n`` rises. Before that edge it is undefined.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Output
     - Value
     - From edge
   * - ``bin_tready``, ``ls_tready``, ``desc_tready``, ``out_tvalid``
     - 0
     - 1
   * - ``out_tlast``, ``out_tuser``
     - 0
     - 2
   * - ``out_tdata``
     - 0
     - 10 (14 with ``ITERATIONS`` = 2)

``out_tdata`` takes longer because the cancellation pipeline has no reset and must first fill
with zeros.

While the ring is in reset, the node drops ring bytes, and from the first rising ``ring_clk`` edge
with ``ring_rst_n`` low until ``ring_rst_n`` rises, ``ring_out_valid`` and ``ring_out_data`` are 0.
The core side of the crossing is held idle, and the core keeps running.

Both resets are released through two-flop synchronizers, so the logic behind a port leaves reset
a fixed number of its clock's edges after the pin rises. A rise close to an edge may count from the
next edge, so each figure below can be one edge later.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - After the rise of
     - First transfer handled
   * - ``ring_rst_n``
     - Ring bytes sampled from the third rising ``ring_clk`` edge on; bytes on the first two
       edges are dropped. The rest of a packet cut by these edges is taken as a packet of its own,
       so a packet must start on the third edge or later.
   * - ``core_rst_n``
     - ``bin_tready`` and ``desc_tready`` rise within four ``core_clk`` cycles and ``ls_tready``
       after the 128-cycle table clear; a beat offered from then on is accepted normally. A ring
       write or read whose fifth byte arrives on one of the first three rising ``ring_clk``
       edges ends with status error, because the ring side still sees the core in reset; from the
       fourth edge on it completes normally.
