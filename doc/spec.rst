FOSSA-FOC specification
=======================

``foc`` removes each uplink user's residual carrier frequency offset (CFO) from the subcarriers of
eight receive antennas and cancels the inter-carrier interference (ICI) that the offsets leave
between neighbouring subcarriers. Eight copies of the block serve the 64 antennas of one 100 MHz
carrier at 30 kHz subcarrier spacing (273 PRBs, 3,276 subcarriers, 4096-point FFT, 122.88 MHz
sample rate). The block is one flat hard macro in ASAP7 with the back end cut to M1 to M7, clocked
at 1105.92 MHz, nine times the sample rate. The ports, formats and registers are in the interface
document; this note gives the structure, the arithmetic and the physical plan.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Unit
     - Function
     - Storage
   * - Input stage
     - An input register at each stream's pins, then a three-entry queue
     - flops
   * - Reorder writer
     - FFT order to frequency order, four subcarriers per 128-bit word
     - banks 0 and 1, four ``fakeram_256x128`` each
   * - Reorder reader
     - Reads the other bank in frequency order, selects the lane and the coefficients
     -
   * - Descriptor intake
     - Checks allocations, holds the next slot's descriptor
     - flops
   * - Coefficient generator
     - Per slot and symbol: the diagonal inverse with the common phase and the edge and inner
       leakage terms of every allocation, on one sequential datapath with a CORDIC and a divider
     -
   * - Coefficient table
     - Two halves of 16 allocations, each with its subcarrier range and five complex values
     - flops
   * - Cancellation pipeline
     - Derotation, then ``ITERATIONS`` cancellation iterations (1 or 2)
     - flops
   * - Output FIFO
     - C entries, read issue by credit, output register at the pins
     - flops
   * - Offset estimator
     - DMRS store, correlator, per-UE accumulation, slot-end angle and loop filter
     - three ``fakeram_256x128``, one ``fakeram7_128x64``
   * - Ring node, registers
     - Hop-count ring node, register file, handshake crossing to the core clock
     - flops

A bin enters the writer, waits in a bank until the symbol is complete, and is read back in
frequency order. The reader presents one subcarrier per cycle with its coefficients to the
cancellation pipeline, whose results queue in the output FIFO. The coefficients of a symbol are
computed while the writer fills the bank that holds it. The estimator runs beside the data path:
it turns the LS estimates of one slot into tracked offsets, which the generator latches at the
start of a later slot.

Reorder
-------

Bin b of an antenna-symbol belongs to subcarrier f = (b + 1638) mod 3276. Subcarrier f is stored
in word f / 4, lane f mod 4 (bits 32 x lane + 31 down to 32 x lane). A bank is four macros; the
macro is word [9:8] and the row word [7:0], so a symbol uses 819 of the bank's 1,024 words.

The writer packs four bins into a word and writes it when the fourth arrives. Word 409 holds
subcarriers 1636 to 1639, which arrive as the last two bins (b = 3274, 3275) and the first two
(b = 0, 1). The macros have no write mask, so the writer keeps the first two bins in a register and
writes word 409 once, after the last bin. Every other word is complete after four consecutive bins.

The banks swap when the writer has written a whole symbol and the reader has read the other bank
to the end. The reader then issues word 0 to 818, one word per four cycles, and the lane select
hands out one subcarrier per cycle. A symbol therefore takes 3,276 cycles plus the swap, against
the limit of 3,400.

Coefficients
------------

Model
~~~~~

For a subcarrier transmitted on m by a user with offset eps (in subcarrier spacings), the FFT
output on k is X[m] S(eps - (k - m)) with S(x) = exp(j pi x (N-1)/N) sin(pi x) / (N sin(pi x / N)),
N = 4096. We keep the nearest neighbours:

    Y[k] = S_u(eps_u) e^{j phi_u} X[k] + S_u'(eps_u' - 1) e^{j phi_u'} X[k-1]
           + S_u''(eps_u'' + 1) e^{j phi_u''} X[k+1]

where u, u' and u'' own k, k-1 and k+1, and phi is the common phase of the symbol, 2 pi eps n_l / N
with the FFT window of symbol l starting n_l = 352 + 4384 l samples after the slot start (cyclic
prefix 288 samples, 352 on symbol 0). With N large, S(eps) = exp(j pi eps) sinc(eps) and

- the diagonal inverse D = exp(-j psi) / sinc(eps), with psi = phi + pi eps;
- the leakage from below referred to the victim, B+ = D_u S_u'(eps_u' - 1) e^{j phi_u'}
  = -g_u hp_u' exp(j (psi_u' - psi_u));
- the leakage from above, B- = D_u S_u''(eps_u'' + 1) e^{j phi_u''}
  = g_u hm_u'' exp(j (psi_u'' - psi_u));

