Probe: flow hold estimate against extracted hold
=================================================

The flow repairs hold twice with one margin (``HOLD_SLACK_MARGIN`` of 20 ps): in the post-tree
hook on placement parasitics, with clock wires at M6's RC, and in the global-route stage on
global-route parasitics. Both repairs see the slow and fast corners in one session. We compared,
endpoint by endpoint, the flow's hold estimate with sign-off's hold on extracted parasitics on
r13's databases, to see how much margin each class of endpoint needs. The probe is
``scripts/hold_estimate_probe.tcl``, the tables come from
``scripts/hold_estimate_summary.py``, and every session ran with OpenROAD 26Q2 and two
threads.

Method
------

- Sign-off side: the probe loads the kit's Liberty with sign-off's own copies of the SEQ views
  (which drop the ``when`` condition of the clock-gate arcs), r13's ``final.odb`` and one corner's
  SPEF, then the mode's SDC from the r13 checkout, with propagated clocks, on-chip variation, and
  removal and gated-clock checks on. The SPEF is read before and after the SDC, as sign-off does,
  one corner per session. SI pins are taken from the shift mode, all other classes from func.
- The sign-off side reproduces sign-off exactly. Its worst hold is +37.93 / +25.65 / +10.15 ps
  (func) and +31.84 / +22.50 / +10.15 ps (shift) at SS / TT / FF, and every endpoint slack of the
  six sessions equals sign-off's own endpoint table to within 0.0001 ps (24,638 func and 24,643
  shift endpoints).
- Flow side: ``5_1_grt.odb`` with ``5_1_grt.sdc``, both corners from the platform copy in the
  flow's Liberty order, ``setRC.tcl`` and ``set_wire_rc -clock -layer M6``. Placement parasitics
  come from ``estimate_parasitics -placement``. The database keeps no global routes, and
  ``read_guides`` of ``route.guide`` cannot feed the estimate (``GRT-0008``), so the probe runs
  ``global_route -congestion_iterations 30`` again with the platform's layer settings (M6 as the
  lowest clock layer) and then ``estimate_parasitics -global_routing``. The new routes total
  704,790 um against 704,090 um in the stage's first route, but they are not the stage's own
  incremental routes. A first session that read the guides instead gave -29.67 ps at fast
  against +15.07 ps after the new route, which points to an estimate without wires, and it was
  discarded.
- Between ``5_1_grt.odb`` and ``final.odb`` the ECO changed 9 instances (4 flops and 5 other
  cells, all to SLVT), and nothing was added or moved. The 113 endpoints in their fanout, or in
  the fanout of the cells that drive them, are left out of every table.
- ``4_cts.odb`` is the database after the tree hook's repair. The global-route stage then added
  587 cells, changed the master of 3,301 and moved 433. The 4_cts table keeps only the 19,861
  endpoints outside the fanout of those cells and of their drivers.
- A register's leaf is the instance that drives its CLK net. An SI pin is on a shared leaf when
  the startpoint of its worst sign-off path, the previous flop of the chain, has the same leaf.
- Per endpoint and corner, d is the flow estimate minus sign-off's slack, so a positive d means the
  flow is optimistic. Slow is compared with SS and fast with FF. The columns <0 to <20 count the
  endpoints whose flow estimate is below that many ps. The last column gives the count below
  30 ps and the worst d among them, since these are the endpoints that a 20 ps margin binds.

The sessions were run as follows, with the sign-off variables pointing at r13's sign-off tree::

    HOLD_PROBE_SIDE=signoff HOLD_PROBE_MODE=func HOLD_PROBE_CORNER=FF \
    HOLD_PROBE_ODB=<r13 sign-off>/layout/final.odb HOLD_PROBE_SPEF=<r13 sign-off>/parasitics/FF.spef \
    HOLD_PROBE_LIBERTY=/opt/orfs/flow/platforms/asap7/lib/NLDM \
    HOLD_PROBE_SEQ_LIBERTY=<r13 sign-off>/liberty/opt/orfs/flow/platforms/asap7/lib/NLDM \
    HOLD_PROBE_ROOT=<r13 checkout> HOLD_PROBE_OUTPUT=so_func_FF.tsv HOLD_PROBE_CELLS=so_func_FF.cells \
    openroad -no_init -no_splash -threads 2 -exit scripts/hold_estimate_probe.tcl

    HOLD_PROBE_SIDE=flow HOLD_PROBE_ODB=5_1_grt.odb HOLD_PROBE_SDC=5_1_grt.sdc \
    HOLD_PROBE_PARASITICS=global_routing HOLD_PROBE_PLATFORM=<r13 platform copy> \
    MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M6 MAX_ROUTING_LAYER=M7 \
    HOLD_PROBE_OUTPUT=fl_grt_gr.tsv HOLD_PROBE_CELLS=fl_grt_gr.cells \
    openroad -no_init -no_splash -threads 2 -exit scripts/hold_estimate_probe.tcl

    python3 scripts/hold_estimate_summary.py --flow fl_grt_gr.tsv \
        --signoff func=so_func_SS.tsv func=so_func_TT.tsv func=so_func_FF.tsv \
        shift=so_shift_SS.tsv shift=so_shift_TT.tsv shift=so_shift_FF.tsv \
        --changed-endpoints changed_eco_endpoints.txt

