r21 and r22: release 1.1
========================

Release 1.1 takes most of release 1.0's hold cells back out (hold-cell and power recovery, with
release 1.0's testbench). r16 to r20 were the attempts before it (runs/r16_hold_recovery.rst,
runs/r18_leaf_slew.rst); the last miss was the clock slew of one leaf net, which r20's leaf split
was to cure but stopped in global route's hold repair. This record covers:

- the cause of r20's stop, found on the flow's example design, and its cure (4ad713d);
- r22: global and detailed route of 4ad713d from r18's tree database, as the test of the split;
- r21: ``make signoff`` from a clean checkout of 4ad713d, the release run, with the recording
  (at 9a6bd87, the open-items list emptied) and the release sign-off (at 2968315, the renewed
  ``runs/signoff.csv``) on copies of its ECO database.

The cause of r20's stop
-----------------------

A scratch session repeated the sequence of ``flow/post_global_route.tcl`` on the flow's example
design gcd, from its tree database
(``make -C $FLOW_HOME DESIGN_CONFIG=$FLOW_HOME/designs/asap7/gcd/config.mk WORK_HOME=DIR cts``),
with the kit's RVT FF Liberty, ``setRC.tcl`` and ``fastroute.tcl`` of the platform, and the
flow's dont-use list. These were its commands after ``global_route``:

.. code-block:: tcl

    # first round, as the HOLD section of post_global_route.tcl
    estimate_parasitics -global_routing
    repair_timing -hold -hold_margin 20
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    global_connect

    # the split (modes split and cleared): a copy of the driver of the clock net with the most
    # sinks, 2 um to its right, takes every second sink on a new net of type CLOCK
    estimate_parasitics -global_routing
    global_route -start_incremental
    odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"
    odb::dbNet_create $block "[$net getName]_split"
    # ... A and Y connected, every second sink disconnected and connected to the copy's net
    detailed_placement
    global_route -end_incremental
    global_connect
    estimate_parasitics -placement          ;# mode cleared only

    # second round
    estimate_parasitics -global_routing
    repair_timing -hold -hold_margin 40

One run in each mode. The tool's lines at the second hold repair:

