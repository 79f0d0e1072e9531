Runs
====

Each row is one run of the flow or of a check that decided something; its record is the file
named in the first column. Slacks are at the slow corner (SS, 0.63 V, 100 C) with the func
constraints, 5% derates and setup uncertainty, on placement parasitics unless the stage says
otherwise. Insertion and skew of ``core_clk`` are those of ``scripts/clock_tree_check.tcl`` at SS,
on the extracted routed database unless the column says otherwise. Hold buffers are the cells
that hold repair inserted, counted by ``scripts/hold_buffers.tcl``. Area is the standard-cell
area without taps and fill. ``runs/signoff.csv`` holds the
main figures of the last whole sign-off run, written by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Insertion SS (ps)
     - Skew SS (ps)
     - Hold buffers
     - Overflow
     - DRC
     - Cells / area (um2)
   * - r01_synthesis
     - a139213
     - synthesis, ITERATIONS 2 and 1
     - -398 (ideal clocks, ITERATIONS 2)
     - -476
     - not run
     - not run
     - not run
     - not recorded
     - not run
     - not run
     - 97,321 / 11,623 (2); 84,168 / 10,030 (1)
   * - r02_place
     - 6ec21dd
     - detailed placement, no setup repair
     - -383.1
     - -380.8
     - +9.2 (ideal clocks)
     - not run
     - not run
     - not recorded
     - not run
     - not run
     - 94,099 / 12,106
   * - r03_place_stalled
     - 953fd2f
     - placement repair, stopped
     - -3,434 (blanket exception)
     - -113.0
     - not judged
     - not run
     - not run
     - not recorded
     - not run
     - not run
     - not recorded
   * - r04_place
     - 4441861
     - detailed placement with setup repair
     - -174.1
     - -21.9
     - +9.4 (ideal clocks)
     - not run
     - not run
     - not recorded
     - not run
     - not run
     - 93,888 / 12,347
   * - r05_scan
     - 8f44436
     - scan chains on the r02 database, shift simulation
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
     - not run
     - not run
     - 10,848 scan flops in 8 chains
   * - r06_place
     - 433b51b, ABC_AREA = 1
     - detailed placement with setup repair
     - -0.5
     - -0.0006
     - +9.3 (ideal clocks)
     - not run
     - not run
     - not recorded
     - not run
     - not run
     - 91,412 / 11,997
   * - r07_route
     - 3ca530d
     - GDS, whole sign-off run
     - -13.0 (extracted, signoff)
     - -0.082
     - -24.6 (FF, shift, scan_in[0])
     - 529.6
     - 143.1
     - 17,106
     - 0
     - 6 M4 spacing (router), deck clean
     - 111,941 / 13,764
   * - r08_eco
     - bd47fff
     - timing ECO on a copy of r07's routed database
     - +7.0 (extracted, signoff)
     - 0
     - -24.6 (FF, shift, scan_in[0])
     - 529.6
     - 143.1
     - 17,106
     - not run
     - 6 M4 spacing (as r07), deck clean
     - 111,941, 284 cells swapped to SLVT
   * - r09_clock_tree
     - f32a6fd, 5d1811b
     - own core_clk tree, tree stage only
     - -29.2 (after the CTS repair, placement parasitics)
     - not recorded
     - -49.7 (after the CTS stage's repair)
     - 390.3 (tree stage, M5 estimate)
     - 49.8 (tree stage)
     - 11,608 (CTS stage)
     - not run
     - not run
     - 490 tree buffers (2,873 with the tree builder)
   * - r10_signoff
     - 6639486 (flow), 6970678 (ECO on)
     - ``make signoff`` from a clean checkout, whole sign-off run
     - +7.0 (extracted, signoff)
     - 0
     - -24.6 (FF, shift, scan_in[0])
     - 529.6
     - 143.1
     - 17,106
     - 0
     - 6 M4 spacing (router), deck clean
     - 111,941 / 13,764
   * - r11_clock_tree
     - d893494
     - own tree in SLVT on r07's placement: tree stage, scratch global route, CTS stage with repair
     - -28.4 (after the CTS repair, placement parasitics)
     - not recorded
     - not judged
     - 317.8 (tree stage, M6 estimate)
     - 60.1 (tree stage)
     - 10,628 (CTS stage)
     - 0 (scratch global route)
     - not run
     - 478 tree cells
   * - r12_signoff
     - d893494
     - ``make signoff`` from a clean checkout at one commit, whole sign-off run
     - +6.3 (extracted, signoff)
     - 0
     - +10.2 (FF, func and shift)
     - 308.5
     - 58.4
     - 10,808
     - 0
     - 0 (router), deck clean
     - 102,886 / 13,228
   * - probe_scan_order
     - c7b686d (probe), r12's tree stage
     - scan chains re-stitched by clock leaf on r12's ``4_cts.odb``, the flow's repair, placement parasitics
     - -13.56 by leaf, -13.72 by location (after repair)
     - -0.097 by leaf, -0.100 by location
     - -3.04 (FF, first flop of chain 2, both orders)
     - not run
     - not run
     - 10,329 by leaf, 10,595 by location (396 and 963 at a 0 ps margin)
     - not run
     - not run
     - not recorded
   * - r13_release
     - b0982bb
     - ``make signoff`` from a clean checkout at one commit, whole sign-off run, then ``--release``
     - +6.3 (extracted, signoff)
     - 0
     - +10.2 (FF, func and shift)
     - 308.5
     - 58.4
     - 10,808
     - 0
     - 0 (router), deck clean
     - 102,886 / 13,228
   * - r14_min_views
     - b7ba33a
     - ``make views`` and ``make views-compare`` on r13's ECO database and sign-off SPEF (min views added)
     - not run (r13's database)
     - not run
     - not run
     - not run
     - not run
     - 10,808 (r13's database)
     - not run
     - not run
     - 102,886 / 13,228 (r13's database)
   * - r15_signoff
     - b9f200c
     - ``make signoff`` in a fresh clone on a copy of r13's flow and ECO results: flow and ECO up to date, every step after them run
     - +6.3 (extracted, signoff)
     - 0
     - +10.2 (FF, func and shift)
     - 308.5
     - 58.4
     - 10,808
     - 0
     - 0 (router), deck clean
     - 102,886 / 13,228
   * - probe_hold_estimate
     - d32cd1f
     - probe on r13's databases: the flow's hold estimate against sign-off's, by endpoint class
     - not run
     - not run
     - not run
     - not run
     - not run
     - 10,808 (r13's database)
     - not run
     - not run
     - 102,886 / 13,228 (r13's database)
   * - r16_hold_recovery
     - 3ae52fa
     - r13's placement, chains by leaf, hold by class after global route; ``make signoff`` from route on, SIGNOFF FAIL (one hold endpoint, one leaf net's slew, the record)
     - +6.1 (extracted, signoff)
     - 0
     - -0.7 (FF, func and shift)
     - 274.4 (signoff)
     - 59.4 (signoff)
     - 1,016
     - 0
     - 0 (router), deck clean
     - 93,271 / 12,221
   * - r16_hold_recovery, r17
     - 3ae52fa, ``FOC_TREE_HOLD = 1``
     - as r16, with hold also repaired after the tree; ``make signoff`` from route on, SIGNOFF FAIL (the same leaf net's clock slew, one data pin's slew at SS by 1.6 ps, the record); setup and hold pass
     - +7.6 (extracted, signoff)
     - 0
     - +2.7 (FF, func and shift)
     - 274.1 (signoff)
     - 59.5 (signoff)
     - 1,264
     - 0
     - 0 (router), deck clean
     - 93,483 / 12,229
   * - r18_leaf_slew
     - 9ce2fc6
     - resistance-aware global route and the ECO's slew swaps, from r13's placement, eight threads; ``make signoff``, SIGNOFF FAIL (the leaf net's clock slew 76.4 ps at TT, the record's cell area, a stale pending row); setup, hold and data slew pass, 77.19 mW
     - +9.5 (extracted, signoff)
     - 0
     - +0.9 (FF, func and shift)
     - 274.6 (signoff)
     - 57.1 (signoff)
     - 1,248
     - 0
     - 0 (router), deck clean
     - 93,379 / 12,214
   * - r18_leaf_slew, r19
     - 9ce2fc6
     - ``make signoff`` from a clean checkout, stopped in detailed routing once r18 had failed; placement equal to r13's, tree database to r18's
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 1,248 (after global route)
     - 0
     - not reached
     - not reached
   * - r18_leaf_slew, r20
     - 5c865bd
     - global route with the leaf split, on r18's tree database, eight threads; the split took the one leaf net, then the hold repair after it stopped with EST-0104 and the stage failed
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 0 (first pass)
     - not reached
     - not reached
   * - r21_release_1_1, r22
     - 4ad713d
     - global and detailed route with the leaf split, on r18's tree database, six threads; the split took the one leaf net, the hold repair after it ran, and the routed database met the clock slew (46.8 ps at TT, own check)
     - -15.6 (global-route estimate)
     - -0.147 (global-route estimate)
     - +9.1 (global-route estimate)
     - not run
     - not run
     - 1,252
     - 0
     - 0 (router)
     - not recorded
   * - r21_release_1_1, r21
     - 4ad713d
     - release 1.1: ``make signoff`` from a clean checkout, eight threads; its own sign-off failed only on the stale open-items rows of 4ad713d; the recording (9a6bd87) and the release run (2968315) on its database
     - +7.3 (extracted, signoff)
     - 0
     - +0.5 (FF, func and shift)
     - 306.5
     - 57.8
     - 1,252
     - 0
     - 0 (router), deck clean
     - 93,384 / 12,214
   * - r23_min_level_eco, t3 to t3g
     - this checkout
     - release 1.2 ECO with the whole changed cones copied, on r21's database: routing of the changed nets with every other net held did not converge (75 to 140 router markers after 13 to 31 passes); stopped
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - 1,252 (release 1.1's)
     - 0 (round 1 of the router)
     - 75 to 140 (router, stopped)
     - 423 new cells
   * - r23_min_level_eco, r23a
     - this checkout
     - release 1.2 ECO with the patch, the stage's steps one at a time, three routing rounds to 0 markers, SLVT swaps; ``signoff`` FAIL on slew (32 pins of one new net), LVS (GDS missing 15 M2 shapes, 21 shorts over new flops) and routing rules, and a stale frozen exception; equiv, slack, bench, coverage pass
     - +5.4 (own extraction); slack group passed
     - 0
     - +0.4 (FF)
     - 309.9
     - 61.2
     - 1,252 (release 1.1's)
     - 0
     - 0 (router); 153 rule markers and 21 shorts (signoff)
     - 93,775 / not recorded
   * - r23_min_level_eco, r23b
     - this checkout
     - release 1.2 ECO with r23a's three fixes (buffers copied, held nets over new M2 rerouted, extraction apart from the timing ECO), one ``make min-level-eco`` at eight threads
     - see the record
     - see the record
     - see the record
     - not run
     - not run
     - 1,252 (release 1.1's)
     - see the record
     - see the record
     - see the record

   * - r24_min_level_eco, r24a
     - this checkout
     - release 1.2 ECO with the fixed search for held wires over new M2 and a rule check after each routing round (special wires in detailed route, no neighbours); added markers 62, 10, 9, 5, 5; stopped after round 5
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - 1,252 (release 1.1's)
     - 0
     - 5 added markers (own check, stopped)
     - 429 new cells
   * - r24_min_level_eco, r24b
     - this checkout
     - as r24a with neighbours freed; 8 rounds to 0 added markers, 814 nets rerouted, about 4,975 s; ``signoff --record`` passed 27 groups and failed lvs and routing only on their stale open-items rows (record not kept)
     - +7.3 (signoff)
     - 0
     - +0.5 (FF)
     - not run
     - not run
     - 1,252 (release 1.1's)
     - 0
     - 0 (signoff routing, deck clean)
     - 93,813 / 12,267
   * - r24_min_level_eco, r24c
     - this checkout
     - release 1.2 ECO as in this checkout: joined obstructions in detailed route, 5 rounds to 0 added markers, 669 nets rerouted, one hold repair (SDFHx1 L to R); 3,444 s to a hold miss and 231 s after the hold step (r24d: 3,325 s in one run); ``signoff --record`` SIGNOFF PASS (29 groups), own checks, views and reports pass
     - +7.3 (signoff)
     - 0
     - +0.49 (FF, func and shift)
     - 311.9
     - 63.3
     - 1,252 (release 1.1's)
     - 0
     - 0 (signoff routing), deck clean, LVS 0 shorts
     - 93,813 / 12,267
   * - r24_min_level_eco, r24d
     - 56f7af0
     - r24c's stage once from start to end in a fresh copy, eight threads: 3,325 s; DEF, netlist and endpoint tables byte for byte r24c's
     - +5.4 (own extraction)
     - 0
     - +0.4 (FF)
     - not run
     - not run
     - 1,252 (release 1.1's)
     - 0
     - 0 added markers (own check)
     - 429 new cells
   * - r24_min_level_eco, r24e
     - fc2c7e0
     - the stage with the rule check of release 1.1's database and the tables before the ECO beside its first steps, seven threads, in a fresh copy beside r25's flow at eight: 3,071 s; rule check, DEF, netlist and endpoint tables byte for byte r24d's
     - +5.4 (own extraction)
     - 0
     - +0.4 (FF)
     - not run
     - not run
     - 1,252 (release 1.1's)
     - 0
     - 0 added markers (own check)
     - 429 new cells
   * - r25_release_1_2
     - aafa2b4
     - release 1.2: ``make signoff SIGNOFF_RELEASE=--release`` from a clean checkout, eight threads, 2 h 55 min; release 1.1's database rebuilt (``signoff`` on ``foc.toml`` SIGNOFF PASS, its figures those of r21's recording), the ECO stage in 1,750 s with r24's rounds and endpoint table, ``signoff`` on ``foc_min_level.toml --release`` SIGNOFF PASS (29 groups), own checks, views and reports pass
     - +7.3 (signoff)
     - 0
     - +0.49 (FF, func and shift)
     - 311.9
     - 63.3
     - 1,252 (release 1.1's)
     - 0
     - 0 (signoff routing), deck clean, LVS 0 shorts, 0 opens
     - 93,813 / 12,267
   * - r26_spare_trial
     - 03d2c29, 6f379d7
     - clock tree, four threads, 53 spare modules, release 1.2's synthesis script on the folded RTL; first attempt stopped at the spare hook (MACRO_PLACE_HALO cleared by the place stage)
     - -0.7 (placement)
     - -0.003 (placement)
     - not judged
     - not run (263.5 at TT, placement parasitics)
     - not run (50.7 at TT)
     - 919 after the tree
     - not run
     - not run
     - 28,364 design area at detailed placement, 3,233 spare cells
   * - r27_release_1_3
     - 1768ca5
     - release 1.3 build: ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout, eight threads, 2 h 27 min; ``signoff`` FAIL in the groups that read the netlist (spare tie nets named as their tie cells, fixed in 0fd2a9e), every other group passing; own checks, views and the models against the block pass
     - +13.3 (signoff)
     - 0
     - +1.52 (FF, func and shift)
     - 323.4
     - 63.9
     - 1,282
     - 0
     - 0 (signoff routing), deck clean, LVS 7 of 7
     - 96,088 / 12,526, of them 3,233 spares / 353.1
   * - r29_release_1_3
     - 5a3af2e
     - release 1.3 build with the mended RTL: ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout, eight threads, 3 h 33 min; ``signoff --record`` SIGNOFF PASS (27 groups), own checks, views and reports pass; then ``signoff --release`` on the same database at b3a0e77: SIGNOFF PASS (28 groups)
     - +14.3 (signoff)
     - 0
     - +3.44 (FF, func and shift)
     - 296.4
     - 68.0
     - 1,259
     - 0
     - 0 (signoff routing), deck clean, LVS 7 of 7
     - 96,320 / 12,544, of them 3,233 spares / 353.1
