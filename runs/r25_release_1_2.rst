r25: release 1.2
================

r25 is the release run of release 1.2, the ``MIN_LEVEL`` ECO on release 1.1's routed block: one
``make signoff SIGNOFF_RELEASE=--release`` from start to end in a fresh clone of ``aafa2b4``
(the stage of ``fc2c7e0`` with r24e's record added) under ``/var/cache``, with an empty
``build/`` folder and eight threads (``SIGNOFF_CORES``). The clone was not touched while it ran.
It rebuilt release 1.1's database, ran the ECO stage on it, then side by side ``signoff`` on
``signoff/foc.toml`` with release 1.1's own checks (at nice 10, six threads), and ``signoff``
on ``signoff/foc_min_level.toml`` with ``--release`` beside the ECO's own checks and views
(four threads), and last the ECO's reports. The recording of release 1.2's figures is r24c's
``signoff run signoff/foc_min_level.toml --record`` (the foc-min_level rows of
``runs/signoff.csv``, runs/r24_min_level_eco.rst), whose database r25 rebuilt (below).

It started at 18:53:24 and ended at 21:48:03 (2 h 55 min), exit 0. This machine was new to the
project in this session, and its steps took about half r21's time. A local CI run of
``aafa2b4`` (fresh clone, empty ``HOME``, ``CI_CORES=4``, nice 15) ran beside r25's first
placement steps and passed in 735 s. A first CI attempt was void: it was stopped and its clone
made again while one of its processes still wrote to it, and ``signoff`` refused the mutants
folder that it found there. After this record was first committed (29e8230), a local CI run of
that commit (fresh clone, empty ``HOME``, ``CI_CORES=8``, the machine otherwise idle) passed in
581 s.

.. image:: r25_release_1_2.png

The block as r25's ECO database holds it (``scripts/layout_dump.py`` and
``scripts/layout_picture.py`` on ``8_min_level.odb``, 1,200 pixels wide; cells green, flops
orange, macros blue). The same two scripts on r25's ``7_eco.odb`` give a picture byte for byte
runs/r13_release.png (1,200 pixels) and runs/r13_release_small.png (600), as r21's did.

Steps
-----

From the logs' elapsed times and the files' times:

