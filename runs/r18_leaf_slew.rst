r18 to r20: the leaf net's clock slew
=====================================

r16 and r17 (runs/r16_hold_recovery.rst) met the hold-cell target of release 1.1, and r17 met
setup and hold everywhere, but both failed the kit's 60 ps clock slew at TT on one leaf net,
``clk_u_reader_u_pipe_gate_leaf_net_48`` (40 flops, ``BUFx16f_ASAP7_75t_SL``), and r17 one data
pin's slew at SS by 1.6 ps. These runs are the third and fourth attempts at release 1.1:

- r18 (9ce2fc6): global route weighs each path's resistance, and the ECO swaps to SLVT the driver
  of any pin within 10 ps of its slew limit at SS. ``make signoff`` from r13's placement.
- r19 (9ce2fc6): the same commit from a clean checkout, as release candidate. Stopped in detailed
  routing once r18 had shown the clock slew still failing.
- r20 (5c865bd): a leaf net estimated above 53 ps at SS after global route's repairs is split
  between its driver and a copy; the global-route stage alone, on r18's tree database. It
  stopped in the hold repair after the split, so the split is now off (``FOC_LEAF_SPLIT = 0``).

The block's picture of r18 (``scripts/layout_picture.py``) is byte for byte r17's
(runs/r17_hold_recovery.png), so it is not repeated. The two pictures below show the leaf net's
routed wires, drawn by ``scripts/net_route_picture.py`` from the ECO databases' DEF: M2 grey,
M3 blue, M4 and M5 green, M6 and M7 orange, the driver red and the 40 flops black. The box spans
x = 247 to 281 um and y = 32 to 46 um.

.. figure:: r13_leaf_route.png
   :width: 600

   r13: the east flops are reached along the top, on M2 and M3.

.. figure:: r18_leaf_route.png
   :width: 600

   r18: the resistance-aware router put most of the net on M6 and M7, but reaches the east flops
   down the west side, along the bottom and up the east side.

Cause
-----

The leaf's flops lie in three groups along x: 22 at 247 to 255 um, 6 at 260 to 264 um around the
driver (261 um), and 12 at 269 to 281 um, with dense arithmetic logic (XOR2 and MAJ cells, 1,110
instances in 16 by 7 um with fill and decap) between the driver and the east group.
``scripts/guide_path.py`` measured the path through the net's global-route guides from the
driver to the east flops:

.. code-block:: text

    run   path to bm_line[104] (um)   Manhattan (um)
    r13   27.4                        23.3
    r17   66.1                        23.3
    r18   69.5                        23.3

In r17 the route ran west to x = 251 um, south to y = 33 um, east along it and north again to the
east flops (read from the routed DEF), so the east flops saw twice r13's resistance. Global route
is not congested (no overflow, M2 and M3 at 28 to 29% in r17), so it is the tree that the router
built, not a lack of tracks, that takes this path. One other leaf of r17 passed the limit, at one
pin (``clk_leaf_net_362``, 62.9 ps); every other leaf stayed within 48.5 ps.

Probe at global route
---------------------

``scripts/clock_slew_probe.tcl`` routed r17's tree database (``4_cts.odb``, byte for byte
r18's and r19's) afresh, once per setting, and estimated each clock net's worst sink slew at TT on
the global routes (two threads each):

.. code-block:: text

    setting                        worst leaf (ps)   leaf_net_48 (ps)   wire (um)   route time
    default                        60.1              57.5               688,801     52 s
    set_routing_alpha 0.5 clocks   63.2              57.3               not kept    not kept
    -resistance_aware              39.8              39.8               688,005     3:02

The resistance-aware router put the worst leaf at 39.8 ps for the same wire, and was taken into
the flow (``ENABLE_RESISTANCE_AWARE = 1``; ``flow/post_global_route.tcl`` passes it to its
incremental rounds too). The probe routes once, before the flow's repairs. On r18's global-route
database, after them, the same fresh resistance-aware route estimated this net at 65.3 ps (r20's
test below), so what the repairs move around the leaf brings the long path back.

r17's data-pin miss (``_129548_/A``, 321.6 ps against 320 ps at SS in sign-off) read 323.6 ps in
the flow's own extraction of r17 (``7_eco.spef``), so the flow could see it. The ECO now lists the
cell pins within 10 ps of their limit at SS and swaps each net's driver to its SLVT twin, unless
the driver has less than 10 ps of hold slack. On r17's routed block that swapped one driver
(``_129547_``, ``INVx1_ASAP7_75t_R``) and left the four pins of the ``test_mode`` port's net,
which has no cell driver (318.9 ps at most, within the limit).

r18
---

``make signoff`` in a clone of 9ce2fc6, from copies of r13's results through ``3_place.odb`` (the
placement that a clean checkout of 9ce2fc6 gives: r19's ``3_place.odb`` equals r13's byte for
byte), eight threads for every step. The tree database equals r17's byte for byte, so the tree
step does not depend on the thread count. Stage times: tree 31:32, global route 1:20:21 (of it
setup repair 42:46), detailed route 54:57 (0 markers), final report 11:41.

