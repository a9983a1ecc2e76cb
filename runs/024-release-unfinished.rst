Run 024: the release run on 68670d2, unfinished
===============================================

Release 1.0 was first cut on ``a1c264c`` (run 018), a commit that came before the
switch-over simulation and its records, and the tag of that release did not reach later
clones of the repository. This run was to cut it again on ``68670d2``, which holds the
switch-over records (runs 017 and 019), the port budgets timed as the sign-off times them
(run 025), the worst-endpoint reports (run 026), the layout tool's own options in a hook of
``tools/``, and timing models written on an extraction with the kit's via resistances.

Commit ``68670d2`` was cloned into an empty folder beside the specification's lock, with no
``build/``, and built and judged by one command, with the release bars on:

::

  make signoff SIGNOFF_RELEASE=--release

It started at 18:59. Synthesis to GDS took about 11 minutes and rebuilt the final DEF of
run 015 (``d859cab7``, and ``final_unfilled.def`` ``90989b83``). The hand-off views with the
new port-slack sessions and their SDC check took 35 minutes:

::

  handoff sdc: func_a slow, 475 ports, setup and hold within 3.0 ps (largest difference 1.86 ps)
  handoff sdc: func_a fast, 475 ports, setup and hold within 3.0 ps (largest difference 0.75 ps)
  handoff sdc: shift slow, 475 ports, setup and hold within 3.0 ps (largest difference 2.54 ps)
  handoff sdc: PASS
  views: 16 files in build/views/handoff, hand-off SDCs checked

Every project check that runs beside the whole sign-off passed:

::

  scan: PASS 16 chains, 24148 flops, 28140 bits checked at scan_out (shift 238 s, total 974 s)
  reset: PASS two resets, 600 core cycles after each, 6 controls and 16 scan outputs known, identity vector and READY clean
  clock tree: slow func_a core_clk, 20212 registers, latest 358.4 ps, earliest 304.9 ps, skew 53.5 ps
  clock tree: slow func_a smp_clk, 3953 registers, latest 389.8 ps, earliest 345.6 ps, skew 44.2 ps
  clock tree: fast func_a, 21 memory clock pins, least lead 34.6 ps at u_array.u_gram.u_bank_7.u_ram/clk
  clock tree: PASS
  vt share: PASS, SLVT 2.1% of cells, limit 35%
  check_floorplan: all checks passed

and every script's test on its bad inputs passed (``make script-tests`` ended each of its
tests with no failure). ``make
equivalence`` on the same build, after the checks above, proved the routed netlist equal to
the RTL in 86 s.

The clock-tree figures read the new extraction with via resistances. Against run 015's,
which read the layout tool's SPEF, ``core_clk``'s insertion is 358.4 ps against 358.8, the
sample root's 389.8 / 389.5 ps against 391.6 / 391.4, its skew 44.2 ps against 44.7, and the
memories' least lead 61.9 ps at SS and 34.6 ps at FF against 60.6 and 35.8.

The whole sign-off started at 19:45. At 22:04, 7,182 s in, it had passed these checks and
was still running the rest:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      10 of 10 items passed, 10 s
  PASS  size         2 of 2 items passed, 99 s
  PASS  design       14 of 14 items passed, 129 s
  PASS  structure    6 of 6 items passed, 171 s
  PASS  placement    4 of 4 items passed, 280 s
  PASS  equiv        6 of 6 items passed, 371 s
  PASS  grid         7 of 7 items passed, 552 s
  PASS  crossings    9 of 9 items passed, 1596 s
  PASS  lvs          7 of 7 items passed, 1693 s
  PASS  macros       11 of 11 items passed, 5872 s
  PASS  electrical   19 of 19 items passed, 6614 s
  PASS  parasitics   3 of 3 items passed, 6624 s
  PASS  slack        63 of 63 items passed, 6644 s
  PASS  corners      14 of 14 items passed, 6644 s
  PASS  bench        18 of 18 items passed, 6758 s
  PASS  power        6 of 6 items passed, 7038 s
  PASS  coverage     3 of 3 items passed, 7041 s
  PASS  rtl          7 of 7 items passed, 7182 s

The run was ended there, at the session's stop, which ends every run. Unfinished: ir, exceptions, clocks, constrained, sdc, routing,
gatesim, drc, mutants, faults, goals and record. With lock, rebuilt and the 17 checks above
passed, no check had failed.

Not done, and why
-----------------

- No verdict: the run was cut off before its end, so release 1.0 is not cut on ``68670d2``
  and no tag was made. Run 022 took 13,182 s for its whole sign-off on the same layout and
  was then at the same point near 7,000 s, which puts the end of this run about two hours
  after the stop.
- The whole sign-off ran about as slowly as run 022's, against 133 minutes in run 018.
  Each bench test took 7 to 71 minutes here on one core (``backpressure`` 71 minutes, from
  20:19 to 21:30) with the machine's load near 5 on 15 cores, so the time is in the
  simulations themselves. The cause was not found.
