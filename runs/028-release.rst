Run 028: release 1.0 on 669dd48
===============================

Run 024 started the release run on ``68670d2`` and was cut off by a stop with twelve
checks unfinished (``runs/024-release-unfinished.rst``). This run is the release run of
release 1.0, on ``669dd48``, the head of main at the start of the run. It differs from
``68670d2`` only in run records (runs 024 and 027), the README and the integration notes'
words on the timing models' early and late arc groups: no design, constraint, flow, view
or check file changed.

Commit ``669dd48`` was cloned into an empty folder beside the specification's lock, with no
``build/``, and built and judged by one command, with the release bars on:

::

  make signoff SIGNOFF_RELEASE=--release

It started at 22:44. Synthesis to GDS took 12 minutes and rebuilt the final DEF of run 015
(``d859cab7``, and ``final_unfilled.def`` ``90989b83``). The hand-off views, the port-slack
sessions and the hand-off SDC check took 35 minutes:

::

  handoff sdc: func_a slow, 475 ports, setup and hold within 3.0 ps (largest difference 1.86 ps)
  handoff sdc: func_a fast, 475 ports, setup and hold within 3.0 ps (largest difference 0.75 ps)
  handoff sdc: func_b slow, 475 ports, setup and hold within 3.0 ps (largest difference 1.86 ps)
  handoff sdc: func_b fast, 475 ports, setup and hold within 3.0 ps (largest difference 0.75 ps)
  handoff sdc: shift slow, 475 ports, setup and hold within 3.0 ps (largest difference 2.54 ps)
  handoff sdc: shift fast, 475 ports, setup and hold within 3.0 ps (largest difference 0.19 ps)
  handoff sdc: PASS
  views: 16 files in build/views/handoff, hand-off SDCs checked

The whole sign-off started at 23:31 and ran beside the project's checks, which all passed:

::

  scan: PASS 16 chains, 24148 flops, 28140 bits checked at scan_out (shift 108 s, total 825 s)
  reset: PASS two resets, 600 core cycles after each, 6 controls and 16 scan outputs known, identity vector and READY clean
  clock tree: slow func_a core_clk, 20212 registers, latest 358.4 ps, earliest 304.9 ps, skew 53.5 ps
  clock tree: slow func_a smp_clk, 3953 registers, latest 389.8 ps, earliest 345.6 ps, skew 44.2 ps
  clock tree: fast func_a, 21 memory clock pins, least lead 34.6 ps at u_array.u_gram.u_bank_7.u_ram/clk
  clock tree: PASS
  vt share: PASS, SLVT 2.1% of cells, limit 35%
  check_floorplan: all checks passed

