Run 004: placement with the extra lane stage
============================================

Run 003 left the MAC lanes' complex sum as the worst path (-70.1 ps in ``func_a``):
after the split multiply, nine partial products went through three adders in a row
in one cycle. The lane now splits each 32x18 product into four smaller ones, reduces
the nine terms by a full-adder tree and adds the result in the next cycle. The
column-to-row latency grows by one cycle (10 at three lanes), the build keeps its 684
cycles a sample, and a CG iteration takes 1,541 of the 1,555 cycles allowed.

The run is the CI sequence on a clean clone of commit ``73ad028`` (``make ci``):

.. list-table::
   :header-rows: 1

   * - Item
     - Run 003
     - Run 004
   * - Synthesized cells
     - 110,720
     - 109,532
   * - Placed cells
     - 132,357
     - 130,506
   * - Placed utilization
     - 65.1%
     - 65.0%
   * - ``func_a`` and ``func_b`` WNS (ps)
     - -70.1
     - +8.2
   * - ``func_a`` TNS (ps)
     - -4,734
     - 0
   * - ``shift`` WNS (ps)
     - +441.8
     - +509.9
   * - Scan chain lengths
     - 1,315 to 1,442
     - 1,315 to 1,554

The same run passed the sign-off command's lock, design and bench checks (16 of 16
items; lanes 3, 684 build cycles a sample, 1,541 cycles an iteration, pass-through 4),
left the mutants open at 24 of 30 caught (80% against 85%; control 75%), passed the
early sign-off in every mode, the floorplan check and its bad-input test, and proved
the placed netlist equal to the RTL.

The placed timing uses placement parasitics, ideal clocks and the slow corner only.
Hold, the fast corner, clock trees and routing were not run. The chains differ in
length by a ratio of 1.18, because chains never mix the core and sample roots.
