r11: own tree in SLVT with its upper nets on M6 and M7
======================================================

The own tree of r09 missed insertion at SS by 40 ps at the tree stage, and a scratch global route
put its spine on M4 and M5. Before the whole run r12 we changed three things and judged them on
r07's placement (``3_place.odb`` of that run), at the tree stage and at global route. The flow was
that of ``d893494``.

Cause and fix
-------------

- Each of the eight stages from the pin took 45 to 55 ps in LVT. Every cell of the tree is now
  SLVT: spine and tap repeaters, tree buffers, macro buffers, delay buffers and the clock gates
  (ICGx4 or ICGx8DC).
- The platform's ``MIN_CLK_ROUTING_LAYER`` of M4 let the global router take the spine down to M4
  and M5. At M6 the router keeps every clock net whose loads are not register clock pins on M6 and
  M7, and the leaf nets stay on the signal layers.
- The tree step and its repair modelled clock wires at M5's resistance (19.3 ohm/um). They now
  use M6's (11.9 ohm/um), the layer that carries the tree above its leaves. The spine's 0.16 um
  wires are lower still.

Tree stage
----------

``scripts/clock_tree_check.tcl`` on ``4_1_cts.odb`` of the tree alone (``POST_CTS_TCL`` without
the repair), parasitics estimated from placement with clock wires at M6. The r09 figures used M5.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps, limit 350)
     - Skew (ps, limit 80)
     - Port-register offset (ps, limit 45)
     - Worst tree slew at TT (ps, limit 60)
   * - SS, r09 (LVT, M5 estimate)
     - 390.3
     - 49.8
     - 19.0
     -
   * - SS, r11
     - 317.8
     - 60.1
     - 33.3
     -
   * - TT, r09
     - 300.6
     - 41.7
     - 16.7
     - 59.6
   * - TT, r11
     - 247.5
     - 50.7
     - 31.6
     - 44.9
   * - FF, r11
     - 212.0
     - 47.5
     - 31.1
     -

The same database read with the clock wires at M5 gave 336.3 ps of insertion, 75.0 ps of skew and
49.7 ps of offset at SS. The tree was balanced with M6's figures, so the M5 reading is no longer
the tree's own. The check now starts from the ``core_clk`` pin: its arrival is 0.0 ps and its
slew 48.4 ps at SS with the ``BUFx2_ASAP7_75t_R`` driver of the constraints.

Global route
------------

A scratch global route of that database with the clock layers at M6 to M7 (``set_routing_layers
-clock M6-M7``, liberty loaded, no repair) had no overflow, and M6 at 14% usage. The guides of the
tree's nets, by the long side of each guide box (a via stack counts one gcell on each layer):

.. list-table::
   :header-rows: 1

   * - Nets
     - M2 / M3 (um)
     - M4 / M5 (um)
     - M6 / M7 (um)
   * - spine (5 nets)
     - 12 / 12
     - 12 / 12
     - 278 / 192
   * - taps, roots, regions, branches, gate drives
     - 140 / 140
     - 140 / 150
     - 3,413 / 2,745
   * - leaves
     - 17,611 / 12,818
     - 942 / 146
     - 809 / 0

Without liberty loaded the router cannot tell register clock pins, and put the leaf nets on M6
and M7 as well.

Hold
----

The whole CTS stage with its repair on the same placement (variant ``t1full``) inserted 10,628
hold buffers, 10,618 of them ``HB4xp67``, where r07's CTS stage inserted 13,043 ``BUFx2``.
``scripts/hold_buffers.tcl`` sorts them by what their chains end on:

.. list-table::
   :header-rows: 1

   * - Chain ends on
     - r10 final (BUFx2)
     - r11 CTS stage (HB4xp67)
   * - scan inputs (SI)
     - 12,404
     - 9,696
   * - macro pins
     - 109
     - 101
   * - register data pins
     - 413
     - 66
   * - other gate inputs
     - 1,745
     - 217
   * - several kinds
     - 2,435
     - 548
   * - total
     - 17,106
     - 10,628

Nine in ten hold buffers sit on scan paths, where each flop's QN drives the next one's SI
directly. The flow repairs hold 20 ps beyond zero with the func constraints' 10 ps of hold
uncertainty, and sign-off's func hold at FF was only +5.5 ps on r10 with that margin, so the
margin stays. Ordering the chains by the tree's leaves was not tried.

In the shift mode at FF, with placement parasitics, ``scan_in[0]`` to
``u_bin_skid.capture_data[9]`` had +110.8 ps of hold slack, and the worst shift hold was +15.4 ps.

Setup after the CTS repair was -28.4 ps (placement parasitics), on the estimator's correlator.

Not checked
-----------

- None of these databases was routed in detail or extracted.
- The tree-stage slew reads leaf nets at M6's resistance, while the router puts them on M2 and
  M3 (design review L1).
