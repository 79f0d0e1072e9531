r26: spare cells through the tree
==================================

r26 ran the flow with the first version of the spare cells (53 modules) from synthesis through
the clock tree, in a clone of 03d2c29 and then 6f379d7, at four threads. Its synthesis is the
folded RTL's with the synthesis script of release 1.2 (89,219 cells, 26,346.2 um2), since the
register-name change of synthesis came later (399bca2). It was the trial of the spares at
placement and after the tree, ahead of the release build r27.

First attempt
-------------

Global placement ran to the end, and the hook that creates the spares stopped at once:

.. code-block:: text

    Error: global_place.tcl, 78 can't read "::env(MACRO_PLACE_HALO)": no such variable

The place stage clears the settings of the floorplan stage and of the platform, and the spare
script read the macro halo and the tie cell's pin from them. Both are now settings of their own
(``FOC_SPARE_MACRO_HALO``, ``FOC_SPARE_TIE_PORT``, 6f379d7). A check of the spares on release
1.2's global placement (r25) at the same time found 19 of the 212 spare flops more than 10 um
from every design flop's clock pin, in the south band and at the channels' feet, where no design
flop lay within 4 um of the module centre. Such flops now move towards the nearest design flop
until they are 6 um from it.

Placement and tree
------------------

The second attempt created 53 modules and 3,233 cells after global placement, and the flow ran
on through the tree step. From the logs:

.. code-block:: text

    spare cells: 53 modules, 3233 cells
    Design area 28364 um^2 54% utilization.          (detailed placement; release 1.1 in r25: 27968, 53%)
    worst slack max -0.7                             (after placement repair; release 1.1: -18.1)
    tns max -2.9                                     (release 1.1: -208.9)
    [INFO FLW-0921] scan flops: 11449 on core_clk, 79 on ring_clk

The stitch left the 212 spare flops out, and the tree step built the tree and repaired hold
without a stop (919 hold cells after the tree, against 906 in r25). The spare check of
``scripts/check_floorplan.py`` on the placed and the tree databases:

.. code-block:: text

    PASS every register within 25 um of 4 spare flops and 40 spare gates: 11567 registers ...
    PASS every spare flop within 10 um of a clock leaf net: 0 of 212 spare flops beyond,
         farthest spare_20_SDFHx1_L_1 7.4 um from u_estimator.u_slot_update.u_cordic.y[0]$_DFFE_PP_/CLK
         on clk_u_estimator_u_clock_gate_leaf_net_132
    PASS no spare on a clock net: 532 nets from core_clk and ring_clk

An own probe on the placed database put every register's 4th spare flop within 23.6 um and its
40th spare gate within 19.9 um. ``scripts/clock_tree_check.tcl`` at TT on the tree database
(placement parasitics): insertion 263.5 ps, skew 50.7 ps, clock slew 49.7 ps, port registers
14.7 ps, all passing, with 11,453 registers and 12 macros as sinks (the spare flops are not).

The picture of the placed database shows the spares in magenta. The two modules in the west of
the south band stand where no logic is; their nearest registers were 21.3 and 24.3 um away on
release 1.2's placement. Grid points with no register within 20 um now get no module
(a3108b5), which leaves 51 modules and 3,111 cells; r26's databases, with 53, fail the module
count of the check for that reason.

.. figure:: r26_place.png
   :width: 600

Not run here: global and detailed route, and any sign-off check. r26 stopped after the tree
step by plan.