with g = pi eps / sin(pi eps), hp = sin(pi eps) / (pi (1 - eps)) and hm = sin(pi eps) / (pi (1 + eps)).
Inside an allocation u' = u'' = u, so B+ = -g hp = -eps / (1 - eps) and B- = eps / (1 + eps) are
real. Only an allocation's first subcarrier (whose lower neighbour is the previous allocation's
last) and its last subcarrier (whose upper neighbour is the next allocation's first) need the
complex edge values. A neighbour that is unallocated, or across the symbol edge, contributes 0.

Fixed point
~~~~~~~~~~~

We write rnd(v, k) = (v + 2^(k-1)) >> k with an arithmetic shift, and sat(v, n) for clamping to
n-bit two's complement. The tracked offset e is 16 bits in units of 2^-16 subcarrier spacing, so
it covers [-0.5, 0.5). Angles are held in 2^-20 turn and wrap.

The CORDIC has 16 iterations with ATAN[i] = round(atan(2^-i) / 2 pi x 2^20) and gain
K = 1.646760. In rotation mode the angle is first brought into [-0.25, 0.25) turn by a quarter turn
(x, y to -y, x or y, -x); in vectoring mode a vector in the left half plane is turned by a quarter
turn first. In rotation mode an iteration turns counter-clockwise when z >= 0 (z = 0 included).
The result angle of vectoring is rounded to 2^-16 turn. The rounded angle is 16 bits and wraps,
so half a turn gives -0.5 turn. KINV = 39797 = round(2^16 / K)
pre-scales the vector in rotation mode, so that the results need no gain correction.

Per allocation and slot, from its latched offset e:

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Value
     - Computation
     - Format
   * - p
     - rnd(e x 205887, 16), with 205887 = round(pi x 2^16)
     - pi eps, Q16
   * - s
     - y of rotate(KINV, 0, e x 8)
     - sin(pi eps), Q16
   * - g
     - 16384 if abs(e) < 2048, else min(32767, (abs(p) x 2^14) div abs(s))
     - Q14, 1 to 1.571
   * - hp
     - sign(s) x ((abs(s) x 2^14) div (205887 - p))
     - Q14
   * - hm
     - sign(s) x ((abs(s) x 2^14) div (205887 + p))
     - Q14

The CORDIC's sine is 2 to 6 LSB high near zero, which puts p / s off by 7% at abs(e) = 25 and
still 0.5% at 513. Below abs(e) = 2048 (abs(eps) < 1/32) g is therefore held at 1, which is at most
26 LSB of Q14 (0.16%) from the true value, and above it the quotient is within the same error.

Per allocation a and symbol l, with psi_a = rnd(e_a x (2400 + 4384 l), 8) in 2^-20 turn:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Value
     - Computation (all 12-bit complex results rounded by 4 bits and saturated)
   * - D
     - rotate(rnd(g x KINV, 16), 0, -psi_a)
   * - B+ inner
     - (sat(rnd(-g x hp, 18), 12), 0)
   * - B- inner
     - (sat(rnd(g x hm, 18), 12), 0)
   * - B+ edge
     - 0 unless allocation a-1 ends where a starts; else rotate(rnd(-g_a x hp_(a-1) x KINV, 30), 0, psi_(a-1) - psi_a)
   * - B- edge
     - 0 unless allocation a+1 starts where a ends; else rotate(rnd(g_a x hm_(a+1) x KINV, 30), 0, psi_(a+1) - psi_a)

The 2400 + 4384 l factor is psi in turns times 2^28 / e: psi = pi eps (2 n_l / N + 1), and
2 pi eps (2400 + 4384 l) / 4096 equals it exactly.

Coefficients are 12-bit with 10 fraction bits (1024 is 1.0), which covers ``|D|`` up to 1.571 at the
largest offset. An exhaustive run of the generator over all 65,536 offsets keeps g at or below
25,735 and every coefficient within 12 bits, so the clamps above never act, and the RTL builds
none. The table stores per allocation its first and last subcarrier and the five values:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [143:132]
     - first subcarrier, 12 x first PRB
   * - [131:120]
     - last subcarrier, 12 x (first PRB + count) - 1
   * - [119:96]
     - D, real [119:108], imaginary [107:96]
   * - [95:72]
     - B+ inner
   * - [71:48]
     - B+ edge
   * - [47:24]
     - B- inner
   * - [23:0]
     - B- edge

Schedule
~~~~~~~~

The generator latches the tracked offsets of all the slot's allocations once, when the slot's
first antenna-symbol enters the writer, and computes g, hp and hm for each. It then computes every
allocation's five values for a symbol when the first antenna-symbol of that symbol enters the
writer, into the table half that the previous antenna-symbol does not use, so that they are ready
when the bank swaps. Each half carries the slot and symbol it was made for; an antenna-symbol of the
same slot and symbol reuses it. The generator writes a half only once no subcarrier that is still
before the lane select uses it. The reader does not start a bank until its half is ready.

Cancellation
------------

With Y[k] the 16-bit subcarrier,

    x0[k] = sat(rnd(D[k] Y[k], 10), 16)

    xn[k] = sat(rnd(x0[k] x 2^10 - B+[k] x(n-1)[k-1] - B-[k] x(n-1)[k+1], 10), 16),  n = 1 .. ITERATIONS

each on the real and imaginary parts, with full-precision products and one rounding per stage.
Subcarrier f of allocation a takes D_a, B+ edge on its first subcarrier and B+ inner elsewhere,
B- edge on its last subcarrier and B- inner elsewhere. An unallocated subcarrier takes D = 1 and
B = 0 and passes unchanged. The first and last subcarrier of a symbol see zero coefficients towards
the symbol edge, so consecutive antenna-symbols stream without a bubble.

Each iteration needs two complex 16 x 12 products and a three-term sum, and each x(n-1)[k] feeds
the products of both its neighbours. Each 12-bit coefficient is cut into three 4-bit slices: a
product forms the two low slices in its first cycle and the signed high slice in its second, and the
partial sums are kept in separate registers. The rounding constant is added with the partial sums,
so the last cycle only adds, shifts and saturates. No cycle holds more than one 16 x 4 complex
product and a three-term add.

Size
----

``ITERATIONS`` is 1. The requirements estimated about 50,000 placed instances before design. The
first synthesis counted 98,502 cells with two iterations and 85,350 with one, so one iteration is
the nearer value, but neither is within 15% of the estimate. The coefficient table (two halves of
16 entries of 144 bits in flops, 20,292 cells), the generator (14,910) and the estimator (17,632)
are two to four times the plan's figures, and the cancellation pipeline is 17,860 (unit counts in
run r01). Throughput does not depend on ``ITERATIONS``.

