# FOSSA-FOC

`foc` is the uplink frequency-offset compensator of a 5G base-station baseband SoC. It takes the
FFT bins of eight receive antennas, removes each user's residual carrier frequency offset and
cancels the inter-carrier interference that the offsets leave between neighbouring subcarriers,
one subcarrier per cycle. It also tracks every user's offset from the channel estimator's DMRS
estimates. One flat block in ASAP7 with the back end cut to M1 to M7, 1105.92 MHz, twelve SRAM
macros, `ITERATIONS` = 1.

The block is placed, not routed, and it is not signed off. Open items are in `signoff/pending`
and below.

![Placed block, run r04](runs/r04_place_small.png)

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| symbol rate | at most 3,400 cycles per antenna-symbol | 3,281 (`FIGURE symbol_cycles`) | bench workload, 6d86b62 |
| latency, macro read to output, worst lane | at most 27 cycles | 15 | tests/latency, 6d86b62 |
| placed setup slack at SS (trial-netlist bar) | no worse than -45 ps | -174.1 ps, TNS -21.9 ns (missed) | r04, 4441861 |
| placed cells (taps and fill excluded) | about 50,000 | 93,888 (missed, +88%) | r04, 4441861 |
| starting utilization | 52% | 52.7% at floorplan, 54.0% placed | CI rehearsal, r04 |
| mutants caught | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 | CI rehearsal, e41ad6e |
| setup and hold, routed, SS and FF with OCV | 0 ps | not run (no clock tree or routing yet) | |
| clock insertion / skew | 350 ps / 80 ps | not run | |
| SLVT share | at most 32% of cells | 12.8% at placement | r04, 4441861 |
| static IR drop | 3% per rail | not run | |
| shapes above M7 | none | the derived platform has no layer above M7 | flow/platform |
| port budgets | 362, 452, 452, 407 ps, ring 4.0 ns | in the SDCs, checked by `signoff --early` | CI |

## What is open

- Timing: placed setup slack at SS is -174 ps against the trial netlist's bar of -45 ps
  (runs/r04). Every failing path ends in a carry chain that synthesis built as a ripple of MAJ
  cells; the synthesis script is the next step.
- The block has not gone through the clock tree, routing or GDS, so no whole `signoff run` has been
  made and the routed timing, clock, power, IR and layout targets are unmeasured. Scan chains are
  stitched and flushed in simulation on an earlier placed database (runs/r05), not yet on r04's.
- Size: the placed count is far above 50,000 with either value of `ITERATIONS` (runs/r01 gives the
  unit-by-unit counts). We set `ITERATIONS` = 1, the value nearer 50,000, and did not pad or cut
  function.
- Mutants: 25 of 30 caught against a bar of 26; the five survivors and why no port shows them are in
  `signoff/pending`.
- CI takes about 40 minutes, twice the 20-minute aim, most of it in synthesis and global placement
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

This runs the model's self-check, `signoff` on the lock, design, bench and mutants, the latency and
four-state reset tests, the flow through global placement with its constraint, macro and supply
checks, the floorplan and scan check, and `signoff --early` on the placed database. `.ci/run` calls
it.
