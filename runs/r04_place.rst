r04: placement with setup repair, trial-netlist timing bar missed
=================================================================

Commit ``4441861`` (all RTL timing fixes, constraints read again after the scan swap, setup
repair after detailed placement), ``ITERATIONS`` = 1, eight threads, synthesis kept from r03.
Core 281.3 x 186.8 um. Timing from ``scripts/placed_timing.tcl`` on ``3_5_place_dp.odb`` with
the func constraints, SS, placement parasitics, 5% derates and ideal clocks.

.. image:: r04_place.png
   :width: 600

The repair after detailed placement (from the flow's log)::

       0* |  0 |    0 |   0 |  0 |   0 | +0.0% | -237.396 | -69519.2 | -54415.6 | 625 | u_estimator.u_correlator.partial_re\[2\]\[31\]$_DFF_P_/D
    final | 15 | 4540 | 409 | 47 | 869 | +0.3% | -170.531 | -50872.5 | -21764.7 | 427 | u_estimator.u_accumulator.run_re\[21\]$_SDFFCE_PN1P_/D

Placed timing and signoff's placement figures::

    worst slack max -174.1
    tns max -21885.4
    worst slack min 9.4
    unit failing_endpoints worst_slack_ps
    u_estimator         162   -174.1
    u_cancel            168    -92.7
    u_coef_gen           98    -57.8

    PASS  placement    4 of 4 items passed, 22 s
    placed_cells=93888 cell_area_um2=12347 macro_area_um2=15810 utilisation_pct=54.03

Cells by flavour at placement: 57,174 RVT, 24,734 LVT and 11,980 SLVT (12.8%).

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r04
   * - WNS (ps)
     - -383.1
     - -174.1
   * - TNS (ns)
     - -380.8
     - -21.9
   * - Failing endpoints
     - 3,709
     - 428
   * - Placed cells
     - 94,099
     - 93,888

The bar for the trial netlist is -45 ps, so this run misses it by 129 ps. The coefficient table
and the descriptor intake now pass; what is left is in the estimator's accumulator and
correlator, the cancellation products and the generator's CORDIC and divider. Every worst path
ends in a carry chain built as a ripple of MAJ cells, for example 24 MAJx2/MAJx3 cells in series
on the 24-bit saturating add of ``u_estimator.u_accumulator.run_re`` (1,023 ps arrival against
849 ps required). The RTL writes these adds as plain ``+``; synthesis maps them with the
Kogge-Stone carry map, but the ABC delay script that follows rebuilds them as ripple chains, and
the placement repair can only size and buffer them. The next step is the synthesis script, not
the RTL: map the adders to a parallel-prefix form that ABC keeps, or use the flow's
``ABC_AREA = 1`` script, which the ASAP7 notes report as mapping for delay at the cost of more
SLVT. The SLVT share here leaves room for that (12.8% against 32%). The miss is listed in
``signoff/pending``.
