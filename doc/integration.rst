Integration notes
=================

``dpd_estimator`` is delivered as one hardened block: GDS, LEF, Liberty at the slow,
typical and fast corners, the routed netlist, SPEF and a stand-alone SDC for each mode.
This page gives what the chip needs around it. The port behaviour is in :doc:`interface`.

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
interfaces clocks itself from its own copy of the selected clock.

Port budgets
------------

Each budget is the time left to the neighbour on every port of an interface, in both
directions. It is counted from the reference point of the port's clock, which is the
mean clock arrival at the block's registers on that clock, midway between the early and
late arrival. The block keeps the rest of the period less the setup uncertainty of 3% of
the period, shown below as its share. Every input is assumed driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF, and each data and handshake port
is registered next to its pin.

.. list-table:: Budgets
   :header-rows: 1

   * - Interface
     - Inputs
     - Outputs
     - Clock
     - Mode
     - Budget
     - Block's share
   * - Reference
     - ``s_ref_tdata``, ``s_ref_tvalid``, ``m_ref_tready``
     - ``s_ref_tready``, ``m_ref_tdata``, ``m_ref_tvalid``
     - sample
     - A / B
     - 410 / 820 ps
     - 576 / 1,153 ps
   * - Observation
     - ``s_obs_tdata``, ``s_obs_tvalid``
     - ``s_obs_tready``
     - sample
     - A / B
     - 510 / 1,020 ps
     - 476 / 953 ps
   * - Coefficients
     - ``m_coef_ready``
     - ``m_coef_addr``, ``m_coef_data``, ``m_coef_last``, ``m_coef_valid``
     - ``core_clk``
     - A and B
     - 430 ps
     - 395 ps
   * - Configuration
     - ``s_cfg_data``, ``s_cfg_valid``, ``m_cfg_ready``
     - ``s_cfg_ready``, ``m_cfg_data``, ``m_cfg_valid``
     - ``core_clk``
     - A and B
     - 470 ps
     - 355 ps
   * - Test
     - ``scan_in`` and every data and handshake input
     - every output
     - ``scan_clk``
     - shift
     - 3.0 ns
     - 6.7 ns

``test_mode`` and ``scan_en`` are held constant in every mode and have no budget.

Reference point
~~~~~~~~~~~~~~~

The hand-off SDC names the reference point of each clock as one register whose clock
arrives nearest the mean of its domain at both SS and FF (``-reference_pin``), so the
budgets move with the block's insertion at every corner. The table gives the figures of
run 015 (commit ``9dc0641``). The mean over all registers of the domain is what the SDC counts
from. The mean over the port registers alone is sign-off's figure, and the insertion is the
latest arrival with the 5% late derate, from ``make clock-tree``.

.. list-table:: Clock arrival at SS / FF in ps (run 015, commit 9dc0641)
   :header-rows: 1

   * - Clock
     - Mode
     - Mean of all registers
     - Mean of the port registers (sign-off)
     - Insertion
   * - ``core_clk``
     - func_a
     - 302.4 / 197.5
     - 302.8 / 198.7
     - 358.8 / 234.7
   * - ``core_clk``
     - func_b
     - 302.4 / 197.5
     - 302.8 / 198.7
     - 358.8 / 234.7
   * - ``smp_clk``
     - func_a
     - 331.5 / 210.1
     - 330.8 / 210.6
     - 391.6 / 252.6
   * - ``smp_clk``
     - func_b
     - 332.1 / 210.6
     - 331.4 / 211.1
     - 391.4 / 252.6
   * - ``scan_clk``
     - shift
     - 352.3 / 219.6
     - 347.9 / 216.1
     - not reported

The insertion of ``scan_clk`` is not reported by ``make clock-tree``. Sign-off reads one
corner a session and takes the register nearest the mean at that corner, so its port slack
can differ from that of the hand-off SDC by about 1 ps. In ``func_a`` at SS, the one case
compared, the largest difference over all ports is 1.1 ps (run 015).

Block's use of its share
~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the worst setup slack left on each interface, from sessions of ``sta``
with the routed netlist and its SPEF and the project's SDC, one corner a session
(``make port-budgets``). The block uses its share less this slack.

.. list-table:: Worst setup slack in ps (run 015, commit 9dc0641)
   :header-rows: 1

   * - Interface
     - Mode
     - Share
     - Inputs at SS
     - Inputs at FF
     - Outputs at SS
     - Outputs at FF
   * - Reference
     - A
     - 576 ps
     - 108.5
     - 343.2
     - 198.1
     - 355.9
   * - Reference
     - B
     - 1,153 ps
     - 685.0
     - 919.8
     - 774.6
     - 932.5
   * - Observation
     - A
     - 476 ps
     - 164.3
     - 335.1
     - 208.0
     - 318.1
   * - Observation
     - B
     - 953 ps
     - 640.8
     - 811.6
     - 684.5
     - 794.6
   * - Coefficients
     - A
     - 395 ps
     - 60.5
     - 212.7
     - 68.7
     - 220.8
   * - Coefficients
     - B
     - 395 ps
     - 60.5
     - 212.7
     - 68.7
     - 220.8
   * - Configuration
     - A
     - 355 ps
     - 33.7
     - 173.6
     - 71.7
     - 209.2
   * - Configuration
     - B
     - 355 ps
     - 33.7
     - 173.6
     - 71.7
     - 209.2
   * - Every data port and test
     - shift
     - 6,700 ps
     - 6,163.6
     - 6,436.6
     - 6,248.3
     - 6,482.5

Hold
~~~~

