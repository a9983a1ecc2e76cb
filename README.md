# Cabimas-DPD estimator

`dpd_estimator` estimates the 64 complex coefficients of the digital predistorter of a
four-beam mmWave array. It captures reference and observation samples, builds the
Gram matrix of 64 basis terms and its correlation with the observation error, solves
for a correction by conjugate gradient started from the live coefficients, and streams
the result to the actuator, while the reference passes through to it. It is one flat
ASAP7 block at 1.175 GHz with 17 SRAM macros.

<img src="doc/images/routed.png" width="480" alt="Routed dpd_estimator: Gram and capture bank columns facing logic channels, register files in the east region">

The picture shows the routed layout of run 011 (`runs/011-dense-grid.rst`); the placed
layout of run 004 is in `doc/images/placed.png`.

## Status

The design is routed to GDS and **not signed off**. The one whole sign-off run (run 007,
commit `ac2eea2`) passed 24 checks, among them the bench, coverage, mutants, gate-level
simulation, equivalence, crossings, DRC and LVS, and failed ir, slack, clocks and
electrical. Run 011 (commit `2e41675`) carries the fixes for those four: the sign-off's layout and
timing checks on it pass but for the static IR drop, which stands in `signoff/pending`
with its figures.

**RTL freeze.** The RTL is frozen at commit `73ad028`, the last commit that changed `rtl/`.
At the floorplan the standard cells after scan take 18,494 um² and the 17 macros
19,195 um²; 63% starting utilization gives a core of 299.5 x 199.8 um (59,848 um²) and a
die of 303.9 x 204.1 um (62,023 um²). Routed, the cells (fill, taps and decaps aside) take
21,352 um² (run 011). Later RTL changes need a reason from a report, a review or a
failing test.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Lane count | 3 to 8, nearest 80,000 placed cells | 3 | run 001, `960a848` |
| Synthesized cells | planned 80,000 | 109,532 (corrected plan: about 112,000) | run 007, `ac2eea2` |
| Starting utilization | 63% | 63.0% | run 011, `2e41675` |
| Placed cells (fill, taps and decaps aside) | planned 80,000 | 138,291 | run 011, `2e41675` |
| Setup slack at SS, `func_a` and `func_b` | met | +25.4 ps | run 011, `2e41675` |
| Setup slack at SS, `shift` | met | +209.3 ps | run 011, `2e41675` |
| Hold slack, every mode (worst at FF) | met | +10.0 ps | run 011, `2e41675` |
| Slew, load, fanout, port buffers | within limits | 19 of 19 items | run 011, `2e41675` |
| Router violations | none | 0 (global route: 4.5% of the die over capacity, no overflow) | run 011, `2e41675` |
| Insertion at SS, `core_clk` | at most 380 ps | 344.6 ps | run 011, `2e41675` |
| Insertion at SS, sample root, `func_a` / `func_b` | at most 450 ps, within 20 ps | 383.0 / 377.3 ps (5.7 ps apart) | run 011, `2e41675` |
| Skew at SS, `core_clk` / sample root | at most 60 ps | 53.4 / 29.5 ps | run 011, `2e41675` |
| Clock-pin slew at TT (sign-off's clocks check) | at most 60 ps | 49.8 ps (clocks check: 21 of 21) | run 011, `2e41675` |
| SLVT share | at most 35% | 2.0% | run 011, `2e41675` |
| Static IR drop, VDD / VSS | at most 3% | **3.22% / 3.60%, open** | run 011, `2e41675` |
| Power on the bench workload | none | 175.0 mW | run 011, `2e41675` |
| Scan shift through 16 chains | no bit lost | 24,148 flops, 28,140 bits, pass | run 011, `2e41675` |
| Four-state reset simulation | no unknown control output | pass (RTL and routed netlist) | run 011, `2e41675` |
| Equivalence, routed netlist to RTL | proved | proved | run 011, `2e41675` |
| Build, lane cycles a sample (`FIGURE gram_cycles_per_sample` x lanes) | at most 2,100 | 684 x 3 = 2,052 | run 007, `ac2eea2` |
| CG iteration over the products (`FIGURE cg_iteration_cycles` - 4,096 / lanes) | at most 190 | 1,541 - 1,365.3 = 175.7 | run 007, `ac2eea2` |
| Pass-through (`FIGURE passthrough_cycles`) | at most 6 sample cycles | 4 | run 007, `ac2eea2` |
| Testbench runs | all pass | 12 of 12 | run 007, `ac2eea2` |
| Coverage, lines / branches | 90% / 90% | 99.4% / 98.8% | run 007, `ac2eea2` |
| Mutants caught, all modules / control | 85% / 70% | 86.7% (26 of 30) / 80% (16 of 20) | run 007, `ac2eea2` |
| Gate-level bench, synthesized and final netlist | pass | 24 of 24 | run 007, `ac2eea2` |
| DRC, LVS | clean | pass, pass (DRC on 131 of 651 windows) | run 007, `ac2eea2` |

Open work, in order: the static IR drop at the east edge of the lanes_high channel (3.22% and
3.60% against 3%, in `signoff/pending`); a whole sign-off run of run 011's layout, since
the function, gate-level, equivalence, crossings, DRC and LVS checks of the sign-off ran
only on run 007's layout (the same RTL); then the hand-off views of the signed-off layout.
The margins are thin on `core_clk`'s skew (53.4 of 60 ps) and on hold (10 ps). Four
mutants over all modules and four in control logic survive, each without an effect at the
ports (`runs/007-full-signoff.rst`). The figures of `runs/signoff.csv` are run 007's, so a
whole run of a later layout must be recorded again (`signoff run --record`). Own
simulations of netlists use cell models built from the Liberty functions, because the
kit's Verilog models of the flip-flops act as latches under Verilator.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, memories, cycle budgets,
  clocks, floorplan and the corrected size.
- `doc/interface.rst`: ports, packets, registers, resets and the clock switch.
- `doc/integration.rst`: clocks, port budgets, resets, power and the hand-off views.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs (`runs.csv`), a record of each run that decided something,
  and `signoff.csv`, the figures of the last whole sign-off run (run 007).

## Building and testing

The tools are the installed synthesis, layout, simulation and equivalence tools named
in `tools/README.rst`, the sign-off command `signoff`, OpenROAD and OpenSTA (pictures,
clock-tree measurement), KLayout's Python module (the GDS), Yosys and Verilator (the scan
shift simulation), Python 3 with NumPy and pytest, and GNU make. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` runs after installing its packages:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks, the
reference model's tests (`make model`), the flow at full size through synthesis,
placement, clock trees, routing, the routed repair and fill (`make finish`), the early
sign-off of the placed design in every mode (`make early`), the floorplan check on the
routed design and on a bad input, the sign-off's layout and timing checks on the routed
design (`make route-check`: placement, memories, supplies, routing, parasitics, slack,
SDC and constraints, which fail on anything that `signoff/pending` does not list), and
equivalence of the routed netlist to the RTL (`make eqcheck`).

`make signoff` rebuilds to GDS and runs the whole sign-off, then the project's own
checks: the hand-off views (`make views`), the scan shift simulation through all 16
chains (`make scan-shift`), the four-state reset simulation (`make reset-sim`), the
clock-tree targets (`make clock-tree`), the SLVT share (`make vt-share`), the floorplan
check on the final layout, and each of these scripts' test on a bad input
(`make script-tests`). A whole run takes over two hours at `-j 3` and about 20 GB.

Other targets: `make gds`, `make views`, `make bumps` (the IR feed points in
`signoff/bumps.toml`, from the final DEF), `make picture` and `make picture-routed`,
`make synth LANES=N SYNTH_DIR=build/synth/lanes_N` for another lane count, `make cases`
to regenerate the bench vectors in `tests/cases/update/` from the model.

`build/` holds every result and is never committed; it may be a link to a folder
elsewhere.