Global route's log (the flow's new report, slow corner) still put this leaf first:

.. code-block:: text

    FOC clock net slew 103.8 ps ring_clk at clkbuf_0_ring_clk/A
    FOC clock net slew 68.6 ps clk_u_reader_u_pipe_gate_leaf_net_48 at ...upper2_re[2]$_DFF_P_/CLK
    FOC clock net slew 51.9 ps pipe_clk at clk_u_reader_u_pipe_gate_region_69/A
    FOC clock net slew 50.3 ps clk_leaf_net_321 at u_reader.read_user[2]$_DFFE_PP_/CLK

After routing, the flow's extraction (``6_final.spef``) read at TT:

.. code-block:: text

    77.1 clk_u_reader_u_pipe_gate_leaf_net_48      40 sinks
    53.9 ring_clk                                   1
    46.0 clk_spine_net_436                          7
    44.7 clk_leaf_net_371                          40
    40.8 clk_u_coef_table_g_half_0_u_clock_gate_leaf_net_255

The resistance-aware router took every other leaf from up to 62.9 ps (r17) to at most 44.7 ps,
but this leaf only from 111.8 to 77.1 ps: its guides still run the long way round (69.5 um),
now mostly on M6 and M7. ``scripts/clock_tree_check.tcl`` at TT on r18's routed database before
the ECO (``5_route.odb``, its own extraction) failed the same way (77.1 ps, 20 pins above 60 ps),
and passed insertion (240.5 ps at TT), skew (43.8 ps) and the port register offset (12.9 ps).

The ECO swapped no cell for setup (SS setup +7.0 ps in its own extraction) and one driver for
slew, the same ``_129547_`` as on r17.

``signoff`` ended in SIGNOFF FAIL with 25 groups passed. The clocks and record groups are open
under the rows of ``signoff/pending``; electrical fails only because its pending row no longer
covers a miss (the row is now removed):

