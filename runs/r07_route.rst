r07: clock tree, routing, GDS and the first whole sign-off
==========================================================

The flow of ``3ca530d``, eight threads, from r06's detailed placement. The chains were stitched
on ``3_5_place_dp.odb`` by ``flow/scripts/scan_stitch.tcl``, which the placement hook now sources
at that same point, and the stages from the clock tree on ran as ``make orfs-do-*``. So r07 is
what ``make signoff`` rebuilds, but it was not itself made from a clean checkout. The stage
times were 41 minutes for the tree and its repair, 83 for global routing with its repair, 76 for
detailed routing and 10 for fill, the final report and the GDS.

.. image:: r07_route.png
   :width: 600

Sign-off
--------

``signoff run signoff/foc.toml --record`` on ``6_final.odb`` and ``6_final.gds`` at ``d4c8623``
took 27 minutes and ended::

    SIGNOFF FAIL foc (not signed off): 23 passed; failed: routing, slack, clocks, sdc;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock is not applicable only because that run stood in a checkout without the locked copies;
CI compares them. The run showed three constraint faults, which were fixed in ``bfa6f4c``, ``c397656`` and
``607c10b``: the scan inputs were timed in the func mode against SI pins that scan enable
deselects, the resets were timed in the shift mode against one clock although the synchronizer
bypass takes them into both domains, and the scan ports had no func-mode budget in the
configuration. The timing and routing groups were then run again on the same database with
``--record`` (at ``8d15e7f``, where ``sdc`` still failed on the scan outputs' minimum delay), and
``sdc``, ``constrained``, ``exceptions`` and ``slack`` once more at ``607c10b``, where ``sdc``
passed. ``f74fd7f`` then applies the scan-input false path only where the scan input nets have
loads, so that ``signoff --early`` on the unstitched placement finds no exception without paths;
that early run passed, and on r07's database the eight scan input nets keep their names and
loads, so the exception applies as before (no timing group was run again at that commit). With
the misses listed, slack, clocks and routing end OPEN::

    FAIL  slack        39 of 42 items passed
        fail setup/func/SS: -0.013047 ns, u_estimator.u_correlator.first_im[2][9]$_DFF_P_/QN to
             u_estimator.u_correlator.partial_im[2][26]$_DFF_P_/D; 15 of 24578 endpoints miss
        fail hold/shift/TT: -0.010865 ns, scan_in[0] to u_bin_skid.capture_data[9]$_DFF_P_/SI
        fail hold/shift/FF: -0.024636 ns, scan_in[0] to u_bin_skid.capture_data[9]$_DFF_P_/SI
    FAIL  clocks       11 of 16 items passed
        fail port_skew/func/SS/core_clk: 0.087262 ns (at most 0.045211),
             u_bin_skid.capture_valid$_SDFF_PP0_/CLK at 0.513, mean 0.4258; 59 of 174 over
        fail slew/func/TT: 72.673 ps (at most 60), u_desc_skid.capture_data[7]$_DFF_P_/CLK; 9 of 11487

The routing group failed on six M4 spacing markers, one at each lower macro of a column, where
the pin next to the abutment meets the upper macro's obstruction::

    fail rules/Metal_Spacing/M4: 6 ... inst:u_bank0.u_sram1.u_macro and u_bank0.macro_data[384]
         at 70.276 103.944 um ...

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - Limit
   * - Setup slack, func, SS / TT / FF (ps)
     - -13.0 / +214.4 / +274.3
     - 0
   * - Hold slack, func, SS / TT / FF (ps, first run)
     - +7.1 / -10.9 / -24.6
     - 0
   * - Cells (taps and fill excluded) / cell area
     - 111,941 / 13,764 um2
     - about 50,000
   * - SLVT share
     - 14.7%
     - 32%
   * - Wire length / vias
     - 555,525 um / 953,745
     -
   * - Power at TT, workload
     - 81.0 mW (macros 60.4 mW)
     -
   * - Static IR drop
     - 2.39% (16.8 mV)
     - 3%
   * - DRC / LVS
     - pass (111 of 551 windows) / pass
     -

Power and IR rest on the macros' typical views and the locked macro powers, so they are
estimates. Logic groups (gatesim, equiv, rtl, crossings, structure, mutants, coverage) passed.

Clock tree
----------

The tree was built with LVT buffers, M5's wire RC, the macro clock pins taken off for the tree
step and hung on the nearest register leaf afterwards, and the ``foc_trunk`` rule (0.16 um on M6
and M7, double spacing) on the four nets from the pin to the first branching. The first attempt
hung two macros on nets that feed clock gates; it was stopped and the hook changed (``3ca530d``)
before any repair ran.

``scripts/clock_tree_check.tcl`` on the extracted final database:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps, limit 350)
     - Skew (ps, limit 80)
     - Port-register offset (ps, limit 45)
     - Worst tree slew (ps, limit 60 at TT)
   * - SS
     - 529.6
     - 143.1
     - 87.9
     - 165.3
   * - TT
     - 410.3
     - 122.9
     - 73.7
     - 156.5
   * - FF
     - 344.2
     - 112.1
     - 66.2
     - 155.0

