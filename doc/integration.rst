Integration of foc
==================

``foc`` is one flat hard macro in ASAP7 with the back end cut to M1 to M7, and the chip places
eight copies of it, one for each group of eight receive antennas. It runs on ``core_clk`` at
1105.92 MHz and on the register ring's ``ring_clk`` at 100 MHz. ``make signoff`` writes the views
below into ``build/views/`` and the reports quoted here into ``build/reports/`` and
``build/own_checks/``. The ports, formats and registers are in the interface document, and the
structure and the floorplan in the specification.

Every figure in these notes comes from run r21 (``runs/r21_release_1_1.rst``), release 1.1: a
whole ``make signoff`` from a clean checkout of ``4ad713d``, on the ECO's database ``7_eco.odb``,
with sign-off's figures from the recording and release runs on copies of that database. The
tables name the report that gave them, so that a later run replaces them table by table. r21's
database passed sign-off and every own check. It meets every clock tree target, setup and hold
pass in both modes at every corner, and the router left no marker. Release 1.1 keeps release
1.0's placement, outline, pins and RTL; its tree, hold cells and routing differ (1,252 hold cells
against 10,808 in release 1.0, r13 at ``b0982bb``). r21 wrote all 14 views below, the min views
included, from an empty ``build/``; before it the min views had been built only on r13's database
(r14, r15). Its abstract and constraints are byte for byte release 1.0's.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``foc.lef``
     - Abstract, pins on their own layers, the outline obstructed on M1 to M7
   * - ``foc.gds``
     - Layout of the ECO's database
   * - ``foc.v``
     - Netlist without fill, decap and tap cells
   * - ``foc_ss.lib``, ``foc_tt.lib``, ``foc_ff.lib``
     - Timing models, func mode, one corner each
   * - ``foc_ss_min.lib``, ``foc_tt_min.lib``, ``foc_ff_min.lib``
     - Min views: each corner's model with the early clock-to-output, for the minimum delays
   * - ``foc_ss.spef``, ``foc_tt.spef``, ``foc_ff.spef``
     - Extracted parasitics (ASAP7 has one rule set, so the three carry the same values)
   * - ``foc_func.sdc``, ``foc_shift.sdc``
     - The block's constraints by mode

Release 1.3
-----------

Release 1.3 is the next base: release 1.2's level gate is in the RTL, the offset latch is atomic
against ring table accesses and the core port registers its view of the ring reset (design
review, D1 and D2), and the block is implemented again from that RTL with spare cells for later
metal-only ECOs (the specification, Spare cells and Metal-only ECO). For chip integration:

- The outline (283.446 x 189.000 um), the pins, their order and layers, the ports, the clocks,
  the resets, the ring protocol and the registers are those of release 1.2. A ring table access
  now also waits while the block latches a slot's offsets (the interface, Where requests meet).
- The timing models, the min views, the abstract, the netlist, the GDS and the SPEF are new,
  since the block was synthesized, placed and routed afresh. A chip timed against release 1.2's
  models must read release 1.3's. r29's ``foc.lef`` has 242 pins on the same outline; it was not
  compared shape by shape with release 1.2's, whose views are not kept.
- The block holds 53 spare modules (3,233 cells, every name starting with ``spare_``) with their
  inputs tied low and their outputs open. Only the block's own ECOs use them, and the chip
  needs no constraint or entry for them. The spare flops are on no scan chain, so the chains'
  lengths are those of ``scan_chains.rpt`` of the release run, with the same ports and clocks.

Release 1.3 is signed off at ``b3a0e77``. Its figures come from run r29
(``runs/r29_release_1_3.rst``): ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout
of ``5a3af2e``, which wrote the 14 views from ``7_eco.odb``, and ``signoff run --release`` on
that database at ``b3a0e77``. The sections below keep release 1.1's figures (r21). Where release 1.3's differ,
r29 gave:

