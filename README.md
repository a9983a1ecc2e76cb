# Cabimas-DPD estimator

`dpd_estimator` estimates the 64 complex coefficients of the digital predistorter of a
four-beam mmWave array. It captures reference and observation samples, builds the
Gram matrix of 64 basis terms and its correlation with the observation error, solves
for a correction by conjugate gradient started from the live coefficients, and streams
the result to the actuator, while the reference passes through to it. It is one flat
ASAP7 block at 1.175 GHz with 17 SRAM macros.

<img src="doc/images/placed.png" width="480" alt="Placed dpd_estimator: Gram and capture bank columns facing logic channels, register files in the east region">

The picture shows the placed design of run 004 (`runs/004-lane-stage.rst`).

## Status

The design is at its trial netlist: specification, reference model, RTL, testbench,
constraints by mode, synthesis and placement at full size. It is not routed and not
signed off. Open items stand in `signoff/pending` (the mutants), and the review table in
`doc/design_review.rst` names the test or run that covers each finding.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Lane count | 3 to 8, nearest 80,000 placed cells | 3 | run 001, `960a848` |
| Synthesized cells | planned 80,000 | 109,532 (corrected plan: about 112,000) | run 004, `73ad028` |
| Placed cells | planned 80,000 | 130,506 | run 004, `73ad028` |
| Starting utilization | 63% | 63.0% | run 004, `73ad028` |
| Placed setup WNS at SS, `func_a` and `func_b` | within about 5% of 851 ps | +8.2 ps | run 004, `73ad028` |
| Placed setup WNS, `shift` | met | +509.9 ps | run 004, `73ad028` |
| Build, lane cycles a sample (`FIGURE gram_cycles_per_sample` x lanes) | at most 2,100 | 684 x 3 = 2,052 | run 004, `73ad028` |
| CG iteration over the products (`FIGURE cg_iteration_cycles` - 4,096 / lanes) | at most 190 | 1,541 - 1,365.3 = 175.7 | run 004, `73ad028` |
| Pass-through (`FIGURE passthrough_cycles`) | at most 6 sample cycles | 4 | run 004, `73ad028` |
| Testbench runs | all pass | 10 of 10 | run 004, `73ad028` |
| Mutants caught, all modules / control | 85% / 70% | 80% (24 of 30), open / 75% | run 004, `73ad028` |
| Equivalence, placed netlist to RTL | proved | proved | run 004, `73ad028` |
| Constraints in every mode (`signoff run --early`) | pass | pass | run 004, `73ad028` |
| Insertion delay, skew, hold, IR drop, SLVT share | see `doc/plan.rst` | not measured | no clock tree or routing yet |

Open work, in order: better tests for the six surviving mutants; the clock trees,
routing, GDS and the whole sign-off run in every mode; hold and the fast corner, which
no run has timed yet. Own simulations of netlists must use cell models built from the
Liberty functions, as the sign-off command does: under Verilator the kit's Verilog
models of the flip-flops act as latches, which broke the synchronizers in a trial run.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, memories, cycle budgets,
  clocks, floorplan and the corrected size.
- `doc/interface.rst`: ports, packets, registers, resets and the clock switch.
- `doc/integration.rst`: clocks, port budgets, resets and power for the chip.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs (`runs.csv`) and a record of each run that decided
  something.

## Building and testing

The tools are the installed synthesis, layout, simulation and equivalence tools named
in `tools/README.rst`, the sign-off command `signoff`, OpenROAD (for pictures), Verilator,
Python 3 with NumPy and pytest, and GNU make. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` runs after installing its packages:

    make ci

It runs the sign-off command's lock, design and bench checks, the reference model's
tests (`make model`), synthesis and placement at full size (`make place`), the early
sign-off of the placed design in every mode (`make early`), the floorplan check's test
on a bad input, and equivalence of the placed netlist to the RTL (`make eqcheck`).

Other targets: `make synth LANES=N SYNTH_DIR=build/synth/lanes_N` for another lane
count, `make picture` for the layout picture, `make cases` to regenerate the bench
vectors in `tests/cases/update/` from the model.

`build/` holds every result and is never committed; it may be a link to a folder
elsewhere.