The other sign-off sessions change only the mode and corner. The placement runs set
``HOLD_PROBE_PARASITICS=placement``, on ``5_1_grt.odb`` and on ``4_cts.odb`` with ``4_cts.sdc``.
The changed cells were listed with the summarizer's ``--earlier-cells``, ``--later-cells`` and
``--write-changed`` from the two databases' cell lists, and their endpoints with
``HOLD_PROBE_CHANGED`` and ``HOLD_PROBE_CHANGED_ENDPOINTS`` in a placement session on
``5_1_grt.odb``.

Results
-------

All figures are r13's, in ps. The flow's minimum over both corners against sign-off's minimum over
SS, TT and FF gives exactly the fast/FF rows for every class and point, because hold binds at FF on
both sides. No register data pin other than D and no removal check is timed for hold in func, so
that sub-class is empty. The 8 SI pins behind ``scan_in`` are timed only in shift mode and are
shown apart.

Global-route point (``5_1_grt.odb``, global-route parasitics):

    =================  =======  =====  =======  ======  ========  =======  ==  ==  ==  ===  ===  =============
    Class              Corner   Ends   Worst d  d p99   Median d  Min SO   <0  <2  <5  <10  <20  <30 / worst d
    =================  =======  =====  =======  ======  ========  =======  ==  ==  ==  ===  ===  =============
    SI, same leaf      fast/FF  7750   +16.57   +5.42   +2.07     +16.30   0   0   0   0    1    654 / +6.04
    SI, same leaf      slow/SS  7750   +23.60   +11.14  +5.80     +43.22   0   0   0   0    0    0 / -
    SI, across leaves  fast/FF  3713   +39.29   +20.57  +2.34     +11.73   0   0   0   0    2    185 / +17.88
    SI, across leaves  slow/SS  3713   +52.28   +27.32  +5.96     +37.93   0   0   0   0    0    0 / -
    SI, from scan_in   fast/FF  8      +17.42   +17.30  -5.36     +12.98   0   0   0   0    0    2 / -7.12
    SI, from scan_in   slow/SS  8      +22.89   +22.88  +0.45     +31.84   0   0   0   0    0    0 / -
    Register D         fast/FF  11378  +36.28   +26.29  +2.23     +10.15   0   0   0   0    0    813 / +14.85
    Register D         slow/SS  11378  +54.62   +34.79  +4.59     +44.82   0   0   0   0    0    0 / -
    Clock-gate enable  fast/FF  31     +25.89   +24.85  +17.43    +73.86   0   0   0   0    0    0 / -
    Clock-gate enable  slow/SS  31     +48.69   +48.46  +24.88    +147.37  0   0   0   0    0    0 / -
    Macro inputs       fast/FF  1591   +35.15   +24.64  +6.11     +13.83   0   0   0   0    4    73 / +10.45
    Macro inputs       slow/SS  1591   +66.94   +41.30  +12.61    +86.83   0   0   0   0    0    0 / -
    Output ports       fast/FF  62     +55.86   +38.28  +6.93     +42.32   0   0   0   0    0    0 / -
    Output ports       slow/SS  62     +72.10   +56.55  +16.71    +94.12   0   0   0   0    0    0 / -
    =================  =======  =====  =======  ======  ========  =======  ==  ==  ==  ===  ===  =============

