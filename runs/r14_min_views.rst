r14: min views on r13's database
================================

A Liberty arc holds one delay table. Up to r13 each output's arc carried the late
clock-to-output, and a chip timer that reads the model takes it for its minimum delays too, which
r13's model comparison showed 61.1 to 76.0 ps optimistic at SS on the ``core_clk`` outputs.
``b7ba33a`` makes ``flow/scripts/write_views.tcl`` write, in each corner's session, a second file
``foc_<corner>_min.lib`` (the min view): the corner's model with the early clock-to-output in its
tables. ``scripts/compare_views.tcl`` reads the model with ``read_liberty -max`` and the min view
with ``read_liberty -min`` and judges the minimum clock-to-output within the same +2 / -20 ps as
the other arcs, and ``scripts/check_views.py`` checks that a min view differs from its model only
in the clock-to-output values and never lies above them.

What ran
--------

In the working checkout, with the files then committed as ``b7ba33a`` and r13's build folder as
read-only input (paths shortened)::

    make -f flow/views.mk views NUM_CORES=4 VIEWS_ODB=<r13>/7_eco.odb VIEWS_GDS=<r13>/7_eco.gds \
        VIEWS_DIR=<r14>/views VIEWS_PLATFORM=<r13>/platform/asap7_m7
    make -f flow/views.mk -f flow/reports.mk views-compare <the same> \
        REPORTS_ODB=<r13>/7_eco.odb REPORTS_SIGNOFF=<r13>/signoff/foc REPORTS_DIR=<r14>/reports

The flow, the ECO, ``signoff run``, the own checks, the IR and timing reports were not run: the
database is r13's, and so is the layout picture (``runs/r13_release.png``). The sessions took
297 s (SS), 322 s (TT) and 337 s (FF) on four threads.

Results
-------

- ``foc_ss.lib``, ``foc_tt.lib``, ``foc_ff.lib``, ``foc.lef`` and ``foc.v`` are byte for byte
  r13's (``cmp``). The SPEF files differ from r13's only in their ``*DATE`` line.
- ``check_views.py``::

    foc_ss_min.lib: min view of foc_ss.lib, 124 clock-to-output tables, early 26.7 to 92.3 ps below late
    foc_tt_min.lib: min view of foc_tt.lib, 124 clock-to-output tables, early 15.9 to 73.0 ps below late
    foc_ff_min.lib: min view of foc_ff.lib, 124 clock-to-output tables, early 9.6 to 64.5 ps below late
    PASS 14 views in <r14>/views

- The sessions' summary lines (``views/logs/foc_*.log``)::

    SS: derated arcs: 318 retimed, clock to output -13.7 to +21.1 ps, early clock to output -82.5 to -22.2 ps, setup +17.3 to +9212.2 ps, hold +19.9 to +36.0 ps
    TT: derated arcs: 318 retimed, clock to output -8.6 to +13.4 ps, early clock to output -58.4 to -18.9 ps, setup +13.9 to +9180.5 ps, hold +13.2 to +23.9 ps
    FF: derated arcs: 318 retimed, clock to output -13.9 to +9.5 ps, early clock to output -46.1 to -17.0 ps, setup +7.7 to +9163.1 ps, hold +9.7 to +19.6 ps

- ``views_compare_SS.rpt``, the output rows (the input rows are r13's to the tenth of a ps, at
  every corner)::

    bin_tready       clock_to_output_max       435.6      438.7       -3.1
    bin_tready       clock_to_output_min       369.0      366.9       -2.1
    ls_tready        clock_to_output_max       551.9      554.5       -2.6
    ls_tready        clock_to_output_min       469.3      466.8       -2.5
    desc_tready      clock_to_output_max       554.7      557.7       -3.0
    desc_tready      clock_to_output_min       464.2      461.9       -2.2
    out_tdata[0]     clock_to_output_max       480.4      483.3       -3.0
    out_tdata[0]     clock_to_output_min       411.2      409.1       -2.1
    out_tvalid       clock_to_output_max       499.0      502.5       -3.6
    out_tvalid       clock_to_output_min       428.6      427.3       -1.3
    ring_out_valid   clock_to_output_max       286.6      287.7       -1.1
    ring_out_valid   clock_to_output_min       239.2      233.4       -5.8
    views-compare: PASS, setup, hold and late and early clock-to-output within +2.0 to -20.0 ps

- Minimum clock-to-output optimism on the ``core_clk`` outputs: -2.5 to -1.3 ps at SS, -2.1 to
  -1.2 at TT and -1.8 to -1.2 at FF; on ``ring_out_valid`` -5.8, -4.6 and -3.9 ps. TT and FF
  pass as well.

Checks seen to fail
-------------------

- The comparison's model side at SS with r13's model given as the min view
  (``COMPARE_MIN_LIB=foc_ss.lib``, the one-arc model as before) ended with exit code 1::

    views-compare: FAIL, 6 arcs outside +2.0 to -20.0 ps: bin_tready clock_to_output_min +61.1, ls_tready clock_to_output_min +73.3, desc_tready clock_to_output_min +76.0, out_tdata[0] clock_to_output_min +67.8, out_tvalid clock_to_output_min +69.6, ring_out_valid clock_to_output_min +35.5

- ``check_views.py`` on a copy of the views whose ``foc_ss_min.lib`` had 100 ps added to one
  early value (line 147, third load)::

    FAIL foc_ss_min.lib: line 147 has early clock-to-output above the late one at index 3
    1 faults in <copy>

  and exit code 1.

Not done
--------

The min views have not come out of a whole ``make signoff``; the next one builds them with the
other views. Only the fifteen compared ports were timed against the block.
