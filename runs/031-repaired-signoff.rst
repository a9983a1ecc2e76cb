Run 031: whole sign-off of the repaired design
==============================================

This run judges the design repairs of OWN-7 to OWN-10 on the layout of run 030. It is
``make signoff SIGNOFF_THREADS=12 VIEWS_JOBS=6 SIGNOFF_RECORD=--record`` on a clean clone of
commit ``3e35026`` beside the specification's lock, with an empty ``build/``. The clone's flow
rebuilt the final DEF of run 030 (``d6f68826``), and its ``make views`` gave the committed
views, which the rebuilt check compares.

A first try on commit ``75ecf17`` was stopped after 30 minutes of the whole run, when its
crossings check had failed on the new synchronizer of OWN-9, which the configuration did not
list:

::

  FAIL  crossings    7 of 9 items passed, 1705 s
        fail unlisted/func_a: 1 crossings with no [[crossing]] entry: u_capture.u_front.reset_seen (smp_a_clk) to u_capture.u_store.u_front_reset_sync.u_stage1 (core_clk).

By then lock, rebuilt, size, structure, design, bench, placement, coverage, equiv, lvs,
grid, electrical, parasitics, slack and corners had passed, and the project's scan shift,
reset simulation, clock-tree, SLVT and floorplan checks too. Commit ``6a38689`` lists the flag
with the other two-flop synchronized crossings, and this run started again from a new clone.

Result
------

The clone's flow rebuilt ``d6f68826``, ``make views`` took its nine models side by side six at
a time, and the whole run took 68 minutes at 12 workers (``make signoff`` 92 minutes), with
the switch-over's netlist runs of run 032 beside it:

::

  PASS  rebuilt      10 of 10 items passed, 6 s
  PASS  crossings    9 of 9 items passed, 347 s
  PASS  lvs          7 of 7 items passed, 1586 s
  PASS  slack        63 of 63 items passed, 2047 s
  PASS  gatesim      24 of 24 items passed, 3164 s
  PASS  drc          3 of 3 items passed, 3338 s
  PASS  mutants      2 of 2 items passed, 3488 s
  PASS  ir           2 of 2 items passed, 4074 s
  PASS  faults       3 of 3 items passed, 194 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  figures: synth_cells=1.0937e+05 die_area_um2=61930 cell_area_um2=20525 power_mw=172.95 setup_slack_ns=0.007124 hold_slack_ns=0.011694
  SIGNOFF PASS dpd_estimator: 30 passed; not applicable: frozen, antenna, levels, record

The run wrote ``runs/signoff.csv``, which later runs' record check compares with. The
figures of the README's table come from this run: setup +7.1 ps at SS (``m_cfg_ready``),
+244.2 ps in shift, hold +11.7 ps at FF, static IR drop 1.87% on VDD and 2.12% on VSS,
173.0 mW on the workload, 127,481 placed cells, clock-pin slew 28.6 ps at TT, DRC with no
violation on 131 of 651 windows, and the port registers within 11.7, 31.3 and 46.2 ps of their
clocks' means. The sign-off's clock skew over every mode, corner and clock is 86.3 ps.

Beside the whole run, ``make signoff`` ran the project's checks:

::

  scan: PASS 16 chains, 23945 flops, 27863 bits checked at scan_out (shift 45 s, total 469 s)
  reset: PASS two resets, 600 core cycles after each, 6 controls and 16 scan outputs known, identity vector and READY clean
  clock tree: PASS
  vt share: PASS, SLVT 2.3% of cells, limit 35%
  check_floorplan: PASS scan lengths: lengths 1316 to 1539, ratio 1.17 against 1.2
  test: FAIL the unedited trace did not pass
  switch-over: FAIL update at 183.938 ns differs from the model in 64 words
  signoff: script-tests failed

The script tests' switch-over case measures a made-up trace whose update carried release
1.0's coefficient words for ``n16_d3_stop``, and the repaired arithmetic gives other words.
``make signoff`` therefore ended with status 2 although the whole run passed. Commit
``be74c0b`` puts the repaired words into the trace. ``make script-tests`` on the same build
with that commit then passed every script's test (floorplan 5, scan shift 3, reset simulation
2, clock tree 2, SLVT 2, IR feed points 2, views 2, hand-off SDC 3 and switch-over 9 cases):

::

  make script-tests NETLIST=build/flow/final.v
  9 passed, 0 failed

Not done
--------

No whole ``make signoff`` has run on a commit that holds the mended trace, so this run does
not pass as one ``make signoff``.

After the run, ``.ci/run`` on a clean clone of ``7f7875a`` (the records and documents on top
of ``be74c0b``), as root with an empty ``HOME`` and nothing else running, passed:

::

  ci: 11 checks, the RTL checks beside the flow
  ci: passed after 1304 s