``make script-tests`` ended each of its tests with no failure; its log shows each check
failing on its bad input as it should (for example ``clock tree: FAIL 8 targets missed`` on
a copy with a memory clocked on its write enable register's leaf). ``make equivalence`` on
the same build, after those checks, proved the routed netlist equal to the RTL in 100 s.

The clock-tree table (``build/views/clock_tree.txt``) gives at SS: ``core_clk`` insertion
358.4 ps and skew 53.5 ps in both modes, the sample root 389.8 ps in ``func_a`` and
389.4 ps in ``func_b`` (0.3 ps apart) with skew 44.2 ps, and the memories' least clock lead
61.9 ps at SS (``u_capture.u_obs_bank.u_ram``) and 34.6 ps at FF
(``u_array.u_gram.u_bank_7.u_ram``), against the plan's 50 and 28 ps. These read the
extraction with the kit's via resistances, as in run 024.

The whole sign-off
------------------

The whole sign-off started at 23:31 and took 5 h 32 min; ``make signoff`` took 6 h 19 min from
the clean checkout. Its log (``build/signoff/full.log``) gives:

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      10 of 10 items passed, 10 s
  PASS  size         2 of 2 items passed, 96 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 123 s
  PASS  structure    6 of 6 items passed, 163 s
  PASS  placement    4 of 4 items passed, 428 s
  PASS  grid         7 of 7 items passed, 665 s
  PASS  coverage     3 of 3 items passed, 1113 s
  PASS  equiv        6 of 6 items passed, 1179 s
  PASS  lvs          7 of 7 items passed, 1192 s
  PASS  rtl          7 of 7 items passed, 5635 s
  PASS  crossings    9 of 9 items passed, 5804 s
  PASS  bench        18 of 18 items passed, 6621 s
  PASS  macros       11 of 11 items passed, 6621 s
  PASS  power        6 of 6 items passed, 6812 s
  PASS  electrical   19 of 19 items passed, 7482 s
  PASS  parasitics   3 of 3 items passed, 7488 s
  PASS  slack        63 of 63 items passed, 7507 s
  PASS  corners      14 of 14 items passed, 7508 s
  PASS  ir           2 of 2 items passed, 11036 s
  PASS  exceptions   3 of 3 items passed, 12798 s
  PASS  constrained  26 of 26 items passed, 12802 s
  PASS  clocks       21 of 21 items passed, 12802 s
  PASS  sdc          35 of 35 items passed, 12804 s
  PASS  routing      6 of 6 items passed, 16498 s
  PASS  gatesim      24 of 24 items passed, 18606 s
  PASS  drc          3 of 3 items passed, 18936 s
  PASS  mutants      2 of 2 items passed, 19357 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       3 of 3 items passed, 469 s
  PASS  record       21 of 21 items passed, 0 s
  figures: bench_lanes=3 bench_gram_cycles_per_sample=684 bench_cg_iteration_cycles=1541 bench_passthrough_cycles=4 synth_cells=1.0953e+05 die_area_um2=62023 core_area_um2=59848 cell_area_um2=20509 wire_length_um=1.2532e+06 power_mw=173.8 period_ns=0.851 setup_slack_ns=0.029092 hold_slack_ns=0.01133 timed_endpoints=1.5819e+05 exceptions=28 excepted_endpoints=1812 max_delays_ns=0.851 gram_lane_cycles_per_sample=2052 cg_cycles_over_products=175.67
  SIGNOFF PASS dpd_estimator: 31 passed; not applicable: frozen, antenna, levels

The figures equal the README's table in every row that the sign-off measures: setup
+29.1 ps at SS, hold +11.3 ps at FF, 62,023 um² of die, 20,509 um² of cells, 173.8 mW,
static IR drop 1.74% on VDD and 2.13% on VSS, and the record check found every figure of
``runs/signoff.csv`` within its bound. With the release bars every check that applies
passed, among them lock, the rebuilt LEF and Liberty views, and the three design faults,
each of which fails its bench run.

Where the time goes
-------------------

The whole sign-off runs far longer than run 018's 133 minutes: 3 h 50 min in run 022, and
5 h 32 min here. This run's logs give the cause. Every bench run that the gatesim check repeats on the
synthesized and on the final netlist, from three random starts and from all ones, runs in
one process on one core at about 0.27 to 0.33 us of simulated time a second. The RTL bench
ran its 18 items in 42 s of simulation in all, but the 96 gate-level runs took 42,313 s, and the
sign-off's bench check itself notes that bench runs of over 40 s in all make gatesim and
mutants slow. Per bench item, from the logs in ``build/signoff/full/gatesim``:

.. list-table::
   :header-rows: 1

   * - Item
     - Simulated
     - Gate-level runs passed
     - Time of those runs (s)
     - Time a run (s)
   * - ``capture_limits``
     - 695 us
     - 8
     - 15,423
     - 1,928
   * - ``two_updates``
     - 331 us
     - 8
     - 8,844
     - 1,105
   * - ``workload``
     - 182 us
     - 8
     - 5,087
     - 636
   * - ``reset_smp``
     - 185 us
     - 8
     - 4,416
     - 552
   * - ``capture_faults``
     - 88 us
     - 8
     - 1,944
     - 243
   * - ``mode_b``
     - 64 us
     - 8
     - 1,677
     - 210
   * - ``switch``
     - 66 us
     - 8
     - 1,498
     - 187
   * - ``packets``
     - 34 us
     - 8
     - 879
     - 110
   * - ``reset_core``
     - 42 us
     - 8
     - 837
     - 105
   * - ``reset_both``
     - 33 us
     - 8
     - 831
     - 104
   * - ``backpressure``
     - 35 us
     - 8
     - 770
     - 96
   * - ``orders``
     - 5 us
     - 8
     - 108
     - 13

The gate-level runs came to 42,313 s
of one core, which the run's four workers share with the timing, IR, DRC,
routing and mutant checks. The workers are four (``SIGNOFF_THREADS``): the sign-off's main process alone held 13 GB
during the gate-level runs, and its timing checks load the 658,642 instances of the final
layout several at a time. More workers were not tried, since running out of memory would end
the whole run. A gate-level run itself takes 20 MB. ``capture_limits`` (three whole updates, one of
them with the longest capture) and ``two_updates`` are more than half of the gate-level time.

Not done, and why
-----------------

- The switch-over simulation is not part of ``make signoff`` and was not rerun; it rests on
  runs 017 and 019.
- More sign-off workers, or shorter gate-level runs of ``capture_limits`` and
  ``two_updates``, would shorten the next whole run. Neither was tried: the first risks the
  run's memory, the second changes the bench after its release.
