Design review
=============

The block plan was reviewed by reading, against the requirements, before design work. A second
review of the plan followed, again by reading only. Every
fault that could be shown with a failing case is listed here with the fix that the specification
now carries and the test or run that covers it. Runs named ``bench:NAME`` are runs of the
top-level testbench (``tb/foc_tb.sv``, ``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``out_tready`` low for 20 to 40 cycles in mid-symbol stops the reader after a word while the
       pipeline keeps moving, so a subcarrier is cancelled without its upper neighbour and about
       two outputs per iteration differ at every hold.
     - serious
     - Every stage from the lane select to the FIFO write advances on one enable, which also
       drives the stages' clock gate.
     - ``bench:stalls``, bit-exact against the model with random holds and input stalls.
   * - R2
     - A 32-entry FIFO after a 100-cycle hold keeps about 12 entries queued while one enters and
       one leaves each cycle, so the rest of the symbol sees 28 to 31 cycles of latency.
     - serious
     - The reader issues a word only while subcarriers in flight plus queued are at most C - 4,
       and the FIFO has C entries. C is derived from the stage count in the specification.
     - Latency test (``tests/latency``) after holds of 1 to 100 cycles, worst lane.
   * - R3
     - Lanes 1 to 3 leave the word register one to three cycles after lane 0, so the worst
       latency is three cycles longer than lane 0's.
     - minor
     - The latency table counts the worst lane.
     - Latency test reports the worst lane.
   * - R4
     - With only the DMRS index and UE in ``ls_tuser`` the store cannot be addressed by antenna
       and PRB unless all 2,184 estimates are sent, and unallocated PRBs would then accumulate
       noise into some UE.
     - serious
     - Only allocated PRBs are sent, in the same order for both DMRS symbols. The store is
       addressed by arrival count, and differing counts reject the slot's update with an error.
     - ``bench:estimator`` with sparse allocations and a count mismatch.
   * - R5
     - For adjacent allocations of UEs 3, 7 and 9, the first subcarrier of UE 7 needs UE 3's
       leakage term, while the plan took the next allocation's.
     - minor
     - The first subcarrier of an allocation uses the previous allocation's edge term and the
       last subcarrier the next allocation's.
     - ``bench:desc_limits`` and ``bench:workload`` with adjacent allocations, against the model.
   * - R6
     - An output register that only registers ``out_tready`` either repeats a beat or halves the
       rate.
     - minor
     - ``out_tready`` drives the output register's load enable through one gate.
     - Placed timing of ``out_tready``; ``bench:stalls`` toggles ``out_tready`` every cycle.
   * - R7
     - A toggle handshake with a reset on one side invents or repeats an access, and a read
       pending across a core reset never completes.
     - serious
     - Four-phase handshake idle at zeros, each reset synchronized into the other domain, both
       halves held idle while either side is in reset, a pending access ends with error.
     - ``bench:reset_core``, ``bench:reset_ring``, ``bench:reset_both``: each reset in each cycle
       of a transfer, both together, and an access in the first cycle after each reset.
   * - R8
     - Read data exists about four ring cycles after the address byte, but the node forwards
       every byte through one register and the ring has no back-pressure.
     - serious
     - Split reads: the read stores result and status in the node, and a read-back packet
       carries them out.
     - ``bench:ring`` with the core busy and the table contended.
   * - R9
     - A core reset during the second DMRS symbol leaves partial sums in the table, and flops
       behind a clock gate whose enable is low never see the synchronous reset.
     - serious
     - A sequencer clears all 128 entries after a core reset, ahead of ``ls_tready`` and ring
       table access. The synchronized reset is ORed into every clock gate's enable.
     - ``bench:reset_core`` (reset in mid-DMRS, then a full slot); four-state reset simulation
       (``tests/reset_x``).
   * - R10
     - Without a write mask, a ring write to a UE's offset during that UE's accumulation run is
       acknowledged and then overwritten by the run's write-back.
     - minor
     - A ring access to the table waits while the estimator holds any entry.
     - ``bench:ring``: ring write during an LS run, then read back.
   * - R11
     - The sizing rule will likely choose ``ITERATIONS`` = 1, and then the 52% outline leaves no
       south row band for the clock trunk's repeaters.
     - serious
     - Trunk repeaters sit in the pair channels and the reader band, at most 40 um apart.
     - Floorplan run at the chosen ``ITERATIONS`` with the repeater-site check; clock tree run
       with the insertion and skew script.
   * - R12
     - A double-width trunk on M6 or M7 is 0.064 um, which the width table and the deck forbid.
     - minor
     - Trunk at 0.16 um with double spacing.
     - DRC of the routed block.
   * - R13
     - LS estimates and descriptors leave 425 ps to the first flop, not 515 ps, and an 80 ps skew
       limit does not keep port registers within 45 ps of the mean clock arrival.
     - minor
     - Budgets corrected. Port-register clock arrival within 45 ps of the mean is a clock tree
       target.
     - signoff timing, port skew item; the insertion and skew script.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the reader stopped by the credit rule just after a symbol boundary, the drain rule
       keeps the common enable on for the old symbol's tail, which separates the first
       subcarriers of the new symbol from their upper neighbours.
     - serious
     - The stages advance without a new subcarrier only while every subcarrier they hold belongs
       to a symbol whose last subcarrier has entered. A bubble between symbols is harmless
       because the coefficients across a symbol edge are zero.
     - ``bench:stalls`` with holds at every offset around the symbol boundary.
   * - S2
     - The estimator rewrites the offset table whenever the second DMRS symbol ends, so a slot
       can switch offsets in mid-slot (a 0.11 rad phase step for a 0.002 change at symbol 8), and
       the output depends on the arrival order of two independent streams.
     - serious
     - The generator latches the offsets of all allocations once per slot, before symbol 0's
       coefficients. The latch and the slot-end pass exclude each other; when both would start
       in one cycle the slot-end pass goes first.
     - ``bench:estimator`` and ``bench:workload``: updates ordered against slot starts as the
       vectors state, bit-exact.
   * - S3
     - The DMRS spacing came from the current descriptor, which may already belong to the next
       slot when a late slot-end arrives (spacing 5 used for 9 gives 1.8 times the offset).
     - serious
     - ``ls_tuser`` carries the DMRS symbol spacing in four more bits, and the slot-end update
       uses the value that arrived with the estimates.
     - ``bench:estimator`` with a spacing change between slots.
   * - S4
     - The loop filter's error was undefined: raw estimates with the measured offset as error
       grow without bound, and compensated estimates with measured minus tracked settle at half
       the true offset.
     - serious
     - The estimates are taken from this block's compensated output, so they carry the residual
       offset, and the error is the measured residual. The loop settles at the true offset.
     - ``bench:estimator`` closed loop on a set offset; model check of the loop.
   * - S5
     - After a count mismatch the accumulators were not cleared, so the bad sums entered a UE's
       next slot.
     - serious
     - A rejected slot still runs the slot-end pass over every UE that accumulated, clears its
       accumulator and leaves its tracked offset unchanged.
     - ``bench:estimator``: a good slot after a rejected one, bit-exact.
   * - S6
     - A core reset clears the core's read-data register while the ring side, not yet aware of
       the reset, still sees acknowledge and stores zero with status done.
     - serious
     - The core's read-data register has no reset, sits outside the reset-forced clock gates and
       is loaded only when an access completes.
     - ``bench:reset_core``: core reset swept over every cycle of a read transfer; no read may
       report a false value as done.

Bench findings
--------------

This fault was found by running the testbench against the model after the RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - With 4,096 estimates in the first DMRS symbol and 4,095 in the second, the block reports
       ``STATUS`` 0x2 (``ls_overflow``) where the model expected 0x3. The block keeps both counts
       in 12 bits that stop at 4,095, so its mismatch check compares saturated counts, while the
       model counted exactly. Such counts are far beyond the 2,184 estimates a symbol may carry,
       and the overflow rejects the slot in either case.
     - minor
     - The counts are specified as saturating at 4,095, and the mismatch check compares the
       saturated counts (Interface of foc, LS estimates). The model saturates them the same way.
     - ``bench:count_limit``: slots of 4,096 and 4,095, 4,095 and 4,095, and 4,095 and 4,097
       estimates, then a good slot, with ``STATUS``, ``REJECT_COUNT``, ``UPDATE_COUNT`` and
       every offset against the model.

Layout review
-------------

The own clock tree, made the default for the closure runs, and the gap between the macros of a
column were reviewed by reading the tree script, the flow settings and the floorplan script
against the requirements and the specification, before the whole run r12 (L1 to L6). L7 and L8
were found by r12 and a CI rehearsal after it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The tree step estimates every clock wire at M6's resistance, leaf nets included, while the
       router puts leaf nets on M2 and M3 at three to four times that resistance. Leaf delay and
       slew read low at the tree stage, so a tree that passes there can miss slew once routed.
     - minor
     - The tree is judged on the extracted routed database only, by the clock check at every
       corner and by sign-off's clock-pin slew. The tree stage figures are recorded as estimates.
     - r12: ``scripts/clock_tree_check.tcl`` on the extracted ECO database, signoff clocks group.
   * - L2
     - ``MIN_CLK_ROUTING_LAYER`` applies to every clock net whose loads are not register clock
       pins, so the clock gates' outputs, the region and branch nets and ring_clk's upper nets
       also rise to M6 and M7, each with via stacks from M1 at both ends, next to the M6 and M7
       straps of the grid.
     - minor
     - Accepted. A scratch global route of the tree on r07's placement put the tree's upper nets
       on M6 and M7 and its leaf nets on M2 and M3, with M6 at 14% usage and no overflow.
     - r11 scratch global route; r12 global route overflow and detailed route markers.
   * - L3
     - The spine's ``foc_trunk`` rule doubles spacing on M1 to M7, so the repeaters' M1 pins next
       to the rails see the same kind of rule that gave r08 its M1 and M2 markers at the clock
       gates. The spine has only five nets, against the 31 gated roots of the tree builder.
     - minor
     - Kept for the five spine nets. Leaf and gate nets carry no rule, and ring_clk's tree is
       built with ``-apply_ndr none``.
     - r12: detailed route markers and signoff routing group.
   * - L4
     - The design review's R11 fix places trunk repeaters at most 40 um apart, but the own spine
       runs about 100 um between repeaters on wide M6 and M7 wire. The 40 um figure bounds the
       spacing of free sites in the pair channels and the reader band, not of repeaters.
     - minor
     - The specification states the site spacing and where each spine repeater stands. The clock
       check lists every trunk driver with its zone and fails on one inside a macro, and fails a
       routed trunk with less than 90% of its wire on M6 and M7.
     - r12: ``scripts/clock_tree_check.tcl`` trunk lines; ``scripts/check_floorplan.py``
       repeater sites.
   * - L5
     - The resized clock gates (ICGx4 and ICGx8DC in SLVT for the synthesized ICGx1) change the
       netlist after synthesis, which the testbench and the equivalence check did not see before.
     - serious
     - None needed if sign-off's gate-level simulation and equivalence on the final netlist pass.
     - r12: signoff gatesim and equiv groups.
   * - L6
     - With the macros of a column 0.96 um apart, the lower macros end 0.96 um lower and the
       soft blockage for the tree builder's trunk at the seam now straddles the gap. A gap that
       is not a whole number of M4 pitches would take the lower macro's pins off the tracks.
     - minor
     - The gap is 20 pitches of 0.048 um. The floorplan check holds the gap and the pins on the
       tracks, and fails on r10's abutting columns. The seam blockage stays, as it keeps the
       channel sites free.
     - r11 floorplan check; r12 floorplan check and routing group.
   * - L7
     - With the HB delay cells free, ``buffer_ports`` takes ``HB3xp67``, about 80 ps slower than
       ``BUFx2`` at SS, for all 183 port buffers, which eats into the port budgets. The floorplan
       check followed the scan enable only through ``BUFx`` cells and failed on such a buffer in a
       CI placement.
     - minor
     - Kept, since sign-off's port budgets and setup pass with them in r12. The floorplan check
       follows HB cells too.
     - r12: signoff slack and constrained groups; CI rehearsal at ``38fe404``.
   * - L8
     - The resized clock gates have no behavioural model in ``tb/models``, so the scan shift
       simulation cannot compile the final netlist.
     - serious
     - Models of ``ICGx4_ASAP7_75t_SL`` and ``ICGx8DC_ASAP7_75t_SL``, as of the synthesized gate.
     - r12's scan shift simulation failed to compile; the same simulation with the models on
       r12's netlist (runs/r12_signoff.rst).

Scan re-stitch review
---------------------

The rows below cover the scan re-stitch after the tree (``flow/scripts/scan_leaf_order.tcl``,
sourced by ``flow/post_cts.tcl``) and the move of hold repair to global route where it touches
the chains. They were found by reading the flow scripts against the requirements and the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A chain description taken before the tree step, from ``3_place.odb`` or from the report
       of the placement stitch, no longer fits the final netlist. The tree step moves flops
       within their chain, and a flop's position sets both the shift cycle of its bit and the
       polarity in which it holds it (``QN`` only, so the flop at position k holds the bit from
       ``scan_in`` inverted k - 1 times). Patterns made from it load and unload the wrong flops,
       although each chain's length and end-to-end inversion are unchanged.
     - minor
     - The specification (Scan) and the integration notes (Scan) state that the order is final
       only after the tree step and that patterns are generated from the final netlist.
     - ``tests/scan_shift`` on the ECO netlist with the lengths of the tree step's report, in
       r16.
   * - C2
     - ``make scan`` (``flow/flow.mk``) runs ``scan_stitch.tcl`` again on ``3_5_place_dp.odb``,
       which the detailed-placement hook has already stitched. The script empties
       ``scan_chains.rpt``, then cannot create ``scan_out_buffer_0`` because that name is taken
       (OpenDB returns no instance), and stops. The report is left without chain rows, so the
       shift simulation stops at ``no +length0`` until the tree step runs again. Had the script
       finished, it would have replaced the report of the order by leaf with one of the order by
       location.
     - minor
     - The standalone target, left from the stitch as a separate step, is removed from
       ``flow/flow.mk``. The placement stitch now writes ``scan_chains_place.rpt``, and only the
       tree step writes ``scan_chains.rpt``, so a stale placement report can no longer stand in
       for the final one.
     - ``tests/scan_shift``, which stops on a report without lengths and cannot pass on it.

Found sound on reading:

- Each chain keeps its set of flops, and the script stops on any change of chain count, flop set
  or length. Chains 0 to 6 therefore stay on ``core_clk`` and chain 7 on ``ring_clk``. Sign-off's
  crossings group does not judge scan paths, so this check in the script is what covers it.
- A leaf belongs to one clock-gate branch, so the order by leaf changes branch no more often than
  it changes leaf. The gates are open in shift, and every shift path across leaves or gates is
  timed with ``scan_en`` free in the flow and in sign-off's shift mode, so no lockup latch is
  needed. Such a path is where hold is tightest: in r16 one shift path between the reader's and
  the FIFO's gate branches, left 2 ps below its margin by the repair, missed hold by 0.7 ps at FF,
  and with the tree step's repair added (r17) every shift path met hold (signoff slack).
- The last flop is kept from the placement stitch, which moves first synchronizer stages away
  from a chain's end, and the script checks the end again. A first stage inside a chain has a
  whole shift period to settle before the next flop samples it, and with ``scan_en`` at 0 its
  ``SI`` path is not live.
- The first and last flop and the ``scan_out`` buffer at the last flop stay where they were, so
  the ``scan_in`` and ``scan_out`` paths against the 3.0 ns shift budget are unchanged (r16,
  signoff shift-mode port timing).
- The reset synchronizer flops stay ``DFFASRHQN``, without an ``SI`` pin, and are never traced
  into a chain (``scripts/check_floorplan.py`` counts them as kept).
- The report keeps the chain number and length in its first two columns, which the shift
  simulation reads. A stale report from another synthesis gives other lengths, and the
  simulation then fails on the walking one's latency instead of passing.
- Longer ``SI`` wires leave ample setup in the 10 ns shift period. The extra load on ``QN`` pins
  that also start func paths is seen by the setup repair, which now runs after the re-order in
  the same hook (r16, signoff setup).

Clock leaf routing
------------------

The row below was found by runs, not by reading: r16, r17 and r18 (runs/r16_hold_recovery.rst,
runs/r18_leaf_slew.rst) each failed the kit's clock slew at TT on the same leaf net.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The tree step sizes each leaf for its estimated wire, with no margin for the router's path.
       ``clk_u_reader_u_pipe_gate_leaf_net_48`` has its driver between a western group of flops
       and an eastern one, with dense arithmetic logic in between, and once the hold cells of
       release 1.0 were gone the router reached the eastern flops the long way round: 66 to 70 um
       through the guides against 27 um in r13, and 111.8 ps of slew in r17 against 60 ps.
     - major
     - Global route is resistance-aware (r18: every other leaf at most 44.7 ps, this one still
       76.4 ps). After global route's repairs, a leaf net estimated above 53 ps at SS is split
       between its driver and a copy (``flow/scripts/leaf_split.tcl``), and hold is repaired
       again. In r20 that second hold repair stopped with EST-0104; an estimate on placement
       parasitics after the split's edits clears the state (4ad713d,
       the reproduction in runs/r21_release_1_1.rst).
     - r22 and r21 (4ad713d, runs/r21_release_1_1.rst): the split took this one net, and the
       routed database (the same file in both) reads 46.8 ps at TT, worst pin of the whole tree
       (``scripts/clock_tree_check.tcl``); ``signoff``'s clocks group passed on r21's ECO
       database in the recording and release runs.

