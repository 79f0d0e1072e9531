r29: release 1.3 build and recording, with the RTL of 5a3af2e
==============================================================

r29 is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of 5a3af2e under
``/var/cache`` with an empty ``build/`` and eight threads. 5a3af2e holds the RTL frozen at
180859f with two mends (design review, D1 and D2): the slot offset latch is atomic against ring
table accesses, and the core port registers its view of the ring reset. It builds the block with
the 53 spare modules, runs the timing ECO and records the sign-off figures on the ECO's database
(``7_eco.odb``). The whole target took 12,772 s (3 h 33 min): synthesis to the written database
2 h 48 min, ``signoff`` beside the own checks and views 40 min, the reports last. Run r28, the
same target at 0fd2a9e, was stopped with the machine before it ended and left nothing.

Synthesis and placement
-----------------------

.. code-block:: text

    synth_cells                     88,788   (r27 88,970; signoff's figure)
    spare cells: 53 modules, 3233 cells
    worst slack max -0.7                     (after placement repair; r27 -0.9)
    tns max -1.3
    [INFO FLW-0921] scan flops: 11407 on core_clk, 79 on ring_clk

The mended RTL adds one flop (``u_core_port.ring_reset_seen``) and a few gates, and places
differently from r27 from global placement on. On the synthesized netlist
``scripts/reset_view_fanout.tcl`` finds the ring reset's view reaching one flop,
``ring_reset_seen`` (28 flops at dfc8a07), and the core reset's view one flop,
``core_reset_seen``.

Tree and global route
---------------------

The tree step took 21:00 and left 859 hold cells. Global route had no overflow on any layer
(689,856 um of wire; r27 688,758 um). The setup repair found 403 endpoints below zero and ended
at -21.0 ps with 18 left (r27: -6.6 ps and five), in 1,686 s; no leaf net was over 53 ps, so
nothing was split. After the second hold repair: worst setup -23.4 ps, worst hold +7.6 ps,
1,259 hold cells. The stage took 53:49 (r27 45:59).

Detailed route, ECO and sign-off
--------------------------------

Detailed route left 0 markers after seven passes (22,293, 3,856, 2,616, 143, 19, 1, 0) in
43:44. Setup came out 35 ps better than at global route. The timing ECO found no setup path to
swap and one slew driver, and ended in the flow's extraction at +12.0 ps of setup at SS and
+3.6 ps of hold at FF.

``signoff run signoff/foc.toml --record`` on ``7_eco.odb``:

.. code-block:: text

    SIGNOFF PASS foc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
      record
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_symbol_cycles=3281 synth_cells=88788 die_area_um2=53571 core_area_um2=52555
      cell_area_um2=12544 wire_length_um=5.3994e+05 power_mw=77.163 period_ns=0.90422
      setup_slack_ns=0.014323 hold_slack_ns=0.003437 timed_endpoints=49330 exceptions=17
      excepted_endpoints=1632 max_delays_ns=10.904

The lock was N/A, since nothing sits beside the clone; ``signoff lock`` passes in the working
checkout. ``runs/signoff.csv`` is the clone's file as the run wrote it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1's record (r21)
     - r27 (RTL of 180859f)
     - r29 (RTL of 5a3af2e)
   * - Setup func SS / TT / FF (ps)
     - +7.3 / +232.5 / +278.7
     - +13.3 / +227.7 / +282.2
     - +14.3 / +241.4 / +305.0
   * - Hold func and shift SS / TT / FF (ps)
     - +26.0 / +11.1 / +0.49
     - +26.5 / +14.0 / +1.52
     - +20.8 / +14.2 / +3.44
   * - Placed standard cells (``scripts/cell_check.py``)
     - 93,384
     - 96,088, of them 3,233 spares and 1,282 hold cells
     - 96,320, of them 3,233 spares and 1,259 hold cells
   * - Cell area (``signoff``, um2)
     - 12,214.1
     - 12,525.8
     - 12,543.7 (bound 12,899), of it 353.1 spares
   * - Hold cells (``scripts/hold_buffers.tcl``)
     - 1,252
     - 1,282
     - 1,259 (725 HB1, 232 HB2, 108 HB3, 194 HB4); 482 on scan paths across leaves, 681 in
       logic, 53 at registers, 36 at macros, 7 mixed
   * - Workload power at TT (``signoff``, mW)
     - 77.19
     - 77.25 (renamed copy)
     - 77.16 (bound 78.87)
   * - Static IR drop, VDD
     - 2.38%
     - 2.38% (renamed copy)
     - 2.38% (16.64 mV)
   * - Clock insertion SS / TT / FF (ps, ``scripts/clock_tree_check.tcl``)
     - 306.5 / 240.6 / 206.4
     - 323.4 / 255.3 / 219.9
     - 296.4 / 234.7 / 203.4
   * - Skew SS / TT / FF (ps)
     - 57.8 / 44.3 / 37.5
     - 63.9 / 52.2 / 45.8
     - 68.0 / 53.8 / 47.1
   * - Port registers from the mean arrival SS / TT / FF (ps, own)
     - 21.2 / 12.8 / 14.7
     - 19.0 / 13.2 / 10.6
     - 18.1 / 15.0 / 18.3 (``signoff`` 18.2 at SS)
   * - Clock slew at TT (ps)
     - 46.8
     - 47.1 (own), 46.8 (``signoff``)
     - 53.4 on every pin of the tree (own), 52.8 on clock pins (``signoff``)
   * - SLVT share (``scripts/cell_check.py``)
     - 15.3%
     - 16.6%
     - 16.4% (15,766 of 96,320)
   * - Wire (``signoff``, um)
     - 540,944
     - 539,219
     - 539,940
   * - Excepted endpoints (``signoff``)
     - 1,704
     - 1,680
     - 1,632
   * - Equivalence, every register
     - ``[[retimed]]`` entry
     - renamed copy: 15 bits on random cycles
     - equiv 6 of 6; rtl 7 of 7, 15 of 36,209 compare points (``u_coef_gen.minus_leak[15]``)
       on random cycles
   * - Bench, coverage, mutants
     - not listed here
     - 16 of 16, 99.8% / 99.7%, 26 / 18
     - 16 of 16, 99.8% / 99.7%, 26 of 30 and 18 of 20 (the same six survivors)
   * - gatesim, scan shift, reset on the netlist
     - not listed here
     - renamed copy: 24 of 24, 8 chains flush, pass
     - 24 of 24; all 8 chains flush and the cut copy fails; no control output unknown
   * - Floorplan, scan and spare check
     - not listed here (no spares)
     - 101 of 101
     - 101 of 101; 10,945 of 11,478 shift paths (95.4%) on a shared leaf; every register
       within 25 um of 4 spare flops and 40 spare gates; farthest spare flop 8.0 um from a leaf;
       the copy without ``spare_30`` fails
   * - Models against the routed block, most optimistic arc
     - +1.1 ps
     - +0.9 ps
     - -0.2 ps (``ring_out_valid`` late clock-to-output at FF); every arc within +2.0 / -20.0 ps
       at SS, TT and FF (``make reports``)

Also passed: DRC (deck), LVS 7 of 7, routing 6 of 6 with 0 markers, nothing above M7 in the
database and the GDS, latency 15 cycles, the four-state reset on RTL, and the 14 hand-off views.

Release run
-----------

After the recording was committed (b3a0e77), r29's clone was checked out at b3a0e77, which
changes no file that the flow reads (``git diff 5a3af2e b3a0e77`` touches ``runs/``, ``doc/``,
the README and the new probe ``scripts/reset_view_fanout.tcl`` only), and
``make signoff-run SIGNOFF_RELEASE=--release OUT=build/signoff-release`` ran ``signoff`` with the
release bars on the same ``7_eco.odb`` and ``7_eco.gds``, in 2,742 s:

.. code-block:: text

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS foc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

A whole ``make signoff SIGNOFF_RELEASE=--release`` from an empty ``build/`` at b3a0e77 was not
run; r29 took 3 h 33 min.

.. figure:: r29_release.png
   :width: 600

   r29's final database, the spare modules in magenta.
