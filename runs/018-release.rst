Run 018: release 1.0
====================

Commit ``a1c264c`` (tag ``v1.0``) was cloned into a fresh folder with an empty ``build/``
and built and judged by one command, with the release bars on:

::

  make signoff SIGNOFF_RELEASE=--release

It took 2 h 24 min: synthesis to GDS about 5 minutes, the hand-off views and their SDC
check 7 minutes, and the whole sign-off 133 minutes at ``-j 4``, with the project's checks
running beside it. The final DEF equals runs 015 and 016.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      10 of 10 items passed, 5 s
  PASS  bench        18 of 18 items passed, 798 s
  PASS  gatesim      24 of 24 items passed, 6881 s
  PASS  drc          3 of 3 items passed, 7187 s
  PASS  mutants      2 of 2 items passed, 7581 s
  PASS  faults       3 of 3 items passed, 236 s
  PASS  record       21 of 21 items passed, 0 s
  figures: ... die_area_um2=62023 core_area_um2=59848 cell_area_um2=20509 wire_length_um=1.2532e+06
           power_mw=173.8 period_ns=0.851 setup_slack_ns=0.029092 hold_slack_ns=0.01133 ...
  SIGNOFF PASS dpd_estimator: 31 passed; not applicable: frozen, antenna, levels

With the release bars every check that applies passed, among them the three that runs 015
and 016 could not judge: the committed LEF and Liberty equal the rebuilt ones, each of the
three design faults fails its bench run, and the figures lie within 2% of
``runs/signoff.csv``. The figures equal the README's table (runs 015 and 016) in every
row that the sign-off measures: setup +29.1 ps, hold +11.3 ps, 62,023 um² of die, 20,509 um²
of cells, 173.8 mW, coverage 99.4% and 98.8%, mutants 86.7% and 80%.

Every project check of ``make signoff`` passed, and the target exited 0:

::

  handoff sdc: PASS
  views: 16 files in build/views/handoff, hand-off SDCs checked
  scan: PASS 16 chains, 24148 flops, 28140 bits checked at scan_out (shift 30 s, total 326 s)
  reset: PASS two resets, 600 core cycles after each, 6 controls and 16 scan outputs known, identity vector and READY clean
  clock tree: PASS
  vt share: PASS, SLVT 2.1% of cells, limit 35%
  check_floorplan: all checks passed

The faults check notes that the project's copies lack 181 built files of over 1 MB, since
the project is over 3 GB; the bench runs that the faults need read none of them. The
switch-over simulation (``runs/017-switch-over.rst``) and equivalence (run 015) are not part
of ``make signoff`` and were not rerun on this commit.