Release 1.2 review
------------------

The level gate of release 1.2 and its ECO on release 1.1's routed database were reviewed by
reading the specification and the interface against the requirements, before the trial ECO r23.
The review worked concrete vectors through the gate with a short model of the CORDIC. The first
five rows were found in the job's plan and were fixed in its text; the others came from the
review. Runs named ``bench:NAME`` are runs of the patched testbench. The files that these rows
name are those of commit aafa2b4. From release 1.3 on, the change is in ``rtl/``, ``tb/`` and
``model/``, and the stage's general scripts are ``flow/metal_eco.mk`` and ``flow/scripts/eco_*``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Release 1.1's register run writes 0xFFFF to 0x06, 0x07, 0x10, 0x3F, 0x40 and 0x7F and
       expects 0 back, and reads 0x77 under traffic. A new register at any of those addresses
       fails release 1.1's testbench on the new design.
     - major
     - ``MIN_LEVEL`` and ``WEAK_COUNT`` sit at 0x08 and 0x09, which that run never touches, and
       the interface says why.
     - Release 1.1's testbench, all ten runs, on the patched RTL (``signoff`` bench of the ECO's
       configuration runs them with the two new ones); r25 (aafa2b4): ``signoff`` bench 16 of 16 on
       the ECO's configuration in the release run.
   * - E2
     - A UE with both sums zero skips the CORDIC. With a weak flag kept from the UE before, a
       zero-sum UE after a weak one is skipped and after a strong one updated, whatever
       ``MIN_LEVEL`` is.
     - major
     - The flag is set afresh at LOAD: a zero-sum UE on an accepted slot is weak exactly when
       ``MIN_LEVEL`` is above 0.
     - ``bench:min_level`` (zero-sum UEs after strong and after weak UEs), bit-exact; r25: the same,
       bench 16 of 16.
   * - E3
     - The router of an ECO moves neighbours and clock trunks, and ``FIXED`` or ``dont_touch``
       does not stop it, so nets that the ECO never touched come back with other wires.
     - major
     - Only nets whose pins changed are routed, in a session of their own in which every other
       net is special; their wiring is spliced into the block's DEF. A held net that lies over the
       only access to a new pin is freed for a second round and counted.
     - r23: 562 changed nets and 8 freed held nets rerouted (``8_3_routed_nets.txt``), against
       ``nets_rerouted`` of ``signoff``'s frozen group; r24c: 640 changed nets (36 of them held
       nets over new M2) and 29 freed by the rounds, ``signoff`` nets_rerouted 668, frozen 7 of 7;
       r25: the same 669 nets (``8_3_routed_nets.txt``), ``signoff`` nets_rerouted 668, frozen 7 of
       7; ``scripts/net_wiring_diff.py`` on r25's DEFs: 668 nets with changed or new wiring, all
       on the list, none off it, and one listed net (``net18642``, freed in round 3) with its old
       wire.
   * - E4
     - The stage's time as a ``[[goal]]``: no check of ``signoff`` measures it, and a goal on a
       figure that nothing measures fails the run.
     - minor
     - The time is an own check of ``make signoff`` (``min-level-time``, limit one hour).
     - r23 stage time; r24d 3,325 s in one run (runs/r24_min_level_eco.rst); r25: 1,750 s,
       ``min-level-time`` PASS in ``make signoff``.
   * - E5
     - A ring write of ``MIN_LEVEL`` during an update: read live, it would gate the UEs before the
       write with the old level and those after with the new one.
     - major
     - The pass registers ``MIN_LEVEL`` when it starts, with the reciprocal.
     - ``bench:min_level`` (writes between slots, during the second DMRS symbol and during a
       100-UE pass); r25: bench 16 of 16.
   * - E6
     - The level was given as x = K abs(acc). For (2946, -2763) the iteration gives x = 6,660
       (level 13) when y = 0 counts as positive and 6,650 (level 12) otherwise, and K abs(acc) is
       6,651, so ``MIN_LEVEL`` = 13 had no defined outcome.
     - major
     - The specification writes out the iteration (y = 0 counts as positive) and two worked
       vectors.
     - ``bench:min_level`` (levels one below, at and one above ``MIN_LEVEL`` at 3, 60, 120, 1000,
       0x8000 and 38,156), the patched model's self-check; r25: bench 16 of 16.
   * - E7
     - The stated range 0 to 38,155 is one short: (8388607, 8388607) gives level 38,156, so
       ``MIN_LEVEL`` = 38,156 still passes a saturated UE.
     - minor
     - Range 0 to 38,156 in the specification and the interface.
     - ``bench:min_level`` (level 38,156 at ``MIN_LEVEL`` 38,156); r25: bench 16 of 16.
   * - E8
     - The interface implied that every UE of an accepted slot has a level, so a slot with
       estimates for two UEs might count 126 more at any nonzero ``MIN_LEVEL``.
     - minor
     - The interface says that only UEs with a second-symbol estimate are visited.
     - ``bench:min_level``, ``WEAK_COUNT`` bit-exact at each case end; r25: bench 16 of 16.
   * - E9
     - No row said what a read of ``WEAK_COUNT`` during an update returns (the count as it
       stands, part of the update's UEs) nor where the boundary of a ``MIN_LEVEL`` write lies.
     - minor
     - Two rows under Where requests meet; a write near the end of the second symbol may apply to
       either update, the order is free there.
     - ``bench:min_level`` (writes placed clear of the boundary, the bench checks the premise); r25:
       bench 16 of 16.
   * - E10
     - A new flop hung on the nearest leaf of another clock (a ``ring_clk`` flop, or the core copy
       of the ring reset synchronizer) would join the wrong chain and clock domain.
     - major
     - A new flop takes the leaf of the nearest scan flop whose clock traces to the same gate or
       port; synchronizer stages are not scan flops.
     - r23 place report; ``scripts/check_floorplan.py`` on the ECO's chains (one clock per
       chain); ``signoff`` equiv and crossings; r25: floorplan check 80 of 80 on the ECO's chains,
       ``signoff`` equiv 6 of 6 and crossings 6 of 6.
   * - E11
     - Six new flops on a 40-sink leaf add about 15% of its load, which could take a leaf near the
       split threshold over the 60 ps slew limit.
     - major
     - At most three new flops on one leaf. The clock check runs on the ECO's database.
     - r23 own clock check at SS, TT and FF; r25: 20 leaves, at most 3 new flops on one; own clock
       check at SS, TT and FF pass (clock slew 57.0 ps at TT).
   * - E12
     - Held wires can cover every M2 track over a new cell's pin, so the router finds no access
       and keeps trying around it.
     - major
     - After legalization a new cell with such a pin is moved, with a locked stand-in on its old
       site, until none is left.
     - r23 place report (13 cells moved); the router's second and third rounds for the 11 markers
       that the check did not foresee (runs/r23_min_level_eco.rst); r25: pin access rounds of 13, 1
       and 0 cells.
   * - E13
     - New cells created in the database get no supply connection, so LVS fails.
     - major
     - ``global_connect`` after placement, and the step fails if any supply pin is left open.
     - r23 place report; ``signoff`` lvs; r25: every cell connected, ``signoff`` lvs 7 of 7.
   * - E14
     - Timing after the ECO on estimated parasitics can be 15 ps above sign-off's at a register
       data pin, so a zero threshold on estimates passes a real miss.
     - major
     - The ECO's endpoints are timed on extraction of the routed database, one corner a session.
     - r23 endpoint tables; ``signoff`` slack groups; r25: endpoint tables, ``signoff`` slack 42 of
       42.
   * - E15
     - The new flops lengthen the chains they join, so a chain length taken from release 1.1's
       report no longer matches.
     - minor
     - The ECO writes its own chain report; the shift simulation and the floorplan check read it.
     - r23 scan shift on the ECO's netlist; ``scripts/check_floorplan.py`` with the ECO's chains;
       r25: scan shift on the ECO's netlist, 8 chains flush; floorplan check 80 of 80 with its
       chains.

