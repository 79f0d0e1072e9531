r16 and r17: hold recovery on release 1.0's placement
======================================================

Release 1.0 (r13) carries 10,808 hold cells, all ``HB4xp67_ASAP7_75t_R``, and 9,867 of them sit
on chains that end at scan inputs. The flow repaired hold with one 20 ps margin after the tree,
and the chains were in location order, so a shift path often crossed from one leaf driver to
another. Runs r16 and r17 try the new flow of 3ae52fa on r13's placement:

- The tree step orders each chain by clock leaf before any repair
  (``flow/scripts/scan_leaf_order.tcl``). 10,929 of the 11,471 shift paths then run between two
  flops on one leaf driver, against 7,755 in r13.
- Hold is repaired by endpoint class, each class to the margin that covered the estimate's error
  near the margin on r13 (runs/probe_hold_estimate.rst, specification, Hold margins), with the
  smallest ``HB`` cell that covers each endpoint's shortfall (``flow/scripts/hold_repair.tcl``).
- r16 repairs hold after global route only (``FOC_TREE_HOLD = 0``, the setting of 3ae52fa). r17
  repairs it after the tree on placement parasitics as well (``FOC_TREE_HOLD = 1``), which is the
  flow's setting since r17 met hold at every corner.

Both runs started from copies of r13's flow results through ``3_place.odb``. The placement hook
of 3ae52fa differs from r13's only in the name of the placement's chain report, so these are the
databases that the commit's own placement would give. The tree step and global route ran with
six threads and every later step with the thread count of ``make signoff`` (eight in r16, six in
r17). Neither run is a release run.

.. figure:: r17_hold_recovery.png
   :width: 600

   r17's ECO database: macros (blue), cells (green), flops (orange), M7 straps and pins.

Cost of a margin
----------------

``scripts/hold_margin_cost.tcl`` counted, on r16's tree database before any hold repair, the
endpoints whose placement estimate lies below each margin (FF, the flow's two-corner session):

.. code-block:: text

    class         ends     <0    <2    <4    <6    <8   <10   <12   <14   <16   <18   <20
    same_leaf    10929      0     0     0     0     0     0    28  3303  5840  8447  9511
    cross_leaf     542     67   108   135   166   196   240   301   374   423   459   475
    register     11514     61    77    89   116   138   158   191   219   242   289   344
    macro         1591    282   304   317   344   377   416   454   500   554   613   685
    port            70      6     6     6     6     6     6     6     6     6     6     6

No same-leaf shift path lies below 10.8 ps, so at the classes' margins of 7 to 10 ps the 10,929
same-leaf paths need no cell at all, where r13's 20 ps margin bound 9,511 of them. The cells now
go to the 542 shift paths across leaves, the macro inputs and a few hundred register pins.

Hold cells
----------

Counted by ``scripts/hold_buffers.tcl`` at each stage. A chain of cells is classed by the pins it
ends on, and an ``SI`` end is same-leaf when the flop that launches it hangs on the capture flop's
leaf driver.

.. list-table::
   :header-rows: 1

   * - Stage
     - r13
     - r16
     - r17
   * - after the tree (``4_cts.odb``)
     - 10,601
     - 0
     - 906
   * - after global route (``5_1_grt.odb``)
     - 10,808
     - 1,016
     - 1,264
   * - ECO database (``7_eco.odb``)
     - 10,808
     - 1,016
     - 1,264 (the ECO swaps Vt only)
   * - of these, on chains ending at same-leaf ``SI`` pins
     - 6,659
     - 5
     - 4
   * - at cross-leaf ``SI`` pins and first ``SI`` pins
     - 3,208
     - 447
     - 508
   * - at macro pins
     - 72
     - 51
     - 55
   * - at register pins
     - 22
     - 9
     - 32
   * - at logic gates (mostly ahead of macro inputs)
     - 316
     - 504
     - 665
   * - on chains with mixed ends
     - 531
     - 0
     - 0
   * - cells HB1 / HB2 / HB3 / HB4 (xp67, RVT)
     - 0 / 0 / 0 / 10,807
     - 466 / 166 / 115 / 269
     - 743 / 159 / 129 / 232

r13 also has one ``BUFx4_ASAP7_75t_SL`` and r17 one ``BUFx2_ASAP7_75t_R`` under a ``hold`` name.
The tier cells are used as intended: a small shortfall gets ``HB1xp67`` and only shortfalls above
26 ps get ``HB4xp67``. The global-route repair of r16 took 28 minutes of the stage's 97 (setup
repair 47), in twelve ``repair_timing -hold`` calls.

Sign-off
--------

