# FOSSA-FOC

`foc` is the uplink frequency-offset compensator of a 5G base-station baseband SoC. It takes the
FFT bins of eight receive antennas, removes each user's residual carrier frequency offset and
cancels the inter-carrier interference that the offsets leave between neighbouring subcarriers,
one subcarrier per cycle. It also tracks every user's offset from the channel estimator's DMRS
estimates. One flat block in ASAP7 with the back end cut to M1 to M7, 1105.92 MHz, twelve SRAM
macros, `ITERATIONS` = 1.

The block is routed to GDS, and `make signoff` rebuilt it from a clean checkout at one commit
(run r12, d893494). On r12's database every design check of `signoff` and every own check
passes. The block is still **not signed off**: r12's own sign-off verdict was FAIL, because the
commit it ran at still listed r10's misses in `signoff/pending` and r10's figures in
`runs/signoff.csv`, and its scan shift simulation had no model of the resized clock gates. All
three are fixed in later commits, but no `make signoff` has run at one of them (see Release 1.0).

![Routed block, run r12](runs/r12_signoff_small.png)

## Targets and results

Figures from r12 (`make signoff` from a clean checkout at d893494, RTL of 953fd2f) unless the row
says otherwise. Power, IR and the clock figures at the macro pins rest on the macros' typical
views and are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| symbol rate | at most 3,400 cycles per antenna-symbol | 3,281 (`bench_symbol_cycles`) | signoff, r12, d893494 |
| latency, macro read to output, worst lane | at most 27 cycles | 15 | tests/latency, r12, d893494 |
| setup slack, func, SS / TT / FF, extracted, 5% OCV | 0 ps | +6.3 / +172.2 / +237.7 ps | signoff, r12, d893494 |
| hold slack, func, SS / TT / FF | 0 ps | +37.9 / +25.7 / +10.2 ps | signoff, r12, d893494 |
| hold slack, shift, SS / TT / FF | 0 ps | +31.8 / +22.5 / +10.2 ps | signoff, r12, d893494 |
| clock insertion from the core_clk pin, SS / TT / FF | 350 ps | 308.5 / 242.2 / 208.5 ps | scripts/clock_tree_check.tcl, r12, d893494 |
| clock skew, SS / TT / FF | 80 ps | 58.4 / 44.8 / 39.1 ps | same |
| port registers from the mean arrival, SS / TT / FF | 45 ps | 20.4 / 13.5 / 15.6 ps (own script); 20.5 ps at SS (signoff) | r12, d893494 |
| slew on the clock tree at TT | 60 ps | 59.4 ps on every pin of the tree (own script), 59.0 ps on clock pins (signoff) | r12, d893494 |
| clock trunk on M6 and M7 | the spine's long runs | 97.5% of 474.4 um of spine wire | scripts/clock_tree_check.tcl at cf9bf1c on r12's database |
| placed standard cells | about 90,000 before hold repair (planned at 50,000 originally) | 102,886, of them 10,808 hold cells; 92,078 without them | signoff, scripts/hold_buffers.tcl, r12 |
| die area | at most 53,572 um2 | 53,571 um2 (283.446 x 189.000 um) | signoff, r12, d893494 |
| starting utilization | 52% | 52.7% at floorplan | scripts/check_floorplan.py, r12 |
| SLVT share | at most 32% of cells | 15.5% (15,925 of 102,886) | scripts/cell_check.py, r12, d893494 |
| static IR drop | 3% per rail | 2.38% VDD | signoff, r12, d893494 |
| power, workload at TT | | 77.4 mW, of it 4.4 mW in the clock tree | signoff, r12, d893494 |
| shapes above M7 | none | none in the database and the GDS | scripts/layer_check.py, r12, d893494 |
| DRC, LVS | clean | deck clean, LVS pass, no router marker | signoff, r12, d893494 |
| mutants caught | 85% of 30, 70% of 20 | 26 of 30, 18 of 20; the six survivors change nothing observable (below) | signoff, r12, d893494 |
| coverage, lines and branches | 90% | 99.8%, 99.7% | signoff, r12, d893494 |
| scan shift, every chain | flushes | in r12's `make signoff` it could not compile the netlist (no model of the resized gates); with the models of 1536f57, pass on r12's ECO netlist, all 8 chains, and fail with one cut chain | tests/scan_shift, r12's netlist |
| port budgets | 362, 452, 452, 407 ps, ring 4.0 ns | in the SDCs, checked by `signoff` | signoff, r12, d893494 |

