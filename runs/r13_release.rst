r13: release run
================

``make signoff`` ran from start to end in a fresh clone of ``b0982bb`` with an empty ``build/``
folder and eight threads, and the clone was not touched while it ran. Its flow inputs are those of
r12 (``d893494``). The later commits emptied ``signoff/pending``, renewed ``runs/signoff.csv``,
added models of the resized clock gates for the scan shift simulation and mended the view
script's clock-to-output tables. The run started at 20:27 and the flow reached GDS at 23:44.

.. image:: r13_release.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis, floorplan
     - 2:37, 3:24
   * - Placement with repair and scan stitching
     - 33:55 (global placement 18:12)
   * - Clock tree with repair
     - 26:15
   * - Global route with repair
     - 58:04
   * - Detailed route
     - 57:09
   * - Fill, final report, GDS
     - 12:29
   * - Timing ECO with its GDS
     - about 5 minutes
   * - ``signoff run``, eight cores, beside the release run below
     - 54:24
   * - Own checks, views and reports
     - 52:51 (beside the release run and a recording run)

The flow repeated r12 exactly. Placement and the tree stage wrote the same databases, the router
ended at the same 545,339 um with no violation, and the ECO's ``7_eco.odb`` is byte for byte r12's
(``cmp``). The ECO swapped the same nine cells to SLVT and took SS setup from +0.35 to +5.5 ps in
the flow's own extraction.

Sign-off
--------

The command passed every group::

    PASS  slack        42 of 42 items passed, 622 s
    PASS  clocks       16 of 16 items passed, 1800 s
    PASS  routing      6 of 6 items passed, 1171 s
    PASS  drc          3 of 3 items passed, 3002 s
    PASS  rtl          7 of 7 items passed, 3232 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS foc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of ``runs/signoff.csv`` equals this run's figure, since the file was written by
``signoff run --record`` on r12's database, which is the same file as r13's. That recording ran
at ``72df41c``. ``make signoff`` runs
the command without ``--record``, and ``signoff`` refuses ``--record`` together with
``--release``. ``signoff run signoff/foc.toml --record -j 6`` then ran on its own from 00:56 to
01:49, in the release run's clone of ``b0982bb`` on the same copies, and wrote a
``runs/signoff.csv`` identical to the committed one::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS foc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release
-------

``signoff run signoff/foc.toml --release -j 7`` ran from 23:57 to 00:56 in a second clone of
``b0982bb``, on copies of r13's ``7_eco.odb``, ``7_eco.gds`` and ``1_2_yosys.v`` (same bytes as
r13's, ``cmp``), beside r13's own sign-off run::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_symbol_cycles=3281 synth_cells=88564 die_area_um2=53571 core_area_um2=52555
      cell_area_um2=13228 wire_length_um=5.4534e+05 power_mw=77.439 period_ns=0.90422
      setup_slack_ns=0.006337 hold_slack_ns=0.01015 timed_endpoints=49302 ...
    SIGNOFF PASS foc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run with no check left out. With this run, block ``foc`` is
signed off at ``b0982bb`` as release 1.0. A first try with both
``--release`` and ``--record`` stopped at once with ``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of its own``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
   * - Setup slack, func, SS / TT / FF (ps)
     - +6.3 / +172.2 / +237.7
   * - Hold slack, func, SS / TT / FF (ps)
     - +37.9 / +25.7 / +10.2
   * - Hold slack, shift, SS / TT / FF (ps)
     - +31.8 / +22.5 / +10.2
   * - Port skew, func, SS (signoff, ps, limit 45.2)
     - 20.5
   * - Clock-pin slew at TT (signoff, ps, limit 60)
     - 59.0
   * - Router markers
     - 0
   * - Placed cells / hold buffers
     - 102,886 / 10,808
   * - Cell area (um2)
     - 13,228
   * - Power, workload at TT (mW)
     - 77.4 (clock 4.4)
   * - Static IR drop, VDD / VSS (%)
     - 2.38 / 2.06
   * - Mutants caught, all logic / control
     - 26 of 30 / 18 of 20
   * - Line and branch coverage (%)
     - 99.8 / 99.7

Power, IR and paths through the macros rest on the macros' typical views and are estimates.

Own checks
----------

All ran in ``make signoff`` on the ECO's database.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree at SS, TT and FF (``scripts/clock_tree_check.tcl``)
     - pass (table below)
   * - Shapes above M7, database and GDS (``scripts/layer_check.py``)
     - pass, none
   * - Cells (``scripts/cell_check.py``)
     - pass, SLVT 15.5% (15,925 of 102,886 cells) against 32%
   * - Floorplan and scan (``scripts/check_floorplan.py`` on the placed database)
     - pass, 59 items, 52.7% starting utilization, 0.96 um between the macros of each column
   * - Latency (``tests/latency``)
     - pass, worst lane 15 cycles against 27
   * - Four-state reset (``tests/reset_x``)
     - pass, no control output unknown in 4,425 core cycles after reset
   * - Scan shift (``tests/scan_shift`` on ``7_eco.v``)
     - pass, a one walked through all eight chains (1,628 or 1,629 flops in chains 0 to 6, 79 in
       chain 7) with no error, and the copy with one cut chain failed (chain 4, 825 errors), as it
       must
   * - Hand-off views (``scripts/check_views.py``)
     - pass, 11 views; abstract with 242 pins on their own layers and nothing above M7
   * - Model against the routed block (``scripts/compare_views.tcl``, SS, TT, FF)
     - pass at every corner (below)

