Run 007: first whole sign-off
=============================

Commit ``ac2eea2``: trees of SLVT buffers, the routed repair in ``func_a`` and ``shift``,
and the test ports buffered and repaired with their case analysis lifted. The layout
routed with no violation, and ``signoff run`` ran every check on it (``-j 3``, started
01:28, ``--record``).

Passed: lock, size, structure, design, placement, crossings, equivalence to the
synthesized netlist and to the RTL, LVS, power (176.2 mW), grid, coverage, memories,
parasitics, corners, bench (12 runs), routing, constraints, exceptions, SDC, gate-level
simulation of the synthesized and the final netlist (24 of 24) and DRC. Antenna is N/A
(the kit has no antenna rules). Failed:

::

  fail slew/func_a/SS: 2 pins over; worst u_clk.u_smp_scan_mux.u_ao/A2 0.4142 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
  fail setup/func_a/SS: -0.010853 ns (at least 0), s_cfg_valid to u_seq.u_decoder.remaining[2]$_SDFFE_PP0P_/D; 5 of 52473 endpoints miss
  fail drop/VDD: 16.321 % (at most 3), 114 mV at u_scalar.u_x_file.u_rf (283.684, 54.96)
  fail drop/VSS: 18.617 % (at most 3), 130 mV at u_scalar.u_p_file.u_rf (283.684, 115.44)
  fail slew/func_a/TT: 83.519 ps (at most 60), u_array.u_gram.pipe_own[6]$_DFF_P_/CLK; 75 of 24175 pins over

The tree builder had moved the sample scan mux's AO22 121 um from its own inverter, whose
``test_mode`` net the repair left alone under case analysis. The memories' clock pins hang
on register leaves, and their pins and wires slowed those leaves' edges. The drop map
(worst drop in 25 um squares) showed 20 to 50 mV over the whole core and over 100 mV at the
register files, which a single M6 strap crossed.

Mutants passed too: 26 of 30 over all modules and 16 of 20 in control logic. The four
survivors over all modules and the four in control logic change nothing at the ports (two
idle lanes' read valid, three reset values of entries that the next build rewrites, the
wait for RESUME when a SWITCH follows it at once, the scan output gate with the RTL's tied
chain tails, and performance registers that are constant at three lanes). The run took
140 minutes and wrote its figures to ``runs/signoff.csv``; its verdict was SIGNOFF FAIL,
24 checks passed, with ir, slack, clocks and electrical failed.

The project's scripts on this layout: the clock trees pass at SS with 327.8 ps of insertion
on ``core_clk`` (58.2 ps of skew) and 356.0 and 356.6 ps on the sample root in ``func_a`` and
``func_b`` (25.3 ps of skew); the SLVT share is 2.4%; the routed netlist is proved equal to
the RTL in about 90 s. The mutants check was still running when this record was written.

The sign-off's summary of this run:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 56 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    6 of 6 items passed, 88 s
  PASS  design       14 of 14 items passed, 126 s
  PASS  placement    4 of 4 items passed, 243 s
  PASS  crossings    9 of 9 items passed, 275 s
  PASS  equiv        6 of 6 items passed, 326 s
  PASS  lvs          7 of 7 items passed, 552 s
  PASS  rtl          7 of 7 items passed, 2020 s
  PASS  power        6 of 6 items passed, 2028 s
  PASS  grid         7 of 7 items passed, 2109 s
  PASS  coverage     3 of 3 items passed, 2625 s
  PASS  macros       11 of 11 items passed, 2725 s
  PASS  parasitics   3 of 3 items passed, 2756 s
  FAIL  electrical   15 of 19 items passed, 2756 s
  FAIL  slack        61 of 63 items passed, 2760 s
  PASS  corners      14 of 14 items passed, 2760 s
  PASS  bench        18 of 18 items passed, 2929 s
  FAIL  ir           0 of 2 items passed, 3548 s
  PASS  routing      6 of 6 items passed, 3879 s
  PASS  constrained  26 of 26 items passed, 6180 s
  PASS  exceptions   3 of 3 items passed, 6180 s
  FAIL  clocks       18 of 21 items passed, 6180 s
  PASS  sdc          35 of 35 items passed, 6181 s
  PASS  gatesim      24 of 24 items passed, 7148 s
  PASS  drc          3 of 3 items passed, 7947 s
  PASS  mutants      2 of 2 items passed, 8375 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL dpd_estimator (not signed off): 24 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
