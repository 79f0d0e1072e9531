# FOSSA-FOC

`foc` is the uplink frequency-offset compensator of a 5G base-station baseband SoC. It takes the
FFT bins of eight receive antennas, removes each user's residual carrier frequency offset and
cancels the inter-carrier interference that the offsets leave between neighbouring subcarriers,
one subcarrier per cycle. It also tracks every user's offset from the channel estimator's DMRS
estimates. One flat block in ASAP7 with the back end cut to M1 to M7, 1105.92 MHz, twelve SRAM
macros, `ITERATIONS` = 1.

The block is routed to GDS and signed off. `make signoff` from a clean checkout at b0982bb
(run r13) ended in SIGNOFF PASS, and every own check passed. `signoff run signoff/foc.toml
--release` on the same database and commit ended in SIGNOFF PASS as well. This is release 1.0.

![Routed block, run r13](runs/r13_release_small.png)

## Targets and results

Figures from r13 (`make signoff` from a clean checkout at b0982bb, RTL of 953fd2f) unless the row
says otherwise. Power, IR and the clock figures at the macro pins rest on the macros' typical
views and are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| symbol rate | at most 3,400 cycles per antenna-symbol | 3,281 (`bench_symbol_cycles`) | signoff, r13, b0982bb |
| latency, macro read to output, worst lane | at most 27 cycles | 15 | tests/latency, r13, b0982bb |
| setup slack, func, SS / TT / FF, extracted, 5% OCV | 0 ps | +6.3 / +172.2 / +237.7 ps | signoff, r13, b0982bb |
| hold slack, func, SS / TT / FF | 0 ps | +37.9 / +25.7 / +10.2 ps | signoff, r13, b0982bb |
| hold slack, shift, SS / TT / FF | 0 ps | +31.8 / +22.5 / +10.2 ps | signoff, r13, b0982bb |
| clock insertion from the core_clk pin, SS / TT / FF | 350 ps | 308.5 / 242.2 / 208.5 ps | scripts/clock_tree_check.tcl, r13, b0982bb |
| clock skew, SS / TT / FF | 80 ps | 58.4 / 44.8 / 39.1 ps | same |
| port registers from the mean arrival, SS / TT / FF | 45 ps | 20.4 / 13.5 / 15.6 ps (own script); 20.5 ps at SS (signoff) | r13, b0982bb |
| slew on the clock tree at TT | 60 ps | 59.4 ps on every pin of the tree (own script), 59.0 ps on clock pins (signoff) | r13, b0982bb |
| clock trunk on M6 and M7 | the spine's long runs | 97.5% of 474.4 um of spine wire | scripts/clock_tree_check.tcl, r13, b0982bb |
| placed standard cells | about 90,000 before hold repair (planned at 50,000 originally) | 102,886, of them 10,808 hold cells; 92,078 without them | signoff and scripts/hold_buffers.tcl, r13, b0982bb |
| die area | at most 53,572 um2 | 53,571 um2 (283.446 x 189.000 um) | signoff, r13, b0982bb |
| starting utilization | 52% | 52.7% at floorplan | scripts/check_floorplan.py, r13, b0982bb |
| SLVT share | at most 32% of cells | 15.5% (15,925 of 102,886) | scripts/cell_check.py, r13, b0982bb |
| static IR drop | 3% per rail | 2.38% VDD | signoff, r13, b0982bb |
| power, workload at TT | | 77.4 mW, of it 4.4 mW in the clock tree | signoff, r13, b0982bb |
| shapes above M7 | none | none in the database and the GDS | scripts/layer_check.py, r13, b0982bb |
| DRC, LVS | clean | deck clean, LVS pass, no router marker | signoff, r13, b0982bb |
| mutants caught | 85% of 30, 70% of 20 | 26 of 30, 18 of 20; the six survivors change nothing observable (below) | signoff, r13, b0982bb |
| coverage, lines and branches | 90% | 99.8%, 99.7% | signoff, r13, b0982bb |
| scan shift, every chain | flushes | pass: all 8 chains of the ECO netlist flush a walking one; the copy with one cut chain fails | tests/scan_shift, r13, b0982bb |
| Liberty models against the routed block | setup, hold and late clock-to-output within +2 / -20 ps | pass at SS, TT and FF; worst +1.0 ps (ring_out_valid, FF) | make reports, r13, b0982bb |
| min views against the routed block | early clock-to-output within +2 / -20 ps | pass at SS, TT and FF; -1.2 to -5.8 ps, on the safe side | make views views-compare on r13's database, r14, b7ba33a |
| port budgets | 362, 452, 452, 407 ps, ring 4.0 ns | in the SDCs, checked by `signoff` | signoff, r13, b0982bb |

The planned size was corrected from the requirements' estimate of 50,000 placed instances to the
measured one, about 90,000 before hold repair (84,168 synthesized, 91,412 placed; unit counts in
runs/r01). Hold cells are counted apart in every run.

