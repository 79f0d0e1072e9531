# FOSSA-FOC

`foc` is the uplink frequency-offset compensator of a 5G base-station baseband SoC. It takes the
FFT bins of eight receive antennas, removes each user's residual carrier frequency offset and
cancels the inter-carrier interference that the offsets leave between neighbouring subcarriers,
one subcarrier per cycle, and it tracks every user's offset from the channel estimator's DMRS
estimates. It is one flat block in ASAP7 with the back end cut to M1 to M7, at 1105.92 MHz, with
twelve SRAM macros and `ITERATIONS` = 1.

Release 1.3 is the next base after release 1.2: the level gate that release 1.2 added as an ECO
is in the RTL, the slot offset latch is atomic against ring table accesses and the core port
registers its view of the ring reset (RTL frozen at 5a3af2e), synthesis keeps every register's
name, and the block is implemented again with 53 modules of spare cells for later metal-only
ECOs. Run r29 (`make signoff SIGNOFF_RECORD=--record` from a clean checkout at 5a3af2e) built it
and passed `signoff` with the recording (runs/r29_release_1_3.rst); the recording is committed
at b3a0e77.

Release 1.3 is signed off at b3a0e77: `signoff run signoff/foc.toml --release` on r29's database,
in r29's clone checked out at b3a0e77 with nothing else changed (`make signoff-run
SIGNOFF_RELEASE=--release`), gave SIGNOFF PASS in 28 groups, the record among them. The files that build the block are the same at b3a0e77 as
at 5a3af2e; the commits between add the recording, the documents and a probe script.

![Routed block of r29 with the spare modules in magenta](runs/r29_release_small.png)

## Targets and results

Figures from r29 (`make signoff SIGNOFF_RECORD=--record` from a clean checkout at 5a3af2e,
runs/r29_release_1_3.rst). Power, IR and the clock figures at the macro pins rest on the macros'
typical views and are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| symbol rate | at most 3,400 cycles per antenna-symbol | 3,281 | signoff, r29, 5a3af2e |
| latency, macro read to output, worst lane | at most 27 cycles | 15 | tests/latency, r29, 5a3af2e |
| setup slack, func, SS / TT / FF, extracted, 5% OCV | 0 ps | +14.3 / +241.4 / +305.0 ps | signoff, r29, 5a3af2e |
| hold slack, func and shift, SS / TT / FF | 0 ps | +20.8 / +14.2 / +3.4 ps | signoff, r29, 5a3af2e |
| clock insertion from the core_clk pin, SS / TT / FF | 350 ps | 296.4 / 234.7 / 203.4 ps | scripts/clock_tree_check.tcl, r29, 5a3af2e |
| clock skew, SS / TT / FF | 80 ps | 68.0 / 53.8 / 47.1 ps | same |
| port registers from the mean arrival, SS / TT / FF | 45 ps | 18.1 / 15.0 / 18.3 ps (own); 18.2 ps at SS (signoff) | r29, 5a3af2e |
| slew on the clock tree at TT | 60 ps | 53.4 ps on every pin of the tree (own), 52.8 ps on clock pins (signoff) | r29, 5a3af2e |
| hold cells | at most 2,000 | 1,259 | scripts/hold_buffers.tcl, r29, 5a3af2e |
| cell area | at most 12,899 um2 (specification, Size) | 12,543.7 um2, of it 353.1 um2 spares | signoff, r29, 5a3af2e |
| workload power at TT | at most 78.87 mW (specification, Size) | 77.16 mW (release 1.1 77.19 mW) | signoff, r29, 5a3af2e |
| placed standard cells | about 90,000 before hold repair | 96,320, of them 3,233 spares and 1,259 hold cells | scripts/cell_check.py, r29, 5a3af2e |
| die area | at most 53,572 um2 | 53,571 um2 (283.446 x 189.000 um), the outline of RTL freeze | signoff, r29, 5a3af2e |
| starting utilization | 52% | 52.7% at floorplan (spares come after global placement) | scripts/check_floorplan.py, r29, 5a3af2e |
| SLVT share | at most 32% of cells | 16.4% (15,766 of 96,320) | scripts/cell_check.py, r29, 5a3af2e |
| static IR drop | 3% per rail | 2.38% VDD | signoff ir, r29, 5a3af2e |
| shapes above M7 | none | none in the database and the GDS | scripts/layer_check.py, r29, 5a3af2e |
| DRC, LVS, router | clean | deck 3 of 3, LVS 7 of 7, routing 6 of 6 | signoff, r29, 5a3af2e |
| equivalence, every register | proved | equiv 6 of 6, rtl 7 of 7; 15 bits of `u_coef_gen.minus_leak[15]` on random cycles; no `[[retimed]]` entry | signoff, r29, 5a3af2e |
| mutants caught | 85% of 30, 70% of 20 | 26 of 30, 18 of 20; the same six survivors, which change nothing observable (doc/verification.rst) | signoff, r29, 5a3af2e |
| coverage, lines and branches | 90% | 99.8%, 99.7% | signoff, r29, 5a3af2e |
| scan shift, every chain | flushes | all 8 chains flush; the cut copy fails | tests/scan_shift, r29, 5a3af2e |
| four-state reset | no control output unknown | pass on RTL and on the final netlist | tests/reset_x, r29, 5a3af2e |
| floorplan, scan and spare check | as specified | 101 of 101 on the final database, 10,945 of 11,478 shift paths on a shared leaf (95.4%); the copy without `spare_30` fails | scripts/check_floorplan.py, r29, 5a3af2e |
| spare set | 53 modules of the specified mix, every register within 25 um of 4 spare flops and 40 spare gates, spare flops within 10 um of a leaf | 3,233 cells by kind, every register within reach, farthest spare flop 8.0 um from a leaf | scripts/check_floorplan.py, r29, 5a3af2e |
| Liberty models and min views against the routed block | within +2 / -20 ps | pass at SS, TT and FF, most optimistic -0.2 ps (`ring_out_valid`, FF) | make reports, r29, 5a3af2e |
| reset views across domains | one flop each | the ring and the core reset's views each reach one flop | scripts/reset_view_fanout.tcl on r29's synthesized netlist |

## Releases

| version | commit | run | verdict |
|---|---|---|---|
| 1.0 | b0982bb | r13 (runs/r13_release.rst) | SIGNOFF PASS, `signoff run --release` SIGNOFF PASS |
| 1.1 | 4ad713d | r21 (runs/r21_release_1_1.rst); recording at 9a6bd87, release run at 2968315 | `signoff run --record` SIGNOFF PASS; `signoff run --release` SIGNOFF PASS (29 groups) |
| 1.2 | aafa2b4 | r25 (runs/r25_release_1_2.rst), `make signoff SIGNOFF_RELEASE=--release`; recording r24c | `foc_min_level.toml --release`: SIGNOFF PASS (29 groups); `foc.toml` on the rebuilt release 1.1 database: SIGNOFF PASS |
| 1.3 | b3a0e77 | r29 (runs/r29_release_1_3.rst): `make signoff SIGNOFF_RECORD=--record` from a clean checkout at 5a3af2e, then `signoff run --release` on its database at b3a0e77 | `--record` SIGNOFF PASS (27 groups); `--release` SIGNOFF PASS (28 groups) |

Every release is built from its own commit in a clean checkout with `make signoff`: release 1.0
at b0982bb, release 1.1 at 4ad713d, release 1.2 at aafa2b4, where `make signoff` rebuilds
release 1.1's database and runs the release 1.2 ECO on it, and release 1.3 at b3a0e77 (with
`SIGNOFF_RELEASE=--release`; r29 built the same flow inputs at 5a3af2e, and a whole rebuild at
b3a0e77 has not been run). Release 1.2's patches, ECO stage and configuration live only at
aafa2b4; from release 1.3 on the change is in the RTL. Each release's run record holds its
detail.

## What is open

- The 15 bits of `u_coef_gen.minus_leak[15]` rest on signoff's random cycles, not on the proof
  (undecided before the register-name synthesis change too).
- Hold at FF is +3.4 ps in r29, thinner than the 4 to 6 ps by which flat timing at a top has been
  reported to read hold inside a block worse than the block alone (`signoff help closing`, asap7
  at 20,000 cells and more); no flat timing of a top was run (Integration of foc, Estimates and
  open points).
- The ring reset race of design review row D2 cannot show in a zero-delay simulation; only the
  structure is checked (`scripts/reset_view_fanout.tcl`, run by hand on the synthesized netlist,
  not in CI or `make signoff`).
- At `ITERATIONS` = 2 the runs `reset_core`, `reset_both` and `min_level` are not run, because
  the testbench checks `out_tdata` from reset edge 10, the figure for one iteration (14 with two),
  so the reset behaviour at two iterations is not simulated; nor are the latency and four-state
  reset tests (doc/verification.rst, Runs at two iterations).
- r29's LEF was checked for its 242 pins and outline only; release 1.2's views are not kept, so
  the pin shapes were not compared with release 1.2's.
- A chip timer that reads a Liberty model without its min view takes the late clock-to-output
  for the early one, which is 36 to 76 ps optimistic at SS (r14).
- The workload power is mostly the macros' (60.4 of 77.2 mW in release 1.1), and those figures
  rest on typical-only views.
- The metal-only ECO stage (`flow/metal_eco.mk`, `flow/scripts/eco_*`) is outside `make signoff`
  and CI. It was run at ecccb01 only on release 1.2's data, where it repeated r25's routing byte
  for byte; no ECO has used the spares yet, and the edit step that wires them is written with the
  next change. Release 1.2's patches, ECO stage and configuration run at aafa2b4.
- `signoff`'s deck runs on a sample of the die's windows (its default draw); rules that stock
  blocks break too are not judged (runs/r13_release.rst, runs/r25_release_1_2.rst).
- The lock was N/A in the clean-clone runs, since nothing sits beside the clone; `signoff lock`
  passes in the working checkout.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Verilator,
Icarus Verilog, Yosys with `read_slang`, OpenROAD-flow-scripts with the ASAP7 kit, KLayout and
Python 3. `make` builds every result from the committed files into `build/`. The own scripts
measure only what `signoff` does not: the clock tree at SS, TT and FF
(`scripts/clock_tree_check.tcl`), shapes above M7 (`scripts/layer_check.py`), utilization and the
SLVT share (`scripts/cell_check.py`), the floorplan, scan and spare cells
(`scripts/check_floorplan.py`), the hold cells (`scripts/hold_buffers.tcl`) and the tests under
`tests/`.

## Test command

    make ci

It runs the model's self-check, `signoff` on the lock, design, bench, mutants and coverage, the
latency and four-state reset tests, nine of the testbench's runs at `ITERATIONS` = 2
(`tests/iterations`, since `signoff` runs the bench only at the default of 1), and the flow through global placement with its constraint,
macro, supply, floorplan, scan and spare checks (and the spare check's failure on a copy without
one module) and `signoff --early` on the placed database. The lanes and their times are in
runs/ci_timing.rst; a fresh clone of 11c2d79 with an empty HOME passed in 849 s at 15 cores on
an idle machine.

## Sign-off build

    make signoff SIGNOFF_RECORD=--record     # a run whose recorded figures move
    make signoff SIGNOFF_RELEASE=--release   # the release run
    make signoff-run SIGNOFF_RELEASE=--release OUT=build/signoff-release
                                             # the release bars on a database already built

It runs the flow from synthesis to GDS on eight threads and the timing ECO (`flow/eco.mk`, SLVT
swaps on failing setup paths and on drivers near their slew limit, no wire changed). On that
database `signoff run signoff/foc.toml` runs beside the own checks and the hand-off views
(`build/views/`: LEF, GDS, netlist, Liberty with its min view and SPEF at SS, TT and FF, and the
SDCs), and `make reports` comes last, since it reads the run's IR results. Every step runs even
when an earlier one misses, and the target fails if any did. The metal-only ECO stage of a later
release is `flow/metal_eco.mk` (the specification, Metal-only ECO).

## Repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `foc` |
| `tb/` | top-level testbench (`foc_tb`) and macro models |
| `model/` | bit-exact reference model, vector generator and the model's self-check |
| `tests/cases/` | vectors written by `model/gen_vectors.py` (generated) |
| `tests/latency`, `tests/reset_x`, `tests/scan_shift` | latency test, four-state reset simulation, scan shift simulation on the final netlist |
| `tests/iterations` | the testbench on the RTL at `ITERATIONS` = 2 with the model's vectors for it, and a copy with a FIFO fault that must fail |
| `flow/` | seven-layer platform derivation, constraints by mode, ORFS configuration and hooks, floorplan, spare cells, scan, clock tree, timing ECO, view scripts and the metal-only ECO stage |
| `scripts/` | floorplan sizing and checks, clock tree, layer and cell checks, view check, timing and routing triage, layout pictures |
| `signoff/` | signoff configuration (`foc.toml` with its block part `foc_block.toml`), locked limits, open items, IR feed points |
| `doc/` | specification, interface, design review, integration notes, verification notes |
| `runs/` | run table, run records and CI timing |
