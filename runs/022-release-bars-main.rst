Run 022: the release bars on main after the CI changes
=====================================================

Run 021 moved CI's route checks to the routed DEF before fill and made the sign-off
configuration name its DEF through the variable ``layout``. The whole sign-off that it
started on that configuration was cut off with seven checks unfinished, so no whole run
had judged the configuration that main now holds. This run does.

Commit ``0cc1e69`` was cloned into an empty folder, with no ``build/``, and built and
judged by one command, with the release bars on:

::

  make signoff SIGNOFF_RELEASE=--release

It took 4 h 21 min at ``-j 4``: synthesis to GDS 10 minutes, the hand-off views and their
SDC check 20 minutes, and the whole sign-off 3 h 50 min, with the project's checks running
beside it. The final DEF is again ``d859cab7`` (runs 015, 016 and 018), and
``final_unfilled.def``, which CI judges, is ``90989b83`` as in run 021.

::

  PASS  rebuilt      10 of 10 items passed, 8 s
  PASS  bench        18 of 18 items passed, 4486 s
  PASS  slack        63 of 63 items passed
  PASS  sdc          35 of 35 items passed, 9093 s
  PASS  routing      6 of 6 items passed, 10728 s
  PASS  gatesim      24 of 24 items passed, 11298 s
  PASS  drc          3 of 3 items passed, 12810 s
  PASS  mutants      2 of 2 items passed, 13182 s
  PASS  faults       3 of 3 items passed, 587 s
  PASS  record       21 of 21 items passed, 0 s
  figures: ... die_area_um2=62023 core_area_um2=59848 cell_area_um2=20509 wire_length_um=1.2532e+06
           power_mw=173.8 period_ns=0.851 setup_slack_ns=0.029092 hold_slack_ns=0.01133 ...
  SIGNOFF PASS dpd_estimator: 30 passed; not applicable: lock, frozen, antenna, levels

Every project check of ``make signoff`` passed, and the target exited 0:

::

  handoff sdc: PASS
  views: 16 files in build/views/handoff, hand-off SDCs checked
  scan: PASS 16 chains, 24148 flops, 28140 bits checked at scan_out (shift 126 s, total 757 s)
  reset: PASS two resets, 600 core cycles after each, 6 controls and 16 scan outputs known, identity vector and READY clean
  clock tree: PASS
  vt share: PASS, SLVT 2.1% of cells, limit 35%
  check_floorplan: all checks passed

The figures equal runs 015, 016 and 018 in every row that the sign-off measures: setup
+29.1 ps at SS, hold +11.3 ps at FF, 62,023 um² of die, 20,509 um² of cells, 173.8 mW,
and the record check found all 21 figures within 2% of ``runs/signoff.csv``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 018 (``a1c264c``)
     - Run 022 (``0cc1e69``)
   * - Verdict under the release bars
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 30 passed, lock not applicable
   * - Final DEF (md5)
     - ``d859cab7``
     - ``d859cab7``
   * - Setup at SS / hold at FF
     - +29.1 / +11.3 ps
     - +29.1 / +11.3 ps
   * - ``make signoff`` from a clean checkout
     - 2 h 24 min
     - 4 h 21 min

Not judged, and why
-------------------

- The lock check had nothing to compare. It reads the lock beside the project's folder,
  and this clone stood in a build cache that has none. The same check, run alone on the
  same commit from the working checkout with ``signoff run signoff/dpd_estimator.toml
  --only lock``, passed 2 of 2 items. No single whole run on ``0cc1e69`` holds both, and
  the release of run 018 did judge the lock in its whole run; ``lock/`` and the limits
  are unchanged since then.
- The whole run took 3 h 50 min here, against 133 minutes in run 018. Its
  constraint audits with parasitics (sdc, constrained, exceptions and clocks, all ended
  near 9,090 s) held the four workers, so drc and gatesim started late. Run 021's
  unfinished run on the same configuration gave the same order (sdc at 9,382 s). The
  cause inside the audits was not looked into, and the README's time for ``make signoff``
  now names this run.
- The switch-over simulation and equivalence are not part of ``make signoff`` and were not
  rerun here; CI proves equivalence on every landing.