.. code-block:: text

    mode      between the split's routing round and the next estimate       second hold repair
    none      no split                                                      [INFO RSZ-0032] Inserted 21 hold buffers.
    split     global_connect (r20's order)                                  [ERROR EST-0104] inconsistent parasitics state
    cleared   global_connect, then estimate_parasitics -placement           [INFO RSZ-0032] Inserted 17 hold buffers.

Two more orders were tried in the same scratch script: the placement estimate ahead of the
split's edits, or ahead of ``global_connect``, both stopped with EST-0104; leaving out the
global-route estimate just before the split let the repair run. So the stop comes from database
edits made after a global-route estimate outside any repair, and an estimate on placement
parasitics after the last edit clears it. The flow now runs ``estimate_parasitics -placement``
after the split's ``global_connect`` and before the global-route estimate of the second hold
repair (4ad713d), and ``FOC_LEAF_SPLIT`` is 1. The split's targets are still chosen on the
global-route estimate, which stays ahead of its edits.

r22: the split routed
---------------------

r22 ran the global-route and detailed-route stages of 4ad713d in a clone, from copies of r18's
results through ``4_cts.odb`` (byte for byte r21's), with six threads, beside r21. The split took
the same net as in r20, at the same estimate, and the hold repair after it now ran:

.. code-block:: text

    [INFO FLW-0994] leaf clk_u_reader_u_pipe_gate_leaf_net_48: 68.6 ps estimated, 20 of 40 flops
                    moved to clk_u_reader_u_pipe_gate_leaf_48_split at 269.9 41.8
    [INFO FLW-0995] leaf nets over 53 ps: 1, split: 1
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    worst slack max -15.6
    worst slack min 9.1
    tns max -147.2

(r18 at the same point: -15.6 ps, 9.1 ps, -145.2 ps; the flow times in ps.) Neither half of the split net is among the
ten worst clock nets of the stage's report any more; the worst leaf there is ``clk_leaf_net_321``
at 50.3 ps (SS, estimated). Global route took 1:24:06 and detailed route 1:02:05 (0 markers).
``scripts/clock_tree_check.tcl`` at TT on ``5_2_route.odb`` (its own extraction):

.. code-block:: text

    PASS insertion                    240.6 ps               limit 350 ps
    PASS skew                         44.3 ps                limit 80 ps
    PASS clock slew                   46.8 ps, 0 above       limit 60 ps
    PASS port register offset         12.8 ps, 161 regs      limit 45 ps
    PASS trunk wire on M6 and M7      97.1% of 472.8 um      limit 90%

The worst pin is now ``u_coef_gen.inner_terms[0][18]$_DFFE_PP_/CLK`` (46.8 ps); no flop of the
split leaf is among the twenty worst (all at or above 46.0 ps). ``scripts/hold_buffers.tcl`` on
``5_2_route.odb``: 1,252 hold cells (0 same-leaf SI, 507 cross-leaf and first SI, 55 macro,
30 register, 660 logic; HB1 / HB2 / HB3 / HB4 738 / 167 / 126 / 220, and one BUFx2), four more
than r18.

r21: release run
----------------

``make signoff`` ran from start to end in a fresh clone of ``4ad713d`` under ``/var/cache`` with
an empty ``build/`` folder and eight threads (``SIGNOFF_CORES``), and the clone was not touched
while it ran. It started at 21:47 and the ECO's database was written at 01:25. r22 (six threads)
and a local CI rehearsal (six cores) ran beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis, floorplan
     - 3:07, 3:56
   * - Placement with repair and scan stitching
     - 30:34 (global placement 16:56)
   * - Clock tree with hold repair
     - 33:02
   * - Global route with repair and the leaf split
     - 1:22:33
   * - Detailed route
     - 48:08 (0 markers)
   * - Fill, final report, GDS
     - 10:45
   * - Timing ECO with its GDS
     - about 5 minutes
   * - ``signoff run``, eight cores, beside the recording
     - about 52 minutes
   * - Own checks, views and reports
     - about 45 minutes (beside the recording and the release run)

Its placement equals r13's byte for byte and its tree database r18's (``cmp``), as in r19. Its
detailed-route database equals r22's byte for byte, so global and detailed route repeated
exactly at eight and six threads. The ECO swapped no cell for setup and one driver for slew
(``_129547_``, as in r18), and ended at +5.4 ps of setup at SS and +0.4 ps of hold at FF in the
flow's own extraction.

The block picture (``scripts/layout_picture.py`` on r21's ECO database) is byte for byte r13's
(runs/r13_release.png), so it is not repeated. The leaf net that failed in r16 to r18, as routed
in r21 (``scripts/net_route_picture.py`` on ``7_eco.def``, both nets in one picture; the
original driver red, the copy at 269.3 41.6 um black among the flops):

.. figure:: r21_leaf_route.png
   :width: 600

   r21: ``clk_u_reader_u_pipe_gate_leaf_net_48`` (western half) and
   ``clk_u_reader_u_pipe_gate_leaf_net_48_split`` (eastern half); M2 grey, M3 blue, M4 and M5
   green, M6 and M7 orange.

Sign-off in the run
~~~~~~~~~~~~~~~~~~~

``make signoff``'s own ``signoff run`` read the open-items list of 4ad713d, which still held r18's
three rows. Every check passed; the clocks group failed only because its row no longer covers a
miss, and the record group stayed open on the cell area, as its row said:

.. code-block:: text

    FAIL  clocks       16 of 17 items passed, 1402 s
            fail pending/slew/*/TT: nothing fails under the pending row foc:clocks:slew/*/TT:
                 remove the row
    OPEN  record       15 of 16 items passed, 0 s
            fail cell_area_um2: 12214, recorded as 13228 (within 265) [open: ...]
    SIGNOFF FAIL foc (not signed off): 27 passed; failed: clocks; open: record

So r21 by itself does not sign off; the two runs below do, on its database. 9a6bd87 emptied
``signoff/pending`` once r21's routed database had met the clock slew
(``scripts/clock_tree_check.tcl`` at TT on ``5_2_route.odb``: 46.8 ps).

Recording
~~~~~~~~~

``signoff run signoff/foc.toml --record -j 6`` ran from 01:25 to 02:24 in a clone of 9a6bd87, on
copies of r21's ``7_eco.odb``, ``7_eco.gds``, ``7_eco.v`` and ``1_2_yosys.v`` (``cmp``-equal to
r21's), beside r21's own sign-off run, and renewed ``runs/signoff.csv`` (2968315):

.. code-block:: text

    PASS  slack        42 of 42 items passed, 676 s
    PASS  clocks       16 of 16 items passed, 1432 s
    PASS  drc          3 of 3 items passed, 3453 s
    PASS  mutants      2 of 2 items passed, 3503 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_symbol_cycles=3281 synth_cells=88564 die_area_um2=53571 core_area_um2=52555
      cell_area_um2=12214 wire_length_um=5.4094e+05 power_mw=77.195 period_ns=0.90422
      setup_slack_ns=0.007317 hold_slack_ns=0.000489 timed_endpoints=49302 ...
    SIGNOFF PASS foc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release
~~~~~~~

``signoff run signoff/foc.toml --release -j 7`` ran from 02:28 to 03:14 in a clone of 2968315
(the renewed ``runs/signoff.csv`` and the empty open-items list), on copies of r21's
``7_eco.odb``, ``7_eco.gds``, ``7_eco.v`` and ``1_2_yosys.v`` (``cmp``-equal to r21's), beside
r21's own checks and views:

.. code-block:: text

    PASS  slack        42 of 42 items passed, 472 s
    PASS  clocks       16 of 16 items passed, 1129 s
    PASS  rtl          7 of 7 items passed, 2554 s
    PASS  drc          3 of 3 items passed, 2746 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_symbol_cycles=3281 synth_cells=88564 die_area_um2=53571 core_area_um2=52555
      cell_area_um2=12214 wire_length_um=5.4094e+05 power_mw=77.195 period_ns=0.90422
      setup_slack_ns=0.007317 hold_slack_ns=0.000489 timed_endpoints=49302 ...
    SIGNOFF PASS foc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run with no check left out. With this run, block ``foc`` is
signed off as release 1.1: the flow and the database of r21 at ``4ad713d``, the record of
``2968315``.

Before and after
----------------

r13 is release 1.0 (b0982bb), r21 release 1.1 (4ad713d). Sign-off figures unless the row names
another source.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r21
   * - hold cells (``scripts/hold_buffers.tcl``), after the tree / after global route and on the ECO database
     - 10,601 / 10,808
     - 906 / 1,252
   * - at same-leaf ``SI`` pins / cross-leaf and first ``SI`` pins
     - 6,659 / 3,208
     - 0 / 507
   * - at macro pins / register pins / logic gates / mixed
     - 72 / 22 / 316 / 531
     - 55 / 30 / 660 / 0
   * - HB1 / HB2 / HB3 / HB4 (xp67, RVT); other
     - 0 / 0 / 0 / 10,807; 1
     - 738 / 167 / 126 / 220; 1 ``BUFx2_ASAP7_75t_R``
   * - placed cells
     - 102,886
     - 93,384 (-9,502)
   * - cell area (um2)
     - 13,228
     - 12,214 (-1,014, -7.7%)
   * - SLVT share (``scripts/cell_check.py``)
     - 15.5% (15,925 cells)
     - 15.3% (14,275 cells)
   * - workload power at TT (mW)
     - 77.44
     - 77.19 (-0.24)
   * - of it macros / clock / sequential / combinational (mW)
     - 60.36 / 4.44 / 7.60 / 5.04
     - 60.36 / 4.40 / 7.59 / 4.85
   * - leakage (mW)
     - 1.80
     - 1.78
   * - setup func SS / TT / FF (ps)
     - +6.3 / +172.2 / +237.7
     - +7.3 / +232.5 / +278.7
   * - hold func SS / TT / FF (ps)
     - +37.9 / +25.7 / +10.2
     - +26.0 / +11.1 / +0.5
   * - hold shift SS / TT / FF (ps)
     - +31.8 / +22.5 / +10.2
     - +26.0 / +11.1 / +0.5
   * - insertion SS / TT / FF (own check, ps, limit 350)
     - 308.5 / 242.2 / 208.5
     - 306.5 / 240.6 / 206.4
   * - skew SS / TT / FF (own check, ps, limit 80)
     - 58.4 / 44.8 / 39.1
     - 57.8 / 44.3 / 37.5
   * - port registers from the mean, SS / TT / FF (own check, ps, limit 45)
     - 20.4 / 13.5 / 15.6
     - 21.2 / 12.8 / 14.7
   * - clock slew at TT: own check, every pin of the tree / signoff, clock pins (ps, limit 60)
     - 59.4 / 59.0
     - 46.8 / 46.6
   * - wire length (um), router markers, deck errors
     - 545,340, 0, 0
     - 540,944, 0, 0
   * - static IR drop VDD
     - 2.38%
     - 2.38%
   * - ``make signoff`` from an empty ``build/``, to the ECO's database
     - 3 h 22 min (20:27 to about 23:49)
     - 3 h 38 min (21:47 to 01:25)

Every target of release 1.0 still holds, and the two targets of the job are met: 1,252 hold
cells against at most 2,000 (r13 10,808), and 77.19 mW of workload power against r13's 77.44 mW,
0.24 mW less, with 1,014 um2 (7.7%) less cell area. The power saving is small because 60.4 of the
77.2 mW are in the macros; of the rest, the combinational share fell from 5.04 to 4.85 mW and the
clock tree's from 4.44 to 4.40 mW.

Hold at FF (+0.5 ps) is the thinnest figure, on a shift path inside the coefficient table
(``u_coef_table.g_half[0].range_field[4][6]`` to ``range_field[1][18]/SI``), the same path as in
r18 (+0.9 ps). Its class (cross-leaf SI) is repaired to 18 ps on global-route parasitics, and
the flow's report there put the class's worst endpoint at 18.04 ps (FLW-0983), so this path read
at least that. The routed block gives 0.5 ps, an error of at least 17.5 ps, at the top of the
11 to 18 ps that runs/probe_hold_estimate.rst found for this class near its margin on r13.

Setup margin
~~~~~~~~~~~~

The worst setup path at SS (+7.3 ps) runs from ``u_estimator.u_correlator.second_re[2][12]`` to
``partial_im[2][29]``, the same correlator cone as r13's worst path (``first_im[1][5]`` to
``partial_im[1][24]``, +6.3 ps), so hold recovery did not eat into it. More margin there needs
useful skew at the capture leaf (a delay buffer on the capture flops' leaf net after the tree, at
the cost of hold on the paths those flops launch) or a register stage in the correlator's partial
sums, which lie outside the 27-cycle cancellation latency; that is an RTL change and not part of
this job (runs/r16_hold_recovery.rst, Setup margin).

Own checks
~~~~~~~~~~

All ran in ``make signoff`` on r21's ECO database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree at SS, TT and FF (``scripts/clock_tree_check.tcl``)
     - pass; insertion 306.5 / 240.6 / 206.4 ps, skew 57.8 / 44.3 / 37.5 ps, port registers
       21.2 / 12.8 / 14.7 ps, worst tree slew 51.2 / 46.8 / 47.6 ps (60 ps at TT), trunk 97.1%
       on M6 and M7
   * - Shapes above M7, database and GDS (``scripts/layer_check.py``)
     - pass, none
   * - Cells (``scripts/cell_check.py``)
     - pass, SLVT 15.3% (14,275 of 93,384 cells) against 32%
   * - Floorplan and scan with the chain trace (``scripts/check_floorplan.py``)
     - pass, 80 of 80; 10,923 of 11,471 shift paths (95.2%) on a shared leaf driver
   * - Latency (``tests/latency``)
     - pass, worst lane 15 cycles against 27
   * - Four-state reset (``tests/reset_x``)
     - pass, no control output unknown in 4,425 core cycles after reset
   * - Scan shift (``tests/scan_shift`` on ``7_eco.v``)
     - pass, a one walked through all eight chains (1,628 or 1,629 flops in chains 0 to 6, 79 in
       chain 7) with no error, and the copy with one cut chain failed (chain 4), as it must
   * - Views (``make views``, ``scripts/check_views.py``)
     - pass, 14 views; the abstract and both SDCs byte for byte r13's; min views 28.4 to 92.5 ps
       (SS) below the late clock-to-output
   * - Models against the routed block (``make reports``, views-compare)
     - pass at SS, TT and FF within +2 / -20 ps; worst +1.1 ps (``ring_out_valid``, FF)

``make signoff`` ended at 03:02 with exit 2, from its own sign-off run alone (the stale row).

Not checked
-----------

- r21's own sign-off run failed on the stale open-items rows of 4ad713d (above); the release
  rests on the recording and release runs on copies of its database, which are ``cmp``-equal to
  its files.
- The split has been tried on one design database only; its 53 ps threshold comes from one net of
  one run (r18's ratio 1.12), and in r21 it split that net alone.
- The EST-0104 cure rests on the probe's three orders on gcd and on r21 and r22; the tool's
  source was not read.
- Hold at FF is +0.5 ps: the margins of ``flow/config.mk`` do not cover the global-route
  estimate's error on that one shift path.
