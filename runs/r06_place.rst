r06: placement with ABC's area script, timing bar met
=====================================================

Commit ``433b51b`` with ``ABC_AREA = 1`` on make's command line (now in ``flow/config.mk``),
``ITERATIONS`` = 1, eight threads, synthesis to placement with setup repair. The outline is the
one of r04 (``flow/floorplan_area.mk``). Timing from ``scripts/placed_timing.tcl`` on
``3_5_place_dp.odb`` with the func constraints, SS, placement parasitics, 5% derates and ideal
clocks.

.. image:: r06_place.png
   :width: 600

r04 showed every failing path ending in a carry chain that ABC's speed script had rebuilt as a
ripple of MAJ cells. The flow's other ABC script keeps the parallel carries, at a cost of 5% more
cells at synthesis (88,576 against 84,168) and a few more SLVT cells.

Repair after detailed placement, from the flow's log::

       0* |  0 |    0 |   0 | 0 |   0 | +0.0% | -138.233 | -22007.4 | -10335.5 | 195 | u_estimator.u_correlator.partial_re\[2\]\[26\]$_DFF_P_/D
    final | 13 | 1978 | 142 | 6 | 483 | +0.1% |    0.034 | -17176.0 |      0.0 |   0 | u_estimator.u_correlator.partial_im\[2\]\[29\]$_DFF_P_/D

Placed timing and signoff's placement figures::

    worst slack max -0.5
    tns max -0.6
    worst slack min 9.3
    unit failing_endpoints worst_slack_ps
    u_estimator           3     -0.5

    placed_cells=91412 cell_area_um2=11997 utilisation_pct=53.36

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (speed script)
     - r06 (area script)
   * - WNS (ps)
     - -174.1
     - -0.5
   * - TNS (ps)
     - -21,885
     - -0.6
   * - Failing endpoints
     - 428
     - 3
   * - Placed cells
     - 93,888
     - 91,412
   * - SLVT share
     - 12.8%
     - 13.4%

The placed design is within the trial netlist's bar of 5% of the period (-45 ps) at SS with scan
flops, clock gates, derates and uncertainty. The three endpoints left (-0.5 ps) are correlator
partial sums; the clock tree and the repair after it come next. The CI checks (constraints, macros,
supplies, the floorplan and scan check, and ``signoff --early``) passed on this run's global
placement database. Hold is judged with ideal clocks only. The latency is unchanged (15 cycles),
since no pipeline stage was added.