The tree builder put the 31 clock gates on a tree of their own and balanced it against the
register tree with 37 delay buffers, on both sides. Three repeaters run from the south-west pin to
the root, seven to eight levels follow, and the latest sinks are the macros on long leaf nets
(529.6 ps at SS on ``u_bank0.u_sram3``) and the bin-port registers at the west edge. A clock path
at SS to ``u_bank0.u_sram0`` in the second variant below shows where the time goes: 48 ps at the
pin, 106 ps in the three trunk repeaters, 109 ps in four delay buffers, 179 ps in six levels and
173 ps in a repeater, the leaf net and the wire to the macro pin.

Four variants of the tree alone (no repair, about 90 s each) were measured at SS on the same
placement with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree options
     - Earliest / latest sink (ps)
     - Spread (ps)
   * - r07 as run
     - 486 / 621
     - 135
   * - clusters of 30 within 60 um, BUFx12 and BUFx16f, BUFx24 root
     - 469 / 616
     - 147
   * - the same with ``-no_insertion_delay``
     - 342 / 737
     - 395
   * - r07's options with ``-balance_levels``
     - 486 / 621
     - 135
   * - with ``-balance_levels`` and ``-no_insertion_delay``
     - 389 / 683
     - 294

None comes near 350 ps, so the next attempt changes the structure rather than a setting: the
plan's own trunk from the pin to the flop centroid with placed repeaters, clock gates at one depth
of it so that no delay buffers are needed, and a short buffered branch for each macro pin. The
router did not keep the trunk on M6 and M7 either (design review R12)::

    INFO trunk core_clk: fanout 1, rule foc_trunk, wires M5 15.8 um, M4 33.8 um, M3 0.2 um
    INFO trunk net26959: fanout 1, rule foc_trunk, wires M3 0.1 um, M4 50.2 um, M5 25.3 um
    INFO trunk net26958: fanout 1, rule foc_trunk, wires M3 0.4 um, M4 0.3 um, M5 22.7 um, M6 56.5 um
    INFO trunk net26957: fanout 2, rule foc_trunk, wires M3 0.3 um, M4 0.9 um, M5 8.6 um, M6 35.1 um

Repair
------

After the tree the flow repaired setup (-255 ps on a clock-gate enable at first, -32 ps left on 31
correlator endpoints) and then hold, which took 13,043 buffers. Scan enable is free in the flow,
so every chain link is a hold path, and the registers behind the bin and LS ports are clocked 60
to 90 ps after the mean arrival that their input delays count from. Global routing (no overflow,
15% of the resources) added 131 setup and 4,063 hold buffers and ended with hold met at the
20 ps margin and setup at -47.7 ps on placement-style estimates; extraction gave -13.0 ps.

Other checks
------------

- Scan shift on ``6_final.v``: every chain flushes a walking one (``scan_shift: PASS``); the copy
  with one cut SI fails (``scan_shift: FAIL (1 chains)``).
- Shapes above M7: none in the database or the GDS (``scripts/layer_check.py``).
- Utilization 41.1% of the core less macros and halos, 56.7% by signoff's figure.
- Hand-off views: ``make views`` built the LEF, netlist, three Liberty models and SPEFs, the GDS
  and SDC copies, and its check passed. The views time hold at -24.8 ps (SS) to -37.4 ps (FF)
  with the func SDC of ``d4c8623``.

Not done here: a run of ``make signoff`` from a clean checkout, and a sign-off run after an ECO.
The ECO trials on a copy of this database are in r08.
