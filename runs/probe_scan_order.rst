Probe: scan chains ordered by clock leaf
========================================

The flow stitches the scan chains by location in the detailed-placement hook
(``flow/scripts/scan_stitch.tcl``), before the clock tree exists. Two consecutive flops of a chain
can therefore hang on different leaf drivers, and the shift path from one flop's QN to the next
flop's SI, a short wire, sees the skew between the two leaves. We ordered every chain along the
tree's leaves on r12's tree and repaired both versions with the flow's own command, to see how
many hold buffers the location order costs. The probe is ``scripts/scan_order_probe.tcl``
and ran with OpenROAD 26Q2.

Method
------

- The database is r12's ``4_cts.odb``. The tree step writes it only after the post-tree hook
  (``flow/post_cts.tcl``), whose ``repair_timing`` repairs setup and then hold, and no snapshot is
  kept in between. The probe takes the hook's 10,601 hold buffers out again (instances named
  ``hold*``, all ``HB4xp67_ASAP7_75t_R``) and joins their nets. Setup repair, sizing and cell
  locations stay as the hook left them.
- The constraints are r12's ``4_cts.sdc``, which is ``func.sdc`` read after the tree with scan
  enable free, as the flow repairs. Both corners are loaded, parasitics are estimated from
  placement with clock wires at M6's RC as in the hook, and hold is read at FF.
- A flop's leaf is the instance that drives its CLK net. A pair is two consecutive flops of a
  chain, which gives 11,471 pairs in the 8 chains of 11,479 flops.
- The new order keeps each chain's ports, its first and last flop and its set of flops. Each chain
  therefore keeps its clock domain, its mix of clock-gate branches and its length. The flops in
  between are grouped by leaf. The groups are toured from the first flop's group to the last
  flop's, nearest group first and then improved by segment reversal, and the flops of a group
  follow the nearest neighbour. No cell is moved. A QN pin whose scan load sat behind a setup
  buffer (76 pins) hands that buffer to its new successor.
- The repair is ``repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose`` with
  the flow's ``DONT_USE_CELLS``, the command that ``repair_timing_helper`` runs in the hook. Both
  versions start from the same database.

The by-leaf run was::

    SCAN_ORDER_ODB=4_cts.odb SCAN_ORDER_SDC=4_cts.sdc SCAN_ORDER_PLATFORM=<r12 platform copy> \
    SCAN_ORDER_RESTITCH=1 SCAN_ORDER_REPAIR=1 HOLD_SLACK_MARGIN=20 SETUP_SLACK_MARGIN=0 \
    TNS_END_PERCENT=100 DONT_USE_CELLS='<FLOW_DONT_USE of flow/flow.mk>' \
    openroad -no_init -no_splash -threads 3 -exit scripts/scan_order_probe.tcl

The by-location run is the same with ``SCAN_ORDER_RESTITCH=0``. Both were repeated with
``-threads 1`` and gave the same counts. Without hold buffers the by-location database reads:

.. code-block:: text

    [INFO FLW-0963] by location: 8 chains, 11479 flops, 11471 pairs, 7755 on a shared leaf,
                    548 leaf groups, SI wire 22165 um, longest hop 66.8 um, 76 SI pins behind a buffer
    [INFO FLW-0964] by location: 11479 of 11479 SI pins timed, 640 hold misses (0 on a shared leaf),
                    TNS -3714.3 ps, 10317 below 20 ps (6840 on a shared leaf), worst -44.92 ps at
                    u_cancel.u_derotation.slice2_re[6]$_DFF_P_/SI

Results
-------