.. list-table:: Release 1.3 figures that differ from release 1.1's (r29, ``5a3af2e``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (r21)
     - Release 1.3 (r29)
   * - Setup func SS / TT / FF (ps)
     - +7.3 / +232.5 / +278.7
     - +14.3 / +241.4 / +305.0
   * - Hold func and shift SS / TT / FF (ps)
     - +26.0 / +11.1 / +0.5
     - +20.8 / +14.2 / +3.4
   * - Insertion SS / TT / FF (ps)
     - 306.5 / 240.6 / 206.4
     - 296.4 / 234.7 / 203.4
   * - Skew SS / TT / FF (ps)
     - 57.8 / 44.3 / 37.5
     - 68.0 / 53.8 / 47.1
   * - Port registers from the mean arrival, SS / TT / FF (ps)
     - 21.2 / 12.8 / 14.7
     - 18.1 / 15.0 / 18.3
   * - Clock slew at TT, every pin of the tree (ps)
     - 46.8
     - 53.4
   * - Models against the routed block, most optimistic arc
     - +1.1 ps (``ring_out_valid``, FF)
     - -0.2 ps (``ring_out_valid``, FF)
   * - Scan chain lengths, chains 0 to 7
     - 1,628 or 1,629 in chains 0 to 6, 79 in chain 7
     - 1,629 or 1,630 in chains 0 to 6, 79 in chain 7
   * - Placed cells, cell area
     - 93,384, 12,214 um2
     - 96,320 with 3,233 spares, 12,543.7 um2
   * - Workload power at TT (mW)
     - 77.19
     - 77.16

Release 1.2
-----------

Release 1.2 adds two registers, ``MIN_LEVEL`` at 0x08 and ``WEAK_COUNT`` at 0x09, and the level
gate of the slot-end pass (the interface and the specification, Level gate). It is an ECO on
release 1.1's routed block, so for chip integration:

- The outline, the pins, their order and the LEF abstract do not change, nor do the ports, the
  SDCs, the clocks, the resets or the ring protocol.
- With ``MIN_LEVEL`` at its reset value of 0 the block behaves exactly as release 1.1, so
  firmware that never writes 0x08 sees no change.
- The netlist, the GDS, the SPEF and the Liberty models are new, because 49 flops and the cells
  of the change were added and a few hundred nets rerouted inside the block. The Liberty models
  are written from the ECO's database and compared against it as for release 1.1 (Model against
  the routed block). A chip timed against release 1.1's models must read release 1.2's.
- The scan chains grow by the new flops, so chain lengths change (the ECO's
  ``scan_chains.rpt``); the chains keep their ports and clocks.

Release 1.2 is signed off by run r25 (``runs/r25_release_1_2.rst``): ``make signoff
SIGNOFF_RELEASE=--release`` from a clean checkout of ``aafa2b4``, which rebuilt release 1.1's
database, ran the ECO on it and wrote the 14 views below from the ECO's database
``8_min_level.odb``. The figures in the sections below are release 1.1's (r21); r25's release 1.1
lane repeated them. Where release 1.2's differ, r25 gave:

.. list-table:: Release 1.2 figures that differ from release 1.1's (r25, ``aafa2b4``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (r21)
     - Release 1.2 (r25)
   * - Insertion SS / TT / FF (ps)
     - 306.5 / 240.6 / 206.4
     - 311.9 / 246.2 / 212.5
   * - Skew SS / TT / FF (ps)
     - 57.8 / 44.3 / 37.5
     - 63.3 / 49.9 / 43.7
   * - Port registers from the mean arrival, SS / TT / FF (ps)
     - 21.2 / 12.8 / 14.7
     - 20.8 / 13.0 / 15.1
   * - Clock slew at TT, every pin of the tree (ps)
     - 46.8
     - 57.0
   * - Setup func TT / FF (ps)
     - +232.5 / +278.7
     - +232.1 / +280.0
   * - Shift hold SS / FF in the reports (ps)
     - +35.0 / +6.4
     - +33.2 / +4.6
   * - Workload power at TT (mW)
     - 77.19
     - 77.26
   * - Scan chain lengths, chains 0 to 7
     - 1,628 or 1,629 in chains 0 to 6, 79 in chain 7
     - 1,630, 1,665, 1,639, 1,629, 1,628, 1,629, 1,629, 79

