# FOSSA-FOC

`foc` is the uplink frequency-offset compensator of a 5G base-station baseband SoC. It takes the
FFT bins of eight receive antennas, removes each user's residual carrier frequency offset and
cancels the inter-carrier interference that the offsets leave between neighbouring subcarriers.
It also tracks every user's offset from the channel estimator's DMRS estimates. One flat block in
ASAP7 with the back end cut to M1 to M7, 1105.92 MHz, twelve SRAM macros.

Status: trial netlist in progress; the block is not signed off. Open items are listed in
`signoff/pending` and `tb/pending`.

## Layout

No layout picture yet.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock | 1105.92 MHz (904.22 ps) | not yet run | |

## Repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `foc` |
| `tb/` | top-level testbench and macro models |
| `model/` | bit-exact reference model and vector generator |
| `tests/cases/` | vectors written by the model (generated) |
| `flow/` | platform derivation, constraints by mode, ORFS configuration and hooks |
| `signoff/` | signoff configuration, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), Verilator, Icarus
Verilog, Yosys with `read_slang`, OpenROAD-flow-scripts with the ASAP7 platform, KLayout and
Python 3. `make` rebuilds every result from the committed files; `build/` holds all outputs.

## Test command

    make ci

runs the model's self-check, the bench through `signoff`, the project's own tests and the flow
through global placement with its checks. `.ci/run` calls it.