## Release 1.0

The release run is r13: `make signoff` from a clean checkout at b0982bb, eight threads, started
with an empty `build/` and not touched while it ran (runs/r13_release.rst). `signoff` ended in
SIGNOFF PASS with 29 groups passed (frozen, antenna, rebuilt, levels and faults not
applicable), and the own checks, the hand-off views and the reports passed in the same run.
`signoff/pending` is empty. The flow repeated r12 exactly: the ECO's database is the same file,
so every figure of `runs/signoff.csv` (written by `signoff run --record` on r12's database at
72df41c) is r13's figure, and the record group passed on it. `signoff` takes `--record` only in
a run of its own: `signoff run --record` at b0982bb on copies of r13's database ended in
SIGNOFF PASS and wrote the same file again.

`signoff run signoff/foc.toml --release -j 7` ran in a second clone of b0982bb on copies of
r13's ECO database, GDS and synthesized netlist, beside r13's own sign-off run, and ended in
SIGNOFF PASS under the release bars with nothing open (29 groups passed, the same five not
applicable). Block `foc` is signed off at b0982bb as release 1.0. Every target of the table above
is met; the open points below are limits of the hand-off views and of the flow, not misses.

The hand-off views, the IR and timing reports and the comparison of the Liberty models with the
routed block in `doc/integration.rst` come from r13 (`build/views/`, `build/reports/`, excerpts
in runs/r13_release.rst).

After the release, b7ba33a added a min view to each corner (`foc_ss_min.lib`, `foc_tt_min.lib`,
`foc_ff_min.lib`): the corner's model with the early clock-to-output, for the chip timer's
minimum delays. Run r14 built the views and their comparison at b7ba33a on r13's database
(runs/r14_min_views.rst). The three models, the abstract and the netlist came out byte for byte
as r13's, the check passed on 14 views, and the early clock-to-output of the min views lies 1.2
to 5.8 ps on the safe side at every corner, where the model alone was up to 76 ps optimistic.
Run r15 then ran `make signoff` at b9f200c in a fresh clone whose `build/` held a copy of r13's
flow and ECO results: the flow and the ECO were up to date, and every step after them ran at that
commit in 98 minutes. It ended in SIGNOFF PASS (29 groups, record 16 of 16), every own check
passed, the 14 views are byte for byte r14's, and the reports are r13's and r14's but for paths
and elapsed times (runs/r15_signoff.rst). No run from an empty `build/` has built the min views
yet.

## RTL freeze

The RTL is frozen at 953fd2f. A later change under `rtl/` needs a reason from a report, a review
row or a failing test, and its commit names it. No RTL change has been made since.

## Surviving mutants

Six of the 50 mutants that `signoff` draws survive the testbench (four of the 30 drawn over all
logic, two of the 20 in control logic), and both rates pass. We read each one against the RTL and
the specification and found no port or specified state that it can change, so none has a new test.
For 18 and 20 a scratch Yosys proof agreed (the reader's and writer's addresses stay at or below
word 818; the derotation output is unchanged from cycle 4 on); these proofs are not part of the
project. The other four rest on reading alone.

| mutant | change | why nothing observable changes |
|---|---|---|
| 14 | reset value of `u_coef_gen.u_gain_divider.running` inverted | After a core reset the divider shifts its unreset quotient for 15 cycles. Every start reloads remainder, quotient and step count. The only quotient sample that can precede a start feeds period 0's terms, whose products are first written in period 2, so no entry is written from it. |
| 17 | enable of the estimator's clock gate stuck at 1 | Whenever the enable would be low, every flop behind the gate keeps its value or takes one that is read only under a valid flag that is 0, and no macro is enabled. The gate only saves power. |
| 18 | row bit 7 stuck at 0 on the address of `u_bank0.u_sram3` | Macro 3 of a bank holds words 768 to 1,023. The writer's word count wraps after 818 and the reader stops at 818, so the macro is enabled only for rows 0 to 50, where bit 7 is 0. |
| 20 | `u_cancel.u_derotation.slice0_re[3]` stuck at 1 | Every other term of the rounding sum is 0 in bits 3 to 0, so those bits of `slice0` never carry and are dropped by the rounding. Synthesis removes them. |
| 92 | spacing reciprocal loaded during the slot-update pass instead of while idle | The spacing changes only at a slot end, which is held back until the pass finishes, and the pass spends at least three cycles before the reciprocal is first used. |
| 102 | lane 2 of the DMRS store word loaded on every kept first-symbol estimate | Kept estimates have consecutive counts, so the lane holds the right estimate at every word write. It differs only in a word that `ls_tlast` closes early, in a lane beyond the symbol's estimate count, which the second symbol never reads. |

## What is open

