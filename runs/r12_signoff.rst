r12: make signoff at one commit with the own clock tree
=======================================================

``make signoff`` ran from start to end in a fresh clone of ``d893494`` with an empty ``build/``
folder and eight threads, and the clone was not touched while it ran. The commit makes the own
``core_clk`` tree of r11 the default, frees the HB delay cells for hold repair and puts the two
macros of each column 0.96 um apart. It started at 14:22 and the flow reached GDS at 17:49.

.. image:: r12_signoff.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis, floorplan
     - 2:45, 4:10
   * - Placement with repair and scan stitching
     - 42:07 (global placement 24:35)
   * - Clock tree with repair
     - 27:55
   * - Global route with repair
     - 59:28
   * - Detailed route
     - 56:30
   * - Fill, final report, GDS
     - 11:39
   * - Timing ECO with its GDS
     - about 5 minutes
   * - ``signoff run``, eight cores
     - 42:22

Sign-off
--------

The command passed every check whose judgement was due. The four groups that failed did so
because ``signoff/pending`` at ``d893494`` still listed r10's misses, which r12 no longer has, and
because ``runs/signoff.csv`` still held r10's figures. The ECO swapped nine cells to SLVT and took SS setup
from +0.35 to +5.5 ps in the flow's own extraction::

    ECO swap round 1: 2 paths within 5 ps, 9 cells swapped, worst 0.35 ps
    ECO after swaps: 9 threshold-voltage swaps, 0 resized
    ECO routed     slow  setup worst 5.509149 ps

The sign-off run ended::

    FAIL  slack        42 of 44 items passed
            fail pending/hold/shift/TT: nothing fails under the pending row foc:slack:hold/shift/TT: remove the row
    FAIL  clocks       16 of 21 items passed
            fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row ...: remove the row
    FAIL  routing      6 of 7 items passed
            fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row ...: remove the row
    FAIL  record       13 of 16 items passed
            fail cell_area_um2: 13228, recorded as 13764 (within 275)
            fail hold_slack_ns: 0.01015, recorded as -0.024626 (within 0.0181)
            fail power_mw: 77.439, recorded as 81.052 (within 1.62)
    SIGNOFF FAIL foc (not signed off): 25 passed; failed: routing, slack, clocks, record

Both files were renewed after the run: the rows are gone from ``signoff/pending``, and
``runs/signoff.csv`` was written by ``signoff run --record`` on r12's database at ``72df41c``. The flow's inputs at that commit are those of ``d893494``, so a ``make signoff`` there
rebuilds r12's database; that run has not been made.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r12
   * - Setup slack, func, SS / TT / FF (ps)
     - +7.0 / +215.0 / +274.3
     - +6.3 / +172.2 / +237.7
   * - Hold slack, func, SS / TT / FF (ps)
     - +22.7 / +17.2 / +5.5
     - +37.9 / +25.7 / +10.2
   * - Hold slack, shift, SS / TT / FF (ps)
     - +7.1 / -10.3 / -24.6
     - +31.8 / +22.5 / +10.2
   * - Port skew, func, SS (signoff, ps, limit 45.2)
     - 87.3
     - 20.5
   * - Clock-pin slew at TT (signoff, ps, limit 60)
     - 72.7
     - 59.0
   * - Router markers
     - 6 (M4 spacing)
     - 0
   * - Placed cells / hold buffers
     - 111,941 / 17,106
     - 102,886 / 10,808
   * - Cell area (um2)
     - 13,764
     - 13,228
   * - Power, workload at TT (mW)
     - 81.1 (clock 7.8)
     - 77.4 (clock 4.4)
   * - Static IR drop, VDD (%)
     - 2.39
     - 2.38

Power and IR rest on the macros' typical views and are estimates.

After the run, ``signoff run signoff/foc.toml -j 7 --record`` at ``72df41c`` (pending list empty)
on r12's ECO database and GDS wrote ``runs/signoff.csv`` and ended::

    figures: ... cell_area_um2=13228 wire_length_um=5.4534e+05 power_mw=77.439 period_ns=0.90422
      setup_slack_ns=0.006337 hold_slack_ns=0.01015 timed_endpoints=49302 ...
    SIGNOFF PASS foc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

That verdict is on r12's database at a later commit, not on a ``make signoff`` of its own.

Clock tree
----------

``scripts/clock_tree_check.tcl`` on the extracted ECO database, in ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps, limit 350)
     - Skew (ps, limit 80)
     - Port-register offset (ps, limit 45)
     - Tree slew at TT (ps, limit 60)
   * - SS
     - 308.5
     - 58.4
     - 20.4
     -
   * - TT
     - 242.2
     - 44.8
     - 13.5
     - 59.4
   * - FF
     - 208.5
     - 39.1
     - 15.6
     -