Placement parasitics on the same database:

    =================  =======  =====  =======  ======  ========  =======  ==  ==  ==  ===  ===  =============
    Class              Corner   Ends   Worst d  d p99   Median d  Min SO   <0  <2  <5  <10  <20  <30 / worst d
    =================  =======  =====  =======  ======  ========  =======  ==  ==  ==  ===  ===  =============
    SI, same leaf      fast/FF  7750   +15.47   +4.92   +0.79     +16.30   0   0   0   0    7    687 / +7.56
    SI, same leaf      slow/SS  7750   +22.00   +7.32   +1.60     +43.22   0   0   0   0    0    0 / -
    SI, across leaves  fast/FF  3713   +23.43   +12.27  +0.60     +11.73   0   0   0   0    10   199 / +11.19
    SI, across leaves  slow/SS  3713   +36.46   +17.96  +1.25     +37.93   0   0   0   0    0    0 / -
    SI, from scan_in   fast/FF  8      +19.49   +19.16  -0.15     +12.98   0   0   0   0    0    0 / -
    SI, from scan_in   slow/SS  8      +25.86   +25.67  +4.55     +31.84   0   0   0   0    0    0 / -
    Register D         fast/FF  11378  +35.16   +13.33  +0.06     +10.15   0   0   0   0    10   969 / +12.68
    Register D         slow/SS  11378  +62.61   +21.67  +0.62     +44.82   0   0   0   0    0    0 / -
    Clock-gate enable  fast/FF  31     +26.69   +26.40  +7.97     +73.86   0   0   0   0    0    0 / -
    Clock-gate enable  slow/SS  31     +50.29   +48.94  +13.94    +147.37  0   0   0   0    0    0 / -
    Macro inputs       fast/FF  1591   +37.63   +23.99  +2.79     +13.83   0   0   0   0    0    104 / +11.17
    Macro inputs       slow/SS  1591   +51.19   +36.64  +4.45     +86.83   0   0   0   0    0    0 / -
    Output ports       fast/FF  62     +56.31   +37.44  +7.12     +42.32   0   0   0   0    0    0 / -
    Output ports       slow/SS  62     +71.18   +55.80  +13.46    +94.12   0   0   0   0    0    0 / -
    =================  =======  =====  =======  ======  ========  =======  ==  ==  ==  ===  ===  =============

Tree point (``4_cts.odb``, placement parasitics, endpoints that the global-route stage did not
reach):

    =================  =======  ====  =======  ======  ========  =======  ==  ==  ==  ===  ===  =============
    Class              Corner   Ends  Worst d  d p99   Median d  Min SO   <0  <2  <5  <10  <20  <30 / worst d
    =================  =======  ====  =======  ======  ========  =======  ==  ==  ==  ===  ===  =============
    SI, same leaf      fast/FF  7511  +15.47   +4.92   +0.79     +16.30   0   0   0   0    7    623 / +9.61
    SI, same leaf      slow/SS  7511  +22.47   +7.21   +1.60     +43.22   0   0   0   0    0    0 / -
    SI, across leaves  fast/FF  3554  +23.43   +11.85  +0.55     +11.73   0   0   0   0    10   183 / +11.19
    SI, across leaves  slow/SS  3554  +35.08   +17.42  +1.20     +37.93   0   0   0   0    0    0 / -
    SI, from scan_in   fast/FF  2     -0.67    -0.69   -1.47     +33.25   0   0   0   0    0    0 / -
    SI, from scan_in   slow/SS  2     -1.57    -1.61   -3.41     +98.55   0   0   0   0    0    0 / -
    Register D         fast/FF  7324  +27.34   +13.21  +0.07     +10.15   0   0   0   0    9    609 / +12.68
    Register D         slow/SS  7324  +51.47   +21.66  +0.61     +44.82   0   0   0   0    0    0 / -
    Clock-gate enable  fast/FF  19    +22.16   +22.15  +7.75     +78.40   0   0   0   0    0    0 / -
    Clock-gate enable  slow/SS  19    +34.61   +34.59  +13.19    +147.37  0   0   0   0    0    0 / -
    Macro inputs       fast/FF  1390  +28.62   +23.02  +2.83     +13.83   0   0   0   0    0    84 / +11.17
    Macro inputs       slow/SS  1390  +46.70   +34.85  +4.62     +86.83   0   0   0   0    0    0 / -
    Output ports       fast/FF  61    +56.31   +37.75  +6.95     +42.32   0   0   0   0    0    0 / -
    Output ports       slow/SS  61    +71.18   +56.06  +13.20    +94.12   0   0   0   0    0    0 / -
    =================  =======  ====  =======  ======  ========  =======  ==  ==  ==  ===  ===  =============

The flow's estimate is optimistic at the median for every class but the 8 SI pins behind
``scan_in``, and at both points only a few
endpoints are estimated below 20 ps, since the repairs already raised them to the margin. The
spread of d grows with the clock path that the launch and capture flops do not share. On a shared
leaf the worst d near the margin is 6 to 10 ps, and across leaves it is 11 to 18 ps. The worst SI
endpoint (``u_desc_skid.entry[1][4]$_DFFE_PP_/SI``) is launched under the estimator's clock gate
and captured on a leaf of the ungated tree. Its FF path reads:

