# Cabimas-DPD estimator

`dpd_estimator` estimates the 64 complex coefficients of the digital predistorter of a
four-beam mmWave array. It captures reference and observation samples, builds the
Gram matrix of 64 basis terms and its correlation with the observation error, solves
for a correction by conjugate gradient started from the live coefficients, and streams
the result to the actuator, while the reference passes through to it. It is one flat
ASAP7 block at 1.175 GHz with 17 SRAM macros.

<img src="doc/images/routed.png" width="600" alt="Routed dpd_estimator with metal hidden: registers coloured by unit, the SRAM bank columns, the logic channels between them and the register files at the east edge">

The picture shows the routed layout of run 015 with every metal layer hidden
(`make picture-routed`). The registers and memories of each unit are coloured: the Gram
array (`u_array`) green, the scalar unit with its register files (`u_scalar`) yellow, the
capture (`u_capture`) cyan, the pass-through stages (`u_pass`) pink across the middle, and
the sequencer (`u_seq`) orange. The logic cells that synthesis names flat are grey. The
channels between the bank columns carry their names at the top edge.

## Status

**Release 1.0** is commit `669dd48` (tag `v1.0`), and the block is **signed off**. One
`make signoff SIGNOFF_RELEASE=--release` from a clean checkout of that commit, with an
empty `build/` and the specification's lock beside it, gave `SIGNOFF PASS` under the
release bars (31 checks passed, among them lock, the rebuilt views, the three design
faults and the record; 3 not applicable) and passed every project check: the hand-off
views and their stand-alone SDCs, the scan shift through all 16 chains, the four-state
reset simulation, the clock-tree targets, the SLVT share, the floorplan check and each
script's test on its bad inputs (run 028, `runs/028-release.rst`; the whole sign-off took
5 h 32 min). Its final DEF is `d859cab7`, the layout of run 015, which runs 016, 018 and 022
rebuilt with the same sign-off figures, and run 024 rebuilt too. The table below gives run 028's figures. The
switch-over simulation, A to B to A under traffic, passes on the RTL and on the routed
netlist (run 017, `runs/017-switch-over.rst`), and on the routed netlist with its routed
delays at FF and at SS (run 019, `runs/019-annotated-switch-over.rst`).

Release 1.0 was first cut on `a1c264c` (run 018), before the switch-over simulation and its
records, and that tag did not reach later clones. Run 024 started the release run on
`68670d2` and was cut off by a stop (`runs/024-release-unfinished.rst`). Commit `669dd48`
differs from `68670d2` only in run records and documents. Later commits on main hold run
records and documents only, and any commit that changes a design, constraint, flow or view
file needs a new whole sign-off before it is released.

### Closed

- Every limit of the specification that the sign-off judges, with `SIGNOFF PASS` in the
  whole runs 016, 018, 022 and 028 (the release run), among them static IR drop (1.74% and
  2.13% against 3%), hold
  at FF (+11.3 ps) and the die-area goal (62,023 um² against 62,100).
- The project's own targets: clock insertion, skew and the memories' clock lead, the SLVT
  share, the scan shift, the reset simulation and the floorplan check.
- The switch-over simulation on the RTL, on the routed netlist and with routed delays.
- The hand-off views, the stand-alone SDCs, the port-budget notes and the design's three
  faults, which the sign-off's rebuilt and faults checks judge.

### Open and weak points

- CI takes about 33 minutes against an aim of 30 (run 023).
- A whole sign-off takes 5 h 32 min at `-j 4` on this machine (run 028), so a release run
  from a clean checkout takes 6 h 19 min. About half of the four workers' time is the gatesim
  check's gate-level bench runs; `capture_limits` and `two_updates` alone are more than half of them. More workers
  were not tried, for memory.
- A rerun of the switch-over's zero-delay netlist run on main failed on its one-hour time-out
  on a loaded machine, at 30.6 of 66.2 us (run 027). Its RTL run passed with run 017's
  figures. The netlist's switch-over rests on runs 017 and 019.