The planned size is therefore corrected to the measured one: about 90,000 placed standard cells
before hold repair (84,168 synthesized and 91,412 placed, runs r01 and r06), against the original
estimate of 50,000. No function was cut or padded to reach either figure. Hold buffers depend on
the clock tree and the hold margin, so every run counts them apart from the rest, and so it
counts the 3,233 spare cells (Spare cells).

Release 1.3 implements the folded RTL and the spare cells afresh from synthesis, so its cell
area and workload power are bounded by release 1.1's (12,214 um2 and 77.19 mW, run r21) plus
what each addition brings:

.. list-table::
   :header-rows: 1

   * - Item
     - Cell area (um2)
     - Workload power at TT (mW)
   * - release 1.1, run r21
     - 12,214
     - 77.19
   * - folded RTL, growth at synthesis
     - +78.7
     - +0.13
   * - spare cells
     - +353.1
     - +0.007 (leakage)
   * - sum
     - 12,645.8
     - 77.32
   * - bound, with 2%
     - 12,899
     - 78.87

The growth at synthesis is the chip area of the folded RTL less that of release 1.1's RTL with
the same synthesis settings (26,346.2 against 26,267.5 um2). Its power is the standard cells'
share of release 1.1's workload power (16.8 mW, the macros taking 60.4 mW) scaled by that area
over release 1.1's synthesized cell area (10,457.5 um2). The spares' figures are those of the
Spare cells section. The 2% is the tolerance that the recorded figures of a run are held to
from one build to the next. A full resynthesis maps the whole design afresh, so release 1.2's
ECO figures (12,267 um2, 77.26 mW) are not a bound here. The register-name change of synthesis
took 39.1 um2 off the folded RTL's chip area (26,307.1 um2), which falls inside the tolerance.

Pipeline and latency
--------------------

Cycle 0 is the edge that presents the read address to the macro.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - Cycles
   * - Macro access, data into the bank's select register
     - 1
   * - Bank select into the word register
     - 1
   * - Lane select, coefficient select
     - 1
   * - Derotation (two of products, one of rounding)
     - 3
   * - Each iteration (one waiting for k+1, two of products, one of sum and rounding)
     - 4
   * - Output rounding, FIFO write, FIFO output register
     - 2
   * - Lanes 1 to 3 leave the word register one to three cycles after lane 0
     - 3
   * - Total with ``ITERATIONS`` = 2, worst lane
     - 19
   * - Total with ``ITERATIONS`` = 1, worst lane
     - 15

The limit is 27 cycles. The multiplier pipelines cannot simply be made deeper, because the bound
matches the equalizer's channel-estimate delay line, so we keep the reserve (12 cycles with the
chosen ``ITERATIONS`` = 1) for stages that placed timing shows to be needed. When the FIFO is empty
the last stage writes the output register directly, in the same edge as the FIFO write, so the
queue adds no cycle with ``out_tready`` high. The own latency test (``tests/latency``) measures
12, 13, 14 and 15 cycles for lanes 0 to 3.

Enable
~~~~~~

Every stage from the lane select to the FIFO write advances on one enable, which also drives the
stages' clock gate. The enable is high when a subcarrier enters the lane select. Without a new
subcarrier it is high only while every subcarrier in the stages belongs to an antenna-symbol whose
last subcarrier has already entered, so the tail of a symbol drains to the FIFO while the next
symbol has not started. Once the first subcarrier of a later symbol has entered, the stages wait
for the next subcarrier. A pause of the reader therefore holds every subcarrier together with its
neighbours, and no output depends on ``out_tready`` or on input stalls.

Credit
~~~~~~

The reader issues a word only while the subcarriers in flight between the macro read and the FIFO
write plus those in the FIFO number at most C - 4, so at most C are ever held, and the FIFO has C
entries. C must cover everything that can be in flight with an empty FIFO, or the reader could stop
with a frozen pipeline and no entry to drain. The RTL derives it from the stage count: a word's
lane 0 is in flight for L = 4 + (3 + 4 x ITERATIONS) + 1 cycles from its read address to its FIFO
write, and C = L + 4, which is 16 for ``ITERATIONS`` = 1 and 20 for 2. In steady flow the check sees
exactly L in flight, and a frozen pipeline holds fewer, so the reader never deadlocks. The FIFO
learns of a pop one cycle late, because ``out_tready`` may reach only the output register's clock
gate, and the credit check allows for that exactly.

With ``out_tready`` high the FIFO stays near empty, the reader is never held back and the latency
is the fixed figure above. After ``out_tready`` has been low, at most C subcarriers are queued
ahead of a new one, so the latency returns within the limit once the FIFO has drained.

Offset estimator
----------------

The first DMRS symbol's estimates go to the DMRS store in arrival order (estimate c in word c / 4,
lane c mod 4; macro word [9:8], row word [7:0]). At most 2,184 are kept (273 PRBs x 8 antennas, 546
of the 768 words). Each estimate of the second symbol is paired with the stored one of the same
count:

    p = e2 x conj(e1),   acc_u = sat(acc_u + (p >> EST_SHIFT), 24)   (real and imaginary)

into the 24-bit accumulators of its UE in the offset table. Consecutive estimates of one UE are
summed in a run register and written back once when the UE changes, since the table has one port.
A flag per UE marks those that accumulated.

At the end of the second symbol the slot-end pass visits every flagged UE in ascending order. If
the slot is accepted, the accumulated vector's angle (CORDIC, 2^-16 turn) is the residual phase
advance between the two DMRS symbols, 2 pi eps x 4384 d / 4096 for a spacing of d symbols, so

    meas = rnd(angle x RECIP[d], 16),   RECIP[d] = round(2^16 x 4096 / (4384 d))

    tracked = sat(tracked + rnd(LOOP_GAIN x meas, 8), 16)

