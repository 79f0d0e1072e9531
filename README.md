# FOSSA-FOC

`foc` is the uplink frequency-offset compensator of a 5G base-station baseband SoC. It takes the
FFT bins of eight receive antennas, removes each user's residual carrier frequency offset and
cancels the inter-carrier interference that the offsets leave between neighbouring subcarriers,
one subcarrier per cycle. It also tracks every user's offset from the channel estimator's DMRS
estimates. One flat block in ASAP7 with the back end cut to M1 to M7, 1105.92 MHz, twelve SRAM
macros, `ITERATIONS` = 1.

The block is routed to GDS and signed off as release 1.1 by run r21 (`make signoff` from a clean
checkout at 4ad713d), with the recording and `signoff run --release` on its database. Release 1.1
takes 9,556 of release 1.0's 10,808 hold cells back out and meets every target of release 1.0.

Release 1.2 adds a level gate to the estimator's slot-end pass (registers `MIN_LEVEL` and
`WEAK_COUNT`) as an ECO on release 1.1's routed database: the checkout keeps release 1.1's RTL,
testbench and model, and the change lives as patches in `eco/min_level/`. It is signed off by
run r25 (`make signoff SIGNOFF_RELEASE=--release` from a clean checkout at aafa2b4), which
rebuilt release 1.1's database, passed `signoff` on it, ran the ECO stage on it in 1,750 s and
passed `signoff run signoff/foc_min_level.toml --release` on the ECO's database; its figures
equal those that r24c recorded (runs/r25_release_1_2.rst).

