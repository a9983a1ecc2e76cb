Run 009: power grid, fixed clock muxes
======================================

Commit ``2e41675`` with M6 at 21.6 um and the muxes held in place (a working variant). From
run 007's drop map, the grid was rebuilt: M8 and M9 straps at their widest (2 um) on a
6 um pitch, M7 straps on 10.8 um offset so that a pair crosses the register files, M5 straps
0.216 um wide, and M5 and M6 straps of the register files' own. M6 stayed at 21.6 um. The
sample and scan muxes were held where placement put them, scan_clk got a port buffer, and
the routed repair kept 20 ps of setup margin.

The sign-off's power and IR checks (``--only power,ir``) on this layout:

.. list-table::
   :header-rows: 1

   * - Rail
     - Run 007
     - Run 009
   * - VDD, worst drop
     - 16.3% (114 mV, register file x)
     - 3.58% (25.1 mV at 229.3, 128.8 um)
   * - VSS, worst drop
     - 18.6% (130 mV, register file p)
     - 5.17% (36.2 mV at 229.3, 128.5 um)

The worst drop moved to the lane channels at the height where the stacked banks meet (23 to
36 mV), with 13 to 18 mV along the south edge. Holding the scan muxes where placement put
them took the tree's root away from the middle of the die: the clock-tree script measured
383.3 ps on ``core_clk`` at SS (limit 380) and 403.0 ps on the sample root. Run 010 lets
the muxes move again and repairs the ``test_mode`` net instead.