- Thin margins: `core_clk` skew 53.5 of 60 ps, hold +11.3 ps at FF, and the clock pins'
  slew at TT 58.1 of 60 ps (run 022).
- Estimates: slack on paths through the memories, power and IR drop rest on the SRAMs'
  typical-only views.
- DRC ran on 131 of the die's 651 windows, as the sign-off command draws them. LVS traced the
  GDS's metal and vias to the cells' pins, because the kit has no LVS deck, and extracted no
  device.
- Neither Liberty nor the SDC limits fanout, so no fanout is judged.
- Four mutants over all modules and four in control logic survive, each without an effect at
  the ports (`runs/007-full-signoff.rst`).
- With the SS delays the sample root's low phase is 504 ps, 4.5 ps under `smp_a_clk`'s own,
  before and after every switch, from the rise and fall difference of the gate and OR
  cells. The annotated runs judge each switch against the root's own phases, and one seed
  was run at each corner (run 019).
- The capture FIFO's reset and crossing hazards (`doc/design_review.rst`, DR-02) rest on a
  formal proof of the FIFO with its reset wiring and synchronizers that may take each
  changing bit old or new (`make fifo-proof`, `tests/formal/README.rst`). It proves the
  observation FIFO's size in CI and the reference FIFO's size only when asked
  (`FORMAL_TASKS`, about five minutes), and it assumes the capture front's push and pop
  rules. No bench run shows a core reset that leaves the sample-side write pointer
  running, because nothing is written during a core reset.
- The two reset inputs are timed by their `set_max_delay` bounds alone, with no port budget.
- The memories' setup and hold checks are not derated. The constraints derate the memories'
  delays by 10% but not their checks, and the sign-off adds none. A 10% derate of the 50 ps
  checks would take 5 ps from every memory input: the worst hold into a memory would be
  +12.7 ps at FF instead of +17.7 ps (run 026).
- The routed repair of the flow times the layout on the layout tool's own extraction, which
  takes every via as a short. The sign-off's extraction judges its result. The clock-tree
  check, the timing models, the hand-off SPEF and the port slack now read an extraction
  with the kit's via resistances (run 025).
- The sign-off reports a clock skew of 64.9 ps over every mode, corner and clock
  (`clock_skew_ns`, run 022). It comes from `shift` at SS, where `scan_clk` drives both trees,
  and the specification sets no limit on it. In the functional modes its spread at SS is
  49.4 ps on `core_clk` and 40.6 ps on the sample root (run 026).

