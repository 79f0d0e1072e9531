r08: timing ECO on the routed block
===================================

r07 missed setup at SS on 15 correlator endpoints by up to 13.0 ps and shift-mode hold on the
first flop of chain 0 by up to 24.6 ps. These trials ran the ECO stage (``flow/eco.mk``,
``flow/scripts/eco_timing.tcl``) on a copy of r07's ``6_final.odb`` with its SPEF, four
threads. The stage that came out of them swaps the cells of the failing paths to SLVT and
changes nothing else, so the routes stay as they are. It now runs inside ``make signoff``.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Repair
     - Result
   * - 1
     - ``repair_timing`` with all its moves, then hold buffers (79 cells new or resized)
     - SS setup -0.8 ps and FF hold +15.0 ps before routing; the router stood at 440 markers
       after its first pass and 361 after its fourth, at about nine minutes a pass, when the
       session ended
   * - 2
     - ``repair_timing -sequence vt_swap`` under incremental global routing
     - SS setup -9.5 ps; the global router ripped the wires of all 711 nets on the 276 swapped
       cells, so the router would have redone them; stopped before routing
   * - 3
     - the same without global routing
     - crash in the global router's callback (``grt::GlobalRouter::addDirtyNet``, signal 11)
   * - 4
     - own swap loop to SLVT, then one cell sized up and two hold buffers
     - SS setup +2.3 ps with 284 swaps (ECO's own timing on r07's SPEF); with three cells
       changed the router still found 323 markers after its first pass (113 M1 and 193 M2
       spacing, 8 M2 shorts, 3 M3 corner spacing, r07's 6 at the macros) and 312 after the
       second; putting the filler back before routing changed nothing; stopped
   * - 5
     - swaps only, database written after extraction
     - signoff: setup met at every corner; LVS failed on 16 M2 shapes of the database missing
       from the GDS, and the routing group found 22,020 M2 minimum-area markers
   * - 6
     - swaps only, database, DEF and netlist written before extraction
     - signoff: LVS and the DRC deck pass, the routing group finds r07's six markers

The swap loop takes the worst 500 paths within 5 ps of failing at SS, swaps every L and R cell
on them to its SL twin, and repeats while any cell is left to swap. The L, R and SL cells of a
size differ only in their implant layers, so the outline, pins and obstructions are the same and
no wire changes. On r07 it needed ten rounds::

    ECO swap round 1: 47 paths within 5 ps, 184 cells swapped, worst -15.47 ps
    ECO swap round 5: 3 paths within 5 ps, 9 cells swapped, worst 0.27 ps
    ECO swap round 10: 2 paths within 5 ps, 0 cells swapped, worst 2.32 ps
    ECO after swaps: 284 threshold-voltage swaps, 0 resized

Extraction reorders the wires of every net (trial 5). The flow's own final step writes its
database and DEF before it extracts, and the ECO now does the same.

Sign-off on trial 6
-------------------

``signoff run`` with ``-D odb`` and ``-D gds`` on the ECO's outputs, timing groups from trial 5
(same cells and wires, see above) and the layout groups from trial 6:

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r07 with the ECO
   * - Setup slack, func, SS / TT / FF (ps)
     - -13.0 / +214.4 / +274.3
     - +7.0 / +215.0 / +274.3
   * - Hold slack, shift, TT / FF (ps)
     - -10.9 / -24.6
     - -10.3 / -24.6
   * - LVS
     - pass
     - pass
   * - Routing markers
     - 6 (M4, at the macros)
     - 6 (the same M4 markers)
   * - DRC deck
     - pass
     - pass

Not done
--------

- Hold in the shift mode stays open: the fix needs a delay cell on the scan_in[0] net, and the
  cell path of the ECO (``ECO_CELLS = 1``) did not converge in the router.
- The router's markers were then traced. r07's ``6_final.odb``, read into a fresh session and
  routed with nothing changed (two passes, four threads), gives 312 markers, the same count as
  trial 4: 113 M1 and 193 M2 spacing and the six M4 markers at the macros. The M1 and M2 markers
  all lie between VDD or VSS and clock nets at the clock gates (``clknet_0_u_bank0.select_clk``
  10 times, the writer, FIFO and reader gate nets 6 to 8 times each). Those nets carry the tree
  builder's non-default rule with double spacing on M1 to M3, which the router now holds against
  the rails; signoff's routing group holds such nets to the LEF's spacing and finds only the six
  M4 markers. Taking that rule off the clock nets before the ECO's router pass, or stopping the
  router after a few passes and leaving the judgement to signoff, are the next steps; neither
  was tried.
- The cell path (``flow/scripts/eco_cells.tcl``) is kept as an option and was last run as
  trial 4.
