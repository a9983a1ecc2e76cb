Run 003: placement after the first timing fixes
===============================================

Run 002 missed setup by 188 ps at placement. The paths were read by register group
and fixed at their causes, in the RTL and in the flow:

- the response queue no longer shifts its slots on ``m_cfg_ready``;
- the basis term registers load through one-hot AND-OR selects, and the basis engine's
  multiply takes two stages;
- the scalar unit registers multiplier operands, and the correlation multiply is
  sliced;
- the pass-through stages, which had all been placed in the west region 250 um from
  the east pins, are each held in a band of their own channel;
- placement ends with a setup repair.

``make place`` at commit ``af861e8`` (``LANES`` = 3), SS, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Run 002 WNS (ps)
     - Run 003 WNS (ps)
     - Run 003 TNS (ps)
   * - ``func_a``
     - -188.1
     - -70.1
     - -4,734
   * - ``func_b``
     - -188.1
     - -70.1
     - -4,734
   * - ``shift``
     - 409.0
     - 441.8
     - 0

The synthesized netlist has 110,720 cells (22,713 registers); 132,357 cells are
placed at 65.1% utilization. Every item of ``scripts/check_floorplan.py`` passed,
with 16 chains of 1,315 to 1,442 flops.

The endpoints that still miss (``func_a``)::

     27    -70.1 u_array.g_lane[].u_lane.sum_im[]
      2    -45.1 u_scalar.u_corr.pair_re[][]
      3    -44.4 u_seq.u_queue.read_pointer[]
      3    -41.2 u_scalar.u_cg.u_recip.remainder[]
     13    -40.2 u_array.g_lane[].u_lane.sum_re[]
    114    -36.1 u_array.g_lane[].u_lane.m1_low[]
    109    -34.0 u_array.g_lane[].u_lane.m1_high[]

The bar of about 5% of the period (-43 ps) is not met yet. The lanes' complex sum
after the split multiply is the main cause.