The planned size was corrected from the requirements' estimate of 50,000 placed instances to the
measured one, about 90,000 before hold repair (84,168 synthesized, 91,412 placed; unit counts in
runs/r01). Hold cells are counted apart in every run.

## Release 1.0

The release run is r12: `make signoff` from a clean checkout at d893494, eight threads, started
with an empty `build/` and not touched while it ran (runs/r12_signoff.rst). It ended in
SIGNOFF FAIL with 25 groups passed. What failed, and what was done about it:

- `slack`, `clocks`, `routing`: every item of the design passed, and each group failed only
  because `signoff/pending` at d893494 still held r10's rows for shift hold, port skew, clock-pin
  slew and the six M4 markers, which r12 no longer has. The rows were removed at 72df41c.
- `record`: cell area (13,228 against 13,764 um2), hold slack (+10.2 against -24.6 ps) and power
  (77.4 against 81.1 mW) moved beyond 2% of r10's figures in `runs/signoff.csv`.
  `signoff run --record` on r12's database at 72df41c renewed the file. That run, with the
  emptied pending list, ended in SIGNOFF PASS (28 groups passed; record, frozen, antenna,
  rebuilt, levels and faults not applicable), but it judged r12's database at a later commit,
  not a `make signoff` of its own, so it does not sign the block off.
- Own scan shift simulation: Icarus could not compile r12's netlist, because `tb/models` modelled
  only the synthesized `ICGx1_ASAP7_75t_R` and the tree resizes the gates to `ICGx4` and
  `ICGx8DC` in SLVT. The models came at 1536f57; on r12's netlist that simulation
  flushes all eight chains, and fails on the copy with one cut chain, as it must.
  Every other own check passed in the run.

`signoff run --release` was not run, since no whole run has passed. `signoff/pending` is empty.
The flow's inputs at the current commit are those of d893494, so the next `make signoff`
should rebuild r12's database with the renewed files; that run is the one that can sign the
block off. The hand-off views in `build/views/` of r12 were written by the view script of
d893494. The views, the IR and timing reports and the integration notes quoted in
`doc/integration.rst` were made afterwards from r12's database with the scripts of 72df41c
(`make views`, `make reports`), whose Liberty models carry the constraints' derates.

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

- No `make signoff` has passed at one commit (Release 1.0 above).
- Clock-to-output of the Liberty models: a model has one arc per output, and on r12, whose port
  buffers are all `HB3xp67`, that arc is 120 to 290 ps above the block at SS on most outputs, so
  the minimum is that much too kind (runs/r12_reports.rst). The chip must time the outputs flat
  until the port buffers (for example `BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L`) or
  the model's output tables are mended; input setup and hold are conservative by 1 to 11 ps.
- The ECO's cell path (`ECO_CELLS=1`) still does not route clean: on r12's database the router
  swung between 3 and 11 markers after 36 iterations (runs/r12_signoff.rst). r12 needed no cell.
- Nine in ten hold cells sit on scan paths (9,867 of 10,808). Ordering the chains by the tree's
  leaves was not tried.
- CI with all 15 cores has not been timed (18.1 minutes with seven, below).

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
checks do not depend on them. A fresh clone at 38fe404 with an empty HOME passed in 18.1 minutes
with `CI_CORES=7` while the machine ran a sign-off flow beside it: synthesis 3.3, floorplan 4.2
and global placement 5.2 minutes, then the placed-database checks 3.4 minutes (the early run),
with the function checks (mutants 10.6 minutes) beside the flow. CI with all 15 cores has not been
timed.

## Sign-off build

    make signoff

This runs the flow from synthesis to GDS with eight threads, then the timing ECO
(`flow/eco.mk`: cells of failing setup paths swapped to SLVT, no wire changed), then
`signoff run signoff/foc.toml` on both modes on the ECO's database and GDS, the own checks above,
the hand-off views (`build/views/`: LEF, GDS, netlist, Liberty and SPEF at SS, TT and FF, and the
SDCs) and the hand-off reports (`make reports`, `build/reports/`: static IR drop per rail with
its worst instances and feed points, worst setup and hold paths and a summary per mode and
corner, and the Liberty models timed against the routed block). Every step after the ECO runs
even when an earlier one misses, and the target fails if any did. r12 took 4 hours 36 minutes:
3 hours 27 minutes of flow, 5 minutes of ECO, 42 minutes of sign-off and about 20 minutes of own
checks and views; the reports were not part of its commit. `doc/integration.rst` holds the notes
for the chip team, and runs/r12_reports.rst short excerpts of the reports.