The rows below were found by the trial runs of the ECO (r23, runs/r23_min_level_eco.rst, and r24,
runs/r24_min_level_eco.rst), not by reading.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E16
     - Copied whole from the new netlist, the two changed cones (403 gates, mapped afresh by ABC
       so that almost none matched) left 75 to 140 router markers after 13 to 31 passes in five
       trials.
     - major
     - The changed registers keep their cones and take the difference from a patch module
       (``eco/min_level/patch.sv``, 126 cells); ``signoff`` equiv proves it.
     - r23: equiv 6 of 6 items; round 1 of the router at 11 markers after 12 passes; r25: equiv 6 of
       6.
   * - E17
     - The routing session had no timing, so the global router found no clock net
       (``GRT-0019 Found 0 clock nets``) and put the rerouted clock leaves on M2.
     - minor
     - The session reads the typical Liberty and the func SDC, and the leaves stay on M4 to M7.
     - r23: 527 clock nets found; r25: 527 clock nets found.
   * - E18
     - The global router does not count special wires against capacity, and obstructions in their
       place make corners that the router reports and never clears (two markers for 40 passes
       with no ECO at all, run ctl).
     - major
     - Obstructions for global route, special wires for detailed route.
     - r23 round 1: 984 to 11 markers in 6 passes, against 1,593 to 43 in 8 with obstructions; r25:
       joined obstructions in detailed route (E21), ``signoff`` routing 6 of 6.
   * - E19
     - Extracted without the platform's ``setRC.tcl``, the ECO's block read +3.99 ps of hold at FF
       on an unchanged path that release 1.1's extraction reads at +0.42 ps, so the comparison
       mixed two extractions.
     - major
     - Release 1.1's timing ECO extracts the ECO's block, as it extracted release 1.1's.
     - r23 endpoint tables: every unchanged worst path reads as before; r25: the same endpoint
       tables as r24d.
   * - E20
     - The search for held wires over a new cell's own M2 placed the cell's shapes by its
       location and orientation alone, which puts a flipped cell's shapes one row off. Held M2
       wires over the flipped new flops were kept, and LVS found 8 shorts in r23b (held nets to
       the inside of ``u_regs.weak_count[7]`` and ``[5]``, and through new flops' pins between
       held and routed nets).
     - major
     - The cell's shapes are placed by the instance's own transform
       (``flow/scripts/min_level_unroute.py``).
     - r24: 36 held nets over new M2, among them the five that r23b's shorts name; ``signoff``
       lvs (runs/r24_min_level_eco.rst); r25: ``signoff`` lvs 0 shorts, 0 opens.
   * - E21
     - In the routing session the held nets are special wires, and the detailed router checks
       neither end-of-line nor corner spacing between a routed wire and a special one. r23b's
       router ended with no marker, and ``signoff``'s routing group found 52 rule markers
       between rerouted and held nets (corner spacing and end-of-line keep-out on M2 to M5); the
       router's own rule check on r23b's spliced block, with every net regular, found the same
       52; with the held nets made special it found only the 5 that lie between two rerouted
       nets.
     - major
     - Each spliced round is checked again with every net a regular net, against the same check
       of release 1.1's database (``flow/scripts/min_level_check.py``), and the nets that an
       added marker names go to the next round, up to eight; a net named again after two rounds
       takes the held nets near its markers along. The detailed router sees the held nets as
       obstructions joined into the fewest rectangles, which left 9 markers on r24b's round-2
       nets against 20 with special wires.
     - r24 rounds (runs/r24_min_level_eco.rst); ``signoff`` routing group; r25: rounds of 41, 14, 7,
       4 and 0 added markers, ``signoff`` routing 6 of 6.
   * - E22
     - A new flop follows the nearest flop of its own clock gate in the chain, but the next flop
       of the chain may sit on another leaf with a later clock. In r24c ``u_regs.cfg_min_level[13]``
       (leaf arrival 167 ps at FF) drives the scan input of ``u_core_port.reg_wdata[13]``
       (209 ps) over a short wire: hold -4.81 ps at FF in both modes.
     - major
     - A hold step after the timing ECO (``flow/scripts/min_level_hold.tcl``): the driver of each
       endpoint below zero at FF takes its slower threshold-voltage twin, which shares outline
       and pins; SDFHx1 from L to R gave +4.84 ps.
     - r24c endpoint tables (runs/r24_min_level_eco.rst); ``signoff`` slack group; r25: the same
       swap (-4.81 to +4.84 ps), ``signoff`` slack 42 of 42.