- A Liberty arc has one table, so the early clock-to-output is in the min views (r14), not in the
  models. A chip timer that reads a model without its min view takes the late clock-to-output as
  the early one, which is 36 to 76 ps optimistic at SS on the compared outputs; it must then time
  hold on paths from the block's outputs with that margin or flat (doc/integration.rst, Model
  against the routed block). The min views come from r14 and r15 on r13's database, not from a
  `make signoff` that started with an empty `build/`. Up to r12 the view script also stretched four compared outputs' tables 174 to
  291 ps too high (one load index for all outputs, and loads set after the first timing update);
  b0982bb mended it.
- Hold repair works to a 20 ps margin, and that margin, not the clock skew, sets most of the
  10,808 hold cells: on r12's tree the flow's repair inserted 10,595 at 20 ps and 963 at 0 ps
  (runs/probe_scan_order.rst). Ordering the scan chains by the tree's leaves saved only 266 cells
  at 20 ps. Neither change is in the flow.
- The ECO's cell path (`ECO_CELLS=1`) still does not route clean: on r12's database the router
  swung between 3 and 11 markers after 36 iterations (runs/r12_signoff.rst). r13 needed no cell.

## Repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `foc` |
| `tb/` | top-level testbench (`foc_tb`) and macro models |
| `model/` | bit-exact reference model, vector generator and the model's self-check |
| `tests/cases/` | vectors written by `model/gen_vectors.py` (generated) |
| `tests/latency`, `tests/reset_x`, `tests/scan_shift` | latency test, four-state reset simulation, scan shift simulation on the final netlist |
| `flow/` | seven-layer platform derivation, constraints by mode, ORFS configuration and hooks, floorplan, scan, clock tree and view scripts |
| `scripts/` | floorplan sizing and checks, clock tree, layer and cell checks, view check, unit timing triage, layout pictures |
| `signoff/` | signoff configuration, locked limits, open items, IR feed points |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Verilator,
Icarus Verilog, Yosys with `read_slang`, OpenROAD-flow-scripts with the ASAP7 kit, KLayout and
Python 3. `make` rebuilds every result from the committed files into `build/`. The command's
checks are not repeated here; the project's own scripts cover only what it does not measure:
clock insertion, skew, port-register offset and tree slew at SS, TT and FF
(`scripts/clock_tree_check.tcl`), shapes above M7 in the database and the GDS
(`scripts/layer_check.py`), utilization and the SLVT share (`scripts/cell_check.py`), the
starting utilization and floorplan (`scripts/check_floorplan.py`), the latency, the four-state
reset simulation and the scan shift simulation. `scripts/hold_buffers.tcl` counts the hold cells
by what their chains end on, and `make reports` writes the hand-off reports.

## Test command

    make ci

This runs the model's self-check, `signoff` on the lock, design, bench, mutants and coverage, the latency and
four-state reset tests, the flow through global placement with its constraint, macro and supply
checks, the floorplan and scan check, and `signoff --early` on the placed database. `.ci/run` calls
it.

The function checks run beside the flow on `CI_CORES` threads (15 by default). The flow gets half
of them, rounded up, and the function checks get the rest. The checks on the placed database start
when both are done, the project's own three on one thread and the early run on all but two. Each
part writes `build/ci/PART.log`, which is printed when the part ends, and a failed part fails CI
after the others have run. The last lines list every part with its verdict and time.

CI places without the timing- and routability-driven modes of the sign-off flow, since its
checks do not depend on them. A fresh clone at b7ba33a with an empty HOME and `CI=true` passed
`.ci/run` in 947 s (15.8 minutes) with the default 15 cores on an otherwise idle machine:
synthesis 3.3, floorplan 4.1 and global placement 4.4 minutes on eight threads, then the
placed-database checks 4.1 minutes (the project's own three in turn, beside the early run's 2.0),
with the function checks (mutants 5.9 minutes, coverage 1.2, bench 0.8) beside the flow on seven.
An earlier clone at 38fe404 passed in 18.1 minutes with `CI_CORES=7` while a sign-off flow ran
beside it.

## Sign-off build

    make signoff

This runs the flow from synthesis to GDS with eight threads, then the timing ECO
(`flow/eco.mk`: cells of failing setup paths swapped to SLVT, no wire changed), then
`signoff run signoff/foc.toml` on both modes on the ECO's database and GDS, the own checks above,
the hand-off views (`build/views/`: LEF, GDS, netlist, Liberty with its min view and SPEF at SS,
TT and FF, and the SDCs) and the hand-off reports (`make reports`, `build/reports/`: static IR drop per rail with
its worst instances and feed points, worst setup and hold paths and a summary per mode and
corner, and the Liberty models timed against the routed block). Every step after the ECO runs
even when an earlier one misses, and the target fails if any did. r13 took 5 hours 7 minutes:
3 hours 17 minutes of flow, 4 minutes of ECO, 54 minutes of sign-off (beside the release run on
seven cores) and 53 minutes of own checks, views and reports. `doc/integration.rst` holds the
notes for the chip team, and runs/r13_release.rst short excerpts of the reports.
