Integration notes
=================

``dpd_estimator`` is delivered as one hardened block: GDS, LEF, Liberty at the slow,
typical and fast corners, the routed netlist, SPEF and an SDC for each mode. This page
gives what the chip needs around it. The port behaviour is in :doc:`interface`.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Source
     - Notes
   * - ``core_clk``
     - 851 ps
     - Core PLL
     - Asynchronous to the sample clocks
   * - ``smp_a_clk``
     - 1,017 ps
     - Sample PLL
     - Mode A, 800 MHz carriers
   * - ``smp_b_clk``
     - 2,034 ps
     - Sample PLL divided by two
     - Mode B, 400 MHz carriers
   * - ``scan_clk``
     - 10,000 ps
     - Tester
     - Shift only

Both sample clocks must run whenever the block may switch between them. The block
selects one internally and exports no sample clock, so every neighbour on the sample
interfaces clocks itself from its own copy of the selected clock. The insertion delay
of the sample root through the mux is designed to 450 ps at SS with modes A and B
within 20 ps of each other, and of ``core_clk`` to 380 ps, so that the neighbours can
budget against one figure in both modes.

Port budgets
------------

Each budget is the time taken outside the block, on every port of the interface, in
both directions, counted from the mean clock arrival at the block's port registers.
The block keeps the rest of the period, less the setup uncertainty of 3% of the
period. Hold is checked with a minimum external delay of 0 and 8 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Mode A
     - Mode B
   * - Reference in and out (``s_ref_*``, ``m_ref_*``)
     - sample
     - 410 ps
     - 820 ps
   * - Observation in (``s_obs_*``)
     - sample
     - 510 ps
     - 1,020 ps
   * - Coefficients (``m_coef_*``)
     - ``core_clk``
     - 430 ps
     - 430 ps
   * - Configuration (``s_cfg_*``, ``m_cfg_*``)
     - ``core_clk``
     - 470 ps
     - 470 ps
   * - Test (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``)
     - ``scan_clk``
     - 3.0 ns in shift
     -

Every input is assumed driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with
5 fF. Each data and handshake port is registered next to its pin.

Resets
------

``core_rst_n`` and ``smp_rst_n`` may be asserted at any time, alone or together, and
must be held for at least 10 ns. What each does is in :doc:`interface`. At power-up
assert both together for at least 20 ns, so that the sample clock select returns to
``smp_a_clk`` and the sample root starts. After
``core_rst_n`` rises, wait for the ``READY`` event before sending ``START``.

Mode changes
------------

To change carrier bandwidth, send ``SWITCH`` with the new clock, wait for
``SWITCH_DONE``, switch the precoder, observation receiver and actuator to the new
clock, and then send ``RESUME``. The block holds every sample-domain handshake low
from the start of the sequence until ``RESUME``, so the neighbours may switch in any
order and at any time between ``SWITCH_DONE`` and ``RESUME``.

Test
----

For scan shift, hold ``test_mode`` and ``scan_en`` high; both clock roots then carry
``scan_clk``. The 16 chains are of equal length. In functional use tie ``test_mode``,
``scan_en`` and ``scan_in`` low; ``scan_out`` is then low.

Power
-----

The block has one supply pair, fed from the chip's M9 straps. The static IR-drop
budget of the block is 3% of the supply, modelled with bumps 50 um apart on each rail,
each as source points along the M9 straps under a 16 um pad. The SRAM views are
abstract and typical-only, so each 256x128 bank is counted at 3 mW and each 64x64
file at 1 mW, and every power figure that rests on them is an estimate.

Hand-off views
--------------

``make views`` writes the views into ``build/views/handoff/`` from the final layout:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``dpd_estimator.gds``
     - The layout, with the memories as empty cells of their LEF names
   * - ``dpd_estimator.lef``
     - The abstract, with every port and the VDD and VSS pins
   * - ``dpd_estimator_MODE_CORNER.lib``
     - Timing models for ``func_a``, ``func_b`` and ``shift`` at ``slow``, ``typical``
       and ``fast``, each written in a session of its own
   * - ``dpd_estimator.v``, ``dpd_estimator.spef``
     - The routed netlist, with fill and tap cells, and its extracted parasitics
   * - ``constraints/``
     - The SDC of each mode and the files that they source

The models are written from the block's SDC without its ``set_driving_cell`` lines,
because a driving cell would be counted into every arc. The SDC counts its port budgets
from the mean clock arrival at the registers, through ``at_mean_arrival`` of the sign-off
command's helper (``/opt/signoff/sdc.tcl``), which must be on the chip's timing host too.