![Routed block, run r21 (the picture is byte for byte r13's)](runs/r13_release_small.png)

## Targets and results

Figures from r21 (`make signoff` from a clean checkout at 4ad713d, RTL of 953fd2f; sign-off
figures from its recording and release runs on its database, runs/r21_release_1_1.rst) unless the
row says otherwise. Power, IR and the clock figures at the macro pins rest on the macros' typical
views and are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| symbol rate | at most 3,400 cycles per antenna-symbol | 3,281 (`bench_symbol_cycles`) | signoff, r21, 4ad713d |
| latency, macro read to output, worst lane | at most 27 cycles | 15 | tests/latency, r21, 4ad713d |
| setup slack, func, SS / TT / FF, extracted, 5% OCV | 0 ps | +7.3 / +232.5 / +278.7 ps | signoff, r21, 4ad713d |
| hold slack, func, SS / TT / FF | 0 ps | +26.0 / +11.1 / +0.5 ps | signoff, r21, 4ad713d |
| hold slack, shift, SS / TT / FF | 0 ps | +26.0 / +11.1 / +0.5 ps | signoff, r21, 4ad713d |
| clock insertion from the core_clk pin, SS / TT / FF | 350 ps | 306.5 / 240.6 / 206.4 ps | scripts/clock_tree_check.tcl, r21, 4ad713d |
| clock skew, SS / TT / FF | 80 ps | 57.8 / 44.3 / 37.5 ps | same |
| port registers from the mean arrival, SS / TT / FF | 45 ps | 21.2 / 12.8 / 14.7 ps (own script); 21.3 ps at SS (signoff) | r21, 4ad713d |
| slew on the clock tree at TT | 60 ps | 46.8 ps on every pin of the tree (own script), 46.6 ps on clock pins (signoff) | r21, 4ad713d |
| clock trunk on M6 and M7 | the spine's long runs | 97.1% of 472.8 um of spine wire | scripts/clock_tree_check.tcl, r21, 4ad713d |
| hold cells on the sign-off database | at most 2,000 (release 1.0: 10,808) | 1,252 | scripts/hold_buffers.tcl, r21, 4ad713d |
| workload power at TT | below release 1.0's 77.44 mW | 77.19 mW (-0.24 mW), of it 4.4 mW in the clock tree | signoff, r21, 4ad713d |
| placed standard cells | about 90,000 before hold repair (planned at 50,000 originally) | 93,384, of them 1,252 hold cells; release 1.0 102,886 | signoff, r21, 4ad713d |
| cell area | below release 1.0's 13,228 um2 | 12,214 um2 (-1,014 um2, -7.7%) | signoff, r21, 4ad713d |
| die area | at most 53,572 um2 | 53,571 um2 (283.446 x 189.000 um), the outline of release 1.0 | signoff, r21, 4ad713d |
| starting utilization | 52% | 52.7% at floorplan | scripts/check_floorplan.py, r21, 4ad713d |
| SLVT share | at most 32% of cells | 15.3% (14,275 of 93,384) | scripts/cell_check.py, r21, 4ad713d |
| static IR drop | 3% per rail | 2.38% VDD | signoff, r21, 4ad713d |
| shapes above M7 | none | none in the database and the GDS | scripts/layer_check.py, r21, 4ad713d |
| DRC, LVS | clean | deck clean, LVS pass, no router marker | signoff, r21, 4ad713d |
| mutants caught | 85% of 30, 70% of 20 | 26 of 30, 18 of 20; the six survivors change nothing observable | signoff, r21, 4ad713d |
| coverage, lines and branches | 90% | 99.8%, 99.7% | signoff, r21, 4ad713d |
| scan shift, every chain | flushes | pass: all 8 chains of the ECO netlist flush a walking one; the copy with one cut chain fails | tests/scan_shift, r21, 4ad713d |
| floorplan and scan, chains by clock leaf | at least 90% of shift paths on a shared leaf | pass, 80 of 80; 10,923 of 11,471 (95.2%) | scripts/check_floorplan.py, r21, 4ad713d |
| Liberty models and min views against the routed block | within +2 / -20 ps | pass at SS, TT and FF, 14 views; worst +1.1 ps (ring_out_valid, FF) | make reports, r21, 4ad713d |
| port budgets | 362, 452, 452, 407 ps, ring 4.0 ns | in the SDCs, checked by `signoff` | signoff, r21, 4ad713d |

The planned size was corrected from the requirements' estimate of 50,000 placed instances to the
measured one, about 90,000 before hold repair (84,168 synthesized, 91,412 placed; unit counts in
runs/r01). Hold cells are counted apart in every run.

Why the six surviving mutants change nothing observable is set out in Verification of foc,
Surviving mutants (doc/verification.rst).

## Release 1.2

Figures from r25 (runs/r25_release_1_2.rst): `make signoff SIGNOFF_RELEASE=--release` from a
clean checkout at aafa2b4, eight threads, in which the ECO stage (`make min-level-eco`) ran on
the rebuilt release 1.1 database and `signoff run signoff/foc_min_level.toml --release` passed
29 groups on its result; the recording is r24c's (the foc-min_level rows of runs/signoff.csv),
whose figures r25 repeated. The own checks are `make min-level-checks` in the same run. r23 and
r24 (runs/r23_min_level_eco.rst, runs/r24_min_level_eco.rst) were the trials before it.

| target | limit | measured | run, commit |
|---|---|---|---|
| cells added | at most twice the synthesized logic, 994 | 429 logic cells (49 flops, 244 cone gates, 136 patch gates; `signoff` cells_added 429) and 500 fill cells in the gaps | signoff, r25, aafa2b4 |
| nets rerouted | at most twice the synthesized logic's nets, 1,230 | 669 in the stage (604 with changed pins, 36 held nets over new flops' M2, 29 held nets freed by the rounds); `signoff` nets_rerouted 668, since one freed net (`net18642`) came back with its old wire (`scripts/net_wiring_diff.py` on r25's DEFs) | signoff, r25, aafa2b4 |
| existing cells moved | none | none: cells_moved 0, cells_removed 0; 110 existing cells resized (SLVT swaps of the timing ECO) | signoff, r25, aafa2b4 |
| router markers and rounds | none | 0 after five rounds of the routing session and the rule check of the spliced block (41, 14, 7, 4, 0 added markers); `signoff` routing 6 of 6 | r25, aafa2b4 |
| ECO stage, release 1.1's database to GDS, eight threads | under one hour | 1,750 s in `make signoff` (`min-level-time`); on the machine of r24: 3,325 s (r24d, 56f7af0) and 3,071 s at seven threads (r24e, fc2c7e0) | r25, aafa2b4 |
| setup and hold, both modes, SS and FF, every endpoint before and after | none below zero | none: func setup at SS +5.42 before and after, hold at FF +0.42 and +0.42 ps; one endpoint repaired (`u_core_port.reg_wdata[13]/SI`, -4.81 to +4.84 ps by SDFHx1 L to R on the new flop that drives it) | endpoints.rpt, r25, aafa2b4 |
| setup slack, func, SS / TT / FF | 0 ps | +7.3 / +232.1 / +280.0 ps; slack 42 of 42 items | signoff, r25, aafa2b4 |
| hold slack, func and shift, SS / TT / FF | 0 ps | +26.0 / +11.1 / +0.49 ps in both modes | signoff, r25, aafa2b4 |
| clock tree, SS / TT / FF | as release 1.1 | insertion 311.9 / 246.2 / 212.5 ps, skew 63.3 / 49.9 / 43.7 ps, port registers 20.8 / 13.0 / 15.1 ps; clock slew at TT 57.0 ps (own, every pin of the tree) and 55.7 ps (signoff, clock pins) | scripts/clock_tree_check.tcl, signoff, r25, aafa2b4 |
| SLVT share, shapes above M7 | at most 32%, none | 15.4% (14,488 of 93,813 cells); none in the database and the GDS | own checks, r25, aafa2b4 |
| slew, capacitance, fanout | Liberty and SDC limits | pass, worst slew 0.312 ns at SS (limit 0.32) | signoff, r25, aafa2b4 |
| DRC, LVS, router rules | clean | deck clean, LVS 7 of 7 (0 shorts, 0 opens), routing 6 of 6 | signoff, r25, aafa2b4 |
| IR drop, power | 3%; recorded | 2.38% VDD; 77.26 mW (release 1.1 77.19 mW) | signoff, r25, aafa2b4 |
| placed cells, cell area | recorded | 93,813 cells, 12,267 um2 (release 1.1 93,384 and 12,214) | signoff, r25, aafa2b4 |
| equivalence with the resynthesized patched RTL | proved | equiv 6 of 6 items | signoff, r25, aafa2b4 |
| bench, coverage, mutants on the patched RTL | 12 runs; as release 1.1 | 16 of 16 bench items; 99.8% of lines, 99.7% of branches; 26 of 30 and 18 of 20 mutants | signoff, r25, aafa2b4 |
| symbol rate | at most 3,400 cycles per antenna-symbol | 3,281 | signoff, r25, aafa2b4 |
| floorplan and scan, shift simulation, four-state reset, latency | as release 1.1 | 80 of 80, 10,972 of 11,520 shift paths on a shared leaf (95.2%); all 8 chains flush, the cut copy fails; reset pass on the netlist; latency 15 cycles | own checks, r25, aafa2b4 |
| hand-off views | LEF and pins unchanged; models against the routed block | 14 views; the LEF equals release 1.1's, written from the rebuilt release 1.1 database, in pins, shapes and text, with the supply pins listed first (`make min-level-lef-check`); the SS, TT and FF models against the routed block pass, within the comparison's bounds of +2.0 to -20.0 ps, worst +1.1 ps (`ring_out_valid`) | make views, make reports, r25, aafa2b4 |

## Releases

| version | commit | run | verdict |
|---|---|---|---|
| 1.0 | b0982bb | r13 (runs/r13_release.rst) | SIGNOFF PASS, `signoff run --release` SIGNOFF PASS |
| 1.1 | 4ad713d | r21 (runs/r21_release_1_1.rst); recording at 9a6bd87, release run at 2968315 | own sign-off run FAIL only on a stale open-items row; `signoff run --record` SIGNOFF PASS; `signoff run --release` SIGNOFF PASS (29 groups) |
| 1.2 | aafa2b4 | r25 (runs/r25_release_1_2.rst), `make signoff SIGNOFF_RELEASE=--release`; recording r24c (runs/r24_min_level_eco.rst) | `foc_min_level.toml` with `--release`: SIGNOFF PASS (29 groups); `foc.toml` on the rebuilt release 1.1 database in the same run: SIGNOFF PASS (28 groups) |

Release 1.1 is hold-cell and power recovery on release 1.0's placement and testbench: each scan
chain is ordered by clock leaf after the tree, hold is repaired by endpoint class to measured
margins, and a leaf net that the router takes the long way round gets a second driver. The
attempts before it (r16 to r20) are in runs/r16_hold_recovery.rst and runs/r18_leaf_slew.rst.
Each release stays buildable from its commit with `make signoff`; release 1.1's database is
rebuilt by every later `make signoff`, which then runs the ECO on it.

## What is open

- A chip timer that reads a Liberty model without its min view takes the late clock-to-output
  for the early one, which is 36 to 76 ps optimistic at SS (r14). Hold on paths from the block's
  outputs must then be timed with that margin or flat (Integration of foc, Model against the
  routed block).
- Hold at FF is +0.5 ps in r21 (release 1.0 +10.2 ps), on one shift path of the coefficient
  table whose global-route estimate was at least 17.5 ps optimistic.
- That margin is below the 4 to 6 ps by which flat timing at a top has been reported to read hold
  inside a block worse than the block alone (`signoff help closing`, asap7 at 20,000 cells and
  more); no flat timing of a top was run here (Integration of foc, Estimates and open points).
- The workload power is 60.4 of 77.2 mW in the macros, so taking out 9,556 hold cells saved
  0.24 mW.
- The leaf split's 53 ps threshold rests on one net of one run, and the cure of its EST-0104 stop
  on a probe and two runs (runs/r21_release_1_1.rst).
- The ECO's cell path of release 1.1 (`ECO_CELLS=1` in `flow/eco.mk`) stays off and unchanged:
  it routes the whole block again, so the router reroutes nets that were not touched and leaves
  markers where held wires cover a new pin (3 to 11 on r12's database, runs/r12_signoff.rst).
  The release 1.2 ECO routes only the changed nets with every other net held, checks each
  spliced round with the router's own rule check, and frees the held nets that a marker names
  (runs/r24_min_level_eco.rst).
- The release runs of r25 compared no lock, since the clone had none beside it; `signoff lock`
  passed in the working checkout at aafa2b4 (runs/r25_release_1_2.rst).
- The ECO stage took 1,750 s in r25 on this machine and 3,071 to 3,325 s on the machine of r24,
  both under the hour; in `make signoff` it runs beside release 1.1's sign-off run (at nice 10).
- `signoff`'s deck runs on 111 of the die's 551 windows (its default draw), and its runs of the
  two configurations draw different windows; rules that stock blocks break too are not judged
  (runs/r13_release.rst, runs/r25_release_1_2.rst).
- The rule check of each routing round exists because the detailed router does not judge
  end-of-line or corner spacing against the shapes that it holds fixed; the rounds converge on
  r24c's nets, and a change that meets a held wire the router cannot see takes another round.

## RTL freeze

The RTL is frozen at 953fd2f, and nothing under `rtl/` has changed since. A later change needs a
reason from a report, a review row or a failing test, and its commit names it.

## Repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `foc` |
| `tb/` | top-level testbench (`foc_tb`) and macro models |
| `model/` | bit-exact reference model, vector generator and the model's self-check |
| `tests/cases/` | vectors written by `model/gen_vectors.py` (generated); `min_level` by the release 1.2 generator (`make min-level-vectors`) |
| `tests/latency`, `tests/reset_x`, `tests/scan_shift` | latency test, four-state reset simulation, scan shift simulation on the final netlist |
| `eco/min_level/` | release 1.2: patches of the RTL, testbench and model, the patch module and its binding, the patched design's `design.json` |
| `flow/` | seven-layer platform derivation, constraints by mode, ORFS configuration and hooks, floorplan, scan, clock tree and view scripts; the release 1.2 ECO stage (`flow/min_level.mk`, `flow/scripts/min_level_*`) |
| `scripts/` | floorplan sizing and checks, clock tree, layer and cell checks, view check, unit timing triage, timing and routing triage of past runs, layout pictures |
| `signoff/` | signoff configurations (release 1.1's `foc.toml` and release 1.2's `foc_min_level.toml`, with their common part `foc_block.toml`), locked limits, open items, IR feed points |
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
latency and four-state reset tests, `signoff` on the lock, design and bench of release 1.2's
patched copy, and the flow through global placement with its constraint, macro, supply, floorplan
and scan checks and `signoff --early` on the placed database. Mutants and coverage of release
1.2's patched RTL run in `make signoff`, inside its sign-off run. The lanes and their times are in
runs/ci_timing.rst; with release 1.2's lane CI took 1,331 s at six cores beside routing runs, and
1,071 s at six cores at 56f7af0, from a fresh clone with an empty HOME, beside an ECO run at eight
threads.

## Sign-off build

    make signoff

It runs the flow from synthesis to GDS on eight threads and the timing ECO (`flow/eco.mk`, SLVT
swaps on failing setup paths and on drivers of pins within 10 ps of their slew limit, no wire
changed), which rebuild release 1.1's database, and synthesizes release 1.2's patched RTL. Then two
lanes run side by side. One runs `signoff run signoff/foc.toml` on release 1.1's database and the
own checks on it. The other runs the release 1.2 ECO stage (`make min-level-eco`, timed as an own
check), then side by side `signoff run signoff/foc_min_level.toml` on the ECO's database
(`SIGNOFF_RELEASE=--release` adds the release bars) and the own checks on it with its hand-off
views (`build/views/`: LEF, GDS, netlist, Liberty with its min view and SPEF at SS, TT and FF, and
the SDCs), and last `make reports`, which reads that run's IR results.
Every step runs even when an earlier one misses, and the target fails if any did. In r21 it took
3 hours 38 minutes to release 1.1's database.
