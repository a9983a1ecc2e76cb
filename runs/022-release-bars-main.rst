Run 022: the release bars on main after the CI changes
======================================================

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

Static IR drop
--------------

The ir check passed at 1.74% on VDD and 2.13% on VSS, the figures of run 012. The sign-off
names only the worst point of each rail:

::

  drop/VDD: 1.743 % (at most 3), 12.2 mV at clkbuf_0__028125_ (215.298, 128.79)
  drop/VSS: 2.1336 % (at most 3), 14.9 mV at u_scalar.u_r_file.u_rf (283.684, 85.2)

The voltage maps that the check wrote (``build/signoff/full/ir/VDD.voltage.csv`` and
``VSS.voltage.csv``), taken in 25 um squares, give the worst regions of each rail:

.. list-table::
   :header-rows: 1

   * - Rail
     - Region
     - Worst drop (mV)
     - At
   * - VSS
     - The four register files, east region
     - 14.9, 14.9, 14.3, 13.8
     - ``r``, ``p``, ``q`` and ``x`` files, at x = 283.7 um
   * - VSS
     - East region beside the ``q`` file
     - 13.0
     - ``_129210_`` (256.8, 128.5)
   * - VSS
     - Capture channel
     - 12.7
     - ``clkbuf_0__028204_`` (83.8, 95.0)
   * - VSS
     - ``lanes_low`` channel
     - 12.1
     - ``clkbuf_0__028180_`` (138.6, 128.5)
   * - VDD
     - ``lanes_high`` channel
     - 12.2
     - ``clkbuf_0__028125_`` (215.3, 128.8)
   * - VDD
     - ``lanes_high`` near its east edge, beside G6 and G7
     - 10.6
     - tap cell at (225.2, 128.8)
   * - VDD
     - ``lanes_low`` channel
     - 10.4
     - ``clkbuf_0__028173_`` (148.9, 128.8)
   * - VDD
     - The four register files
     - 8.0 to 8.9
     - ``p`` file highest

Run 012's edge pairs include the row ends beside the register files (x = 276.4 and
290.4 um), but its record examined the drop beside the bank columns only, and no later
record examined the register files' strap ends. This run's maps give the figures there.
The four files carry the four worst VSS points, cells in the port strip east of them
reach 11.8 mV (``output18380`` at (300.8, 95.6)), and cells within 12 um west of them
stay under 8 mV. That leaves 6 mV to the 21 mV limit. Why the files' pins sit so much
higher than the banks' (3.4 to 4.5 mV on VSS) was not looked into.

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
