# FOSSA-FOC

`foc` is the uplink frequency-offset compensator of a 5G base-station baseband SoC. It takes the
FFT bins of eight receive antennas, removes each user's residual carrier frequency offset and
cancels the inter-carrier interference that the offsets leave between neighbouring subcarriers,
one subcarrier per cycle. It also tracks every user's offset from the channel estimator's DMRS
estimates. One flat block in ASAP7 with the back end cut to M1 to M7, 1105.92 MHz, twelve SRAM
macros, `ITERATIONS` = 1.

The block is routed to GDS (run r07) and it is not signed off: the whole `signoff run` leaves
slack, clocks and routing open, and the clock tree misses its insertion and skew targets. Open items
are in `signoff/pending` and below.

![Routed block, run r07](runs/r07_route_small.png)

## Targets and results

Figures from r07 (flow of 3ca530d on the RTL of 953fd2f) unless the row says otherwise.
Power and IR rest on the macros' typical views and are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| symbol rate | at most 3,400 cycles per antenna-symbol | 3,281 (`bench_symbol_cycles`) | signoff on r07 |
| latency, macro read to output, worst lane | at most 27 cycles | 15 | tests/latency, 6d86b62 |
| setup slack, func, SS / TT / FF, extracted, 5% OCV | 0 ps | -13.0 (15 endpoints) / +214.4 / +274.3 ps | signoff on r07, SDCs of 607c10b |
| hold slack, func and shift | 0 ps | func met; shift -10.9 (TT), -24.6 ps (FF) on scan_in[0] | signoff on r07, 607c10b |
| clock insertion, SS / TT / FF | 350 ps | 529.6 / 410.3 / 344.2 ps | scripts/clock_tree_check.tcl on r07 |
| clock skew, SS / TT / FF | 80 ps | 143.1 / 122.9 / 112.1 ps | same |
| port registers from the mean arrival | 45 ps | 87.3 ps (SS, signoff), 87.9 ps (own script) | r07 |
| clock-pin slew at TT | 60 ps | 72.7 ps, 9 pins over (signoff) | r07 |
| placed cells (taps and fill excluded) | about 50,000 | 111,941 with 17,106 hold buffers; 91,412 placed (r06) | r07 |
| starting utilization | 52% | 52.7% at floorplan | r06, CI |
| SLVT share | at most 32% of cells | 14.7% | scripts/cell_check.py on r07 |
| static IR drop | 3% per rail | 2.39% (16.8 mV) | signoff on r07 |
| power, workload at TT | | 81.0 mW (macros 60.4 mW) | signoff on r07 |
| shapes above M7 | none | none in the database and the GDS | scripts/layer_check.py on r07 |
| DRC, LVS | clean | deck clean, LVS pass; the router left 6 M4 spacing markers | signoff on r07 |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | signoff on r07 |
| coverage, lines and branches | 90% | 99.8%, 99.7% | signoff on r07 |
| scan shift, every chain | flushes | pass on the final netlist, fails with one cut chain | tests/scan_shift on r07 |
| port budgets | 362, 452, 452, 407 ps, ring 4.0 ns | in the SDCs, checked by `signoff` | signoff on r07 |

## RTL freeze

The RTL is frozen at 953fd2f. A later change under `rtl/` needs a reason from a report, a review
row or a failing test, and its commit names it. No RTL change has been made since.

## What is open

- Clock tree: insertion, skew, port-register offset and clock-pin slew all miss (runs/r07). The
  tree builder's separate tree for the 31 clock gates and its delay buffers cost about 110 ps at
  SS, and the macros hang on long leaf nets. The trunk did not stay on M6 and M7. The next attempt
  is the plan's own trunk with the gates at one depth.
- Timing: 15 correlator endpoints miss setup at SS by up to 13.0 ps, and the first scan flop of
  chain 0 misses shift-mode hold by 24.6 ps at FF. An ECO stage on the routed database is the
  planned fix. Its first run had not finished routing when this was written, and nothing after
  it has been signed off.
- Routing: six M4 spacing markers at the lower macro of each column, where a pin meets the
  abutting macro's obstruction.
- Size: 111,941 cells against about 50,000 (runs/r01 gives the unit-by-unit counts). We set
  `ITERATIONS` = 1, the value nearer 50,000, and did not pad or cut function.
- `make signoff` has not yet been run from a clean checkout; r07 was run stage by stage from r06's
  placement with the same scripts.
- CI takes about 33 minutes (last fresh-clone rehearsal with four threads), over the 20-minute
  aim, most of it in synthesis and global placement of the full block.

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

## Sign-off build

    make signoff

This runs the flow from synthesis to GDS with eight threads, then `signoff run signoff/foc.toml`
on both modes, the own checks above and the hand-off views (`build/views/`: LEF, GDS, netlist,
Liberty and SPEF at SS, TT and FF, and the SDCs). Every step runs even when an earlier one misses,
and the target fails if any did. It takes about five hours (r07: 4.5 hours of flow).
