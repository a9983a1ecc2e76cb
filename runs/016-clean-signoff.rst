Run 016: make signoff from a clean checkout
===========================================

Commit ``bcaad4f``, the layout of run 015, was cloned into a fresh folder with an empty
``build/`` and built and judged by one command:

::

  make signoff SIGNOFF_RECORD=--record

It took 2 h 17 min: synthesis to GDS about 4 minutes, the whole sign-off 103 minutes at
``-j 4``, and the project's checks after it 30 minutes. The final DEF equals run 015's
(MD5 ``d859cab7d638c239e289b4f23cb2aa60``), and ``runs/signoff.csv`` came out unchanged.

::

  PASS  bench        18 of 18 items passed, 1612 s
  PASS  slack        63 of 63 items passed, 2128 s
  PASS  ir           2 of 2 items passed, 2616 s
  PASS  routing      6 of 6 items passed, 4480 s
  PASS  gatesim      24 of 24 items passed, 5597 s
  PASS  drc          3 of 3 items passed, 5951 s
  PASS  mutants      2 of 2 items passed, 6205 s
  figures: ... die_area_um2=62023 core_area_um2=59848 cell_area_um2=20509 wire_length_um=1.2532e+06
           power_mw=173.8 period_ns=0.851 setup_slack_ns=0.029092 hold_slack_ns=0.01133 ...
  SIGNOFF PASS dpd_estimator: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every project check of ``make signoff`` passed, and the target exited 0:

::

  scan: PASS 16 chains, 24148 flops, 28140 bits checked at scan_out (shift 23 s, total 289 s)
  reset: PASS two resets, 600 core cycles after each, 6 controls and 16 scan outputs known, identity vector and READY clean
  clock tree: slow func_a core_clk, 20212 registers, latest 358.8 ps, earliest 305.2 ps, skew 53.5 ps
  clock tree: slow func_a smp_clk, 3953 registers, latest 391.6 ps, earliest 347.0 ps, skew 44.7 ps
  clock tree: PASS
  vt share: PASS, SLVT 2.1% of cells, limit 35%
  check_floorplan: all checks passed

The hand-off views were built, and each script's test on its bad inputs passed (floorplan,
scan shift, reset, clock tree, SLVT share, bumps and views).

The lock check had nothing to judge, because the clone's parent folder holds no copy of the
specification's lock. Run 015, on the same commit's locked files, passed it. The figures
equal run 015's, so the README's table names both runs.

Before and after
----------------

Run 015 built and judged the same commit's layout stage by stage. Run 016 did it with one
command from a clean checkout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015
     - Run 016
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 27 passed, lock not applicable
   * - Final DEF (md5)
     - ``d859cab7``
     - ``d859cab7``
   * - Setup at SS / hold at FF (ps)
     - +29.1 / +11.3
     - +29.1 / +11.3
   * - Cell area (um²) / power (mW)
     - 20,509 / 173.8
     - 20,509 / 173.8
   * - Skew at SS, ``core_clk`` / sample root (ps)
     - 53.5 / 44.7
     - 53.5 / 44.7
   * - Whole sign-off at ``-j 4`` (minutes)
     - 105
     - 103

Not run: the lock check, as above, and the project's equivalence of the routed netlist to
the RTL (``make equivalence``), which is not part of ``make signoff``. The release bars were
not applied, so rebuilt, faults and record did not apply (run 018 applied them). Frozen,
antenna and levels apply to this block under neither.
