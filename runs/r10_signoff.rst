r10: make signoff from a clean checkout
=======================================

``make signoff`` ran in a fresh clone of ``6639486`` with an empty ``build/`` folder, eight
threads. It rebuilt the block from synthesis to GDS in 3 hours 48 minutes, and the final
netlist is byte for byte r07's (``cmp`` of the two ``6_final.v``), with the same 111,941 cells.
When the flow had finished, that ``make`` was stopped as it started the sign-off command, the
clone was moved to ``6970678``, which puts the timing ECO into ``make signoff``, and
``make signoff`` ran once more. The flow was up to date apart from the GDS merge step, which ran
again in 16 seconds. The ECO, the sign-off command, the own checks and the views then ran in that
second ``make``. Of the flow's inputs, ``6970678`` also changes the tree step (``flow/config.mk``,
``flow/pre_cts.tcl`` and ``flow/post_cts.tcl`` gained the ``FOC_CLOCK_TREE=own`` option of r09).
With the default setting those files build the same tree: the tree step alone (no repair) at
``d0b8d98`` on r07's placement printed the same tree-builder statistics, macro pin nets and
trunk nets as r10's tree step, line for line. The repair after it was not run at that commit.

.. image:: r10_signoff.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis, floorplan
     - 2:08, 2:29
   * - Placement with repair and scan stitching
     - 22:21
   * - Clock tree with repair
     - 39:36
   * - Global route with repair
     - 1:15:13
   * - Detailed route
     - 1:14:40
   * - Fill, final report, GDS
     - 9:53
   * - Timing ECO with its GDS
     - 5:33
   * - ``signoff run``, eight cores
     - 43:00

ECO
---

The swap loop gave the same ten rounds as r08 and swapped the same 284 cells to SLVT::

    ECO swap round 1: 47 paths within 5 ps, 184 cells swapped, worst -15.47 ps
    ECO swap round 10: 2 paths within 5 ps, 0 cells swapped, worst 2.32 ps
    ECO after swaps: 284 threshold-voltage swaps, 0 resized

Sign-off
--------

``signoff run signoff/foc.toml -j 8 -D odb=.../7_eco.odb -D gds=.../7_eco.gds`` ended::

    figures: bench_symbol_cycles=3281 synth_cells=88564 die_area_um2=53571 core_area_um2=52555
      cell_area_um2=13764 wire_length_um=5.5553e+05 power_mw=81.052 period_ns=0.90422
      setup_slack_ns=0.006974 hold_slack_ns=-0.024626 timed_endpoints=49302 exceptions=17
      excepted_endpoints=1704 max_delays_ns=10.904
    SIGNOFF FAIL foc (not signed off): 25 passed; failed: record; open: routing, slack, clocks;
      not applicable: frozen, antenna, rebuilt, levels, faults

The record group failed because ``runs/signoff.csv`` still held r07's setup slack
(``fail setup_slack_ns: 0.006974, recorded as -0.013047``). The file was then written again by a
``--record`` run of the groups that give those figures on the same database (see the end of this
record). Every open item is a row of ``signoff/pending``:

- slack: shift-mode hold from ``scan_in[0]`` to ``u_bin_skid.capture_data[9]`` SI, -10.3 ps at TT
  and -24.6 ps at FF. Setup is met in every mode and corner (+7.0 ps at SS).
- clocks: port-register skew 87.3, 73.2 and 65.7 ps at SS, TT and FF against 45.2 ps, and
  clock-pin slew 72.7 ps at TT on 9 of 11,487 pins in both modes.
- routing: r07's six M4 spacing markers at the macro abutments.

Power is 81.1 mW on the workload at TT (macros' typical views), and the static drop is 2.39% on
VDD and 2.02% on VSS. LVS and the DRC deck pass, and so do the logic groups (gatesim, equiv,
rtl, crossings, structure, mutants, coverage).

Own checks and other runs
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock insertion, SS / TT / FF
     - 529.6 / 410.3 / 344.2 ps (FAIL at SS and TT, limit 350)
   * - Clock skew, SS / TT / FF
     - 143.1 / 122.9 / 112.1 ps (FAIL, limit 80)
   * - Port-register offset, SS / TT / FF
     - 87.9 / 73.7 / 66.2 ps (FAIL, limit 45)
   * - Clock tree slew at TT
     - 156.5 ps, 114 pins over (FAIL, limit 60)
   * - Shapes above M7, database and GDS
     - none (PASS)
   * - SLVT share
     - 15.0%, 16,745 of 111,941 cells (PASS, limit 32%)
   * - Floorplan and scan check
     - PASS
   * - Latency, worst lane
     - 15 cycles (PASS, limit 27)
   * - Four-state reset simulation
     - PASS
   * - Scan shift on ``7_eco.v``, and with one cut chain
     - every chain flushes (``scan_shift: PASS``); the cut copy fails (``scan_shift: FAIL (1 chains)``)
   * - Hand-off views and their check
     - LEF, GDS, netlist, Liberty and SPEF at SS, TT and FF, both SDCs; ``PASS 11 views``

The clock figures are r07's, as the tree and the wires are the same; the ECO touched no clock
cell. The second ``make signoff`` took 75 minutes and ended with an error, as it must while the
items above miss.

Record
------

``signoff run ... --record -D odb=... -D gds=...`` on the groups that give the figures (design,
bench, size, placement and the layout groups, power, slack, sdc, exceptions, constrained), four
cores, wrote ``runs/signoff.csv`` anew with the figures above. Against r07's file, setup slack
went from -0.013047 to +0.006974 ns, hold slack from -0.024636 to -0.024626 ns and power from
81.04 to 81.05 mW; the rest is unchanged. That run's own record group was not applicable, since it
wrote the file.
