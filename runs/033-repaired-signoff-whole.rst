Run 033: whole make signoff of the repaired design
==================================================

This run is ``make signoff SIGNOFF_THREADS=12 VIEWS_JOBS=6 SIGNOFF_RECORD=--record`` on a
clean clone of commit ``f5de683`` beside the specification's lock, with an empty ``build/`` and
nothing else running. It judges the same RTL and flow as run 031 (commit ``3e35026``). From
``3e35026`` to ``f5de683`` only documents, run records and the switch-over script test's trace
(``tests/cases/switch_over/good.log``, commit ``be74c0b``) changed, so this run holds the mended
trace that run 031 lacked.

Result
------

``make signoff`` exited 0 after 78 minutes (17:44 to 19:03 UTC). The flow rebuilt run 030's
layout in 7 minutes, the same final DEF (``d6f68826``, unfilled ``743e479e``). ``make views``
rebuilt the committed views, and the whole run took 60 minutes at 12 workers:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      10 of 10 items passed, 5 s
  PASS  bench        18 of 18 items passed, 132 s
  PASS  coverage     3 of 3 items passed, 189 s
  PASS  equiv        6 of 6 items passed, 253 s
  PASS  crossings    9 of 9 items passed, 1233 s
  PASS  lvs          7 of 7 items passed, 1421 s
  PASS  electrical   19 of 19 items passed, 1996 s
  PASS  slack        63 of 63 items passed, 2005 s
  PASS  power        6 of 6 items passed, 2415 s
  PASS  drc          3 of 3 items passed, 2827 s
  PASS  gatesim      24 of 24 items passed, 2932 s
  PASS  ir           2 of 2 items passed, 3001 s
  PASS  mutants      2 of 2 items passed, 3028 s
  PASS  rtl          7 of 7 items passed, 3196 s
  PASS  routing      6 of 6 items passed, 3354 s
  PASS  clocks       21 of 21 items passed, 3436 s
  PASS  sdc          35 of 35 items passed, 3436 s
  PASS  faults       3 of 3 items passed, 165 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  figures: synth_cells=1.0937e+05 die_area_um2=61930 cell_area_um2=20525 power_mw=172.95 setup_slack_ns=0.007124 hold_slack_ns=0.011694
  SIGNOFF PASS dpd_estimator: 30 passed; not applicable: frozen, antenna, levels, record

The lines above are an excerpt: the size, placement, structure, design, grid, macros,
parasitics, corners, exceptions, constrained and goals checks passed too, 30 in all. The
record option wrote ``runs/signoff.csv`` again, and the file is byte for byte the one that run
031 wrote: all 19 figures are equal. With its time and log fields left out, the run's
``report.json`` equals run 031's but for the folder names in its texts and one run time
(``rtl_simulation_s``). The GDS's digest differs: the two files have the same size, and the
1,314 bytes that differ all lie in the hour, minute and second fields of the write and access
dates of the library and its cells.

Beside the whole run, ``make signoff`` ran the project's checks, and each passed:

::

  scan: PASS 16 chains, 23945 flops, 27863 bits checked at scan_out (shift 57 s, total 509 s)
  reset: PASS two resets, 600 core cycles after each, 6 controls and 16 scan outputs known, identity vector and READY clean
  clock tree: PASS
  vt share: PASS, SLVT 2.3% of cells, limit 35%
  check_floorplan: PASS scan lengths: lengths 1316 to 1539, ratio 1.17 against 1.2
  check_floorplan: all checks passed

The script tests passed every case: floorplan 5, scan shift 3, reset simulation 2, clock tree
2, SLVT 2, IR feed points 2, views 2, hand-off SDC 3 and switch-over 9. The clock-tree figures
are run 031's: insertion at SS 339.6 ps on ``core_clk`` and 370.8 / 372.5 ps on the sample
root in ``func_a`` / ``func_b``, skew 41.8 and 45.9 ps, and a least memory clock lead of 64.0
ps at SS and 39.4 ps at FF.

The figures of run 031's record, and so of the README's table, stand for this run too: setup
+7.1 ps at SS (``m_cfg_ready``), hold +11.7 ps at FF, 127,481 placed cells, 173.0 mW.

Not done
--------

- The switch-over simulation was not run again here: ``make signoff`` runs only its script
  test on made-up traces. Run 032 ran it on the same RTL and on the netlist of the same final
  DEF, and passed.
- ``SIGNOFF_RELEASE=--release`` was not given, so no release bars were applied.
- Memory was read twice during the run, not traced: 12 GB of 47 were available 25 minutes in,
  with the scan shift simulation beside the whole run, and 25 GB 53 minutes in.