and the accumulator is cleared. A zero accumulator gives meas = 0. A rejected slot clears the
accumulators of the flagged UEs and leaves their tracked offsets unchanged, so it has no effect on
any later slot. The spacing d travels with the estimates in ``ls_tuser``, so the update never takes
it from a descriptor of another slot.

Level gate
~~~~~~~~~~

From release 1.2 the pass leaves a UE's tracked offset alone when its accumulated vector is weak,
because the angle of a small vector is mostly noise and its update would pull the tracked offset
away from the true one. The level is the length that the vectoring CORDIC leaves on its x path,
taken exactly as the CORDIC computes it. From the accumulated (x0, y0):

- x0 < 0 and y0 >= 0 starts from (y0, -x0), x0 < 0 and y0 < 0 from (-y0, x0), else from (x0, y0);
- iteration i = 0 to 15 takes x + (y >> i), y - (x >> i) when y >= 0 (y = 0 included), and
  x - (y >> i), y + (x >> i) when y < 0, with arithmetic shifts;
- level = x >> 9 after the 16th iteration.

x never falls and lies between 1 and 19,535,984 for a non-zero vector. It is close to K times the magnitude of acc but
not always its rounded value, so the level runs from 0 to 38,156. Two worked vectors:
(2946, -2763) gives x = 6,660 and level 13, and (8388607, 8388607) gives x = 19,535,983 and
level 38,156.

On an accepted slot a UE is updated as above when level >= ``MIN_LEVEL``. Below it the tracked
offset stays unchanged, the accumulator is cleared as for an update, and ``WEAK_COUNT`` counts the
UE. A UE whose sums are both zero skips the CORDIC, so its level is 0: it is weak for every
``MIN_LEVEL`` above 0 and counted on that path, whatever UE came before it. A rejected slot
counts no UE. ``MIN_LEVEL`` = 0, its reset value, passes every UE, as release 1.1 does.

The pass registers ``MIN_LEVEL`` when it starts, together with the reciprocal, and uses that value
for every UE. A ring write that reaches the core during a pass therefore applies from the next
pass. The comparison is registered in the cycle that the CORDIC finishes and acts in the step that
adds to the tracked offset, so the pass takes as many cycles as before.

Because the estimates come from the block's own output, meas is the residual true minus tracked,
and the loop tracked(n+1) = tracked(n) + gain x (true - tracked(n)) settles at the true offset for
any gain between 0 and 2. At gain 0.25 the error falls by 0.75 per slot. A phase advance above half
a turn aliases, which limits the measurable residual to 0.467 / d subcarrier spacings.

The table entry of UE u holds the real accumulator in [63:40], the imaginary in [39:16] and the
tracked offset in [15:0]. After a core reset a sequencer writes zero to all 128 entries, which
takes 128 cycles; ``ls_tready`` stays low and ring table accesses and offset latches wait until it
is done.

Table port
~~~~~~~~~~

The macro has one port and no write mask. Requests are served by fixed priority: the clear, the
slot-end pass, accumulation, the generator's offset latch, ring access. A ring OFFSET access waits
from the first estimate of a second DMRS symbol until its update has ended, however long the LS
stream pauses, and a ring write reads the entry and writes it back with only the tracked field
changed. The latch reads up to 16 entries and must see one consistent set: the latch and the
slot-end pass exclude each other, and if both would start in one cycle the pass goes first. A ring
table access also waits while the latch is requested or reads, and the latch is granted only when
no ring access is between its read and its write-back.

Ring and crossing
-----------------

The ring node forwards every byte through one ``ring_clk`` register and executes the packet whose
hop count reaches it as zero. Because the ring has no back-pressure and a core access takes several
ring cycles, reads are split into a read that stores the result and a later read-back that carries
it out.

A register access crosses to the core clock by a four-phase request and acknowledge, each through
a two-flop synchronizer, idle at zero. The ring side holds address, data and write flag stable
while the request is high; the core side holds its read data stable while the acknowledge is high.
The core's read-data register has no reset, is clocked outside the reset-forced clock gates, and is
loaded only when an access completes. A core reset that arrives while the ring side is about to
sample a finished read thus cannot turn it into a zero reported as done.

Each reset is synchronized into the other domain. While either side is in reset, both halves of the
handshake are held idle and a pending access ends with status error, so a reset of one side alone
neither repeats nor invents an access.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

``core_clk`` (904.22 ps) and ``ring_clk`` (10 ns) are asynchronous. The crossings are the
handshake synchronizers with their held data, each reset's synchronized copy in the other domain,
the reset synchronizers themselves, and ``scan_en`` and ``test_mode``, which are static in each
mode. Crossing paths are bounded by one core period with ``set_max_delay -ignore_clock_latency``
and have no hold check.

Clock gates are ``ICG`` cells behind one wrapper, with ``SE`` from ``scan_en``. They gate the
reorder banks' word registers, each coefficient table half, the estimator and the cancellation
pipeline. The synchronized reset is ORed into every gate's enable, so gated flops see the
synchronous reset.

Resets
~~~~~~

Every functional flop has a synchronous reset or none, so that all map to scan flops (ASAP7's
``SDFH`` has no asynchronous reset). Only the reset synchronizers use asynchronous assertion.
Control state has a reset, and datapath registers that are always written before they are read
have none.

- Core reset alone clears the core domain and its side of the crossing: the stream ports stop
  accepting (``tready`` low) and ``out_tvalid`` falls, data in flight is lost, the registers return
  to their reset values, and after the release the offset table is cleared. The ring side sees the
  reset through its synchronizer, and a pending access ends with error.
- Ring reset alone clears the ring node, whose bytes are dropped while it is in reset. The core
  side of the crossing is held idle, and the core keeps processing.