Setup at SS (+7.3 ps), hold in both modes at every corner (+26.0 / +11.1 / +0.5 ps, the same
shift path in the coefficient table), the min views' spread (28.4 to 92.5 ps at SS, 16.9 to
71.9 ps at TT, 10.4 to 63.1 ps at FF), the IR drop (2.38%) and the LEF are release 1.1's. The
models against the routed block pass at SS, TT and FF within +2.0 to -20.0 ps; the worst is
again +1.1 ps on ``ring_out_valid`` at FF.

Outline and pins
----------------

The outline is 283.446 x 189.000 um (53,571 um2), origin at the south-west corner. Signal pins sit
on the edge, 0.024 um wide (the layer's minimum) and 0.4 um deep, on M4 on the west and east edges
and on M5 on the north and south edges. Positions are the pin centres along the edge, from the
south (west and east edges) or from the west (north and south edges).

.. list-table:: Pin map (``foc.lef``, r21)
   :header-rows: 1
   :widths: 10 8 37 45

   * - Edge
     - Layer
     - Pins
     - Position (um)
   * - west
     - M4
     - ``bin_tdata[31:0]``, ``bin_tuser[7:0]``, ``bin_tlast``, ``bin_tvalid``, ``bin_tready``
     - 12.012 to 90.492
   * - west
     - M4
     - ``ls_tdata[31:0]``, ``ls_tuser[11:0]``, ``ls_tlast``, ``ls_tvalid``, ``ls_tready``
     - 98.508 to 182.988
   * - east
     - M4
     - ``out_tdata[31:0]``, ``out_tuser[7:0]``, ``out_tlast``, ``out_tvalid``, ``out_tready``
     - 54.492 to 134.508
   * - north
     - M5
     - ``desc_tdata[63:0]``, ``desc_tlast``, ``desc_tvalid``, ``desc_tready``
     - 181.548 to 252.972
   * - north
     - M5
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_data[7:0]``, ``ring_in_valid``,
       ``ring_out_data[7:0]``, ``ring_out_valid``
     - 254.988 to 279.468
   * - south
     - M5
     - ``core_clk``, ``core_rst_n``
     - 2.076, 3.084
   * - south
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 181.548 to 279.468
   * - top
     - M7
     - ``VDD``: ten straps 0.544 um wide at x = 22.68 + 28.8 k; ``VSS``: ten at x = 8.28 + 28.8 k
     - y = 1.071 to 187.929

The ring is daisy-chained from one copy's ``ring_out_*`` to the next copy's ``ring_in_*``, both
on the north edge.

Layers and blockages
--------------------

Signals are routed on M2 to M7 (r21 wire length 132,438 um on M2, 207,242 on M3, 66,647 on M4,
39,926 on M5, 81,181 on M6 and 13,510 on M7, sign-off's routing figures). The grid uses M1 and M2
follow-pins, M5 vertical straps, M6 horizontal and M7 vertical straps. Nothing lies above M7 in
the database or the GDS (``scripts/layer_check.py``, r21).

The abstract obstructs M1 to M7 over the whole outline, and the chip's stack also ends at M7, so
no chip route may cross the block on any layer. Chip wires reach the signal pins from outside the
outline on the pin's own layer. Power enters only at the M7 strap pins, where the package lands
(see Power).

Clocks
------

``core_clk`` enters at the south-west corner and ``ring_clk`` on the north edge. The two are
asynchronous, and every crossing is inside the block. The ``core_clk`` tree is the block's own
(specification, Clock tree). Its spine of SLVT repeaters runs on M6 and M7 from the pin through
the estimator, bank 0 and bank 1 channels to the east region, and 97.1% of the 472.8 um of trunk
wire lies on those layers (``scripts/clock_tree_check.tcl``, r21). One leaf net,
``clk_u_reader_u_pipe_gate_leaf_net_48``, has a second driver for its eastern half
(``clk_u_reader_u_pipe_gate_leaf_48_split``, specification, Clock tree).

Insertion is counted from the edge at the ``core_clk`` pin, with the pin driven by the boundary
driver (``BUFx2_ASAP7_75t_R``), and each sink's arrival is taken midway between its early and late
value, so the 5% derates are not in it. The chip's tree should treat the pin as a sink with the
insertion below and carry the block's skew in its own skew budget for paths that cross the
boundary.

.. list-table:: ``core_clk`` tree (``build/own_checks/clock_*.rpt``, r21)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure (ps)
     - SS
     - TT
     - FF
     - Target
   * - Earliest sink
     - 248.7
     - 196.3
     - 168.9
     -
   * - Mean of the registers
     - 274.7
     - 216.3
     - 186.1
     -
   * - Insertion, latest sink
     - 306.5
     - 240.6
     - 206.4
     - 350
   * - Skew
     - 57.8
     - 44.3
     - 37.5
     - 80
   * - Port registers from the mean
     - 21.2
     - 12.8
     - 14.7
     - 45
   * - Slew, worst pin of the tree
     - 51.2
     - 46.8
     - 47.6
     - 60 at TT
   * - Slew at the ``core_clk`` pin
     - 37.8
     - 24.8
     - 18.4
     -

The earliest and the latest sinks at every corner are registers, so insertion and skew do not
rest on the SRAM views. The twelve macro clock pins lie within that range, but their own arrivals
depend on the macros' typical-only views and are estimates. The slew at the pin is what the
boundary driver gives into the pin's net, which carries only the first spine repeater
(sign-off's path reports). A slower clock edge at the pin lengthens the insertion.

The timing models carry the same tree as clock tree paths on the clock pins, without the driver
(input slew 0). Their minimum and maximum rise values are 222.8 and 289.1 ps at SS, 179.7 and
230.4 ps at TT and 157.1 and 199.9 ps at FF for ``core_clk``, and 67.2 and 74.7 ps, 51.3 and
57.5 ps, 42.0 and 47.5 ps for ``ring_clk`` (``foc_*.lib``, r21).

Port timing
-----------

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF in both modes.
Sign-off holds the block to this boundary, so a weaker driver or a larger load is outside what
was checked, although the models' output tables run to 92.16 fF (to 23.04 fF for 45 of the 62
outputs in r21). The budgets are the time left outside the block and count from the mean clock
arrival at the block's registers. The SDC takes a register nearest that mean as the reference pin
of each external delay.

.. list-table:: Port budgets, func mode (``flow/constraints/func.sdc``)
   :header-rows: 1
   :widths: 40 15 45

   * - Ports
     - Clock
     - External delay, maximum and minimum
   * - ``bin_*`` in, ``bin_tready`` out
     - ``core_clk``
     - 362 ps, 0
   * - ``ls_*`` in, ``ls_tready`` out
     - ``core_clk``
     - 452 ps, 0
   * - ``desc_*`` in, ``desc_tready`` out
     - ``core_clk``
     - 452 ps, 0
   * - ``out_*`` out, ``out_tready`` in
     - ``core_clk``
     - 407 ps, 0
   * - ``ring_in_*`` in, ``ring_out_*`` out
     - ``ring_clk``
     - 4.0 ns, 0
   * - ``scan_in``, ``scan_out``
     - own chain's clock
     - 0 (outputs 10 ps); ``scan_in`` is untimed with ``scan_en`` at 0
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - at most 904.22 ps to the synchronizers, no hold or removal check

In the shift mode every port has 3.0 ns of the 10 ns period, and ``ring_*`` and chain 7's scan
ports count against ``ring_clk``.

The views are written by ``flow/scripts/write_views.tcl``, one corner a session, because with
several corners loaded OpenSTA gives the fast model the slow corner's clock-to-output. Each
session reads that corner's Liberty of the kit (LVT, RVT and SLVT) and the SRAM models, extracts
the routed database, and reads a copy of the func SDC without ``set_driving_cell``, since
``write_timing_model`` would add the driver's delay to every arc. Case analysis holds ``scan_en``
and ``test_mode`` at 0. Each input has scalar setup and hold values against its clock, and each
output one delay and slew table over its load. There is no model of the shift mode.

A Liberty arc holds one delay table, so each session writes two files: the corner's model, whose
clock-to-output tables carry the late paths, and its min view, the same file with the early
paths in those tables and the library named ``foc_<corner>_min``. Setup, hold, slew and every
other line are the same in both, which ``scripts/check_views.py`` checks, together with no early
value above the late one at the same load. The chip's timer reads the model for its maximum
delays and the min view for its minimum ones, in OpenSTA with ``read_liberty -max foc_ff.lib``
and ``read_liberty -min foc_ff_min.lib`` in each corner; a timer that reads the model alone
takes the late clock-to-output for its hold checks too, and the margins under Model against the
routed block then apply.

``write_timing_model`` sets the SDC's derates aside while it times the block, so the values it
writes are nominal and miss 5% of the data path and 5% of the clock path on each side of a check.
The script therefore times every setup, hold and clock-to-output value of the model again, with
the derates, the port exceptions and the boundary driver in force and without uncertainty, and
writes the result over the tool's value:

- The driver's delay up to the pin's loads is taken off, because the chip's timer adds its own.
  It is taken off at its early figure and added back at its late one, so the spread between the
  two is left in the values on the safe side. On the min view's early clock-to-output it is
  taken off at its late figure, which is the safe side there.
- An output's table is looked up at the external load plus the pin's own capacitance (up to
  38 fF), and the script fits the table to the block at no external load and at the largest load
  of that output's own table. The SPEF is read again after every change of the ports' loads or
  drivers, because OpenSTA keeps each net's reduced parasitics with the loads that were set when
  it first timed the block.
- The reset ports' setup values carry the SDC's bound of one core period from the port, with
  the clock latency left out (231.4 ps against ``core_clk`` for ``core_rst_n`` at SS, r21), instead
  of a recovery check against the tree. Against the 10 ns ``ring_clk`` the same bound reads as a
  setup value of 9.35 ns for ``core_rst_n`` and 9.26 ns for ``ring_rst_n`` at SS.

In r21 the retiming moved the tool's values by -14.0 to +21.3 ps on the clock-to-output and
+19.3 to +31.6 ps on hold at SS, and by -16.6 to +9.6 ps and +9.3 to +19.3 ps at FF. The min
views' early clock-to-output lies 21.4 to 81.4 ps below the tool's values at SS and 17.5 to
45.1 ps below at FF, and 28.4 to 92.5 ps (SS), 16.9 to 71.9 ps (TT) and 10.4 to 63.1 ps (FF) below
the model's table entries (``views/logs`` and ``check_views.py``, r21). The clock
tree paths on the clock pins stay as the tool writes them. On eight threads a corner's session
took about five minutes, extraction included (293 s at SS, 283 s at
TT and 327 s at FF, ``views/logs``, r21).

Model against the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-compare`` (``scripts/compare_views.tcl``) times fifteen ports both on the routed
block, with the func SDC and sign-off's SPEF, and on an instance of each corner's model, read
with ``-max`` beside its min view read with ``-min``, with the same clocks, driver and load and
no uncertainty. OpenSTA puts the driver's delay on the port's
net, where the block's net derates reach it, so the wrapper's nets carry the same derates. The
ports are ``bin_tdata[0]``, ``bin_tvalid``, ``ls_tdata[0]``, ``ls_tvalid``, ``desc_tdata[0]``,
``desc_tvalid``, ``out_tready``, ``ring_in_data[0]`` and ``ring_in_valid`` as inputs, and
``bin_tready``, ``ls_tready``, ``desc_tready``, ``out_tdata[0]``, ``out_tvalid`` and
``ring_out_valid`` as outputs. The table gives the model's optimism, that is the model's slack
less the block's on the same check, so a negative figure is a model on the safe side.

.. list-table:: Model optimism in ps, range over the ports (``build/reports/views_compare_*.rpt``, r21)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - SS
     - TT
     - FF
   * - ``core_clk`` inputs, setup
     - -4.7 to -3.1
     - -3.5 to -2.3
     - -2.8 to -1.8
   * - ``core_clk`` inputs, hold
     - -4.8 to -1.8
     - -3.0 to -0.9
     - -2.1 to -0.5
   * - ``core_clk`` outputs, maximum clock-to-output
     - -4.5 to -2.9
     - -2.5 to -1.5
     - -1.5 to -0.6
   * - ``core_clk`` outputs, minimum clock-to-output (min view)
     - -2.3 to -0.7
     - -1.9 to -0.8
     - -1.8 to -0.9
   * - ``ring_clk`` inputs, setup
     - -7.7 to -7.2
     - -5.1 to -4.1
     - -3.2 to -2.1
   * - ``ring_clk`` inputs, hold
     - -9.7 to -7.0
     - -7.0 to -4.9
     - -5.9 to -3.9
   * - ``ring_out_valid``, maximum and minimum (min view)
     - -1.4, -6.7
     - +0.3, -5.4
     - +1.1, -4.6

The compared arcs start or end at flops and pass no macro, so they are not estimates. The
comparison fails when a setup, hold, maximum or minimum clock-to-output figure is more than 2 ps
optimistic, the allowance for the views' own extraction against sign-off's SPEF (0.8 ps on the
worst setup path at SS), or more than 20 ps pessimistic. All three corners pass. Every setup and
hold figure is below zero, so the models are on the safe side there. The closest is
``out_tready`` hold at FF (-0.5 ps). The maximum clock-to-output lies within 4.5 ps of the block
at every corner, and ``ring_out_valid`` is 0.3 ps (TT) and 1.1 ps (FF) on the optimistic side,
inside the allowance. Models with the tool's values alone were optimistic on every compared check
in r10's comparison, by 19.6 to 44.7 ps on the ``core_clk`` inputs' setup and 25.6 to 38.6 ps on
their hold at SS.

Up to r12 the view script fitted every output's table between the loads of the first table in the
file (up to 92.16 fF) and set those loads after the first timing update, which OpenSTA's reduced
parasitics did not follow. The maximum clock-to-output of ``ls_tready``, ``desc_tready``,
``out_tdata[0]`` and ``out_tvalid``, whose tables end at 23.04 fF, then came out 174 to 291 ps
late at SS. ``b0982bb`` fits each table over its own loads and reads the SPEF again after every
load change, and the comparison now fails on such a model (it fails on r12's SS model at four
arcs).

Up to r13 each output had one arc, the late clock-to-output, and the wrapper's timer used it for
the minimum delay too; it was 61.1 to 76.0 ps optimistic at SS, 42.9 to 54.6 at TT and 33.5 to
43.2 at FF (35.5, 23.6 and 17.2 ps on ``ring_out_valid``, r13). The comparison judged only the
late side then. A Liberty arc has no place for a second, early table, and OpenSTA did not take the
smaller of two parallel arcs in the wrapper, so ``b7ba33a`` writes the early tables into the min
view, and the comparison judges the minimum clock-to-output as well. Read with r13's model in
place of the min view, it fails at SS on all six outputs (+35.5 to +76.0 ps, r14). A chip timer
that reads the model alone, without the min view, must still time hold on paths from the block's
outputs with those margins, or time that boundary flat (``foc.v`` with the corner's SPEF).

Timing at hand-off
------------------

``make reports`` times both modes at each corner on the ECO's database with sign-off's SPEF, one
corner a session, with the kit's Liberty as the views read it. In r21 setup and the func mode's
hold agree with sign-off to 0.1 ps. Shift-mode hold comes out 5.9 to 9.0 ps better
than sign-off's. On r10's database that difference was traced to sign-off dropping the ``when``
condition of the clock gates' falling clock arc, so that it takes an earlier reference register
for the shift mode's port budgets. It has not been traced again since. We quote sign-off's
figure.

.. list-table:: Worst slack in ps (sign-off and ``build/reports/timing_*.rpt``, r21)
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Mode
     - Corner
     - Setup
     - Hold, sign-off
     - Hold, reports
   * - func
     - SS
     - +7.3
     - +26.0
     - +26.0
   * - func
     - TT
     - +232.5
     - +11.1
     - +11.1
   * - func
     - FF
     - +278.7
     - +0.5
     - +0.5
   * - shift
     - SS
     - +6,395.6
     - +26.0
     - +35.0
   * - shift
     - TT
     - +6,581.9
     - +11.1
     - +18.6
   * - shift
     - FF
     - +6,686.1
     - +0.5
     - +6.4

In r21 sign-off's worst hold in both modes and at every corner is one shift path inside the
coefficient table, ``u_coef_table.g_half[0].range_field[4][6]`` to ``range_field[1][18]/SI``
(+0.5 ps at FF). It lies wholly inside the block, so no port budget moves it.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted at any time, in any order,
alone or together. Each must stay low for at least 40 ns (four ``ring_clk`` cycles) with both
clocks running. Each is asserted asynchronously and released through two-flop synchronizers in its
own domain and in the other one.

- Core reset alone clears the core domain. The stream ports stop accepting, data in flight is
  lost, and a pending ring access ends with status error.
- Ring reset alone clears the ring node and drops its bytes, while the core keeps processing.
- In test mode the synchronizers are bypassed, so the resets act directly from their pins. A mode
  change is made with the block in reset.

The output values during reset and the cycles after the release are in the interface document
(Resets).

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]`` without lockup latches, and no chain mixes
the two clocks. Chains 0 to 6 hold 1,628 or 1,629 ``core_clk`` flops each and chain 7 holds the
79 ``ring_clk`` flops, 11,479 in all (the flow's ``scan_chains.rpt``, r21), the lengths of
release 1.0, which follow from the flop counts alone. In release 1.1 each chain is ordered by
clock leaf after the tree, keeping its first and last flop, and 10,923 of its 11,471 shift paths
run between two flops on one leaf driver (``scripts/check_floorplan.py``, r21). No chain ends on
a synchronizer's first stage.
``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en`` and ``test_mode`` are on the south edge.

The flow stitches the chains by location at detailed placement and then orders each chain again
by clock leaf once the tree is built, keeping its first and last flop (specification, Scan). In
release 1.0 the chains were in location order, so the order inside each chain differs between
the releases. The order inside a chain is known only from the
final netlist (``foc.v``), and test patterns must be generated from it. Every flop inverts
(``QN`` only), so a chain of odd length returns ``scan_in`` inverted, and a flop's position in its
chain sets the polarity of the bit that it holds.

Each ``scan_out`` is driven by a buffer at its chain's last flop. The shift mode holds ``scan_en``
and ``test_mode`` at 1 and runs both clocks at 10 ns (100 MHz). The scan ports have 3.0 ns of the
period each way, against ``core_clk`` for chains 0 to 6 and ``ring_clk`` for chain 7. ``scan_en``
is also the clock gates' test enable. The crossings keep their bounds of one period without clock
latency, and the resets are bounded by one period without a hold check. In the func mode both test
inputs are held at 0. In r21 the shift simulation (``tests/scan_shift``) walked a one through
all eight chains of the ECO netlist without error, and failed on a copy with one cut chain, as it
must.

Power
-----

The grid has M1 and M2 follow-pins (0.018 um on a 0.54 um pitch), M5 vertical straps (0.12 um,
5.4 um pitch), M6 horizontal straps (0.288 um, 10.8 um pitch) and M7 vertical straps (0.544 um,
28.8 um pitch per rail), and the macros' M4 pins join the M5 straps. The package lands on the M7
straps of each rail every 40 um along the strap, and these landings are the feed points of the
static analysis: 50 per rail at y = 14.5 + 40 j (j = 0 to 4), on the ten straps listed under the
pin map (``signoff/power_sources.toml``).

.. list-table:: Static drop (``build/reports/ir.rpt``, r21)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Rail
     - Worst drop
     - Average drop
     - Limit
     - Left for the chip
   * - VDD
     - 16.63 mV (2.38%)
     - 5.61 mV
     - 21 mV (3%)
     - 4.37 mV (0.62%)
   * - VSS
     - 14.13 mV (2.02%)
     - 4.92 mV
     - 21 mV (3%)
     - 6.87 mV (0.98%)

The analysis runs at the workload's power at TT, 77.2 mW in r21 (4.4 mW of it in the clock
tree), with 3 mW on each ``fakeram_256x128`` and 1 mW on the ``fakeram7_128x64``. The power and
both drops rest on the macros' typical views, so they are estimates. The worst VDD drop is at
reorder bank 0's upper west macro (x = 62 um, y = 146 um), and the worst VSS drop in that bank's
pin channel (x = 86 um, y = 86 um).

The drops of the levels of a hierarchy add, so the specification's 3% per rail (Power grid) is
shared between the block and the chip. With the block at 2.38% and 2.02% measured from the feed
points, the chip's grid and package above the feed points have the last column of the table left.
A chip that lands on the straps at other points, or farther apart, changes the block's own figure.

Seven-layer technology
----------------------

``flow/platform/make_platform.py`` derives the platform (``build/platform/asap7_m7``) from the
installed kit at build time. It removes V7, M8, V8, M9, V9 and the pad layer from the technology
LEF together with every via and via rule that names them, drops the lines that name those layers
from the RC, track and global-route settings, keeps the extraction rules of metals 1 to 7, and
takes the removed layers out of the KLayout layer map, connections and layer properties (GDS
layers 75 to 95). Every other file of the kit is linked unchanged, so nothing is added and the
kit's DRC and LVS decks run as installed. The script's ``--check`` finds no layer above M7 in the
derived files.

Estimates and open points
-------------------------

- The SRAM models are typical only and serve every corner, with 10% derates. The power, the static
  drop and the clock arrivals at the macro pins rest on them.
- The derated timing models are on the safe side on every compared setup and hold arc, and their
  maximum clock-to-output lies within 4.5 ps of the block (1.1 ps optimistic at most). The min
  views' minimum clock-to-output lies 0.7 to 6.7 ps on the safe side (r21). A timer that reads
  the model without its min view is optimistic by up to 76 ps at SS on the minimum
  clock-to-output (see Model against the routed block). Only fifteen ports were compared, and no
  model covers the shift mode.
- The reports' shift-mode hold differs from sign-off's as described under Timing at hand-off.
- Not checked: the drop of the chip's own grid,
  current density (the solver's per-segment currents are in sign-off's ``ir/`` folder),
  crosstalk, pin access by the chip's router, and the chip's clock tree with the block's pin as a
  sink.
- r21 ran the flow, the ECO, the own checks, the views and the reports at ``4ad713d`` in a
  fresh clone from an empty ``build/``. Its own sign-off run failed only because an open-items
  row of ``4ad713d`` no longer covered a miss; sign-off's figures here come from the recording
  (``9a6bd87``) and release (``2968315``) runs on copies of its database.
- Hold at FF is +0.5 ps, on one shift path inside the block (Timing at hand-off).
- That hold margin is thinner than flat timing at a chip may take away: the ASAP7 notes of
  ``signoff help closing`` (asap7, at 20,000 cells and more) report hold inside a block 4 to 6 ps
  worse in flat timing at its top than in the block alone. The block leaves no such margin, and
  no flat timing of a top was run here, so a chip that times ``foc`` flat may find hold misses on
  the block's own shift paths (the coefficient table's first); those take delay cells in an ECO
  of the block.
