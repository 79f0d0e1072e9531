r24: the MIN_LEVEL ECO with a rule check in each routing round
================================================================

r24 ran the release 1.2 ECO stage (``flow/min_level.mk``) on copies of r21's ``7_eco.odb`` and
its SPEF, byte for byte what ``make signoff`` at 4ad713d built, after the two causes below were
found in r23b's database. All runs were at eight threads, each beside a ``signoff`` run or
another trial at six to eight threads. r24a and r24b held the other nets as special wires in
detailed route, r24c and r24d as joined obstructions; r24d is the stage as it stands in this
checkout, run once from start to end.

.. image:: r24_min_level_eco.png

The picture shows r24c's 669 rerouted nets by layer (M2 grey, M3 blue, M4 and M5 green, M6 and
M7 orange) and the 429 new cells (black; the first in the list red), cropped to what was drawn
(``scripts/net_route_picture.py`` on ``8_min_level.def``). The register file is the dense cluster
on the right, the slot-end pass the one in the middle.

What r23b's database showed
---------------------------

LVS on r23b found 8 shorts and ``signoff``'s routing group 52 rule markers. Both were read on the
database (``odb`` and the router's own rule check, ``drt::check_drc``, on the spliced DEF):

- **Shorts.** Every one is a held M2 wire over a new flop's own M2 (an obstruction or an input
  pin). ``min_level_unroute.py`` looks for such wires, but it placed a new cell's shapes by its
  location and orientation alone, which for a flipped cell (FS) puts them one row off. With the
  instance's own transform it finds 36 held nets over new M2 (the buggy search had named 65,
  most of them wrong), among them the five that the shorts name (``_008628_``, ``_000698_``,
  ``net21881``, ``net26742``, ``_051615_``).