.. list-table:: ``core_clk`` tree on the extracted ECO database
   :header-rows: 1

   * - Corner
     - Insertion (ps, limit 350)
     - Skew (ps, limit 80)
     - Port-register offset (ps, limit 45)
     - Tree slew at TT (ps, limit 60)
   * - SS
     - 308.5
     - 58.4
     - 20.4
     -
   * - TT
     - 242.2
     - 44.8
     - 13.5
     - 59.4
   * - FF
     - 208.5
     - 39.1
     - 15.6
     -

The trunk lies 97.5% on M6 and M7 (474.4 um of spine wire), and no trunk driver stands beside a
macro. ``scripts/hold_buffers.tcl`` on the ECO database counts 10,808 hold cells: 9,867 on chains
that end at scan inputs, 72 at macro pins, 22 at register data pins, 316 at other gate inputs and
531 at several kinds.

Hand-off views and reports
--------------------------

``make views`` and ``make reports`` ran in the same ``make signoff``. The full reports are built
under ``build/views/`` and ``build/reports/``; these are excerpts. The integration notes take their
figures from them, except those of the min views, which come from r14.

Derated arcs of the timing models (``views/logs``)::

    derated arcs: 318 retimed, clock to output -13.7 to +21.1 ps, setup +17.3 to +9212.2 ps, hold +19.9 to +36.0 ps   (SS)
    derated arcs: 318 retimed, clock to output -8.6 to +13.4 ps, setup +13.9 to +9180.5 ps, hold +13.2 to +23.9 ps    (TT)
    derated arcs: 318 retimed, clock to output -13.9 to +9.5 ps, setup +7.7 to +9163.1 ps, hold +9.7 to +19.6 ps      (FF)

The setup values above 9 ns are the resets against the 10 ns ``ring_clk``, which carry the SDC's
bound of one core period from the port.

Static IR drop (``ir.rpt``)::

    rail    supply V  worst mV  worst %  average mV  limit %  headroom mV  power mW  feed points
    VDD        0.700     16.63     2.38        5.64        3         4.37      77.4  50 on M7
    VSS        0.700     14.45     2.06        4.95        3         6.55      77.4  50 on M7

Timing summary per mode and corner (``timing_MODE_CORNER.rpt``)::

    summary: func SS, setup WNS +6.3 ps TNS 0.0 ps 0 violating, hold WNS +37.9 ps TNS 0.0 ps 0 violating
    summary: func TT, setup WNS +172.2 ps TNS 0.0 ps 0 violating, hold WNS +25.7 ps TNS 0.0 ps 0 violating
    summary: func FF, setup WNS +237.7 ps TNS 0.0 ps 0 violating, hold WNS +10.2 ps TNS 0.0 ps 0 violating
    summary: shift SS, setup WNS +6415.3 ps TNS 0.0 ps 0 violating, hold WNS +44.0 ps TNS 0.0 ps 0 violating
    summary: shift TT, setup WNS +6597.1 ps TNS 0.0 ps 0 violating, hold WNS +29.2 ps TNS 0.0 ps 0 violating
    summary: shift FF, setup WNS +6695.7 ps TNS 0.0 ps 0 violating, hold WNS +15.9 ps TNS 0.0 ps 0 violating

The func figures equal sign-off's. Shift hold reads 5.7 to 12.2 ps better than sign-off's, as in
r12 (see the integration notes, Timing at hand-off).

Liberty models against the routed block (``views_compare_SS.rpt``, a few rows; optimism is the
model's figure less the block's, positive where the model is too kind)::

    port             arc                    block ps   model ps   optimism
    bin_tdata[0]     setup                     -28.3      -24.3       -3.9
    ring_in_valid    hold                      -57.1      -45.8      -11.3
    ls_tready        clock_to_output_max       551.9      554.5       -2.6
    ls_tready        clock_to_output_min       469.3      542.6      +73.3
    desc_tready      clock_to_output_max       554.7      557.7       -3.0
    desc_tready      clock_to_output_min       464.2      540.2      +76.0
    ring_out_valid   clock_to_output_max       286.6      287.7       -1.1
    views-compare: PASS, setup, hold and late clock-to-output within +2.0 to -20.0 ps

TT and FF pass too; the largest optimism on a judged arc is ``ring_out_valid``'s maximum
clock-to-output, +0.4 ps at TT and +1.0 ps at FF. With r12's views (script of ``72df41c``) the
maximum clock-to-output of ``desc_tready`` read 846.1 ps against the block's 554.7 at SS, and the
comparison of ``b0982bb`` fails on that model at four arcs. The minimum clock-to-output stays
optimistic by 61 to 76 ps at SS, since a model has one arc per output.

Not checked
-----------

- ``signoff`` ran its DRC deck on 111 of the die's 551 windows (its default draw); 34,547
  markers in 14 rules that stock blocks break too are not judged by it.
- No LVS deck exists for the kit; ``signoff`` traced metal and vias to the cells' pins.
- The SRAM views are typical only; power, IR drop and paths through the macros are estimates.
- Equivalence and gate-level simulation ran with ``scan_en`` at 0. The scan chains are covered by
  the project's shift simulation only.