Release 1.3 review
------------------

Release 1.3 folds release 1.2's level gate into the RTL, keeps every register's name through
synthesis, and implements the block again with spare cells for metal-only ECOs. Its plan was
reviewed by reading it against the requirements before the trial run r26. The first nine rows
were found in the plan and fixed in its text; the others came up while the flow and checks were
written and run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Sizing the floorplan again from the folded netlist adds at least a site column, and the
       outline then breaks the locked die-area goal of 53,572 um2, while eight instances of the
       block share the chip's floorplan.
     - major
     - The outline, core and pins stay those of RTL freeze (283.446 x 189.000 um,
       ``flow/floorplan_area.mk`` unchanged). The starting utilization is as measured.
     - Floorplan and scan check (die area, utilization at floorplan); ``signoff`` goals
       (``die_area_um2``); r27: 283.446 x 189.000 um, 52.7% at floorplan.
   * - S2
     - Release 1.2's ECO figures (12,267 um2, 77.26 mW) bound a full resynthesis, which maps the
       whole design afresh and cannot be held to an ECO's few added cells.
     - major
     - The bounds are release 1.1's figures plus the folded RTL's growth at synthesis and the
       spares' area and leakage, with a 2% tolerance (specification, Size).
     - r27: cell area 12,525.8 um2 against 12,899 um2; workload power 77.25 mW (on the copy with the tie nets renamed) against 78.87 mW.
   * - S3
     - A metal-only ECO cannot swap a cell's threshold voltage, so release 1.2's hold step and
       release 1.1's SLVT timing ECO give it no repair at all.
     - major
     - Spare buffers and delay cells in L and R, logic spares in R and SL, cut into nets by the
       metal-only ECO method; the stage never calls the timing ECO.
     - Spare check, count by kind; ``flow/metal_eco.mk`` runs no twin swap (r25's rounds repeated
       by it byte for byte); r27 final database: 3,233 spares by kind, BUFx2, BUFx4, HB1xp67 and HB2xp67 in L and R in each module.
   * - S4
     - A spare flop 40 um from a clock leaf adds a 6 fF stub and some 15 ps of slew to a leaf that
       may be at 57 of 60 ps.
     - major
     - Spare flops stand at the design flop nearest the module centre, or within 6 um of the
       nearest one; every spare flop must be within 10 um of a leaf net.
     - Spare check, leaf distance on the final database; r26 (tree database): 0 of 212 spare flops beyond 10 um, farthest 7.4 um; r27 tree database: farthest 7.3 um; r27 final database: 0 of 212 beyond 10 um, farthest 7.3 um.
   * - S5
     - The scan stitch stops on a spare flop's tied clock (FLW-0920), and the floorplan and scan
       check finds a scan flop on no chain.
     - major
     - The stitch, the order by leaf and the check leave the ``spare_`` prefix out; the Scan
       section says so.
     - Floorplan and scan check (chains, no spare flop on a chain); r26 stitch (FLW-0921, 11,449
       flops on core_clk); r27: 11,406 flops on core_clk, every scan flop on exactly one chain and no spare flop on one, 10,934 of 11,477 shift paths (95.3%) on a shared leaf.
   * - S6
     - Applying release 1.2's patches to a folded copy fails, so the release 1.2 lane of CI and
       ``make signoff`` breaks once the RTL is folded, and the locked testbench (release 1.2's)
       fails ``signoff lock`` until it is in ``tb/``.
     - major
     - One commit (180859f) applies the patches, moves the two runs into ``design.json`` and takes
       the lane out of CI and ``make signoff``; release 1.2 stays buildable from aafa2b4.
     - ``signoff lock`` pass; bench 16 of 16, coverage 3 of 3 and mutants 2 of 2 on 180859f's RTL
       (the same six survivors); local CI of 7bac64e passed in 774 s.
   * - S7
     - ``splitnets`` and ``rename -wire`` before ``dfflibmap`` do not keep the names of flops that
       synthesis itself rebuilds, so equivalence cannot prove them and 26 flops rest on random
       runs.
     - major
     - ``-nordff`` keeps flops out of memory read ports, where ``memory_map`` rebuilt them as read
       registers, and the fine steps keep a flop whose D is a constant 1 (``opt_dff``); the
       ``[[retimed]]`` entry goes.
     - ``signoff`` rtl on the new netlist without the entry: 11,534 of 11,549 registers proved;
       r27: ``rtl`` 7 of 7 on the final netlist (with the tie nets renamed, see S17), the same 15 bits on random cycles.
   * - S8
     - The kit's 7.5-track libraries have no 2:1 mux, so a fix that needs one finds no spare.
     - minor
     - Each module has four ``AO22x1`` (one SL) and eight ``INVx1`` to build one.
     - Spare check, count by kind.
   * - S9
     - The recorded figures move beyond the record's 2%, so a ``--release`` run before the
       recording fails its record check. In r27 the cell area moved 2.6% (12,214 against
       12,526 um2); the excepted endpoints, which the plan expected to move, stayed within 2%
       (1,704 against 1,680).
     - major
     - ``--record`` first, in ``make signoff SIGNOFF_RECORD=--record`` on the release database,
       then ``--release`` from a clean checkout of the commit that holds the record.
     - r29 (``make signoff SIGNOFF_RECORD=--record`` at 5a3af2e) wrote 14 figures, committed in
       b3a0e77: the cell area moved 2.7% (12,214.1 to 12,543.7 um2) and the excepted endpoints
       4.2% (1,704 to 1,632). The ``--release`` run on r29's database at b3a0e77 compares
       against them.
   * - S10
     - ``global_connect`` skips ``dont_touch`` cells (ODB-0383), so spare gates made
       ``dont_touch`` when they are created never get their supplies, and LVS and the grid
       check fail on them.
     - major
     - The hook runs ``global_connect`` first and sets ``dont_touch`` after it
       (``flow/post_global_place.tcl``); a ``dont_touch`` cell's pins cannot be connected either
       (ODB-0369), so the metal-only ECO clears it before wiring a spare.
     - CI's supply check of the placed database; ``signoff`` grid 7 of 7 and lvs 7 of 7 on r27.
   * - S11
     - The place stage clears the floorplan stage's and the platform's settings, so the spare
       hook found no macro halo (r26's first attempt stopped at global placement).
     - minor
     - The spare settings carry the halo and the tie pin themselves.
     - r26 second attempt; CI's flow through global placement.
   * - S12
     - At global placement 19 of 212 spare flops stood more than 10 um from any design flop's
       clock pin, in modules whose centre had no flop within 4 um.
     - major
     - Such flops move towards the nearest design flop until they are 6 um from it.
     - Spare check on r25's placement with spares (farthest spare flop 7.4 um from a design
       flop's clock pin); r26 and r27 tree databases: 0 of 212 beyond 10 um.
   * - S14
     - Leaving out the grid points with no register within 20 um (tried at a3108b5) makes the
       set depend on the placement: r25's placement left out two points and r27's first start
       three, and CI's placement, without the timing-driven modes, would carry yet another set.
       A register 20 to 25 um from a left-out point can also lose the module that covers it.
     - major
     - A module at each of the 53 grid points; the check rebuilds the grid from the floorplan
       and wants a module at each.
     - Spare check, grid line, in CI and on r27; local CI at 7bac64e passed.
   * - S15
     - Global placement leaves some registers over a macro or in the gap between a column's two
       macros, where the reach check measured them as if they stayed there.
     - minor
     - The check counts such registers apart and does not judge their reach; a legal placement
       has none.
     - Local CI at 7bac64e (19 registers not judged at global placement); r26 and r27 tree
       databases (all judged).
   * - S13
     - The scan shift's broken copy cuts the 5,000th ``SI`` of the netlist, which may be a spare
       flop's tied ``SI``: the copy would then flush and the test that must fail would pass.
     - minor
     - The cut skips spare instances.
     - A copy of release 1.2's netlist with that flop renamed as a spare: the cut moved to the
       next flop and the broken run failed; r27 scan shift on the final netlist with the tie nets renamed: all 8 chains flush and the cut copy fails.
   * - S16
     - The spare flops' tied clocks show as unclocked register pins in ``check_setup``, which
       CI's constraint check fails on (local CI at a3108b5).
     - minor
     - A list of unclocked or unconstrained pins passes only when every pin in it is a spare's
       (``flow/check_placed.tcl``).
     - Local CI at 7bac64e; a copy with one spare flop renamed off the prefix fails the check.
   * - S17
     - Each spare tie net had its tie cell's name. The written netlist then declares a wire and
       a cell of one name, which Yosys and Icarus refuse ("Cannot add cell spare_00_flop_tie0
       because a signal with the same name was already created"), and OpenSTA found no
       parasitics for the 424 tie nets.
     - major
     - Tie nets take the suffix ``_net`` (0fd2a9e); the spare check holds the names.
     - r27: ``signoff`` rtl, structure, crossings, equiv, gatesim, power and ir stopped and
       parasitics failed, and the netlist's reset and scan simulations did not compile. On a copy
       of r27's database with the nets renamed: structure, equiv, crossings, parasitics and rtl
       pass, as do gatesim 24 of 24, power 4 of 4 and ir 2 of 2. r29, from a clean checkout with the
       fix: every group that reads the netlist passes, and the netlist's reset and scan
       simulations pass.

RTL defects after the release 1.3 freeze
----------------------------------------

Two defects of the RTL frozen at 180859f, found by reading it against the specification after
r27. Both are mended at 5a3af2e, and the block is implemented again from that RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A ring ``OFFSET`` write that comes while the generator latches a slot's offsets lands
       between two of the latch's reads, or writes back after its first read, so one UE with
       several allocations gets two offsets in one slot. The latch was granted only against the
       slot-end pass, and a ring access did not wait for it.
     - major
     - ``foc_offset_table``: a ring access starts only while the latch is neither requested nor
       held, and the latch is granted only when no ring access is between its read and its
       write-back. The latch is the only reader of several entries as one set.
     - Ring run (``+test=ring +seed=4``), offset writes against the slot latch at 64 release
       points: fails at dfc8a07 (the RTL of 180859f: "bins released 0 cycles into an offset
       write: subcarrier 1502 (allocation 10) left as 0c4dfe25, subcarrier 2 (allocation 0) as
       0af4fa1a") and passes at 5a3af2e, with all 16 bench runs, coverage 99.8% / 99.7% and
       mutants 26 of 30 and 18 of 20 (the same six survivors).
   * - D2
     - The ring reset's view in the core domain, asserted asynchronously, reached the D inputs
       of 28 flops of the core port (``reg_req``, ``busy``, ``reg_we``, ``reg_addr``,
       ``reg_wdata`` through ``start``, and ``abandoned``). Its rise between two core edges can
       reach some before the edge and others after it: an access with mixed address and data
       and no acknowledge, or a port that is busy with no request and never starts again.
     - major
     - ``foc_ring_core_port``: one flop without reset (``ring_reset_seen``) takes the view, and
       only its output is read, as ``core_reset_seen`` does in the ring node. The other
       asynchronously asserted views are the own-domain resets, which reset every flop that
       reads them at each edge while held (at least two edges), and the core reset's view in
       the ring domain, which already passed one flop. The reset constraints' comments and the
       reset crossing's reason say so.
     - A zero-delay simulation cannot show this race, so no bench run fails before the mend;
       the ring reset race of the ``+test=reset_ring +seed=6`` run (a write cut by a ring reset
       1 to 5 core edges after its fifth byte, with and without the bypass) passes before and
       after it. ``scripts/reset_view_fanout.tcl`` on the synthesized netlist: the ring reset's
       view reaches 28 flops at dfc8a07 (fails) and one, ``ring_reset_seen``, at 5a3af2e
       (passes); the core reset's view reaches one flop in both.