- **Rule markers.** The 52 are corner spacing and end-of-line keep-out on M2 to M5, each between
  a rerouted net and a held one, or two rerouted nets. In the routing session the held nets are
  special wires, and the router's rule check does not judge end-of-line or corner spacing
  against them: run on r23b's spliced block with every net regular it finds the same 52 markers
  (and 107 that release 1.1's database has at the same places); with the held nets made special
  again, it finds 8, each naming rerouted nets only. So the router ended its rounds clean on a
  block that is not.

The stage now
-------------

- ``min_level_unroute.py`` uses the instance's transform.
- After each spliced round, ``min_level_check.py`` reads the spliced DEF with every net a
  regular net, runs ``drt::check_drc`` over the area of the nets routed so far (2 um around
  their wires) and drops the markers that the same check of release 1.1's database
  (``8_3_start_drc.rpt``, whole die, 336 markers) has at the same place. Every signal net that
  an added marker names goes to the next round, held or not. A net named again after two rounds
  takes along the held nets with wires within 0.3 um of its markers on the marker's layer. Up to
  eight rounds; round 1 runs 8 passes of the router and later rounds 10.
- In the routing session the detailed router sees the held nets as obstructions, each net's
  shapes on a layer first joined into the fewest rectangles (the join takes two boxes whose
  union is a box). r23's obstructions, one a shape, had made corners that no merged shape has.
- After release 1.1's timing ECO, ``min_level_hold.tcl`` times hold at FF in the func mode on
  that extraction; the driver of each endpoint below zero takes its slower threshold-voltage
  twin (SL to L, L to R), which shares outline and pins.

The check is seen to fail on the input that it is for: on r23b's database it reports the 52
added markers that ``signoff`` found there.

r24a and r24b: special wires in detailed route
----------------------------------------------

r24a ran the check from round 1 on with 20 passes in round 1, 30 later, and no neighbours: added
markers fell 62, 10, 9, 5, 5, and ``net21450`` (17 pins) met another held net in each round. It
was stopped after round 5.

r24b is one ``make min-level-eco`` from the cones on, with the neighbours:

.. code-block:: text

    round   nets routed   added markers after the round   nets named (neighbours freed)
    1       640           47                              60
    2       60            20                              20 (91)
    3       111           15                              23 (115)
    4       138           11                              14 (59)
    5       73            8                               16 (61)
    6       77            6                               6 (22)
    7       28            1                               2
    8       2             0                               -

814 nets were rerouted (640 changed, 174 held nets freed). From the cones to the GDS took
4,861 s. The endpoint tables were stopped when a ``make`` in the same build folder began to route
round 1 again after a script had been edited, and were then made by hand (``make -o`` on the
finished databases, 114 s), so the stage took about 4,975 s: over the hour. Every endpoint stayed
at or above zero (setup at SS +5.42 ps, hold at FF +0.42 ps, both release 1.1's own paths).

``signoff run signoff/foc_min_level.toml --record`` on r24b's database passed 27 groups. The two
that failed, lvs and routing, failed only on their open-items rows, which no longer matched a
failure: 0 shorts, 0 opens, 0 routing rule markers. That record was not kept; r24c replaced it.

r24c: joined obstructions in detailed route
-------------------------------------------

Run on r24b's round-2 input (the same 60 nets), the joined obstructions left 9 added markers
against 20 with special wires, and the router converged in three passes. r24c is one
``make min-level-eco`` from the cones on with them:

.. code-block:: text

    8_1 cones and patch   49 flops, 244 cone gates copied (68 matched in the block), 136 patch gates
    8_2 placement         429 new cells; 258 moved to another 5 um bin; pin access rounds 13, 1, 0
                          cells; mean move 0.94 um, largest 4.79 um; 463 fill and decap cells removed,
                          500 fill cells in the gaps; 20 leaves, at most 3 new flops on one
    8_3 nets              640: 604 with changed pins and 36 held nets over a new cell's own M2

    round   nets routed   router markers   added markers after the round   nets named (neighbours)
    1       640           18               41                              40
    2       40            6                14                              6 (33)
    3       39            0                7                               3 (4)
    4       7             0                4                               1 (0)
    5       1             0                0                               -

    8_5 timing ECO        125 SLVT swaps on 20 paths within 5 ps at SS (worst -55.01 ps before)
    8_5 hold              1 endpoint below zero at FF: u_core_port.reg_wdata[13]/SI -4.81 ps,
                          driven by the new flop u_regs.cfg_min_level[13] over a short scan wire
                          from a leaf 42 ps earlier; SDFHx1 L to R: +4.84 ps

669 nets were rerouted: the 640 and 29 held nets freed by the rounds (``8_3_freed_nets.txt``),
among them two clock nets (``clk_region_net_428`` and the estimator gate's leaf 160), which the
clock tree checks below judge.

The first run stopped at the endpoint tables on that hold miss, after 3,444 s, and the hold step
was then written. The second run went on from the timing ECO's database (renamed to
``8_5_repair.odb``, the routing script's comment edited and set back to its old date): hold
step, GDS and the endpoint tables again, 231 s. So the stage took 3,444 s up to and including
a first set of endpoint tables plus about 100 s for the hold step.

r24d is one clean ``make min-level-eco`` at eight threads with the committed scripts (56f7af0), in
a fresh copy of r21's databases, beside a local CI run at six cores for its first 18 minutes:
**3,325 s** from release 1.1's database to the GDS and the endpoint tables, under the hour. Its
rounds, markers and hold repair are r24c's, and its ``8_3_route.def``, ``8_min_level.def``,
``8_min_level.v`` and ``endpoints.rpt`` are byte for byte r24c's, so r24c's sign-off below holds
for it.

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

The repaired endpoint is the worst shift hold at FF (+4.84 ps). No other endpoint needed a
repair.

r24e ran the stage of fc2c7e0 once, in which the router's rule check of release 1.1's database
(191 s) and the four endpoint tables before the ECO read only that database and so run beside
the cones, placement and round 1 (``make min-level-eco NUM_CORES=7``, in a fresh copy of r24d's
inputs, beside r25's flow at eight threads in its global placement and detailed placement):
**3,071 s**, with the same rounds, markers and hold repair, and ``8_3_start_drc.rpt``,
``8_3_route.def``, ``8_min_level.def``, ``8_min_level.v`` and ``endpoints.rpt`` byte for byte
r24d's. So the router gave the same wires at seven threads as at eight.

Sign-off of r24c
----------------

``signoff run signoff/foc_min_level.toml -j 8 --record`` on r24c's database, with the open-items
list empty, beside ``make min-level-checks`` at six threads:

.. code-block:: text

    PASS  lock, placement, size, structure, design, grid, parasitics, electrical, slack (42 of 42),
          corners, crossings, equiv (6 of 6), frozen (7 of 7), coverage, macros, lvs (7 of 7),
          constrained, clocks, exceptions, sdc, bench (16 of 16), power, routing (6 of 6), ir,
          gatesim (24 of 24), drc (3 of 3), rtl (7 of 7), mutants, goals (5 of 5)
    N/A   antenna, rebuilt, levels, faults, record (14 figures written to runs/signoff.csv)
    SIGNOFF PASS foc-min_level: 29 passed

    frozen   ports, pins, pin order, outline, placement and clock tree: 0 changes (49 new flops
             excepted from the clock tree); cells_added 429, cells_removed 0, cells_resized 110,
             cells_moved 0, nets_rerouted 668
    goals    cells_added 429 (at most 994), nets_rerouted 668 (at most 1230), cells_moved 0,
             bench_symbol_cycles 3281, die_area_um2 53571
    slack    setup +7.314 ps at SS (the correlator, release 1.1's path), hold +0.489 ps at FF
             (the coefficient table's shift path, release 1.1's)
    clocks   clock slew 55.7 ps at TT (at most 60), port skew 21.0 ps at SS (at most 45.2)
    power    77.26 mW; ir 2.38% on VDD

The stage counts 669 routed nets and ``signoff`` 668; the one net apart was not looked for.

``make min-level-checks`` on the same database:

.. code-block:: text

    clock tree (own)   SS insertion 311.9 ps, skew 63.3 ps, port registers 20.8 ps
                       TT insertion 246.2 ps, skew 49.9 ps, clock slew 57.0 ps, port registers 13.0 ps
                       FF insertion 212.5 ps, skew 43.7 ps, port registers 15.1 ps
    layers, cells      nothing above M7; SLVT 15.4% (14,488 of 93,813 cells)
    floorplan          80 passed, 0 failed; 10,972 of 11,520 shift paths on a shared leaf (95.2%)
    latency            worst lane 15 cycles (patched RTL)
    reset-x            PASS on the ECO's netlist, no control output unknown in 4,425 core cycles
    scan shift         8 chains flush (1,630, 1,665, 1,639, 1,629, 1,628, 1,629, 1,629 and 79);
                       the broken copy fails on chain 4, as it should
    views              14 views; models at SS, TT and FF against the routed block within the
                       comparison's bounds
    reports            func SS setup +7.3 ps, func FF hold +0.5 ps, shift FF hold +4.6 ps

The ECO's LEF was then compared with release 1.1's by ``make min-level-lef-check``
(``scripts/compare_lef.py``), which writes release 1.1's abstract from r21's ``7_eco.odb`` as the
views do (byte for byte r21's hand-off ``foc.lef``, 29 s) and reads both into pin blocks: the
same 242 pins with the same shapes and the same text otherwise; only the order differs (the DEF
read-back lists VDD and VSS first). With one supply strap moved by 8 nm in a copy, the
comparison fails on pin VDD. ``make min-level-checks`` now ends with it.

The two clock nets among the freed nets and the 49 new flops leave the own clock checks inside
their limits; the clock slew at TT rose from r21's 46.8 ps to 57.0 ps (own check), below 60.
