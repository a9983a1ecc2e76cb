Run 035: whole make signoff of the mended design
================================================

This run is ``make signoff SIGNOFF_THREADS=12 VIEWS_JOBS=6 SIGNOFF_RECORD=--record`` on a
clean clone of commit ``180b191`` beside the specification's lock, with an empty ``build/``.
It holds the RTL of OWN-11 (frozen at ``e5488bf``), the regenerated bench vectors, the
floorplan held to the die-area goal and the views of run 034's layout. The switch-over runs of
run 036 and the reports of run 034 ran beside it.

Result
------

``make signoff`` ran from 22:18 to 23:27 UTC, 69 minutes, and printed no failure of its own.
The flow rebuilt run 034's layout in 5 minutes, the same final DEF (``fde49ac5``, unfilled
``f9589594``). ``make views`` rebuilt the committed views, and the whole run took 56 minutes at
12 workers:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      10 of 10 items passed, 4 s
  PASS  bench        18 of 18 items passed, 101 s
  PASS  coverage     3 of 3 items passed, 127 s
  PASS  equiv        6 of 6 items passed, 222 s
  PASS  crossings    9 of 9 items passed, 233 s
  PASS  lvs          7 of 7 items passed, 1052 s
  PASS  electrical   19 of 19 items passed, 1618 s
  PASS  slack        63 of 63 items passed, 1629 s
  PASS  power        6 of 6 items passed, 1888 s
  PASS  gatesim      24 of 24 items passed, 2435 s
  PASS  ir           2 of 2 items passed, 2447 s
  PASS  drc          3 of 3 items passed, 2455 s
  PASS  mutants      2 of 2 items passed, 2606 s
  PASS  routing      6 of 6 items passed, 3126 s
  PASS  clocks       21 of 21 items passed, 3134 s
  PASS  sdc          35 of 35 items passed, 3135 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       3 of 3 items passed, 157 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  figures: synth_cells=1.1034e+05 die_area_um2=62068 cell_area_um2=20477 power_mw=172.82 setup_slack_ns=0.037411 hold_slack_ns=0.010865
  SIGNOFF PASS dpd_estimator: 30 passed; not applicable: frozen, antenna, levels, record

The lines above are an excerpt: the size, placement, structure, design, grid, macros,
parasitics, corners, exceptions, constrained and rtl checks passed too, 30 in all. The record
option wrote ``runs/signoff.csv`` again with this run's figures.

Beside the whole run, ``make signoff`` ran the project's checks, and each passed:

::

  scan: PASS 16 chains, 24239 flops, 28273 bits checked at scan_out (shift 26 s, total 358 s)
  reset: PASS two resets, 600 core cycles after each, 6 controls and 16 scan outputs known, identity vector and READY clean
  clock tree: PASS
  vt share: PASS, SLVT 1.9% of cells, limit 35%
  check_floorplan: PASS scan lengths: lengths 1316 to 1561, ratio 1.19 against 1.2
  check_floorplan: all checks passed

The script tests passed every case: floorplan 5, scan shift 3, reset simulation 2, clock tree
2, SLVT 2, IR feed points 2, views 2, hand-off SDC 3 and switch-over 9.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 033 (layout of run 030)
     - Run 035 (layout of run 034)
   * - Synthesized cells, placed cells, hold cells
     - 109,373, 127,481, 3,673
     - 110,335, 127,557, 3,268
   * - Die, cells (fill, taps and decaps aside)
     - 61,930 um², 20,525 um²
     - 62,068 um², 20,477 um²
   * - Setup slack at SS, ``func_a`` and ``func_b`` / ``shift``
     - +7.1 ps (``m_cfg_ready``) / +244.2 ps
     - +37.4 ps (``s_cfg_valid``) / +205.0 ps
   * - Hold slack, worst at FF
     - +11.7 ps
     - +10.9 ps
   * - Static IR drop, VDD / VSS
     - 1.87% / 2.12%
     - 2.15% / 2.33%
   * - Power on the bench workload (typical-only SRAM views)
     - 173.0 mW
     - 172.8 mW
   * - Clock-pin slew at TT, clock skew over every mode and corner
     - 28.6 ps, 86.3 ps
     - 45.8 ps, 73.6 ps
   * - Coverage lines / branches, mutants all / control
     - 99.4% / 98.8%, 86.7% / 80%
     - 99.5% / 98.8%, 86.7% / 80%

The worst IR drop of both rails lies near (148, 91) um, at a memory clock buffer on VDD and at
``clkbuf_0__026125_`` on VSS. The worst clock-pin slew at TT is at
``u_pass.u_stage_1.out_data[36]``. Both stay within their limits, and the cause of their rise
against run 033 was not examined.

CI
--

``.ci/run`` on a clean clone of ``a2cd199``, which adds this run's records and documents to
``180b191``, passed: ``ci: passed after 1040 s``, with nothing else running.

Not done
--------

- ``SIGNOFF_RELEASE=--release`` was not given, so no release bars were applied.
- ``make signoff`` runs only the switch-over script test on made-up traces. The switch-over
  simulation of this RTL and layout is run 036.
- The exit status of ``make signoff`` was not captured. Its recipe prints a line for every
  failing step and for a whole run that does not pass, and the log holds none.
- Memory was not traced.