r16 ran ``make signoff`` in its build folder, so every step after global route ran at 3ae52fa
(eight threads). ``signoff`` ended in SIGNOFF FAIL with 25 groups passed and three failed:

.. code-block:: text

    FAIL  slack        40 of 42 items passed
            fail hold/func/FF: -0.000689 ns (at least 0), u_cancel.last_line[7]$_SDFF_PP0_/QN to
                 u_fifo.read_lap$_SDFFE_PP0P_/SI; 1 of 24576 endpoints miss, by 0.000689 ns in all
            fail hold/shift/FF: -0.000689 ns (at least 0), same path
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 114.39 ps (at most 60), u_cancel.bm_line[104]$_DFF_P_/CLK;
                 42 of 11487 pins over
    FAIL  record       15 of 16 items passed
            fail cell_area_um2: 12221, recorded as 13228 (within 265)

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - r13
     - r16
   * - placed cells / hold cells
     - 102,886 / 10,808
     - 93,271 / 1,016
   * - cell area (um2)
     - 13,228
     - 12,221 (-1,007, -7.6%)
   * - workload power at TT (mW)
     - 77.44
     - 77.32 (-0.12)
   * - of it macros / clock / sequential / combinational (mW)
     - 60.36 / 4.44 / 7.60 / 5.04
     - 60.36 / 4.44 / 7.61 / 4.91
   * - leakage (mW)
     - 1.80
     - 1.79
   * - setup func SS / TT / FF (ps)
     - +6.3 / +172.2 / +237.7
     - +6.1 / +210.0 / +261.5
   * - hold func SS / TT / FF (ps)
     - +37.9 / +25.7 / +10.2
     - +28.5 / +10.3 / -0.7
   * - hold shift SS / TT / FF (ps)
     - +31.8 / +22.5 / +10.2
     - +28.5 / +10.3 / -0.7
   * - insertion / skew / port skew at SS (ps)
     - 274.2 / 58.3 / 20.5
     - 274.4 / 59.4 / 21.4
   * - clock-pin slew at TT (ps)
     - 59.0
     - 114.4
   * - wire length (um), router markers
     - 545,340, 0
     - 543,042, 0
   * - static IR drop
     - 2.38%
     - 2.38%
   * - mutants, coverage
     - 26 of 30, 18 of 20; 99.8%, 99.7%
     - the same

The record group fails because the cell area moved by more than its 2%, as expected of this job;
the other figures of ``runs/signoff.csv`` are within their bounds. The hold-cell target (at most
2,000) is met on r16's database, but the power target is met only by 0.12 mW: the workload power
is 60.4 mW of macros and 17 mW of standard cells, and the 9,792 fewer hold cells took only
0.13 mW off the combinational share. Each of them hung on a shift path, which toggles only with
the data of its launch flop, so a delay cell there adds little power.

The hold miss is a shift path across two clock-gate branches. ``u_cancel.last_line[7]`` hangs on
a leaf of the reader's pipeline gate (clock arrival 163.3 ps at FF) and ``u_fifo.read_lap`` on a
leaf of the FIFO's output gate (197.0 ps). The SI pin is driven straight from QN with no cell.
The global-route repair ended with one cross-leaf endpoint at 16.0 ps, below its 18 ps margin
(``FLW-0983``), and sign-off reads the path 16.7 ps lower. The cross-leaf margin covered r13's
worst error near the margin (17.9 ps), but an endpoint that the repair leaves below its margin is
not covered.

The slew miss is one leaf net, ``clk_u_reader_u_pipe_gate_leaf_net_48`` (40 flops, a
``BUFx16f_ASAP7_75t_SL``), whose driver, sinks and total capacitance are r13's. Its routing is not:
the extracted resistance from the driver to the east end of the leaf is 3.19 kOhm in r16 against
1.54 to 1.67 kOhm in r13, so the wire delay to ``bm_line[104]`` rose from 12.5 to 38.1 ps and the
slew from 44.1 to 114.4 ps. r13 met the limit by 1.0 ps, so the tree has no margin for a leaf net
that the router takes along a longer path. The flow's leaf nets carry no layer floor or
non-default rule.

r17 took the same steps with ``FOC_TREE_HOLD = 1`` and six threads. Its tree step put 906 cells
at the tree's margins, and its global-route repair 358 more. The flow's extracted reports of r17
read setup +1.1 ps and no hold miss after routing (``6_finish.rpt``), and the ECO's own timing
reads setup +5.6 ps at SS and hold +2.6 ps at FF after 11 Vt swaps, against -0.5 ps at FF in
r16.