- Each reset must be held for at least 40 ns (four ``ring_clk`` cycles) with both clocks running.
  That covers the two-flop synchronizers on both sides (two ``ring_clk`` cycles into the ring
  domain), the handshake's return to idle and the synchronous clear of every pipeline stage.

In test mode the reset synchronizers are bypassed so that the reset is controlled from its port.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``core_clk`` 904.22 ps, ``ring_clk`` 10 ns
   * - shift
     - 1
     - 1
     - both 10 ns

A mode change is made with the block in reset.

Scan
~~~~

Every flop except those of the reset synchronizers and the spare flops is an ``SDFH`` scan flop
with ``SE`` on ``scan_en``. They form eight chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold
the ``core_clk`` flops and chain 7 the ``ring_clk`` flops, so no chain mixes the two clocks.

- At detailed placement our own script stitches the chains by location. The ``core_clk`` flops
  are split by x into seven strips of equal count, so those chain lengths differ by at most one.
  Each chain runs up one half of its strip and down the other, so it starts and ends at the
  south edge, where the scan pins are, and a buffer at its last flop drives ``scan_out``. In release 1.0
  (run r13) chains 0 to 6 held 1,628 or 1,629 flops and chain 7 held 79.
- After the clock tree is built, every chain is ordered again by clock leaf, the cell that drives
  a flop's clock net. Each chain keeps its ports, its first and last flop and its set of flops,
  and with them its clock and length. No cell moves. Most shift paths then run between two flops
  on one leaf and see no tree skew. The order inside a chain is final only after this step.

The spare flops (Spare cells) are on no chain. Their clock, ``SE`` and ``SI`` are tied until
an ECO takes them into the logic, so the placement stitch and the order by leaf leave the
``spare_`` prefix out, and the floorplan and scan check counts them apart from the chained flops.

No lockup latch is placed. A ``core_clk`` chain passes only between leaves of the one balanced
tree, whose clock gates are open in shift because their ``SE`` is ``scan_en``, and every shift
path is timed and repaired for hold with the other paths.

``SDFH`` has only a ``QN`` output, so every flop inverts. A chain of odd length returns its input
inverted, and the flop at position k holds the bit from ``scan_in`` inverted k - 1 times. Test
patterns are therefore generated from the final netlist.

No chain ends on a synchronizer's first stage, which could put a metastable value on
``scan_out`` after a capture. The placement stitch moves such a flop away from the end, and the
order by leaf keeps the last flop.

Error cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Behaviour
   * - Descriptor allocation with count 0, beyond PRB 272, or overlapping
     - Dropped, ``STATUS.desc_error``
   * - More than 16 valid allocations
     - Extra ones dropped, ``STATUS.desc_overflow``
   * - Slot starts before its descriptor
     - The slot waits; output unchanged
   * - LS counts of the two DMRS symbols differ (each count stops at 4,095)
     - Update rejected, accumulators cleared, ``STATUS.ls_mismatch``
   * - More than 2,184 estimates in the first DMRS symbol
     - Extra ones dropped, update rejected, ``STATUS.ls_overflow``, set from the 2,185th estimate
       on and again when the update is rejected
   * - Second DMRS symbol with no first symbol before it
     - Update rejected, accumulators cleared, ``STATUS.ls_mismatch``
   * - DMRS spacing 0
     - Update rejected, ``STATUS.ls_spacing``
   * - Ring write or read while one is pending
     - Dropped, node status error
   * - Core reset during a ring access
     - Access ends with status error

Floorplan
---------

The core is a 1.5:1 rectangle at 52% starting utilization (cells, taps and macros over the core).
The twelve macros fill about a third of it, so they set the floorplan.

- Each ``fakeram_256x128`` is 16.72 x 84 um with all signal pins on one long edge on M4. Macros
  stand upright, two to a column 0.96 um apart (168.96 um), flush with the north edge of the core.
  The gap is 20 M4 pitches, so the lower macro's pins stay on the M4 tracks, and it keeps the
  lower macro's pins next to the seam clear of the upper macro's obstruction.
- The west part holds six columns in three facing pairs, each pair around a pin channel of at least
  15 um that holds the pair's own logic: from the west edge the estimator pair (DMRS store, and one
  store macro with the offset table above it), reorder bank 0, the reader band, reorder bank 1.
  Every macro's pins face its channel. Only the 32-bit subcarrier stream crosses bank 1 eastward.
- The cancellation pipeline runs west to east, iteration after iteration, with the output FIFO
  and the output pins on the east edge. The coefficient generator and table lie north of the
  pipeline, under the descriptor and ring pins.
- Pins: bins and LS estimates on the west edge, output on the east, descriptors and ring on the
  north, scan and test on the south, ``core_clk`` and ``core_rst_n`` at the south-west corner.
- Macros keep a 2 um halo, and each macro pin has room for about five hold buffers.

Clock tree
~~~~~~~~~~

``core_clk`` enters at the south-west corner, far from the multiplier arrays. Its tree is built by
our own script, in SLVT cells:

- A spine of repeaters runs from the pin through the estimator, bank 0 and bank 1 channels to the
  west edge of the east region, where two repeaters feed the free registers and the clock gates.
  Each channel repeater drives a tap buffer beside it, so that the branches of a channel do not
  load the spine. The first repeater stands south of the columns, the next two in the bank
  channels. The sites of the pair channels and the reader band are at most 40 um apart, so a
  repeater can stand wherever the spine needs one.
- Every clock net above the leaves is routed on M6 and M7. The spine nets are 0.16 um wide there
  with double spacing (0.064 um is not a legal width on those layers). Leaf nets carry no
  non-default rule. Global route weighs each path's resistance (the router's resistance-aware
  mode), so that a leaf's far flops are not reached the long way round on M2 and M3.