.. code-block:: text

                         sign-off   placement   global route
    launch CLK arrival     192.30      205.52         206.80
    QN net load (fF)         7.36       12.71          14.22
    QN to SI arrival        51.23       64.95          72.32
    capture CLK arrival    203.22      221.62         202.83
    library hold time        5.80        2.30           2.03
    slack                  +31.40      +44.18         +70.69

Both estimates overestimate the wire load of the short QN-to-SI net. The global-route estimate also
puts the launch clock 14.5 ps late and the capture clock on time, so it reads the skew between
the two branches 14.9 ps more favourably than extraction does.

At the median, the global-route estimate is further from sign-off than the placement estimate for
the chained SI pins, the register D pins, the clock-gate enables and the macro inputs. At FF the
median d of register D pins is +2.23 ps with global-route parasitics and +0.06 ps with placement
parasitics, and the 99th percentile is +26.3 ps against +13.3 ps. The global-route repair
therefore works on the more optimistic of the two estimates.

The macro inputs are no worse than register D pins near the margin (+10.5 ps against +14.9 ps at
the global-route point), although both sides time them on the typical-only fakeram views with the
SDC's 10% derate. These figures rest on the typical views and are estimates. The output ports
have the largest d (+55.9 ps at ``scan_out[0]``), but no port is estimated below 62 ps at the
global-route point or below 38 ps on placement parasitics, and none signs off below +42 ps.

Sign-off's func mode also times the SI pins. On the 11,471 pins that are not launched from
``scan_in`` its slack equals the shift slack at every corner, so the shift mode adds only the 8
pins behind the scan inputs.

Margins
-------

A repair that raises every endpoint of a class to the margin M ends at or above 0 ps at sign-off
when M covers the worst d of the endpoints it works on. From the endpoints estimated below 30 ps
at FF, rounded up:

=================  ===================  =======================
Class              Global-route point   Placement point (4_cts)
=================  ===================  =======================
SI, same leaf      7 ps                 10 ps
SI, across leaves  18 ps                12 ps
Register D         15 ps                13 ps
Macro inputs       11 ps                12 ps
Clock-gate enable  none below 30 ps     none below 30 ps
Output ports       none below 30 ps     none below 30 ps
=================  ===================  =======================

The clock-gate enables and the ports have no endpoint estimated below 30 ps. Over the whole
class their worst d is +25.9 and +55.9 ps at the global-route point and +22.2 and +56.3 ps at the
tree point, which a margin would have to cover only if the repair ever worked on them.

The worst d over a whole class is larger, up to +39.3 ps across leaves at the global-route point,
but the large values fall on paths estimated well above the margin (that one at +70.7 ps). The slow corner binds nowhere. Every endpoint is
estimated above 41 ps at slow on ``5_1_grt.odb`` and above 18 ps on ``4_cts.odb``, and signs off
above +31.8 ps at SS. These margins are read from one routed design after its own repair, so the
endpoints near the margin are those that the repair left there.

Two corners in one session
--------------------------

The flow's fast scene reads up to 5.70 ps more slack than a session with the fast corner alone,
on 271 register D pins of the estimator's correlator (``u_estimator.u_correlator.partial_re[3][19]$_DFF_P_/D``
at most). In the two-corner session OpenSTA reports that the RVT XOR2, XNOR2 and HA cells of the
fast SIMPLE view have arcs that the slow view lacks (``STA-1111``, 28 warnings). None of the 271
endpoints is estimated below 38 ps, so this does not move the margins. The single-corner session
was a scratch script outside the repository, with placement parasitics on ``5_1_grt.odb``.

Not checked
-----------

- The global-route figures rest on a fresh global route of the final database, not on the
  stage's incremental routes, which are not kept.
- The tree point is measured on ``4_cts.odb`` after the hook's own repair, not before it. Its table
  leaves out the 4,785 endpoints that the global-route stage reached, among them 6 of the 8 SI
  pins behind the scan inputs.
- The margins are not tried in the flow. No repair, route or sign-off was run with them.
- Hold at TT was read only as part of sign-off's minimum over corners.
- The 113 endpoints behind the ECO's 9 cells are not compared.
- The first sign-off sessions at FF and TT and one flow session ended with a Tcl error after their
  dump, because the probe file was changed while they ran, and OpenROAD reads its script as it
  goes. Every session was run again on the final probe, and the tables come from those runs.
