Run 014: whole sign-off with the memory lead and the hold margin
=================================================================

Commit ``2da895e``: runs 012 and 013 with the routed repair mending the hold ends under a
margin of 14 ps (``runs/013-hold-repair-margins.rst``). Run 013's layout, rebuilt from its
tree stage after a comment change, gave the same final DEF, and run 014 reran the repair
and fill stages on it. The two static IR rows of ``signoff/pending``, stale since run 012,
were taken out by commit ``35a9c88`` with the routed repair's margin, although the message
of ``2da895e`` names their removal and that commit changes only the Makefile.
``make signoff SIGNOFF_RECORD=--record`` ran the whole sign-off (102 minutes at ``-j 4``):

::

  SIGNOFF PASS dpd_estimator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... die_area_um2=62023 core_area_um2=59848 cell_area_um2=20509 wire_length_um=1.2532e+06
           power_mw=173.8 period_ns=0.851 setup_slack_ns=0.029092 hold_slack_ns=0.01117 ...

Every check that applies passed: lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, parasitics, power, ir,
slack, corners, clocks, electrical, sdc, constrained, exceptions, drc, lvs and goals. The
record check wrote ``runs/signoff.csv`` and compared nothing. The static drop was 1.74%
on VDD and 2.13% on VSS.

The project's clock-tree script on this layout missed one target, so the rest of
``make signoff`` was stopped and the layout was not handed on:

::

  slow     func_a  core_clk                   20212     358.8     305.2    326.9    53.6
  slow     func_a  sample root (smp_clk)       3953     413.3     346.9    360.1    66.3
  MISS slow func_a smp_clk skew 66.3 ps over 60 ps (u_pass.u_stage_1.out_data[122]$_DFFE_PP_/CLK against u_capture.u_ref_fifo.storage[5][73]$_DFFE_PP_/CLK)

Run 011 had 29.5 ps of sample-root skew on the same tree settings. The new grid and the
memory taps moved the placement, and the latest register now sits behind
``clockgate$_2123``. That gate hangs on ``clknet_leaf_47``, whose BUFx8 stands at
(90.0, 128.8) um in the capture channel and also drives a gate at x = 131.6 um, across the
C2/C3 column. Its input wire comes from ``clkbuf_leaf_7`` in the lanes_low channel. The
leaf took 44 ps, and the gate, 12 to 16 um from its five registers, another 53 ps.
Run 015 fixes this by ECO on the routed design.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Run 014
   * - Sign-off verdict
     - ir failed on the stale pending rows, in a partial run (run 013)
     - SIGNOFF PASS, 28 passed
   * - Hold cells in the layout
     - 7,559 (run 013)
     - 5,398
   * - Hold at FF, every mode (ps)
     - +8.6 (run 013)
     - +11.2
   * - Setup at SS, ``func_a`` and ``func_b`` (ps)
     - +29.1 (run 013)
     - +29.1
   * - Static IR drop, VDD / VSS
     - 1.74% / 2.13% (run 013)
     - 1.74% / 2.13%
   * - Sample-root skew at SS (ps)
     - 29.5 (run 011)
     - **66.3**, over the 60 ps target
   * - ``core_clk`` insertion / skew at SS (ps)
     - 344.6 / 53.4 (run 011)
     - 358.8 / 53.6

Not run: the SLVT share, the floorplan check on the final layout and the scripts' tests,
which follow the clock-tree script in ``make signoff``. The hand-off views, the scan shift
and the reset simulation ran before it, and their results are not recorded here. No
clock-tree figure is recorded for runs 012 and 013, so the clock rows compare with run 011.