r17's ECO database was then judged by ``signoff run --only slack,clocks`` in a folder of its own
(four threads). Setup and hold passed in both modes at SS, TT and FF, and the clocks group failed
on the same leaf net as r16:

.. code-block:: text

    PASS  slack        42 of 42 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 111.78 ps (at most 60), u_cancel.bm_line[104]$_DFF_P_/CLK;
                 41 of 11487 pins over

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - r13
     - r16
     - r17
   * - setup func SS / TT / FF (ps)
     - +6.3 / +172.2 / +237.7
     - +6.1 / +210.0 / +261.5
     - +7.6 / +207.0 / +261.0
   * - hold func and shift SS / TT / FF (ps)
     - +37.9 / +25.7 / +10.2 (shift +31.8 / +22.5 / +10.2)
     - +28.5 / +10.3 / -0.7
     - +28.7 / +12.9 / +2.7
   * - insertion / skew / port skew at SS (ps)
     - 274.2 / 58.3 / 20.5
     - 274.4 / 59.4 / 21.4
     - 274.1 / 59.5 / 21.0
   * - clock-pin slew at TT (ps)
     - 59.0
     - 114.4
     - 111.8

With the tree step's repair, r17 meets hold where r16 missed it, for 248 more hold cells. Its
leaf net fails the same way, so the slew miss does not come from the hold repair but from the
routing of that leaf after the chains were ordered by leaf and the hold cells taken out. We made
``FOC_TREE_HOLD = 1`` the flow's setting.

r17's whole ``make signoff`` (six threads) then ended in SIGNOFF FAIL with 25 groups passed and
clocks (as above), electrical and record failed:

.. code-block:: text

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst _129548_/A 0.3216 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst _129548_/A 0.3216 ns (at most 0.32)

One data net misses the SDC's slew limit at SS by 1.6 ps; r16 passed this group. The record group
fails on the cell area as in r16. r17 has 93,483 placed cells and 12,229 um2 of cell area
(-999 um2 against r13), a workload power of 77.33 mW (-0.11 mW), 543,106 um of wire, no router
marker or deck error, and 2.38% static IR drop.

Setup margin
------------

The worst setup path at SS in r16 is ``u_estimator.u_correlator.second_im[1][6]`` to
``partial_im[1][24]`` at +6.1 ps, the same correlator cone as r13's worst path
(``first_im[1][5]`` to ``partial_im[1][24]``, +6.3 ps), so hold recovery took 0.2 ps of it. More
margin on that path would need one of:

- useful skew at the capture leaf: the capture clock arrives 42.7 ps before the launch clock in
  r13 (13.6 ps after reconvergence pessimism removal), and a delay buffer on the capture flops'
  leaf net (``insert_buffer -load_pins`` after the tree) would give that time back, at the cost
  of hold on the paths that those flops launch;
- a register stage in the correlator's partial sums, which lie outside the 27-cycle cancellation
  latency. That is an RTL change, which is not part of this job.

Next attempt
------------

Both runs are attempts at the hold-cell target, and r17 meets it with setup and hold passed
everywhere, so what blocks release 1.1 is the clock slew of one leaf net and, in r17, one data
pin 1.6 ps over its slew limit at SS. The own tree
(``flow/scripts/clock_tree.tcl``, ``clock_leaf_size 40`` and ``clock_leaf_span 60``) sizes each leaf for its estimated
wire, and r13's routing met the 60 ps limit by 1.0 ps. The next run should give the leaves margin
for a routed path of twice the estimated resistance, by a non-default rule or a layer floor of M3
on the leaf nets, or by smaller leaf clusters, and be judged at global route and after routing on
this net before a release run starts.

Not checked
-----------

- Neither run is a release run. Both started from r13's placement rather than from an empty
  ``build/``, and the tree step and global route ran with six threads, not the eight of
  ``make signoff``.
- r16's own checks ran. The floorplan and scan check with the chain trace passed (80 of 80), the
  scan shift simulation flushed all 8 chains of the ECO netlist and failed on the copy with one
  cut chain, latency and the four-state reset passed, the SLVT share is 16.1% (14,990 of 93,271)
  and no shape lies above M7 in the database or the GDS. The own clock check passed insertion
  (309.8 ps at SS, r13 308.5), skew (59.5 ps, r13 58.4) and port offset, and failed the tree slew
  at TT (115.2 ps on 42 pins). Its views and reports were stopped unrun, to give r17 the cores.
- r17's own checks, views and reports had not ended when this record was written.
- The power saving rests on the macros' typical views and on activity without cell delays, as
  every power figure of the project does.
- The hold margins come from one design's errors (r13). r16 shows that an endpoint which the
  repair leaves below its margin is not covered by them.