SI figures are at FF with the func constraints and placement parasitics. Setup is at SS. Hold
buffers are counted by ``scripts/hold_buffers.tcl`` on the repaired databases of the one-thread
runs. The totals include about 70 buffers on macro pins, which rest on the macros' typical views
and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - By location (flow)
     - By leaf
   * - Pairs on a shared leaf (of 11,471)
     - 7,755
     - 10,929
   * - SI wire, flop to flop, Manhattan (um) / longest hop (um)
     - 22,165 / 66.8
     - 26,444 / 74.2
   * - SI hold misses / TNS (ps)
     - 640 / -3,714.3
     - 74 / -576.6
   * - SI pins below the 20 ps margin (on a shared leaf)
     - 10,317 (6,840)
     - 9,974 (9,496)
   * - Worst SI hold (ps)
     - -44.92
     - -44.92
   * - Worst setup / TNS before repair (ps)
     - -23.07 / -174.7
     - -50.93 / -819.1
   * - Hold buffers inserted (on chains ending at SI)
     - 10,595 (9,793)
     - 10,329 (9,552)
   * - After repair, SI hold misses / worst SI hold (ps)
     - 1 / -3.04
     - 1 / -3.04
   * - After repair, worst setup / TNS (ps)
     - -13.72 / -99.6
     - -13.56 / -96.8

No SI pin on a shared-leaf pair missed hold in either order, and the leaf order cut the misses
from 640 to 74. The hold buffers fell by 266 cells only (2.5%), because the repair works to 20 ps
and most shift paths sit below that with no skew at all. In the location order 6,840 of the 7,755
shared-leaf pairs were already short of 20 ps. On the shift paths the margin, not the skew, sets
the number of buffers.

The worst SI pin in both orders is the first flop of chain 2, reached from ``scan_in[2]``, which the
new order does not touch. The repair left it at -3.04 ps in both, as r12's hook left it at
-3.06 ps. The by-location repair inserted 10,595 cells against the hook's 10,601 in r12, so the
database without hold buffers stands in closely for the state before the hook's hold repair.

The leaf order costs setup before the repair. Its scan wires are 19% longer and load QN pins
that also start func paths, and the setup pass of the repair found 60 violating endpoints instead
of 13. After the repair the leaf order ended at -13.56 ps against -13.72 ps.

Margin 0
--------

To see what the order saves when the margin does not dominate, both versions were repaired again
with ``HOLD_SLACK_MARGIN=0`` (every endpoint, not only SI pins; one thread each). This is not the
flow's setting.

.. list-table::
   :header-rows: 1

   * - Figure
     - By location
     - By leaf
   * - Hold buffers inserted (on chains ending at SI)
     - 963 (642)
     - 396 (76)
   * - After repair, worst SI hold (ps)
     - +0.01
     - +0.01
   * - After repair, worst setup / TNS (ps)
     - -13.72 / -98.2
     - -13.57 / -96.9

Shift mode
----------

With ``shift.sdc`` and the kit's Liberty, OpenSTA passes no rising edge through the clock gates
while scan enable is held at 1 (the note on ``flow-ci`` in ``flow/flow.mk``), and times only part
of the SI pins. It timed 3,782 of the 11,479 in the location order and 3,941 in the leaf order.
The timed sets differ, so these figures are no like-for-like comparison.

.. list-table::
   :header-rows: 1

   * - Shift mode, FF, before repair
     - By location
     - By leaf
   * - SI pins timed
     - 3,782
     - 3,941
   * - SI hold misses / TNS (ps)
     - 12 / -31.3
     - 1 / -2.0
   * - Worst SI hold (ps)
     - -6.93
     - -2.02

Not checked
-----------

- The leaf order is not in the flow, and ``scan_stitch.tcl`` is unchanged. It needs the tree, so
  the flow would have to stitch again in the post-tree hook before the repair.
- The global-route repair (207 hold buffers in r12) was not run, nor routing, extraction or
  sign-off timing. Setup is read on placement parasitics only.
- Shift-mode hold of the gated flops was not timed, since that needs sign-off's Liberty.
- The new chains were traced from each ``scan_in`` to its ``scan_out`` (8 chains, lengths and flop
  sets unchanged), but no shift simulation was run on them.
- Hold was read at FF only, while the repair works at both corners.
- The database without hold buffers keeps the cell locations of the hook's legalization after its
  repair (up to 10.7 um of displacement), not those before it.