On an input, your data must not change before the reference point, at any corner (a
minimum input delay of 0). On an output, the hold requirement of your capturing register,
counted from the reference point, must be at most 0 ps (a minimum output delay of 0). The
hold uncertainty is 8 ps. The table gives the block's worst hold slack against those bounds
(run 015, commit ``9dc0641``), which is margin beyond them and not part of the budget.

.. list-table:: Worst hold slack in ps (run 015, commit 9dc0641)
   :header-rows: 1

   * - Interface
     - Mode
     - Inputs at SS
     - Inputs at FF
     - Outputs at SS
     - Outputs at FF
   * - Reference
     - A
     - 78.1
     - 31.2
     - 170.2
     - 83.1
   * - Reference
     - B
     - 78.1
     - 31.2
     - 170.2
     - 83.1
   * - Observation
     - A
     - 96.7
     - 28.5
     - 171.4
     - 94.3
   * - Observation
     - B
     - 96.7
     - 28.5
     - 171.4
     - 94.3
   * - Coefficients
     - A
     - 59.5
     - 23.3
     - 105.6
     - 50.3
   * - Coefficients
     - B
     - 59.5
     - 23.3
     - 105.6
     - 50.3
   * - Configuration
     - A
     - 35.8
     - 19.7
     - 173.2
     - 92.5
   * - Configuration
     - B
     - 35.8
     - 19.7
     - 173.2
     - 92.5
   * - Every data port and test
     - shift
     - 28.6
     - 17.2
     - 107.1
     - 49.6

Sample clock insertion in modes A and B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The precoder, the observation receiver and the actuator each balance their own clock
tree once, against the block's sample-root insertion, and keep it when the carrier
bandwidth changes. The block's reference point moves with its insertion, so a difference
between the insertion in mode A (through ``smp_a_clk``'s gate) and in mode B (through
``smp_b_clk``'s) shifts every sample-clock budget in one mode against the neighbour's
clock by that difference. A later root in one mode takes the difference from the
neighbours' setup on the block's outputs and from their hold on its inputs. The
neighbours must carry it as skew in both modes, so the specification bounds it at 20 ps.
Both sources pass the same OR gate and one tree below it, so the two modes differ only in
their gate cells. In run 015 (commit ``9dc0641``) the difference is 0.3 ps at SS, 0.2 ps
at typical and 0.0 ps at FF (``make clock-tree``).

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
   * - ``dpd_estimator_MODE.sdc``
     - The constraints of ``func_a``, ``func_b`` and ``shift``, each in one file

The abstract and the nine models of run 015 are also kept in ``views/``. Each begins with
a note that names its generator, and a new build must equal them.

Constraints
~~~~~~~~~~~

Each hand-off SDC stands alone. It is written from the mode's SDC in ``constraints/`` in a
session with the routed layout at SS and FF (``flow/handoff_sdc.tcl``), with every port
budget resolved to a plain ``set_input_delay`` or ``set_output_delay`` on the reference
register, for example::

   set_input_delay -clock smp_clk -reference_pin [get_pins {u_pass.u_stage_1.skid_data[6]$_DFFE_PP_/CLK}] -max 410 [get_ports {s_ref_tdata[*] s_ref_tvalid m_ref_tready}]

It holds SDC commands and comments only, with the written reason of every exception, and
sources no file, so your timing host needs nothing else. Its times are in ps and its loads
in fF, as in the kit's Liberty. The sample root is the generated clock ``smp_clk`` on the
output of the mux's OR gate (``u_clk.u_smp_mux.u_or/Y``), with ``smp_a_clk`` or
``smp_b_clk`` as its master by mode. ``make views`` reads each hand-off SDC and the
project's SDC with the routed design in sessions with both corners, which choose the same
reference registers, and fails unless every port has the same worst setup and hold slack
(``scripts/check_handoff_sdc.py``).

Timing models
~~~~~~~~~~~~~

The models are written from the block's SDC without its ``set_driving_cell`` lines,
because a driving cell would be counted into every arc. Every data and handshake input
has a setup and a hold arc and every output a clock-to-output arc, against ``core_clk``
or the mode's sample source (``smp_a_clk`` in ``func_a``, ``smp_b_clk`` in ``func_b``),
and against ``scan_clk`` in ``shift``. Use each mode's models only in that mode.

The crossings of ``constraints/crossings.tcl`` between ``core_clk`` and the sample root,
and between ``smp_a_clk`` and ``smp_b_clk`` in the mux, lie wholly inside the block and
are closed there against their 851 ps bounds. No model has an arc between two clocks, so
your timing adds nothing for them when it reads the models. If you time the block flat
from its netlist and SPEF instead, read the hand-off SDC with it, since those bounds are
not in the netlist.

The resets are different. Each model gives ``core_rst_n`` and ``smp_rst_n`` a setup arc
against ``core_clk`` and against the mode's sample source (``scan_clk`` in ``shift``), and
no hold arc. The model writer turns the block's bound on the reset paths
(``set_max_delay 851 -ignore_clock_latency`` from each reset pin) into an ordinary setup
check against the clock edge, whose value includes the block's clock insertion (-232 ps
for ``core_rst_n`` against ``core_clk`` at SS in ``func_a``, at the smallest slews). That
check is not the bound. Inside the block the bound leaves 809 ps of slack on
``core_rst_n`` and 732 ps on ``smp_rst_n`` at SS (run 015, commit ``9dc0641``), so you
must bound each reset net from its source to the block's pin yourself, with
``set_max_delay -ignore_clock_latency`` of at most those figures and
``set_false_path -hold``, and keep the models' setup arcs on the reset pins out of that
check.
