Run 006: first routed layout and its sign-off
=============================================

Commit ``6c3efb9`` (the flow with the chains stitched channel by channel and 32 um
pass-through bands from ``ea3b6ab``, trees of LVT buffers). The chains now cross each
memory column at most once, and the crossing nets of the G2 to G5 double column fell from
626 to 242 that feed a scan input.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 005
     - Run 006
   * - Global route, share of the die over detailed capacity
     - 9.1%
     - 4.2%
   * - Detailed route, violations left
     - 1,313
     - 0
   * - Hold buffers (tree stage, global route)
     - 8,084, not kept
     - 9,046, 3,084

The layout checks of the sign-off command (``signoff run --only placement,macros,grid,
routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``,
49 minutes at ``-j 4``) passed placement, memories, supplies, routing, corners,
parasitics, constraints, exceptions and the SDC, and failed three checks:

::

  fail slew/func_a/SS: 34 pins over; worst u_array.u_basis.current[1483]$_DFFE_PP_/SE 0.3713 ns (at most 0.32)
  fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_in[5], scan_out[0], ...
  fail hold/shift/SS: -0.030882 ns (at least 0), scan_in[5] to u_array.g_lane[0].u_lane.m1_low_low[26]$_DFF_P_/SI
  fail slew/func_a/TT: 72.802 ps (at most 60), u_scalar.u_cg.init_j[5][5]$_DFF_P_/CLK; 25 of 24175 pins over

The test ports are under case analysis in the functional constraints, so the port
buffering and the design repair had left them and the scan enable's tree alone. Setup
slack at SS was +26.4 ps in ``func_a`` and ``func_b`` and +165.6 ps in ``shift``; hold
in the functional modes was +6.0 ps at FF. The project's clock-tree script measured at
SS 374.1 ps of insertion on ``core_clk`` (limit 380) with 51.5 ps of skew, 425.2 ps on
the sample root in ``func_a`` and 421.1 ps in ``func_b`` (limit 450, 4.1 ps apart), and
46.7 ps of skew there. The SLVT share was 0%.

Placed cells 136,769 with 21,367 um² of cell area; wire 1,258 mm; die 303.9 x 204.1 um.
Run 007 takes the fixes: buffered test ports, the scan enable repaired with its case
analysis lifted, SLVT clock buffers for the insertion margin, and a repair on the routed
design.
