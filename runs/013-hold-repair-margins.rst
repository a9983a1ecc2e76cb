Runs 013 and 014: hold repair without padding
=============================================

Run 013 (commit ``c207794``) is run 012 with the hold repair on global routes limited to
the ends that miss its margin of 10 ps. That repair then inserted 349 cells in place of
4,119. The repair on the routed design still padded 2,510 ends that met its 5 ps margin
only narrowly, and inserted 2,301 cells in ``func_a``. The layout had 7,559 hold cells,
and the sign-off read +8.6 ps of hold at FF, under the 10 ps that the closure keeps.

Run 014 took the routed repair's hold margin up, from run 013's global routes:

.. list-table::
   :header-rows: 1

   * - Routed repair
     - Hold cells inserted (``func_a`` / ``shift``)
     - Hold cells in the layout
     - Repair's hold slack (ps)
     - Sign-off hold at FF (ps)
   * - margin 5, padding (run 013)
     - 2,301 / 978
     - 7,559
     - +9.4
     - +8.6
   * - margin 12, padding
     - 3,460 / 3,116
     - 10,856
     - +12.2
     - not run
   * - margin 12, ends under it only
     - 218 / 420
     - 4,918
     - +12.1
     - +9.7
   * - margin 14, ends under it only (run 014)
     - 662 / 456
     - 5,398
     - +14.1
     - +11.2 (``runs/014-whole-signoff.rst``)

The padded variant was dropped for its 3,300 extra cells a mode. Without padding the
sign-off read up to 2.4 ps less than the repair (``u_array.u_gram.ram_wdata[915]/SI`` at
+9.7 ps against +12.1), so the margin went to 14 ps (``tools/hooks/routed_repair.tcl``,
commit ``35a9c88``). Setup at SS stayed at +29.1 ps in the functional modes.

Run 013's sign-off (``--only grid,routing,parasitics,slack,power,ir,clocks,electrical``)
passed all but ir, which failed only on the stale pending rows:

::

  PASS  grid         7 of 7 items passed, 518 s
  PASS  electrical   19 of 19 items passed, 1323 s
  PASS  parasitics   3 of 3 items passed, 1328 s
  PASS  slack        63 of 63 items passed, 1333 s
  PASS  power        6 of 6 items passed, 1726 s
  PASS  routing      6 of 6 items passed, 1961 s
  FAIL  ir           2 of 4 items passed, 2066 s
          fail pending/drop/VDD: nothing fails under the pending row dpd_estimator:ir:drop/VDD: remove the row
  PASS  clocks       21 of 21 items passed, 3325 s
  figures: wire_length_um=1.2553e+06 power_mw=173.87 period_ns=0.851 setup_slack_ns=0.029098 hold_slack_ns=0.00856

The drop was 1.74% on VDD and 2.13% on VSS, as in run 012. The ``parasitics,slack,
electrical`` run on the margin-12 variant gave ``setup_slack_ns=0.029092
hold_slack_ns=0.009719``.
