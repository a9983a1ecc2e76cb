Run 002: first placement at three lanes
=======================================

``make place LANES=3`` on the netlist of run 001: floorplan, scan swap (20,726 flops,
19 clock and reset flops kept plain), power grid, pins, timing-driven global and
detailed placement and scan stitching into 16 chains of 1,283 to 1,309 flops.

The core is 296.6 x 197.6 um at 63.0% starting utilization as OpenROAD counts it, and
65.1% after placement with 132,516 cells. ``scripts/check_floorplan.py`` passed every
item (memory slots and orientation, keep-outs, pin edges, routing layers, chains).

Setup at SS with placement parasitics and no repair:

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ps)
     - TNS (ps)
   * - ``func_a``
     - -188.1
     - -62,473
   * - ``func_b``
     - -188.1
     - -57,618
   * - ``shift``
     - 409.0
     - 0

The worst endpoints by register group (``func_a``):

::

    192   -188.1 u_seq.u_queue.slot[][]
     56   -162.5 u_array.u_basis.term_data[]
    233   -116.8 u_scalar.u_cg.g_mul[].u_mul
     18    -86.5 u_scalar.u_corr.prod_im_re[]
     42    -79.7 u_scalar.u_cg.u_sum.u_add
    104    -64.9 u_array.g_lane[].u_lane.m1_high[]
    128    -45.2 u_pass.u_stage_4.out_data[]

The response queue shifts every slot on ``m_cfg_ready``, an input that arrives 470 ps
into the cycle. The basis term registers load through a 64-to-1 select in one cycle,
and the scalar unit's multipliers take their operands through a wide select. Each is
an RTL fix, since the bar at placement is 5% of the period (-43 ps in ``func_a``).