- After global route's repairs the flow splits a leaf net (``FOC_LEAF_SPLIT = 1``): where its
  sinks' slew is estimated above 53 ps at SS, a copy of its driver, on the same parent net, takes
  the half of its flops farther from the driver, and hold is repaired again
  (``flow/scripts/leaf_split.tcl``). The limit is the 60 ps of the kit divided by the worst ratio
  of routed slew at TT to that estimate that a leaf has shown (1.12, r18). In release 1.1 it
  splits one net, ``clk_u_reader_u_pipe_gate_leaf_net_48``: its 20 eastern flops go to the
  driver copy ``clk_u_reader_u_pipe_gate_leaf_48_split`` and its net
  ``clk_u_reader_u_pipe_gate_leaf_net_48_split``.
- Registers form leaves of at most 40 within 60 um, and leaves form regions. Each clock gate has
  its own levels below it and stands at the level of the free tree with as many stages below it.
  Each macro clock pin gets a buffer of its own, so the macros are balanced with the registers.

Insertion is counted from the ``core_clk`` pin, with the slew that the port's specified driver
(``BUFx2_ASAP7_75t_R``, as in the constraints) gives there, to the clock pin of every register and
macro, at each corner. It is at most 350 ps. Skew is at most 80 ps, every port register's clock is
within 45 ps (5% of the period) of the mean arrival, and slew on every pin of the tree is at most
60 ps at TT. The tree step builds with M6's wire resistance and capacitance, the layer that
carries it.

Power grid
~~~~~~~~~~

M1 rails, M2 follow-pins, M5 vertical straps that also reach the macros' M4 pins, M6 horizontal
and M7 vertical straps; nothing above M7. The package lands on the M7 straps of each rail every
40 um along the strap; those points are the feed points for the IR analysis. Static IR drop must
stay within 3% per rail (21 mV at 0.7 V), with 3 mW per ``fakeram_256x128`` and 1 mW for the
``fakeram7_128x64``.

Spare cells
~~~~~~~~~~~

The block carries spare cells so that a later functional fix of up to 4 flops and 40 gates in
any unit can be built by changing only metal and via layers. The spares stand in modules on a
grid over every standard-cell area, and each module holds a whole fix.

