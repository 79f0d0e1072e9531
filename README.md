# FOSSA-FOC

`foc` is the uplink frequency-offset compensator of a 5G base-station baseband SoC. It takes the
FFT bins of eight receive antennas, removes each user's residual carrier frequency offset and
cancels the inter-carrier interference that the offsets leave between neighbouring subcarriers,
one subcarrier per cycle. It also tracks every user's offset from the channel estimator's DMRS
estimates. One flat block in ASAP7 with the back end cut to M1 to M7, 1105.92 MHz, twelve SRAM
macros, `ITERATIONS` = 1.

The block is routed to GDS and signed off as release 1.0 by run r13 at b0982bb. Every target of
the table below is met there, and the open points of release 1.0 are limits of the hand-off views
and of the flow, not misses. Main carries the flow for release 1.1, which takes most hold cells
back out and has not passed sign-off yet: one clock leaf net still misses its slew (Releases).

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

Why the six surviving mutants change nothing observable is set out in Verification of foc,
Surviving mutants (doc/verification.rst).

## Releases

| version | commit | run | verdict |
|---|---|---|---|
| 1.0 | b0982bb | r13 (runs/r13_release.rst) | SIGNOFF PASS, `signoff run --release` SIGNOFF PASS |

The min views were added after 1.0 at b7ba33a and built by r14 and r15 on r13's database
(runs/r14_min_views.rst, runs/r15_signoff.rst). No run from an empty `build/` has built the min
views yet.

Release 1.1 is in work: hold-cell and power recovery, with release 1.0's testbench. The tree step
orders each scan chain by clock leaf, and hold is repaired by endpoint class to measured margins
(Specification of foc, Hold margins; runs/probe_hold_estimate.rst). Four attempts have run, none
of them a release:

| run | commit | what changed | hold cells | power (mW) | verdict |
|---|---|---|---|---|---|
| r16 | 3ae52fa | leaf order, hold repair after global route only | 1,016 | 77.32 | FAIL: hold -0.7 ps at FF, clock slew 114.4 ps |
| r17 | 3ae52fa | hold repair after the tree as well | 1,264 | 77.33 | FAIL: clock slew 111.8 ps, one data pin's slew |
| r18 | 9ce2fc6 | resistance-aware global route, ECO slew swaps | 1,248 | 77.19 | FAIL: clock slew 76.4 ps |
| r20 | 5c865bd | split of a leaf net estimated over 53 ps | not reached | not reached | stopped in global route: the hold repair after the split failed (EST-0104) |

All started from r13's placement, which a clean checkout repeats byte for byte (r19, stopped in
routing). In r18 sign-off passed every group but clocks, record (the cell area, which release
1.1's recording renews) and electrical (only a pending row left without a miss, now removed), and
the own checks passed but the clock slew at TT. One leaf net of 40 flops misses the 60 ps limit
(76.4 ps) because the router reaches its east flops around dense arithmetic logic. Its views and
their comparison with the routed block passed (runs/r16_hold_recovery.rst,
runs/r18_leaf_slew.rst).

## What is open

- A chip timer that reads a Liberty model without its min view takes the late clock-to-output
  for the early one, which is 36 to 76 ps optimistic at SS (r14). Hold on paths from the block's
  outputs must then be timed with that margin or flat (Integration of foc, Model against the
  routed block).
- Release 1.1 is not signed off. r18 missed the clock slew at TT on one leaf net (76.4 ps against
  60 ps) and passed setup, hold, the data pins' slew, the hold-cell target (1,248 of at most
  2,000) and the power target (77.19 mW against r13's 77.44 mW). The leaf split
  (`flow/scripts/leaf_split.tcl`), which gives such a net a second driver after global route,
  took the right net in r20, but the hold repair after it stopped with EST-0104. It is off
  (`FOC_LEAF_SPLIT = 0`) and has never been routed.
- Hold at FF is +0.9 ps in r18 (r13 +10.2 ps), on a shift path of the coefficient table.
- The workload power is 60.4 of 77.2 mW in the macros, so taking out 9,560 hold cells saved
  0.25 mW in r18.
- The ECO's cell path (`ECO_CELLS=1`) does not route clean yet, with 3 to 11 router markers left
  after 36 iterations on r12's database (runs/r12_signoff.rst). r13's ECO needed no cell.

## RTL freeze

The RTL is frozen at 953fd2f, and nothing under `rtl/` has changed since. A later change needs a
reason from a report, a review row or a failing test, and its commit names it.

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
| `doc/` | specification, interface, design review, integration notes, verification notes |
| `runs/` | run table, run records and CI timing |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Verilator,
Icarus Verilog, Yosys with `read_slang`, OpenROAD-flow-scripts with the ASAP7 kit, KLayout and
Python 3. `make` builds every result from the committed files into `build/`. The own scripts
measure only what `signoff` does not: the clock tree at SS, TT and FF
(`scripts/clock_tree_check.tcl`), shapes above M7 (`scripts/layer_check.py`), utilization and the
SLVT share (`scripts/cell_check.py`), the floorplan and scan (`scripts/check_floorplan.py`), the
hold cells (`scripts/hold_buffers.tcl`) and the tests under `tests/`.

## Test command

    make ci

It runs the model's self-check, `signoff` on the lock, design, bench, mutants and coverage, the
latency and four-state reset tests, and the flow through global placement with its constraint,
macro, supply, floorplan and scan checks and `signoff --early` on the placed database. The lanes
and their times are in runs/ci_timing.rst.

## Sign-off build

    make signoff

It runs the flow from synthesis to GDS on eight threads, the timing ECO (`flow/eco.mk`, SLVT swaps
on failing setup paths and on drivers of pins within 10 ps of their slew limit, no wire changed), `signoff run signoff/foc.toml` on both modes, the own
checks, the hand-off views and `make reports`. The views (`build/views/`) are LEF, GDS, netlist,
Liberty with its min view and SPEF at SS, TT and FF, and the SDCs. Every step after the ECO runs
even when an earlier one misses, and the target fails if any did. In r13 it took 5 hours 7
minutes.
