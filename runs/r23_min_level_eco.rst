r23: the MIN_LEVEL ECO on release 1.1's routed block
====================================================

Release 1.2 adds the level gate of the slot-end pass (``MIN_LEVEL``, ``WEAK_COUNT``) as an ECO on
release 1.1's final database. r23 ran the ECO stage (``flow/min_level.mk``) on copies of r21's
``7_eco.odb`` and its SPEF, byte for byte what ``make signoff`` at 4ad713d built. The routing
trials are named after the databases they routed: t3 to t3g with the whole cones copied, p3 to p5
with the patch, ctl with no ECO at all. r23a is the first database through the whole stage and
``signoff``, from the stage's steps run one at a time (below), not from one timed
``make min-level-eco``; r23b is the stage after the fixes that r23a's sign-off called for.

.. image:: r23_min_level_eco.png

The picture shows the 570 rerouted nets by layer (M2 grey, M3 blue, M4 and M5 green, M6 and M7
orange) and the 391 new cells (black), cropped to what was drawn. The register file is the dense
cluster on the right, the slot-end pass the one in the middle.

Patched sources and the synthesized cones
-----------------------------------------

``make min-level-source`` copies ``rtl/``, ``tb/`` and ``model/`` to ``build/min_level`` and
applies ``eco/min_level/*.patch``. The patched RTL, synthesized with the flow's settings
(``make min-level-synth``, 2 min 25 s at four threads), has 89,207 cells against release 1.1's
88,564, and ABC maps the whole design afresh, so its gates match release 1.1's by function only
where registers bound them. Register names match. The new registers are the 16 bits of
``cfg_min_level`` and of ``weak_count`` in ``u_regs`` and of the latched ``level`` in
``u_slot_update``, and ``below_level``, 49 flops in all. Two registers change their next state:
``table_tracked`` (the tracked offset of the pass) and ``reg_rdata``.

The 26 flops that synthesis names ``_NNNNNN_`` (the ``[[retimed]]`` registers) have other numbers
in the two netlists. They stay out of every cone: no cone starts or ends at one.

.. code-block:: text

    synthesized fan-in cones          combinational cells
    reg_rdata                         241 (+47 shared)
    table_tracked                     162 (+22 shared)
    cfg_min_level, weak_count,        309
    level, below_level
    all, the 49 flops apart           708

Copying the whole cones
-----------------------

The first stage copied all 708 gates less those that matched a gate of the block by function and
input nets (239) and the new netlist's buffers (115): 49 flops and 374 gates, and 121 gates of the
old cones were swept. 691 nets had new pins (716 once the flops spread over more leaves). The
routing session holds every other net (below), and it did not converge in any trial:

.. code-block:: text

    trial  held as            placement                       router markers by pass
    t3     special wires      as legalized                    2018 632 611 246 176 ... 53 215 ... 99 285 170 113 103 (29 passes, stopped)
    t4     obstructions       as legalized                    1887 694 640 325 ... 180 180 180 (15, stopped)
    t3d    obstructions       spread to 60% per 5 um bin      2393 705 648 346 ... 150 142 (13, stopped)
    t3e    obstructions       spread, pin access checked      2386 781 679 258 ... 80 231 ... 127 (31, stopped)
    t3g    as t3e, clocks on M4 to M7                         2478 685 673 259 190 163 151 137 (8, stopped)

Three causes were found and fixed in turn:

- The routing session had no timing, so the global router found no clock net and routed the
  rerouted clock leaves on M2 among the cones (``GRT-0019 Found 0 clock nets``). With the typical
  Liberty and the func SDC read, it finds the 527 clock nets and keeps them on M4 to M7 as the
  flow does.
- The global router does not count special wires against a layer's capacity (M2 usage 0.67%
  with the held wires in place), so its guides ran through fully used regions. Obstructions of
  the same shapes do count (M2's resources fell from 1,361,645 to 895,724).
- Obstructions side by side form corners that the net's merged shape does not have. With no ECO
  at all (ctl: r21's database with the 293 existing nets of t3e's list unrouted and routed again)
  the router went 980, 135, 66, 6, 6, 2 and then stayed at two M2 corner-spacing markers between
  a routed net and three obstructions for 40 passes. The session therefore gives the global
  router obstructions and the detailed router special wires of the same shapes.

The placement was also changed twice. One 10 um tile of the register file took 143 new cells and
reached 69% of its area, so each new cell takes the nearest 5 um bin that stays below 60% of its
row area. And a new cell with a signal pin under which every M2 track is taken by held wires gets
no access point: seven such cells are moved after legalization, with a locked stand-in on the old
site.

The patch
---------

Most of the work lay in the two changed cones, whose 403 gates the new netlist had mapped
afresh, so almost none matched. They stay as they are now. ``eco/min_level/patch.sv`` takes their
release 1.1 next state and gives the new one (``flow/scripts/min_level_patch.tcl``: Yosys and ABC
on the flow's libraries, cells and area script), and ``eco/min_level/patch_bind.txt`` names the
pins it takes and drives:

- ``table_tracked``: the old next state, except in the SUM step of a UE below the level, where
  the register keeps its value.
- ``reg_rdata``: the old next state, except on a local read of 0x08 or 0x09 out of reset, which
  returned 0 in release 1.1 and now returns ``MIN_LEVEL`` or ``WEAK_COUNT``. The next state of
  ``reg_ack`` is 1 for exactly those accesses out of reset and stands in for the reset.

``signoff`` equiv proved the database after the cones and the patch against the resynthesized
patched netlist (6 of 6 items, 88 s), and the database with the whole cones copied before it
(6 of 6, 122 s), with rtl passing on that one as well.

The stage in r23a
-----------------

.. code-block:: text

    step                  result
    8_1 cones             49 new flops; 312 cone gates: 48 matched in the block, 48 buffers dropped, 216 copied
    8_1 patch             136 cells synthesized, 10 buffers dropped, 126 placed
    8_1 sweep             0 cells (every old cone still drives its register through the patch)
    8_2 placement         391 new cells; 257 moved to another bin; pin access rounds 13, 1, 1, 1, 0 cells;
                          mean move 1.01 um, largest 4.79 um; 442 fill and decap cells under new cells,
                          468 fill cells in the gaps around them
    8_2 clock and scan    49 flops on 18 existing leaves (at most three on one), chains 1 and 2 longer
                          by 38 and 11 (1,667 and 1,639 flops)
    8_3 round 1           562 changed nets; markers 984 326 210 53 19 19 11 11 11 11 11 11 (12 passes, 32.6 min
                          at six threads beside other runs); the 11 markers name 19 nets, 7 of them held
    8_3 round 2           19 nets; markers 80 25 21 5 1 ... 1 (30 passes, 9.7 min); the marker names 2 nets, 1 held
    8_3 round 3           2 nets; markers 12 0 (2.1 min)
    8_4, 8_5, endpoints,  423 s: DEF read back, SLVT swaps (139 on paths, 2 on slew), extraction, the
    GDS                   four endpoint tables and the GDS

The nets rerouted are the 562 whose pins changed and 8 held nets that lay over a new cell's pin
access and were freed for rounds 2 and 3 (``8_3_freed_nets.txt``): ``_007528_``, ``_063399_``,
``_069027_``, ``_073440_``, ``net19332``, ``net19547``, ``net21450``, ``net23307``. Every other
net keeps its wires, which ``signoff``'s frozen figures measure.

The first run of the stage through its last steps took 183 s and failed the endpoint check: 16
endpoints at SS below zero, the tracked offset's bits at -31.8 to -68.6 ps (the old adder's path
now passes two patch gates) and ``weak_count[14]`` at -43.7 ps. It had extracted the block
without first reading the platform's ``setRC.tcl``, which release 1.1's ECO reads, and that
extraction differed from release 1.1's (115 against 129 MB of SPEF, hold at FF on an unchanged
path +3.99 against +0.42 ps). The stage now lets release 1.1's timing ECO (``flow/scripts/eco_timing.tcl``)
extract the block as release 1.1 did and swap the cells of every path within 5 ps of failing to
their SLVT twins, which share outline and pins, so no wire changes:

.. code-block:: text

    ECO before     slow  setup worst -77.037712 ps
    ECO swap round 1: 20 paths within 5 ps, 139 cells swapped, worst -77.04 ps
    ECO after slew swaps: 141 threshold-voltage swaps, 0 resized
    ECO routed     slow  setup worst 5.423217 ps
    ECO routed     fast  hold  worst 0.421399 ps

Every endpoint before and after
-------------------------------

``flow/scripts/min_level_endpoints.tcl`` times every endpoint of release 1.1's database (its own
SPEF) and of the ECO's (its ECO's extraction), one corner a session, and
``flow/scripts/min_level_compare.py`` compares them (``endpoints.rpt``):

.. code-block:: text

    mode   corner check  endpoints  new  gone  worst before  worst after  below zero  worse by >5 ps
    func   SS     setup      24746   98     0         5.42         5.42           0            1233
    func   SS     hold       24736   98     0        25.96        25.96           0              56
    func   FF     setup      24746   98     0       280.06       280.05           0             820
    func   FF     hold       24736   98     0         0.42         0.42           0              19
    shift  SS     setup       8402   64     0      6393.91      6392.14           0             871
    shift  SS     hold        8097   64     0        35.01        33.15           0              27
    shift  FF     setup       8402   64     0      6685.22      6684.21           0             427
    shift  FF     hold        8097   64     0         6.84         4.34           0              10
    PASS no endpoint below zero after the ECO, in both modes at SS and FF

No endpoint went below zero, so no cell beyond the SLVT swaps was needed. The worst setup path at
SS (+5.42 ps, the correlator) and the worst hold path at FF (+0.42 ps, a shift path of the
coefficient table) are release 1.1's own and did not move. Many setup endpoints lost more than
5 ps: the 18 clock leaves that took new flops were rerouted, which moves the clock arrival at
their other flops, and the reused gates drive more load (the reciprocal of the slot-end pass
lost 200 ps, from +364 to +141 ps at SS).

Sign-off of r23a
----------------

``signoff run signoff/foc_min_level.toml --record`` on r23a's database. The groups below had
reported when the record was written; the rest is in the table of the README.

.. code-block:: text

    PASS  lock, size, structure, design, bench (16 of 16), parasitics, slack (42 of 42), grid,
          placement, corners, crossings, equiv (6 of 6), coverage, macros, constrained, clocks,
          exceptions, sdc
    FAIL  electrical   fail slew/func/SS: 32 pins over; worst eco_ml_143195/B 0.3319 ns (at most 0.32)
    FAIL  frozen       fail listed: 1 frozen.except names that match no change: FILLER_*
    FAIL  lvs          fail gds/wires: 15 wires, vias or pins of the database are missing from the GDS
                       fail shorts: 21 shorts: ... _008628_ to net25014 to the inside of
                       u_regs.cfg_min_level[7]$_SDFFE_PP0P_ ...

Three causes, each fixed in the stage for r23b:

- Slew: the stage had dropped the new netlist's buffers, so one new decode gate (a NAND2x1) drove
  the 32 loads that ABC had split over buffers. The buffers are now copied.
- GDS: with no SPEF given, release 1.1's timing ECO extracts first and writes its database and
  DEF after that extraction, which reorders wires and, as in r08, left M2 shapes of the database
  out of the GDS. The stage now extracts in a session of its own
  (``flow/scripts/min_level_extract.tcl``, as the timing ECO does) and hands the SPEF over.
- Shorts: held wires lay over new cells' own metal. Flops (and a few gates) carry M2 inside, and
  held M2 wires over them short to it; the router does not check one fixed shape against another
  (special wires against an instance). Every held net whose M2 lies over a new cell's M2 is now
  routed again, and a new cell under a held M1 or V1 shape is moved in the pin access rounds.

``frozen`` counts no fill or decap cell, so the ``FILLER_*`` exception matched nothing and is
gone; the 49 new flops stay excepted from the clock tree comparison.

r23b
----

The stage with the three fixes (``make min-level-eco`` at eight threads in a copy of this
checkout, from the cones on):

.. code-block:: text

    8_1 cones and patch   49 flops, 244 cone gates copied (68 matched), 136 patch gates, buffers kept
    8_2 placement         429 new cells; pin access rounds 13, 1, 0 cells; 463 fill and decap cells
                          removed, 500 fill cells in the gaps
    8_3 nets              669: 604 with changed pins and 65 held nets over a new cell's own M2
    8_3 round 1           1115 308 261 52 32 29 24 20 20 13 13 12 12 11 11 11 11 38 23 21 21 (20 passes)
    8_3 round 2           32 nets named by the markers (15 of them held); 114 36 15 2 2 1 ... 4 4 0
    8_4, 8_5, endpoints,  404 s: DEF read back, extraction apart, 126 SLVT swaps (worst -47.83 ps
    GDS                   before them), the endpoint tables and the GDS

Round 2's markers also named the ground net, which the splice then looked for among the routed
nets and stopped; the nets were spliced by hand with the ground net left out, and the routing
script now lists signal nets only. The run therefore gives no single stage time: from the
placement to that stop took 2,345 s, round 2 included twice, and the steps after it 404 s.

684 nets were rerouted: the 669 above and 15 held nets freed for round 2. The endpoint tables:

.. code-block:: text

    mode   corner check  endpoints  new  gone  worst before  worst after  below zero  worse by >5 ps
    func   SS     setup      24746   98     0         5.42         5.69           0             866
    func   SS     hold       24736   98     0        25.96        25.96           0              92
    func   FF     setup      24746   98     0       280.06       278.17           0             693
    func   FF     hold       24736   98     0         0.42         0.32           0              65
    shift  SS     setup       8402   64     0      6393.91      6392.16           0             444
    shift  SS     hold        8097   64     0        35.01        33.10           0              30
    shift  FF     setup       8402   64     0      6685.22      6684.24           0             357
    shift  FF     hold        8097   64     0         6.84         0.32           0              17
    PASS no endpoint below zero after the ECO, in both modes at SS and FF

Hold at FF fell from +0.42 to +0.32 ps; which path that is was not read before this record was
written. No repair was needed. ``signoff`` ran only its lvs, electrical, frozen and goals groups on r23b's
database:

.. code-block:: text

    electrical   13 of 14: the slew of r23a is gone; only its open-items row, now stale, failed
    frozen       7 of 8: likewise; cells_added 429, cells_removed 0, cells_resized 111 (SLVT
                 swaps), cells_moved 0, nets_rerouted 675 (fill cells are not counted)
    goals        the three ECO goals pass; the two of the locked limits need figures that the
                 other groups measure
    lvs          6 of 7: every shape of the database is in the GDS; 8 shorts are left, among them
                 _008628_ to the inside of u_regs.weak_count[7]$_SDFFE_PP0P_ and
                 _000698_ to eco_ml_net_156_Y to eco_ml_net_38

So the extraction and buffer fixes work, and the held-wire fix removed 13 of the 21 shorts. The
eight left were not read before this record was written. r23b is not signed off, and the whole
run with the record and the release bars is the next step.
