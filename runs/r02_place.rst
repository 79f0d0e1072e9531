r02: first placement of the full design
=======================================

Commit ``6ec21dd``, ``ITERATIONS`` = 1, ``make place`` with four threads, core 287.2 x 193.3 um
(the outline sized from the two-iteration netlist). The flow then had no setup repair at
placement. Timing below is from ``scripts/placed_timing.tcl`` on ``3_5_place_dp.odb`` with the
func constraints, SS corner, placement parasitics and ideal clocks.

.. image:: r02_place.png
   :width: 600

From signoff (``--only placement -D odb=.../3_5_place_dp.odb``)::

    PASS  placement    4 of 4 items passed, 27 s
    figures: ... placed_cells=94099 cell_area_um2=12106 macro_area_um2=15810 utilisation_pct=50.724

Failing setup endpoints by unit::

    unit failing_endpoints worst_slack_ps
    u_estimator         285   -383.1
    u_cancel            174   -355.8
    u_coef_gen          656   -223.4
    u_coef_table       2113   -209.3
    u_desc              430   -198.5
    u_reader             51    -81.7

    worst slack max -383.1
    tns max -380771.9
    worst slack min 9.2

The worst path was the correlator's last product stage: 29 cells, most of them a ripple of MAJ
cells, from ``u_estimator.u_correlator.e1_re_high[0]`` to ``product_im[32]`` (1,232 ps against
849 ps required). The cancellation products, the coefficient writes into the table (3,712 failing
bits at synthesis) and the descriptor array write were the other groups. The unit triage had
already pointed at the same statements.

Fixes that followed, each bit-exact against the model and the bench, none changing the
cancellation latency:

- cancellation products cut into 4-bit coefficient slices with separate partial-sum registers
  (``b873d78``);
- correlator over four nibble stages, registered CORDIC angle and zero flag, two more sequencer
  states per UE in the slot-end pass (``5a7fa06``);
- coefficient writes and the descriptor array write registered, the generator's multiplier
  rebuilt from Booth rows and carry-save adders (``953fd2f``);
- test_mode held by case analysis in the flow, and setup repair added after detailed placement
  (``be15c95``).

The placed count is 94,099 cells against the plan's 50,000, 88% over; with two iterations it
would be higher still (r01), so ``ITERATIONS`` stays at 1.