.. code-block:: text

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*/SS: nothing fails under the pending row foc:electrical:slew/*/SS:
                 remove the row
    OPEN  clocks       14 of 16 items passed
            slew/func/TT and slew/shift/TT: 76.399 ps (at most 60), u_cancel.bm_line[107]$_DFF_P_/CLK;
                 19 of 11487 pins over
    OPEN  record       15 of 16 items passed
            cell_area_um2: 12214, recorded as 13228 (within 265)
    PASS  slack        42 of 42 items passed
    SIGNOFF FAIL foc (not signed off): 25 passed; failed: electrical; open: clocks, record

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - r13
     - r17
     - r18
   * - placed cells / hold cells
     - 102,886 / 10,808
     - 93,483 / 1,264
     - 93,379 / 1,248
   * - cell area (um2)
     - 13,228
     - 12,229
     - 12,214 (-1,014, -7.7%)
   * - workload power at TT (mW)
     - 77.44
     - 77.33
     - 77.19 (-0.25)
   * - of it macros / clock / sequential / combinational (mW)
     - 60.36 / 4.44 / 7.60 / 5.04
     - not recorded
     - 60.36 / 4.38 / 7.59 / 4.85
   * - leakage (mW)
     - 1.80
     - not recorded
     - 1.78
   * - setup func SS / TT / FF (ps)
     - +6.3 / +172.2 / +237.7
     - +7.6 / +207.0 / +261.0
     - +9.5 / +231.9 / +278.2
   * - hold func and shift SS / TT / FF (ps)
     - +37.9 / +25.7 / +10.2 (shift +31.8 / +22.5 / +10.2)
     - +28.7 / +12.9 / +2.7
     - +26.4 / +11.4 / +0.9
   * - insertion / skew / port skew at SS (ps)
     - 274.2 / 58.3 / 20.5
     - 274.1 / 59.5 / 21.0
     - 274.6 / 57.1 / 20.8
   * - clock-pin slew at TT (ps)
     - 59.0
     - 111.8
     - 76.4
   * - wire length (um), router markers, deck errors
     - 545,340, 0, 0
     - 543,106, 0, 0
     - 540,875, 0, 0
   * - static IR drop
     - 2.38%
     - 2.38%
     - 2.38%

r18 meets the hold-cell target (1,248 against at most 2,000) and the power target (77.19 mW, below
r13's 77.44 mW by 0.25 mW), with setup and hold met in both modes at SS, TT and FF, and the data
pins' slew met. Hold at FF is the thinnest figure: +0.9 ps, on a shift path of the coefficient
table (``range_field[4][6]`` to ``range_field[1][18]/SI``). The worst setup path at
SS (+9.5 ps) is again in the correlator (``second_re[2][12]`` to ``partial_im[2][29]``), so the
note on setup margin in runs/r16_hold_recovery.rst stands. What keeps r18 from release is the one
leaf net's clock slew.

The own checks of ``make signoff`` on r18's ECO database:

- ``scripts/clock_tree_check.tcl``: SS and FF pass (insertion 306.4 and 206.3 ps, skew 57.2 and
  37.0 ps, port register offset 20.6 and 14.9 ps); TT fails on the slew (77.1 ps, 20 pins) and
  passes the rest (240.5 ps, 43.8 ps, 12.9 ps).
- Nothing above M7 in the database or the GDS; SLVT share 15.3% (14,274 of 93,379 cells).
- Floorplan and scan check with the chain trace: 80 passed, 0 failed.
- Latency: worst lane 15 cycles (limit 27). Four-state reset: no control output unknown.
- Scan shift: all 8 chains of the ECO netlist flush a walking one (lengths 1,628 to 1,629 and 79);
  the copy with one cut chain fails on chain 4.
- Views: 14 views pass their check, the abstract has 242 pins on their own layers and nothing
  above M7; the models and min views match the routed block at SS, TT and FF within +2 / -20 ps
  (``make reports``). ``make signoff`` ended at 21:07 with exit 2, from the sign-off run and the
  clock check at TT.

Hold cells by class (``scripts/hold_buffers.tcl``):

.. list-table::
   :header-rows: 1

   * - Stage
     - r13
     - r17
     - r18
   * - after the tree
     - 10,601
     - 906
     - 906
   * - after global route, and on the ECO database
     - 10,808
     - 1,264
     - 1,248
   * - at same-leaf ``SI`` pins / cross-leaf and first ``SI`` pins
     - 6,659 / 3,208
     - 4 / 508
     - 0 / 505
   * - at macro pins / register pins / logic gates / mixed
     - 72 / 22 / 316 / 531
     - 55 / 32 / 665 / 0
     - 55 / 30 / 658 / 0
   * - HB1 / HB2 / HB3 / HB4 (xp67, RVT)
     - 0 / 0 / 0 / 10,807
     - 743 / 159 / 129 / 232
     - 734 / 167 / 126 / 220

r18 also has one ``BUFx2_ASAP7_75t_R`` under a ``hold`` name.

r19
---

``make signoff`` from a clean checkout of 9ce2fc6 (empty ``build/``, eight threads), started at
16:17 beside r18. Its placement equals r13's byte for byte and its tree database r18's; its
global-route database differs from r18's in bytes, with the same log figures (hold classes,
slacks, wire of 689,745 um, the clock net report). It was stopped in detailed routing at 19:18,
once r18's routed database had shown the leaf at 77.1 ps, since it would have repeated r18.

r20
---

``flow/scripts/leaf_split.tcl`` runs after global route's three rounds of repair, on their
parasitics. A leaf net whose sinks' slew is estimated above ``FOC_LEAF_SLEW_MAX`` (53 ps at SS)
has its flops halved along the longer side of their box; a copy of the driver, on the same parent
net, takes the half farther from the driver, and hold is repaired again. 53 ps is the 60 ps limit
divided by the worst ratio of routed slew at TT to this estimate that r18's leaves showed
(77.1 / 68.6 = 1.12); r18's next leaf read 50.3 ps there.

On r18's global-route database, with a fresh resistance-aware route and the Liberty at TT, the
split took this leaf's estimate from 65.3 ps to 20.1 and 22.6 ps for its two halves. A first
version made the new net before incremental routing was opened, and the detailed placer stopped
in the router's callback (signal 11 in ``addDirtyNet``); the flow makes it inside.

r20 ran the global-route stage of 5c865bd in a clone, from copies of r18's results through
``4_cts.odb``, with eight threads. Up to the split it repeated r18's figures (setup repair took
50:37 against 42:46, beside other runs; the hold classes ended at the same worst values). The
split then took exactly the one leaf net:

.. code-block:: text

    [INFO FLW-0994] leaf clk_u_reader_u_pipe_gate_leaf_net_48: 68.6 ps estimated, 20 of 40 flops
                    moved to clk_u_reader_u_pipe_gate_leaf_48_split at 269.9 41.8
    [INFO FLW-0995] leaf nets over 53 ps: 1, split: 1

The placer legalised the copy and incremental routing ended. The hold repair that follows found
548 cross-leaf shift endpoints (542 before the split) and stopped at its first cell:

.. code-block:: text

    [INFO FLW-0981] hold margin 18.0 ps, HB1xp67_ASAP7_75t_R: 2 endpoints, 0 others held out
    [ERROR EST-0104] inconsistent parasitics state

so the stage failed after 1:33:42 and wrote no ``5_1_grt.odb``. The same repair had run in the
round before the split with the same calls, so the state that it finds inconsistent comes from
the split's incremental round. Not tried: the split ahead of the hold round (after setup), which
would need no second hold repair. Until one of these is routed and signed off, ``FOC_LEAF_SPLIT``
is 0 and the flow is r18's.

Not checked
-----------

- r18 is not a release run: it started from r13's placement (which r19 showed equal to a clean
  checkout's). r19 was stopped before routing ended.
- r20 stopped in global route, after the split and before any routing. Whether the halves meet
  60 ps at TT once routed is not known, and the flow's setting leaves the split off.
- The probe's slews are global-route estimates at TT, one route each; the flow's report is at
  SS. Neither equals the routed figure (68.6 ps estimated at SS, 77.1 ps routed at TT on the
  failing leaf, 50.3 and 39.4 ps on ``clk_leaf_net_321``).
- The 1.12 ratio comes from one net of one run.