.. list-table::
   :header-rows: 1

   * - Step
     - r25
     - r21 (release 1.1)
   * - Synthesis, floorplan
     - 1:13, 1:31
     - 3:07, 3:56
   * - Placement with repair and scan stitching
     - 16:03 (global placement 8:18)
     - 30:34 (16:56)
   * - Clock tree with hold repair
     - 13:36
     - 33:02
   * - Global route with repair and the leaf split
     - 41:39
     - 1:22:33
   * - Detailed route
     - 25:44 (0 markers)
     - 48:08 (0 markers)
   * - Fill, final report, GDS
     - 6:24
     - 10:45
   * - Timing ECO with its GDS (release 1.1's database, ``7_eco``)
     - about 2 minutes (written at 20:42)
     - about 5 minutes
   * - ``MIN_LEVEL`` ECO stage, ``7_eco.odb`` to GDS and endpoint tables, eight threads
     - **1,750 s** (``stage_time.txt``; ``min-level-time`` PASS, limit 3,600 s)
     - (r24d 3,325 s, r24e 3,071 s at seven threads, on the machine before)
   * - ``signoff`` on ``foc.toml``, six threads at nice 10, with release 1.1's own checks
     - 20:43 to 21:20 (longest group mutants, 2,211 s)
     - about 52 minutes
   * - ``signoff`` on ``foc_min_level.toml --release``, eight threads, beside the ECO's checks
     - 21:12 to 21:41 (longest group mutants, 1,689 s)
     - (r24c's recording)
   * - ECO's own checks and views (four threads), then its reports
     - 21:12 to 21:46, 21:46 to 21:48
     -

The stage's own steps: cones and patch 20:43 to 20:44, placement to 20:45, router's rule check of
release 1.1's database and the tables before the ECO beside them, five routing rounds 20:45 to
21:07, extraction and release 1.1's timing ECO to 21:10, hold step 21:11, GDS 21:12.

Release 1.1's database, rebuilt
-------------------------------

The flow repeated r21 on this machine. Global route split the same leaf at the same estimate
(``FLW-0994 leaf clk_u_reader_u_pipe_gate_leaf_net_48: 68.6 ps estimated, 20 of 40 flops moved
to clk_u_reader_u_pipe_gate_leaf_48_split at 269.9 41.8``, and two hold buffers in each round
after it, as r22), detailed route ended with 0 markers, and the own clock checks read r21's
figures to the tenth of a picosecond (insertion 306.5 / 240.6 / 206.4 ps, skew
57.8 / 44.3 / 37.5 ps, port registers 21.2 / 12.8 / 14.7 ps, clock slew at TT 46.8 ps). All
fourteen figures of ``signoff``'s report on ``foc.toml`` equal the foc rows of
``runs/signoff.csv`` (r21's recording) to the digits written there, among them cell area
12,214.1 um2, wire length 540,944 um, power 77.1947 mW, setup +7.317 ps and hold +0.489 ps. The
r21 files themselves were not at hand to compare byte for byte: they were on the machine before.

``signoff run signoff/foc.toml -j 6`` in the run (``build/signoff-base.log``):

.. code-block:: text

    PASS  placement, size, structure, grid, design (14 of 14), equiv (6 of 6), crossings, lvs,
          electrical, parasitics, corners, slack (42 of 42), power, exceptions, constrained,
          clocks (16 of 16), sdc, coverage, macros, bench (14 of 14), routing (6 of 6), ir,
          gatesim (20 of 20), drc (3 of 3), rtl (7 of 7), mutants, goals (2 of 2), record (16 of 16)
    N/A   lock (no lock beside the clone), frozen, antenna, rebuilt, levels, faults
    figures: bench_symbol_cycles=3281 synth_cells=88564 die_area_um2=53571 core_area_um2=52555
      cell_area_um2=12214 wire_length_um=5.4094e+05 power_mw=77.195 period_ns=0.90422
      setup_slack_ns=0.007317 hold_slack_ns=0.000489 timed_endpoints=49302 ...
    SIGNOFF PASS foc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Release 1.1's own checks in the same lane passed: the clock tree at SS, TT and FF (figures
above, trunk 97.1% on M6 and M7), nothing above M7 in the database or the GDS, SLVT 15.3%
(14,275 of 93,384 cells), the floorplan and scan check 80 of 80 with 10,923 of 11,471 shift
paths on a shared leaf (95.2%), latency 15 cycles, the four-state reset, and the scan shift on
``7_eco.v`` (the copy with a cut chain failed on chain 4, as it must).

The ECO stage
-------------

Every count and every routing round equals r24c's, r24d's and r24e's:

.. code-block:: text

    8_1 cones       49 new registers, 0 changed registers, 312 combinational cells in the cones,
                    54 boundary nets, 363 loads outside the cones; 244 cells copied, 68 matched
                    in the block; patch 136 cells; 81 register inputs rewired; 0 cells swept
    8_2 placement   429 new cells, 49 of them flops; 258 moved to another 5 um bin; pin access
                    rounds 13, 1, 0 cells; 463 fill and decap cells removed, 500 fill cells in
                    the gaps; 20 leaves, at most 3 new flops on one; chains of 1,630, 1,665,
                    1,639, 1,629, 1,628, 1,629, 1,629 and 79 flops
    8_3 nets        640 with changed pins (36 of them held nets over a new cell's own M2)

    round   router's rule check of the spliced block (2 um around the nets routed so far)
    1       148 markers, 107 in release 1.1's database, 41 added, naming 40 signal nets
    2       113 markers, 99 in release 1.1's, 14 added, naming 6; 33 held nets freed with 4 named again
    3       106 markers, 99 in release 1.1's, 7 added, naming 3; 4 held nets freed
    4       103 markers, 99 in release 1.1's, 4 added, naming 1
    5       99 markers, all 99 in release 1.1's database, 0 added

    8_5 timing ECO  before: setup at SS -55.01 ps on the new logic; 125 SLVT swaps on 20 paths
                    within 5 ps, 0 resized, 0 slew swaps; after: setup at SS +5.42 ps
    8_5 hold        1 endpoint below zero at FF: u_core_port.reg_wdata[13]/SI -4.81 ps;
                    u_regs.cfg_min_level[13] SDFHx1 L to R: +4.84 ps; then 0 below zero,
                    worst hold at FF +0.42 ps

669 nets were rerouted (``8_3_routed_nets.txt``: the 640 and the 29 of ``8_3_freed_nets.txt``);
``signoff`` counts 668, as for r24c. ``scripts/net_wiring_diff.py`` on r25's ``7_eco.def`` and
``8_min_level.def`` with that list, run after the release on the kept run folder, finds 668 nets
whose wiring changed or that are new, all of them on the list, and one listed net whose wiring
came back as before: ``net18642`` (``place18643/Y`` to ``_131136_/B``, one M2 segment with two
VIA12), freed in round 3 (``8_3_round3_nets.txt``) and routed again to its old two-point wire.

Every existing endpoint before and after the ECO (``endpoints.rpt``, the same table as r24d's in
runs/r24_min_level_eco.rst, value for value):

.. code-block:: text

    mode   corner check  endpoints  new  gone  worst before  worst after  below zero  worse by >5 ps
    func   SS     setup      24746   98     0         5.42         5.42           0             869
    func   SS     hold       24736   98     0        25.96        25.96           0             106
    func   FF     setup      24746   98     0       280.06       279.64           0             767
    func   FF     hold       24736   98     0         0.42         0.42           0              80
    shift  SS     setup       8402   64     0      6393.91      6392.57           0             450
    shift  SS     hold        8097   64     0        35.01        33.09           0              45
    shift  FF     setup       8402   64     0      6685.22      6684.55           0             364
    shift  FF     hold        8097   64     0         6.84         4.84           0              38
    PASS no endpoint below zero after the ECO, in both modes at SS and FF

The worst new endpoint in setup at SS is ``u_regs.weak_count[14]/D`` at +25.11 ps. The one
repaired endpoint is the list of the record: ``u_core_port.reg_wdata[13]$_DFFE_PP_/SI``, hold at
FF -4.81 to +4.84 ps, by its driver ``u_regs.cfg_min_level[13]$_SDFFE_PP0P_`` from
``SDFHx1_ASAP7_75t_L`` to ``SDFHx1_ASAP7_75t_R``, the smallest change that meets it (same cell,
slower threshold voltage, same outline and pins).

For later comparison, the first 16 hex digits of the SHA-256 of r25's results:
``7_eco.odb`` 2643097941716dc7, ``7_eco.v`` 9e57f8ee57b01cd0, ``7_eco.gds`` a9453007483421e5,
``8_3_route.def`` fabe9a9d1c09ed43, ``8_min_level.def`` 95747f561093894d, ``8_min_level.v``
22886d032d9f378e, ``8_min_level.gds`` 3e094b318f2193ef, ``endpoints.rpt`` 8b38603d374f3c74.

Sign-off of release 1.2
-----------------------

``signoff run signoff/foc_min_level.toml -j 8 --release`` in the run
(``build/min-level-run.log``), with the open-items list empty:

.. code-block:: text

    PASS  placement, size, structure, grid, design (14 of 14), parasitics, electrical,
          slack (42 of 42), corners, equiv (6 of 6), crossings, frozen (7 of 7), macros,
          bench (16 of 16), lvs (7 of 7), clocks (16 of 16), constrained, sdc, exceptions,
          coverage, power, routing (6 of 6), ir, gatesim (24 of 24), drc (3 of 3), rtl (7 of 7),
          mutants, goals (5 of 5), record (16 of 16)
    N/A   lock (no lock beside the clone), antenna, rebuilt, levels, faults
    figures: bench_symbol_cycles=3281 synth_cells=89207 die_area_um2=53571 core_area_um2=52555
      cell_area_um2=12267 wire_length_um=5.4841e+05 power_mw=77.26 period_ns=0.90422
      setup_slack_ns=0.007314 hold_slack_ns=0.000489 timed_endpoints=49498 exceptions=17
      excepted_endpoints=1768 max_delays_ns=10.904
    SIGNOFF PASS foc-min_level: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

    frozen   cells_added 429, cells_removed 0, cells_resized 110, cells_moved 0, nets_rerouted 668
    goals    cells_added 429 (at most 994), nets_rerouted 668 (at most 1,230), cells_moved 0,
             bench_symbol_cycles 3281, die_area_um2 53571
    slack    setup func SS / TT / FF +7.314 / +232.1 / +280.0 ps; hold func +26.0 / +11.1 / +0.489 ps;
             hold shift +26.0 / +11.1 / +0.489 ps
    clocks   clock slew 55.7 ps at TT (at most 60), port skew 21.0 ps, skew 63.0 ps
    power    77.26 mW (macros 60.35, clock 4.43, sequential 7.64, combinational 4.84;
             leakage 1.78); ir 2.38% on VDD (16.6 mV); router markers 0, deck errors 0
    bench    lines 99.8%, branches 99.7%, mutants 86.7% and 90.0% of the control set

Its report is marked as a release run (``"release": true``) with no check left out
(``not_run`` empty). All fourteen figures equal the foc-min_level rows of ``runs/signoff.csv``
(r24c's recording) to the digits written there, and the record group passed 16 of 16.

Neither run compared the lock: the clone had no lock beside it. ``signoff lock`` in the working
checkout at ``aafa2b4``, before any change of this session, gave ``LOCK PASS`` (0 of 8 locked
files missing or changed, 0 pending rows off the locked list).

The ECO's own checks, views and reports (``build/min-level-checks.log``, then
``make min-level-reports``):

.. code-block:: text

    clock tree (own)   SS insertion 311.9 ps, skew 63.3 ps, port registers 20.8 ps
                       TT insertion 246.2 ps, skew 49.9 ps, clock slew 57.0 ps, port registers 13.0 ps
                       FF insertion 212.5 ps, skew 43.7 ps, port registers 15.1 ps; trunk 97.1%
    layers, cells      nothing above M7 in the database or the GDS; SLVT 15.4% (14,488 of 93,813)
    floorplan          80 passed, 0 failed; 10,972 of 11,520 shift paths on a shared leaf (95.2%)
    latency            worst lane 15 cycles (patched RTL)
    reset-x            PASS on the ECO's netlist, no control output unknown in 4,425 core cycles
    scan shift         8 chains flush (1,630, 1,665, 1,639, 1,629, 1,628, 1,629, 1,629 and 79
                       flops); the copy with a cut chain fails on chain 4, as it must
    views              PASS 14 views (scripts/check_views.py)
    LEF                equals release 1.1's, written from r25's 7_eco.odb: 242 pins with the same
                       shapes, the same text outside them, pins in another order
    models             views-compare PASS at SS, TT and FF within +2.0 to -20.0 ps; worst +1.1 ps
                       (ring_out_valid, late clock-to-output)
    reports            func SS setup +7.3 ps, func FF hold +0.5 ps, shift FF hold +4.6 ps

With this run, release 1.2 of block ``foc`` is signed off: the flow, the ECO stage and the
database of r25 at ``aafa2b4``, the record of r24c in ``runs/signoff.csv``, and in the same
``make signoff`` release 1.1's database rebuilt and passing ``signoff`` on ``foc.toml``.

Before and after
----------------

r21 is release 1.1 (4ad713d), r25 release 1.2 (aafa2b4). Sign-off figures unless the row names
another source.

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 / r25's release 1.1 lane
     - r25, release 1.2
   * - placed cells / cell area (um2)
     - 93,384 / 12,214
     - 93,813 / 12,267 (+429 cells, +52.4 um2)
   * - synthesized cells / registers
     - 88,564 / 11,487
     - 89,207 / 11,536 (+49)
   * - setup func SS / TT / FF (ps)
     - +7.3 / +232.5 / +278.7
     - +7.3 / +232.1 / +280.0
   * - hold func SS / TT / FF (ps)
     - +26.0 / +11.1 / +0.5
     - +26.0 / +11.1 / +0.5
   * - hold shift SS / TT / FF (ps)
     - +26.0 / +11.1 / +0.5
     - +26.0 / +11.1 / +0.5
   * - insertion SS / TT / FF (own check, ps)
     - 306.5 / 240.6 / 206.4
     - 311.9 / 246.2 / 212.5
   * - skew SS / TT / FF (own check, ps)
     - 57.8 / 44.3 / 37.5
     - 63.3 / 49.9 / 43.7
   * - clock slew at TT, own / signoff (ps)
     - 46.8 / 46.6
     - 57.0 / 55.7
   * - workload power at TT (mW)
     - 77.19
     - 77.26 (+0.07)
   * - wire length (um)
     - 540,944
     - 548,409
   * - SLVT share
     - 15.3%
     - 15.4%
   * - IR drop VDD
     - 2.38%
     - 2.38%

Not checked
-----------

- The release runs did not compare the lock (no lock beside the clone); ``signoff lock`` passed
  in the working checkout at the same commit.
- r21's and r24's files were on the machine before and could not be compared byte for byte with
  r25's; the comparison rests on ``signoff``'s figures, the own checks' figures, the routing
  rounds, the endpoint table and the block picture, all equal.
- ``signoff``'s deck ran on 111 of the die's 551 windows in each run (its default draw), and the
  two runs drew different windows. The ECO's run lists 12 ``LIG.LISD.S.7`` markers, a class
  that release 1.1's run does not list; it is among the 15 rules that ``signoff`` does not judge
  because stock blocks break them too. All 12 lie at the tie cells of
  ``u_reset.u_core_to_ring_sync`` (near 192 to 194 um, 168 um), whose cells and fill stand as in
  release 1.1's database (``odb`` on both), in an area that release 1.1's run did not draw.
- The one net between the stage's 669 routed nets and ``signoff``'s 668 is ``net18642``, freed in
  round 3 and routed again to the wire that it had (``scripts/net_wiring_diff.py``, after the
  release, on r25's DEFs); no net outside the stage's list changed its wiring.
- The ECO stage's time was measured on this machine, about twice as fast as the one of r24
  (3,325 s there); the hour holds on both.
- Hold at FF stays +0.49 ps on release 1.1's shift path in the coefficient table; flat timing at
  a top was not run (Integration of foc, Estimates and open points).