Insertion counts from the ``core_clk`` pin. The tree stage had read 338.1 ps at SS with the
clock wires at M6's resistance; the routed spine on 0.16 um M6 and M7 is faster than that
estimate. The check in r12's clone lists the trunk but does not judge its layers; the same
database read by the check of ``cf9bf1c`` and later gives::

    PASS trunk drivers beside macros  0 inside               limit none inside
    PASS trunk wire on M6 and M7      97.5% of 474.4 um      limit 90%

The spine repeaters stand south of the estimator column (19.9, 1.9), in the bank 0 and bank 1
channels (78.9, 40.0 and 150.5, 69.9) and at the west edge of the east region (198.7, 104.0 and
198.7, 64.8).

Hold
----

Hold repair inserted 10,808 cells, 10,807 of them ``HB4xp67``, in place of r10's 17,106 ``BUFx2``.
``scripts/hold_buffers.tcl`` on ``6_final.odb``: 9,867 on chains that end at scan inputs, 72 at
macro pins, 22 at register data pins, 316 at other gate inputs and 531 at several kinds. The
shift-mode hold on ``scan_in[0]`` closed without a cell of its own: its first flop is now within
the offset limit of the mean arrival, where r10 clocked it 88 ps after.

Routing
-------

The detailed router ended with no violation, where r07 and r10 kept six M4 spacing markers at the
seam of each column. The 0.96 um gap removed them.

Own checks
----------

All ran in ``make signoff`` on the ECO's database unless named otherwise.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree at SS, TT and FF (``scripts/clock_tree_check.tcl``)
     - pass (table above)
   * - Shapes above M7, database and GDS (``scripts/layer_check.py``)
     - pass, none
   * - Cells (``scripts/cell_check.py``)
     - pass, SLVT 15.5% (15,925 of 102,886 cells) against 32%
   * - Floorplan and scan (``scripts/check_floorplan.py`` on the placed database)
     - pass, 52.7% starting utilization, 0.96 um between the macros of each column
   * - Latency (``tests/latency``)
     - pass, worst lane 15 cycles against 27
   * - Four-state reset (``tests/reset_x``)
     - pass, no control output unknown in 4,425 core cycles after reset
   * - Scan shift (``tests/scan_shift`` on ``7_eco.v``)
     - **fail**: Icarus could not compile the netlist, since ``tb/models`` had a model only of the
       synthesized ``ICGx1_ASAP7_75t_R`` and the tree had resized the 31 gates to
       ``ICGx4_ASAP7_75t_SL`` and ``ICGx8DC_ASAP7_75t_SL``
   * - Hand-off views
     - pass, 11 views (script of ``d893494``)

Models of the two gates were added at ``1536f57``, and the shift simulation of that commit on r12's
``7_eco.v`` walked a one through all eight chains with no error (1,628 or 1,629 flops in
chains 0 to 6, 79 in chain 7) and failed on the copy with one cut chain, as it must::

    scan_shift: PASS
    scan_shift: FAIL (1 chains)

ECO cell path
-------------

With no double-spacing rule on the leaf and gate nets, the ECO's cell path (``ECO_CELLS=1``) was
run once more on a copy of r12's ``6_final.odb``. It swapped the same nine cells, added one delay
cell and rerouted two nets. The router's first pass over the unchanged routed block found 16
violations, where r08 had found 312 on r07's database, but after 36 iterations it still swung
between 3 and 11, so the run was stopped and the cell path stays off. r12's own ECO needed no cell:
the swaps alone gave +6.3 ps at SS.

Not checked
-----------

- ``buffer_ports`` now takes ``HB3xp67`` for the port buffers, since the HB cells are free (design
  review L7). In a CI rehearsal, placed without the timing-driven modes, that made the floorplan
  check fail, as it followed the scan enable only through ``BUFx`` cells; from ``38fe404`` it
  follows HB cells too. In r12 the check passed with either script.
- The release run's ECO log was overwritten afterwards by an ECO that a later ``make`` started in
  a worktree linked to r12's build folder; it was stopped before writing, and the ECO's database,
  netlist, DEF, SPEF and GDS keep their times from the run. The ECO lines above were read from
  the log before that.
- The views of this run were written by the script of ``d893494``. They were written again from
  r12's database by the script of ``72df41c``, whose Liberty models carry the SDC's derates
  (integration notes).