A spare gate 40 um from the logic that it joins costs about 35 to 45 ps per leg at SS, against
21 ps for a local leg, so a leg grows by 0.35 to 0.6 ps per um. A fix built inside one module
adds two long legs to each path through it, into the module and back out. We allow 30 ps for
the two at SS, 15 ps a leg, which at the higher rate sets the reach at 25 um. In release 1.2's
endpoint table at SS (run r25, the ECO stage's own extraction), 13,151 of the 13,269 register
data endpoints (99.1%) had at least 30 ps of setup slack. Of the other 118, 100 are in the
estimator, 16 in the cancellation pipeline and one each in the register file and the
coefficient generator; the worst reads +5.4 ps there and +7.3 ps in sign-off. A fix on those
paths cannot be built from spares without a base-layer change. Every register must therefore have at least 4 spare flops and 40 spare
logic gates within 25 um.

.. list-table:: One module
   :header-rows: 1

   * - Cells
     - Count
     - Use
   * - ``SDFHx1`` L
     - 4
     - new flops, the design's own flop
   * - ``NAND2x1``, ``NOR2x1``
     - 8 each, 2 of them SL
     - logic
   * - ``INVx1``
     - 8, 2 of them SL
     - logic, the inverter of a mux
   * - ``XOR2x1``, ``AOI22x1``, ``OAI22x1``
     - 4 each, 1 of them SL
     - logic
   * - ``AO22x1``
     - 4, 1 of them SL
     - a 2:1 mux with an ``INVx1`` (the 7.5-track libraries have no mux cell)
   * - ``BUFx2``, ``BUFx4``
     - one each in L and R
     - setup repair, loads
   * - ``HB1xp67``, ``HB2xp67``
     - one each in L and R
     - hold repair
   * - ``BUFx4`` SL
     - 1
     - clock buffer, the tree's leaf buffer
   * - ``TIELOx1`` L
     - 8
     - ties, at most 16 inputs each

The logic gates are R with a quarter in SL, beside the buffers and delay cells in L and R. A
metal-only change cannot swap a cell's threshold voltage, so setup and hold repair after it
choose among these. A module has 61 cells and 6.66 um2 of cell area.

Each standard-cell area is a rectangle of the core outside the macros and their halos: the south
band under the columns, the estimator channel (its part below the DMRS store macro, which takes
the space under the offset-table column, and its part above), the two pair channels, the reader
band and the east region. Each gets the fewest grid points, in rows and columns, that lie within
20 um of every point of it. The other 5 um of the reach covers the spread of a module's cells,
which stand in rows of about 8 um around the centre before legalization. Every grid point gets
a module, so that the set does not depend on the placement. The two in the west of the south
band, where the columns' feet hold little logic, serve few registers, and they cost 13.3 um2.

.. list-table::
   :header-rows: 1

   * - Area
     - Size (um)
     - Grid
   * - south band
     - 281.3 x 15.9
     - 8 x 1
   * - estimator channel, lower
     - 31.8 x 62.4
     - 1 x 3
   * - estimator channel, upper
     - 15.0 x 108.5
     - 1 x 3
   * - bank 0 channel, reader band, bank 1 channel
     - 15.0 x 171.0 each
     - 1 x 5 each
   * - east region
     - 102.8 x 171.0
     - 4 x 6
   * - total
     -
     - 53 modules, 3,233 cells

A module's flops stand at the design flop nearest its centre when that is within 4 um, so that
they sit among the leaves of a clock gate. Every spare flop must be within 10 um of a clock leaf
net: a 40 um clock stub adds about 6 fF, the load of 13 flops, and some 15 ps of slew to a leaf
that may already be at 57 ps of its 60 ps.

The spares are created after global placement (``flow/post_global_place.tcl``) and legalized by
the detailed placer with the rest. All their cells and tie nets are named with the prefix
``spare_`` (module ``spare_NN``, cells such as ``spare_07_NAND2x1_R_3``). Every input is tied low
and every output is left open. Gates, their tie cells and tie nets are ``dont_touch``, so the
resizer, the hold repair and the timing ECO leave them alone. Flops are not ``dont_touch``,
because such a flop stops the tree builder (ODB-0370). Their clock, scan enable, scan input and
data are tied, so the tree does not see them and no path is timed through them.

The set costs 353.1 um2 of cell area (2.9% of release 1.1's 12,214 um2), 0.67 points of
starting utilization on the core's 52,556 um2, and 6.5 uW of leakage at TT (41.2 uW at SS),
by OpenSTA's power report on the set as created on release 1.2's global placement. Tied and
unclocked, the spares do not switch in the workload. Every run counts spares apart
from the other cells, as it counts hold cells. The floorplan and scan check holds the set to this
section: a module at each of the 53 grid points and at no other place, the count by kind, every spare flop's clock, scan enable, scan input and data on
tie nets, the gates' inputs on tie nets and outputs open, no spare on a chain or a clock net, every
register within 25 um of 4 spare flops and 40 spare gates, and, once the tree is built, every
spare flop within 10 um of a leaf net.

Timing budgets
--------------

Period 904.22 ps, setup uncertainty 27 ps, hold uncertainty 10 ps, 5% derate on cells and nets and
10% on the macros, whose views are typical only. Setup and hold are closed at SS (0.63 V, 100 C),
and hold also at FF. With the pin budgets an input has about 515 ps (bins) or 425 ps (LS estimates,
descriptors) to reach its first flop, and an output 470 ps from its last flop, less up to 45 ps of
port-register clock offset and derate on the clock. So every output comes straight from a flop and
every input reaches its first flop through at most one gate. SLVT is at most 32% of cells.

Hold margins
~~~~~~~~~~~~

The flow repairs hold on estimated parasitics, so each endpoint is repaired to a margin above
zero that covers how far the estimate can lie above the extracted hold of sign-off. That error
depends on how much clock path the launch and capture flops do not share, so the margin is set
per class of endpoint. We measured the error endpoint by endpoint on release 1.0's databases
(runs/probe_hold_estimate.rst) and took, for each class, the worst error among the endpoints
that its repair had left near the margin, at FF, where hold binds, rounded up to the next ps.

.. list-table::
   :header-rows: 1

   * - Class
     - After the tree, placement parasitics (ps)
     - After global route (ps)
   * - ``SI`` whose launch flop is on the same leaf driver
     - 10
     - 7
   * - ``SI`` launched from another leaf
     - 12
     - 18
   * - register data pins and clock-gate enables
     - 13
     - 15
   * - macro inputs (typical-only views)
     - 12
     - 11
   * - output ports and each chain's first ``SI``
     - 57
     - 56

A same-leaf shift path shares its whole clock path, so its error is the smallest. The port class
is timed in sign-off's shift mode against other port budgets than the flow's constraints, and its
estimate lay up to 56 ps above sign-off's, though none of its paths came near the margin. Each
endpoint gets the smallest delay cell (``HB1xp67`` to ``HB4xp67``) whose delay at FF covers its
shortfall.

The flow repairs at both points (``FOC_TREE_HOLD``). With the global-route repair alone, one shift
path across two clock-gate branches that the repair had left 2 ps under its margin missed hold by
0.7 ps at FF (run r16), and with both repairs every endpoint met hold (run r17).

RTL freeze
----------

The RTL is frozen at commit 5a3af2e. It is release 1.1's RTL (frozen at 953fd2f, whose ``rtl/``
tree every run from r06 to r25 was built from) with release 1.2's level gate folded in at 180859f,
for the reason that release 1.2 shipped it as an ECO (design review, rows E1 to E22), and with the
offset latch made atomic against ring table accesses and the ring reset's view registered in the
core domain (design review, rows D1 and D2). A change under
``rtl/`` needs a reason from a report, a review row or a failing test, and its commit message
names that reason.

Metal-only ECO
--------------

The block carries spare cells (Spare cells), so that a later change can be made on its routed
database by changing only metal and via layers. Such an ECO adds, removes, moves and resizes no
cell. It takes spares into the logic and reroutes the nets whose pins it changes, with every
other net held. The base layers (wells, active, gate, local interconnect, contacts and the
threshold-voltage implants) stay exactly as in the start database. The ECO starts from the
released routed block (``7_eco.odb`` and its SPEF). The stage is ``flow/metal_eco.mk``, and it
writes a file after each step into ``build/flow/results/asap7/foc/<ECO name>/``.

Taking a spare into the logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ECO has its own edit step, written with the change. It writes the edited database that the
stage starts from (``METAL_ECO_EDITED``):

- The change is synthesized onto the spare functions only, so that each of its gates maps onto
  a spare. Every gate takes the nearest free spare of its function.
- A spare gate and its tie net have their dont_touch cleared first, because a dont_touch
  cell's pins cannot be connected (ODB-0369).
- Each input that the function uses leaves its tie net and joins its logic net. An unused input
  stays tied. The output is connected to the net that it drives.
- Where the change gives a net a new driver, the net is cut. The loads that move go onto a net of
  their own, and the old driver keeps the rest.
- The tie cells stay in place, also those whose net has no load left, since no cell is removed.

Spare flops
~~~~~~~~~~~

The spare flops stand among the leaves of the clock gates (Spare cells). The edit step wires their ``D`` and
``QN``. The flops that join the logic are then listed in ``METAL_ECO_FLOPS``, one a line, each
with the clock that must reach it (``port core_clk`` or ``gate INSTANCE`` of its clock gate).
``flow/scripts/eco_join_flops.py`` connects each flop in the same way as release 1.2 connected
its new flops:

- It hangs on the clock leaf of the nearest flop that its own clock gate (or the clock port)
  already clocks. A leaf takes at most three added flops, so that no leaf driver sees much more
  load than the tree was sized for. Beyond that the next nearest flop's leaf is used.
- It takes that flop's ``SE`` net and follows that flop in its chain: the flop's scan successor
  moves to the spare's ``QN``, and the spare's ``SI`` takes the old shift net.
- A flop whose ``QN`` is on no net, or whose ``SI`` is already on a chain, stops the step.

The step writes the chain report (``scan_chains.rpt``). On the ECO's final database we run our
own clock check (insertion delay, skew, clock slew and port-register arrival at SS, TT and FF),
the floorplan check against that chain report and the scan-shift simulation, as release 1.2
did.

Setup and hold
~~~~~~~~~~~~~~

We time every endpoint before and after the ECO, in both modes at SS and FF. An endpoint that
the ECO takes below zero is repaired in the edit step, and the stage runs again from its first
step:

- For hold, a spare delay cell (``HB1xp67`` or ``HB2xp67``) or buffer is cut into the net just
  ahead of the endpoint. The endpoint pin moves to the cell's output net, and the cell's input
  joins the old net. We take the smallest cell whose delay at FF covers the shortfall.
- For setup, a spare buffer is cut into a net to take far or many loads off a slow driver.
- No cell takes another threshold-voltage twin. A twin shares outline and pins but changes the
  implant layers, which a metal-only ECO may not change. For that reason the stage never calls
  the base flow's timing ECO (``eco_timing.tcl``), whose SLVT swaps are such twins.

Layers
~~~~~~

Only the metal and via layers M1 to M7 and V1 to V6 may change. The routing session routes
signals on M2 to M7 and clocks on M4 to M7, and M1 and V1 change only where the router reaches a
pin.

Stage
~~~~~

``make metal-eco METAL_ECO_NAME=<name>`` runs the steps below. Each writes its own file, so a
failed step leaves the ones before it in place.

.. list-table::
   :header-rows: 1

   * - Step
     - Output
     - Script
   * - Edit, the ECO's own
     - ``8_1_edit.odb``
     - written with the change
   * - Spare flops on leaves and chains, when ``METAL_ECO_FLOPS`` is set
     - ``8_1_flops.odb``, ``scan_chains.rpt``
     - ``eco_join_flops.py``
   * - Router rule check of the start database, over the whole die
     - ``8_2_start_drc.rpt``
     - ``eco_route_check.py``
   * - Wires off the nets whose pins changed
     - ``8_2_unrouted.def``, ``8_2_nets.txt``
     - ``eco_unroute.py``
   * - Round 1: those nets routed with every other net held, spliced into the DEF
     - ``8_2_round1.def``
     - ``eco_route.py``, ``eco_splice.py``
   * - Rounds 2 to 8: rule check of the spliced block, freed nets routed again
     - ``8_2_route.def``, ``8_2_routed_nets.txt``
     - ``eco_route_check.py``, ``eco_splice.py``, ``eco_route.py``
   * - Spliced DEF read back as the database, with the placement statuses of the wired one
     - ``8_<name>.odb``, ``8_<name>.v``
     - ``eco_finish.py``
   * - Extraction
     - ``8_<name>.spef``
     - ``eco_extract.tcl``
   * - GDS, streamed from the spliced DEF
     - ``8_<name>.gds``
     - the flow's ``def2stream.py``
   * - Endpoint tables before and after, both modes at SS and FF, and their comparison
     - ``timing/``, ``endpoints.rpt``
     - ``eco_endpoints.tcl``, ``eco_compare.py``

The routing session reads the DEF, in which every net that is not routed is special and has no
wires. For global route its shapes are obstructions, which count against each layer's capacity.
For detailed route each held net's shapes on a layer are first joined into the fewest
rectangles, so that no two of them make a corner that the net's merged shape does not have. The
session reads the typical Liberty and the func SDC to find the clock nets.

The router checks neither end-of-line nor corner spacing against shapes that it holds fixed.
Each spliced round is therefore checked again by the router's own rule check with every net a
regular net, and compared with the same check of the start database. Every net that an added
marker names, held or routed, loses its wires and is routed in the next round with the rest
held. A net named again after two rounds takes the held nets within 0.3 um of its markers along.
Up to eight rounds are routed, and the last check states how many nets the markers still name.

The start database's rule check and its four endpoint tables run beside the unroute and the
first round, so for that time the stage takes up to twice ``NUM_CORES`` threads.

Sign-off
~~~~~~~~

The ECO has a sign-off configuration of its own with the block's limits. Its ``[frozen]`` table
compares the final database with the released one:

.. code-block:: toml

   [frozen]
   start = "build/flow/results/asap7/foc/base/7_eco.odb"
   keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
   except = ["spare_07_SDFHx1_L_2", "spare_07_SDFHx1_L_3"]
   reason = "the spare flops that the ECO takes join existing clock leaves of their own gate"

- ``start`` is the released routed block.
- ``keep`` holds the ports, pin shapes and order and the outline. ``placement`` allows no start
  cell to move or go, and ``base_layers`` requires the same cells in the same places, fill
  included, which is the metal-only rule. ``netlist`` and ``logic`` are not kept, since the ECO
  changes the logic.
- ``clock_tree`` also counts an added sink, so ``except`` lists by name exactly the spare flops
  that join leaves (the names above are examples), and ``reason`` says why.
- ``layers`` is left out. It holds the wires, vias and fill of the layers that it names, and the
  rerouted nets may use every one of M1 to M7 and V1 to V6.