**RTL freeze.** The RTL is frozen at commit `73ad028`, the last commit that changed `rtl/`.
At the floorplan the standard cells after scan take 18,494 um² and the 17 macros
19,195 um²; 63% starting utilization gives a core of 299.5 x 199.8 um (59,848 um²) and a
die of 303.9 x 204.1 um (62,023 um², within the specification's 62,100). Routed, the cells
(fill, taps and decaps aside) take 20,509 um² (run 015). Later RTL changes need a reason
from a report, a review or a failing test.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Lane count | 3 to 8, nearest 80,000 placed cells | 3 | run 001, `960a848` |
| Synthesized cells | planned 80,000 | 109,532 (corrected plan: about 112,000) | run 028, `669dd48` |
| Starting utilization | 63% | 63.0% at the floorplan; 66.8% routed (cells, taps and macros over the core, the sign-off's figure) | run 028, `669dd48` |
| Die area | at most 62,100 um² | 62,023 um² | run 028, `669dd48` |
| Placed cells (fill, taps and decaps aside) | planned 80,000 | 128,987, of them 5,403 hold cells | run 028, `669dd48` |
| Setup slack at SS, `func_a` and `func_b` | met | +29.1 ps (paths through the memories are estimates: typical-only views) | run 028, `669dd48` |
| Setup slack at SS, `shift` | met | +194.0 ps | run 028, `669dd48` |
| Hold slack, every mode (worst at FF) | met (+10 ps kept) | +11.3 ps | run 028, `669dd48` |
| Slew, capacitance, port buffers | within limits | 19 of 19 items (no fanout limit in Liberty or the SDC, so fanout is not judged) | run 028, `669dd48` |
| Router violations | none | 0 (global route: 5.0% of the die over capacity, no overflow) | run 028, `669dd48` |
| Insertion at SS, `core_clk` | at most 380 ps | 358.4 ps | run 028, `669dd48` |
| Insertion at SS, sample root, `func_a` / `func_b` | at most 450 ps, within 20 ps | 389.8 / 389.4 ps (0.3 ps apart) | run 028, `669dd48` |
| Skew at SS over the registers, `core_clk` / sample root (`make clock-tree`) | at most 60 ps | 53.5 / 44.2 ps | run 028, `669dd48` |
| Memory clock lead over launching registers, SS / FF | at least 50 / 28 ps (the plan's) | 61.9 / 34.6 ps | run 028, `669dd48` |
| Clock-pin slew at TT (sign-off's clocks check) | at most 60 ps | 58.1 ps; clocks check 21 of 21 | run 028, `669dd48` |
| SLVT share | at most 35% | 2.1% | run 028, `669dd48` |
| Static IR drop, VDD / VSS | at most 3% | 1.74% / 2.13% | run 028, `669dd48` |
| Power on the bench workload | none | 173.8 mW (estimate: typical-only SRAM views) | run 028, `669dd48` |
| Scan shift through 16 chains | no bit lost | 24,148 flops, 28,140 bits, pass | run 028, `669dd48` |
| Four-state reset simulation | no unknown control output | pass (RTL and routed netlist) | run 028, `669dd48` |
| Equivalence, routed netlist to RTL | proved | proved (100 s) | run 028, `669dd48` |
| Build, lane cycles a sample (`FIGURE gram_cycles_per_sample` x lanes) | at most 2,100 | 684 x 3 = 2,052 | run 028, `669dd48` |
| CG iteration over the products (`FIGURE cg_iteration_cycles` - 4,096 / lanes) | at most 190 | 1,541 - 1,365.3 = 175.7 | run 028, `669dd48` |
| Pass-through (`FIGURE passthrough_cycles`) | at most 6 sample cycles | 4 | run 028, `669dd48` |
| Testbench runs | all pass | 18 of 18 bench items | run 028, `669dd48` |
| Coverage, lines / branches | 90% / 90% | 99.4% / 98.8% | run 028, `669dd48` |
| Mutants caught, all modules / control | 85% / 70% | 86.7% (26 of 30) / 80% (16 of 20) | run 028, `669dd48` |
| Gate-level bench, synthesized and final netlist | pass | 24 of 24 | run 028, `669dd48` |
| DRC, LVS | clean | DRC 0 violations on 131 of 651 windows; LVS pass, metal and vias traced to the cells' pins (the kit has no LVS deck) | run 028, `669dd48` |

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, memories, cycle budgets,
  clocks, floorplan and the corrected size.
- `doc/interface.rst`: ports, packets, registers, resets and the clock switch.
- `doc/integration.rst`: clocks, port budgets and their reference points, resets, power
  and the hand-off views.
- `views/`: the block's LEF and its Liberty models for each mode at SS, TT and FF,
  generated by `make views` from the routed layout.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs (`runs.csv`), a record of each run that decided something,
  and `signoff.csv`, the figures of the last recorded whole sign-off run (run 016).

## Building and testing

The tools are the installed synthesis, layout, simulation and equivalence tools named
in `tools/README.rst`, the sign-off command `signoff`, OpenROAD and OpenSTA (pictures,
clock-tree measurement), KLayout's Python module (the GDS), Yosys and Verilator (the scan
shift simulation), Python 3 with NumPy and pytest, SymbiYosys with the Yices and ABC engines (the FIFO
proof), and GNU make. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` runs after installing its packages:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks, the
reference model's tests (`make model`), the flow at full size through synthesis,
placement, clock trees, routing, the clock ECO, the routed repair and fill (`make finish`),
the early sign-off of the placed design in every mode (`make early`), the floorplan check on
the routed design and on a bad input, and equivalence of the routed netlist to the RTL
(`make equivalence`), the capture FIFO proof and its test on bad copies of the design
(`make fifo-proof`, `make fifo-proof-test`, with SymbiYosys). On the routed design before fill (`final_unfilled.def`) it runs three
sign-off runs: placement, memories, supplies and routing (`make route-check`), parasitics and
slack in every mode and corner (`make route-timing`), and the early run's constraint checks on
the routed netlist (`make early-routed`). They fail on anything that a `signoff/pending` file
does not list; there is none now. The whole run's constraint audit with parasitics, which also
judges the reference pins of the port budgets, runs in `make signoff` only. These run in one
make call, side by side where their inputs allow: the RTL checks and the model beside the
flow, the early sign-off once the design is placed, and the routed design's checks together.
Each prints its output when it ends, and the target fails if any of them fails.

`make ci` passed in 33 minutes (1,975 s) on a clean clone of `d212a32` on this project's
build machine, with the FIFO proof and the routed early run on seven workers, at a peak of
43 GB of 47 (run 023, `runs/023-ci-formal.rst`). Before that it took 43 minutes there
(2,582 s, run 021) and 41 on the landing of `0cc1e69` (2,450 s), and 80 minutes in run 020. The fillers are four fifths of the final
layout's instances, and the sign-off's memory estimate, which grows with the database, had
let only three of its nine timing sessions run at once. The routing check on the routed
design now ends last.

`make signoff` rebuilds to GDS, builds the hand-off views (`make views`: GDS, LEF, Liberty
for each mode at SS, TT and FF, the routed netlist, SPEF, and a stand-alone SDC for each
mode that is checked against the project's SDC port by port), and then runs the whole
sign-off. Beside it run the project's own checks: the scan shift simulation through all
16 chains (`make scan-shift`), the four-state reset simulation (`make reset-sim`), the
clock-tree targets (`make clock-tree`), the SLVT share (`make vt-share`), the floorplan
check on the final layout, and each of these scripts' test on a bad input
(`make script-tests`). The whole sign-off took 5 h 32 min at `-j 4`, and `make signoff`
6 h 19 min from a clean checkout (run 028). About half of its four workers' time is the gatesim
check's 96 gate-level bench runs, each on one core, 42,313 s in all (`runs/028-release.rst`). `SIGNOFF_RECORD=--record` renews
`runs/signoff.csv`, which the sign-off's record check compares later runs against, and
`SIGNOFF_RELEASE=--release` applies the release bars. The sign-off's faults check plants
each patch of `tests/cases/faults/` in a copy of the project and expects the bench run
named in `signoff/dpd_estimator.toml` to fail.

The scan shift simulation runs the routed netlist in Verilator with cell models built from
the Liberty functions, because the kit's Verilog models of the flip-flops act as latches
there. The reset simulation and the switch-over's netlist runs use the simulator with the
kit's cell models.

Other targets: `make gds`, `make views`, `make bumps` (the IR feed points in
`signoff/bumps.toml`, from the final DEF), `make picture` and `make picture-routed`,
`make port-budgets` (the port slack tables of the integration notes), `make endpoints` (the five
worst setup and hold endpoints of each mode and every memory's worst paths, `runs/026-worst-endpoints.rst`), `make switch-over`
(the switch-over simulation on the RTL and the routed netlist, with the mux gates' clock-gating
checks, `runs/017-switch-over.rst`), `make synth LANES=N SYNTH_DIR=build/synth/lanes_N` for another lane count, `make cases`
to regenerate the bench vectors in `tests/cases/update/` from the model.

`build/` holds every result and is never committed; it may be a link to a folder
elsewhere.
