# FOSSA-FOC

`foc` is the uplink frequency-offset compensator of a 5G base-station baseband SoC. It takes the
FFT bins of eight receive antennas, removes each user's residual carrier frequency offset and
cancels the inter-carrier interference that the offsets leave between neighbouring subcarriers,
one subcarrier per cycle. It also tracks every user's offset from the channel estimator's DMRS
estimates. One flat block in ASAP7 with the back end cut to M1 to M7, 1105.92 MHz, twelve SRAM
macros, `ITERATIONS` = 1.

The block is placed, not routed, and it is not signed off. Open items are in `signoff/pending`
and below.

![Placed block, run r06](runs/r06_place_small.png)

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| symbol rate | at most 3,400 cycles per antenna-symbol | 3,281 (`FIGURE symbol_cycles`) | bench workload, 6d86b62 |
| latency, macro read to output, worst lane | at most 27 cycles | 15 | tests/latency, 6d86b62 |
| placed setup slack at SS (trial-netlist bar) | no worse than -45 ps | -0.5 ps, TNS -0.6 ps, hold +9.3 ps (ideal clocks) | r06, 433b51b with ABC_AREA = 1 |
| placed cells (taps and fill excluded) | about 50,000 | 91,412 (missed, +83%) | r06 |
| starting utilization | 52% | 52.7% at floorplan, 53.4% placed | r06 |
| mutants caught | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 | CI rehearsal, e41ad6e |
| setup and hold, routed, SS and FF with OCV | 0 ps | not run (no clock tree or routing yet) | |
| clock insertion / skew | 350 ps / 80 ps | not run | |
| SLVT share | at most 32% of cells | 13.4% at placement | r06 |
| static IR drop | 3% per rail | not run | |
| shapes above M7 | none | the derived platform has no layer above M7 | flow/platform |
| port budgets | 362, 452, 452, 407 ps, ring 4.0 ns | in the SDCs, checked by `signoff --early` | CI |

## What is open

- Timing is judged only at placement so far: -0.5 ps at SS with ideal clocks (runs/r06), within
  the trial netlist's bar of -45 ps but not yet zero.
- The block has not gone through the clock tree, routing or GDS, so no whole `signoff run` has been
  made and the routed timing, clock, power, IR and layout targets are unmeasured. Scan chains are
  stitched and flushed in simulation on an earlier placed database (runs/r05), not yet on r04's.
- Size: the placed count is far above 50,000 with either value of `ITERATIONS` (runs/r01 gives the
  unit-by-unit counts). We set `ITERATIONS` = 1, the value nearer 50,000, and did not pad or cut
  function.
- Mutants: 25 of 30 caught against a bar of 26; the five survivors and why no port shows them are in
  `signoff/pending`.
- CI takes about 30 minutes (29 in the last fresh-clone rehearsal), over the 20-minute aim, most of it in synthesis and global placement
  of the full block.

## Repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `foc` |
| `tb/` | top-level testbench (`foc_tb`) and macro models |
| `model/` | bit-exact reference model, vector generator and the model's self-check |
| `tests/cases/` | vectors written by `model/gen_vectors.py` (generated) |
| `tests/latency`, `tests/reset_x` | latency test and four-state reset simulation |
| `flow/` | seven-layer platform derivation, constraints by mode, ORFS configuration and hooks, floorplan scripts |
| `scripts/` | floorplan sizing and checks, unit timing triage, layout pictures |
| `signoff/` | signoff configuration, locked limits, open items, IR feed points |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Verilator,
Icarus Verilog, Yosys with `read_slang`, OpenROAD-flow-scripts with the ASAP7 kit, KLayout and
Python 3. `make` rebuilds every result from the committed files into `build/`.

## Test command

    make ci

This runs the model's self-check, `signoff` on the lock, design, bench, mutants and coverage, the latency and
four-state reset tests, the flow through global placement with its constraint, macro and supply
checks, the floorplan and scan check, and `signoff --early` on the placed database. `.ci/run` calls
it.
