# FOSSA-FOC

`foc` is the uplink frequency-offset compensator of a 5G base-station baseband SoC. It takes the
FFT bins of eight receive antennas, removes each user's residual carrier frequency offset and
cancels the inter-carrier interference that the offsets leave between neighbouring subcarriers,
one subcarrier per cycle. It also tracks every user's offset from the channel estimator's DMRS
estimates. One flat block in ASAP7 with the back end cut to M1 to M7, 1105.92 MHz, twelve SRAM
macros, `ITERATIONS` = 1.

The block is routed to GDS and `make signoff` rebuilds it from a clean checkout (run r10). It is
not signed off: the whole `signoff run` leaves slack (shift-mode hold on one scan input), clocks
and routing open, and the clock tree misses its insertion and skew targets. Open items are in
`signoff/pending` and below.

![Routed block, run r10](runs/r10_signoff_small.png)

## Targets and results

Figures from r10 (`make signoff` from a clean checkout: the flow of 6639486, the ECO and sign-off
of 6970678, RTL of 953fd2f) unless the row says otherwise. r10's flow result is r07's, byte for
byte in the netlist, and its ECO swapped 284 cells to SLVT. Power and IR rest on the macros'
typical views and are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| symbol rate | at most 3,400 cycles per antenna-symbol | 3,281 (`bench_symbol_cycles`) | signoff on r10 |
| latency, macro read to output, worst lane | at most 27 cycles | 15 | tests/latency on r10 |
| setup slack, func, SS / TT / FF, extracted, 5% OCV | 0 ps | +7.0 / +215.0 / +274.3 ps | signoff on r10 |
| hold slack, func and shift | 0 ps | func met; shift -10.3 (TT), -24.6 ps (FF) on scan_in[0] | signoff on r10 |
| clock insertion, SS / TT / FF | 350 ps | 529.6 / 410.3 / 344.2 ps | scripts/clock_tree_check.tcl on r10 |
| clock skew, SS / TT / FF | 80 ps | 143.1 / 122.9 / 112.1 ps | same |
| port registers from the mean arrival | 45 ps | 87.3 ps (SS, signoff), 87.9 ps (own script) | r10 |
| clock-pin slew at TT | 60 ps | 72.7 ps, 9 pins over (signoff) | r10 |
| own core_clk tree, tree stage only, SS | 350 / 80 / 45 ps | 390.3 / 49.8 / 19.0 ps (not routed) | r09, `FOC_CLOCK_TREE=own` |
| placed cells (taps and fill excluded) | about 50,000 | 111,941 with 17,106 hold buffers; 91,412 placed (r06) | r10 |
| starting utilization | 52% | 52.7% at floorplan | r06, CI |
| SLVT share | at most 32% of cells | 15.0% | scripts/cell_check.py on r10 |
| static IR drop | 3% per rail | 2.39% VDD, 2.02% VSS | signoff on r10 |
| power, workload at TT | | 81.1 mW | signoff on r10 |
| shapes above M7 | none | none in the database and the GDS | scripts/layer_check.py on r10 |
| DRC, LVS | clean | deck clean, LVS pass; the router left 6 M4 spacing markers | signoff on r10 |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | signoff on r10 |
| coverage, lines and branches | 90% | 99.8%, 99.7% (r07); the group passes on r10 | signoff on r07, r10 |
| scan shift, every chain | flushes | pass on the ECO netlist, fails with one cut chain | tests/scan_shift on r10 |
| port budgets | 362, 452, 452, 407 ps, ring 4.0 ns | in the SDCs, checked by `signoff` | signoff on r10 |

## RTL freeze

The RTL is frozen at 953fd2f. A later change under `rtl/` needs a reason from a report, a review
row or a failing test, and its commit names it. No RTL change has been made since.

## What is open

- Clock tree: insertion, skew, port-register offset and clock-pin slew all miss with the tree
  builder's tree (r07, r10). The tree builder's separate tree for the 31 clock gates and its
  delay buffers cost about 110 ps at SS, and the macros hang on long leaf nets. The trunk did not
  stay on M6 and M7. The own tree (`FOC_CLOCK_TREE=own`, runs/r09) meets skew, offset and slew
  at the tree stage and brings SS insertion to 390.3 ps, still 40 ps over; it has not been
  routed, so the tree builder stays the default.
- Hold in the shift mode: the first scan flop of chain 0 misses by 24.6 ps at FF. The fix needs
  a delay cell, and the ECO's cell path (`ECO_CELLS=1`) did not converge in the router, which
  finds about 300 M1 and M2 markers on the routed database even with nothing changed, between the
  rails and clock nets with the tree builder's double-spacing rule (runs/r08).
- Routing: six M4 spacing markers at the lower macro of each column, where a pin meets the
  abutting macro's obstruction.
- Size: 111,941 cells against about 50,000 (runs/r01 gives the unit-by-unit counts). We set
  `ITERATIONS` = 1, the value nearer 50,000, and did not pad or cut function.
- r10 ran the flow at 6639486 and everything after it at 6970678, so no single `make signoff` has
  run at one commit from start to end. The commits between add the ECO stage, `make signoff`'s
  steps after the flow, and the own-tree option, which touches the tree step's files but leaves
  the default tree as it was (the tree step alone at d0b8d98 printed r10's tree line for line).
- Mutants: six survive (four of the 30 drawn over all logic, two of the 20 in control logic;
  `signoff` names them), and no better test for them has been written yet.
- CI takes about 31 minutes (fresh-clone rehearsal at 5d1811b with four threads), over the
  20-minute aim, most of it in synthesis and global placement of the full block.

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
| `doc/` | specification, interface, design review |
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
reset simulation and the scan shift simulation.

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
`signoff run signoff/foc.toml` on both modes on the ECO's database and GDS, the own checks above
and the hand-off views (`build/views/`: LEF, GDS, netlist, Liberty and SPEF at SS, TT and FF,
and the SDCs). Every step after the ECO runs even when an earlier one misses, and the target
fails if any did. It takes about five hours (r10: 3 hours 48 minutes of flow, 6 minutes of
ECO, 43 minutes of sign-off).
