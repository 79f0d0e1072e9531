r27: release 1.3 build and recording
====================================

r27 is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of 1768ca5 under
``/var/cache`` with an empty ``build/`` and eight threads. It builds release 1.3 from the folded
RTL with the register-name synthesis and the 53 spare modules, runs the timing ECO, and records
the sign-off figures on the ECO's database (``7_eco.odb``), since they move beyond the record's
2% from release 1.1's. Two earlier starts of r27 were stopped: the one at ecccb01 after four
minutes, to add the rule that left out grid points with no register within 20 um (a3108b5), and
the one at a3108b5 in the tree step, to take that rule out again, since the set then depended
on the placement (design review, S14). The commit message of 1768ca5 blames the rule for the
three registers short of spare gates in local CI at a3108b5; the CI run at 1768ca5 failed the
same way with all 53 modules, and the cause was registers that global placement had left over a
macro (S15, 7bac64e). Of the commits after 1768ca5, only 0fd2a9e changes the flow (the names of
the spare tie nets, below); the others change the checks and the documents.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 RTL (r25's base synthesis)
     - Folded RTL, release 1.2's script (r26)
     - Folded RTL, r27
   * - Cells
     - 88,576
     - 89,219
     - 88,970
   * - Chip area (um2, macros included)
     - 26,267.5
     - 26,346.2
     - 26,307.1
   * - Flops with generated names
     - 26 (with the folded RTL)
     - 26
     - 0

Every flop of r27's netlist is an RTL register, so the configuration has no ``[[retimed]]``
entry and the equivalence compares every register.

Placement and tree
------------------

.. code-block:: text

    spare cells: 53 modules, 3233 cells
    Design area 28288 um^2 54% utilization.     (after the spares and repair; r25's release 1.1 rebuild 27968)
    worst slack max -0.9                        (after placement repair; release 1.1 -18.1)
    tns max -2.4
    [INFO FLW-0921] scan flops: 11406 on core_clk, 79 on ring_clk

The tree step took 14:43 and left 892 hold cells. On the tree database the spare check passes
73 of 73: every register has its 4th spare flop within 20.7 um and its 40th spare gate within
20.2 um (own probe, against 25 um), and the farthest spare flop stands 7.3 um from a clock pin
of a leaf net (``clk_leaf_net_402``). ``scripts/clock_tree_check.tcl`` at TT on placement
parasitics: insertion 275.4 ps, skew 47.1 ps, clock slew 50.1 ps, port registers 12.5 ps.

Global route
------------

No overflow on any layer, 688,758 um of wire (release 1.1 688,005 um). The setup repair ended at
-6.6 ps with five endpoints below zero (release 1.1 -15.3 ps and 20), and the leaf split took
``clk_u_fifo_g_entry_14_u_gate_leaf_net_94`` (55.0 ps estimated, 17 of 34 flops to the copy).
After the second hold repair: worst setup -9.0 ps, worst hold +8.2 ps, 1,282 hold cells (release
1.1 -15.6 ps, +9.1 ps, 1,252). The stage took 45:59.

Detailed route, ECO and sign-off
--------------------------------

Detailed route left 0 markers after nine passes (21,940, 3,913, 2,880, 136, 22, 5, 4, 4, 0) in
31:06. The timing ECO swapped 25 cells on three paths within 5 ps at SS and no slew driver, and
ended in the flow's extraction at +11.1 ps of setup at SS and +2.0 ps of hold at FF (release
1.1: +5.4 and +0.4 ps). The database was written 2 h 2 min after the start, and the whole
``make signoff`` took 8,833 s.

``signoff run signoff/foc.toml --record`` on ``7_eco.odb``:

.. code-block:: text

    SIGNOFF FAIL foc (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure,
      crossings, power, ir, parasitics; not applicable: lock, frozen, antenna, rebuilt, levels,
      faults, record
    ERROR rtl  ... final.v:356078: ERROR: Cannot add cell `\spare_00_flop_tie0' because a
      signal with the same name was already created at ... final.v:51074.7-51074.25!
    FAIL  parasitics  fail SS: 424 of 94875 loaded nets have no or partial parasitics
      (unrouted or open?): spare_36_tie5, spare_01_tie1, ...

Each spare tie net had its tie cell's name, so the netlist that the command writes declares a
wire and a cell of one name. Yosys stopped on it in every group that reads the netlist, Icarus
in the reset and scan simulations of the own checks, and the 424 tie nets had no parasitics.
The tie nets now take the suffix ``_net`` (0fd2a9e). On a copy of r27's database with the 424
nets renamed by script, and the netlist written from it, these were run again:

.. list-table::
   :header-rows: 1

   * - Check
     - r27
     - renamed copy
   * - ``signoff`` structure, equiv, crossings
     - stopped
     - 7 of 7, 6 of 6, 6 of 6
   * - ``signoff`` parasitics
     - 0 of 3
     - 3 of 3
   * - ``signoff`` rtl
     - stopped
     - 7 of 7, 15 of 36,206 compare points on random cycles (``u_coef_gen.minus_leak[15]``)
   * - ``signoff`` gatesim, power, ir
     - stopped
     - 24 of 24, 4 of 4 (77.25 mW, of it 6.5 uW in the spares), 2 of 2 (2.38% VDD)
   * - scan shift, all 8 chains, and the cut copy
     - did not compile
     - all 8 chains flush a walking one; the copy with one cut ``SI`` fails (1 chain)
   * - four-state reset on the netlist
     - did not compile
     - pass, no control output unknown in 4,425 core cycles

The record's 13 figures went into the clone's ``runs/signoff.csv``, without power, which failed.
That file is not committed: r28 builds the fixed commit and records it.

Everything else passed on r27's database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r25)
     - r27
   * - Setup func SS / TT / FF (ps)
     - +7.3 / +232.1 / +280.0
     - +13.3 / +227.7 / +282.2
   * - Hold func and shift SS / TT / FF (ps)
     - +26.0 / +11.1 / +0.49
     - +26.5 / +14.0 / +1.52
   * - ``signoff`` groups that ran
     - 29 of 29
     - slack 42, corners 11, clocks 16, constrained 19, exceptions 3, sdc 21, electrical 13,
       routing 6, drc 3, lvs 7, grid 7, placement 4, macros 11, size 2, goals 2, design 14,
       bench 16, coverage 3, mutants 2
   * - Placed cells (``signoff``)
     - 93,813
     - 96,088, of them 3,233 spares and 1,282 hold cells
   * - Cell area (``signoff``, um2)
     - 12,266.5
     - 12,525.8 (bound 12,899)
   * - Hold cells (``scripts/hold_buffers.tcl``)
     - 1,252
     - 1,282 (780 HB1, 217 HB2, 161 HB3, 123 HB4, one BUFx2)
   * - Clock insertion SS / TT / FF (ps)
     - 311.9 / 246.2 / 212.5
     - 323.4 / 255.3 / 219.9
   * - Skew SS / TT / FF (ps)
     - 63.3 / 49.9 / 43.7
     - 63.9 / 52.2 / 45.8
   * - Port registers from the mean arrival SS / TT / FF (ps)
     - 20.8 / 13.0 / 15.1
     - 19.0 / 13.2 / 10.6
   * - Clock slew at TT, every pin of the tree (ps)
     - 57.0
     - 47.1 (``signoff``: 46.8 on clock pins)
   * - SLVT share
     - 15.4%
     - 16.6% (15,997 of 96,088 cells; 16.6% without the spares)
   * - Wire (``signoff``, um)
     - 548,409
     - 539,219
   * - Excepted endpoints (``signoff``)
     - 1,704 (release 1.1's record)
     - 1,680
   * - Floorplan and scan check
     - 80 of 80
     - 101 of 101 with the spare lines, 10,934 of 11,477 shift paths (95.3%) on a shared leaf
   * - Spare check on the final database
     - none
     - 53 modules at the 53 grid points, 3,233 cells by kind, every spare flop within 7.3 um of a
       leaf, the cut copy without ``spare_30`` fails
   * - Latency, four-state reset on RTL
     - 15 cycles, pass
     - 15 cycles, pass
   * - Layers above M7
     - none
     - none in the database and the GDS
   * - LEF
     - release 1.1's
     - equal to release 1.2's (``scripts/compare_lef.py`` on r25's and r27's ``foc.lef``: 242
       pins with the same shapes, the pins in another order)

The final netlist holds the spares as they were created: 212 SDFHx1 L, 318 NAND2x1 R and 106 SL,
318 NOR2x1 R and 106 SL, 318 INVx1 R and 106 SL, 159 and 53 each of XOR2x1, AOI22x1, OAI22x1
and AO22x1 in R and SL, 53 each of BUFx2 L and R, BUFx4 L, R and SL, HB1xp67 and HB2xp67 L and
R, and 424 TIELOx1 L (``grep`` of ``7_eco.v``). No resize, buffer or hold repair touched them.

.. figure:: r27_release.png
   :width: 600

   r27's final database, the spare modules in magenta.

Not run on r27: ``make reports``, which stopped for the missing IR results; the models against
the routed block were compared by hand afterwards (``make views-compare`` in the clone on r27's views and sign-off SPEF): every arc within +2.0 to -20.0 ps at SS, TT and FF, the most optimistic +0.9 ps (``ring_out_valid`` clock-to-output at FF; release 1.1 +1.1 ps). The lock was N/A in the clone.
