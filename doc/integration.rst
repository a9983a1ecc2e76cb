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

Every budget counts from the mean clock arrival at the port registers. In these notes that
is the mean over every edge-triggered register of the port's clock domain (memories and
clock gates left out) of the clock's arrival midway between its early and late arrival,
with the 5% derates, at one corner. The port registers stand in the same tree, and the
SDC's helper and the sign-off both count from this mean, so the budgets move with the
block's insertion at every corner. The port registers themselves (310 on ``core_clk``, 572
on ``smp_clk`` and 913 on ``scan_clk`` in shift) lie within 4.9, 15.3 and 41.0 ps of it at
every corner (the sign-off's port skew items, run 035 on the layout of run 034).

The hand-off SDC names one register of each clock as ``-reference_pin``, the one whose
arrival is nearest the mean at SS and at FF together. The sign-off and the project's own
SDC take the register nearest the mean at the one corner they time. The table gives the
means and the hand-off registers' offsets from them, from ``make port-budgets`` and
``make views`` on the layout of run 034 (final DEF md5 ``fde49ac5fe3eb798ad8764fd53abf3cd``)
in run 034, and the insertion (the latest arrival, with the 5% late derate) from
``make clock-tree`` in run 034.

.. list-table:: Clock arrival at SS / FF in ps (run 034, layout of run 034)
   :header-rows: 1

   * - Clock
     - Mode
     - Mean (reference point)
     - Hand-off register's offset
     - Insertion (run 034)
   * - ``core_clk``
     - func_a
     - 295.9 / 193.8
     - +0.15 / +0.17
     - 347.7 / 228.9
   * - ``core_clk``
     - func_b
     - 295.9 / 193.8
     - +0.15 / +0.17
     - 347.7 / 228.9
   * - ``smp_clk``
     - func_a
     - 323.0 / 205.5
     - -0.03 / +0.01
     - 394.7 / 246.1
   * - ``smp_clk``
     - func_b
     - 325.6 / 206.8
     - -0.03 / +0.01
     - 396.5 / 247.0
   * - ``scan_clk``
     - shift
     - 363.4 / 227.1
     - -0.12 / -0.02
     - not reported

``make clock-tree`` gives higher means (320.4 ps on ``core_clk`` and 351.9 ps on the sample
root in ``func_a`` at SS, run 034) because it averages each register's latest arrival with
the 5% late derate, where the reference point lies midway between the earliest and the
latest arrival.
The insertion of ``scan_clk`` is not reported by ``make clock-tree``.

The sign-off and the hand-off SDC count from different registers, so their port slacks can
differ. The timer counts a budget from the reference register's own early or late arrival,
not from their midpoint, so two registers equally near the mean can move a port by half the
difference of their early-to-late spreads. Over every port, mode and corner the largest
difference is 1.6 ps, in shift at SS, and 1.3 ps in ``func_a`` and ``func_b`` at FF
(run 034, ``make handoff-sdc-check``), although the hand-off registers lie within 0.17 ps
of the mean.

Block's use of its share
~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the worst setup slack left on each interface, from ``make port-budgets``:
one OpenROAD session a mode and corner, on the final layout extracted as the sign-off
extracts it, with the project's SDC and the sign-off's analysis settings. The block uses
its share less this slack. In shift the row gives the worst over every data port and the
test ports.

.. list-table:: Worst setup slack in ps (run 034, layout of run 034)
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
     - 114.5
     - 338.4
     - 198.1
     - 353.9
   * - Reference
     - B
     - 1,153 ps
     - 691.0
     - 914.9
     - 774.6
     - 930.4
   * - Observation
     - A
     - 476 ps
     - 179.3
     - 340.8
     - 169.8
     - 295.4
   * - Observation
     - B
     - 953 ps
     - 655.8
     - 817.3
     - 646.4
     - 772.0
   * - Coefficients
     - A
     - 395 ps
     - 63.6
     - 212.4
     - 124.1
     - 244.9
   * - Coefficients
     - B
     - 395 ps
     - 63.6
     - 212.4
     - 124.1
     - 244.9
   * - Configuration
     - A
     - 355 ps
     - 37.4
     - 180.5
     - 67.3
     - 203.1
   * - Configuration
     - B
     - 355 ps
     - 37.4
     - 180.5
     - 67.3
     - 203.1
   * - Every data port and test
     - shift
     - 6,700 ps
     - 6,134.9
     - 6,430.6
     - 6,100.0
     - 6,387.3

Hold
~~~~

On an input, your data must not change before the reference point, at any corner (a
minimum input delay of 0). On an output, the hold requirement of your capturing register,
counted from the reference point, must be at most 0 ps (a minimum output delay of 0). The
hold uncertainty is 8 ps. The table gives the block's worst hold slack against those bounds
(run 034, layout of run 034), which is margin beyond them and not part of the budget.

.. list-table:: Worst hold slack in ps (run 034, layout of run 034)
   :header-rows: 1

   * - Interface
     - Mode
     - Inputs at SS
     - Inputs at FF
     - Outputs at SS
     - Outputs at FF
   * - Reference
     - A
     - 56.9
     - 23.8
     - 146.8
     - 72.6
   * - Reference
     - B
     - 56.9
     - 23.8
     - 146.8
     - 72.6
   * - Observation
     - A
     - 64.0
     - 24.7
     - 235.1
     - 131.4
   * - Observation
     - B
     - 64.0
     - 24.7
     - 235.1
     - 131.4
   * - Coefficients
     - A
     - 52.8
     - 19.0
     - 104.3
     - 49.9
   * - Coefficients
     - B
     - 52.8
     - 19.0
     - 104.3
     - 49.9
   * - Configuration
     - A
     - 38.7
     - 19.2
     - 166.7
     - 91.0
   * - Configuration
     - B
     - 38.7
     - 19.2
     - 166.7
     - 91.0
   * - Every data port and test
     - shift
     - 25.2
     - 12.0
     - 110.8
     - 53.1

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
their gate cells. In run 034 (layout of run 034, commit ``458ca96``) the root is later in
mode B, by 1.8 ps at SS, 1.2 ps at typical and 0.8 ps at FF (``make clock-tree``).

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
clock, and then send ``RESUME``. The pass-through drains through ``m_ref`` before
``SWITCH_DONE``, so the actuator must keep taking beats until then. From ``SWITCH_DONE``
until ``RESUME`` no sample-domain handshake completes, so the neighbours may switch in any
order and at any time between the two.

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
     - The routed netlist, with fill and tap cells, and its parasitics, extracted from the
       final DEF with the kit's via resistances as the sign-off extracts it
   * - ``dpd_estimator_MODE.sdc``
     - The constraints of ``func_a``, ``func_b`` and ``shift``, each in one file

The abstract and the nine models of the layout of run 034, written on that extraction, are
also kept in ``views/``. Each begins with
a note that names its generator, and a new build must equal them.

Constraints
~~~~~~~~~~~

Each hand-off SDC stands alone. It is written from the mode's SDC in ``constraints/``
(``flow/handoff_sdc.tcl``), with every port budget resolved to a plain ``set_input_delay``
or ``set_output_delay`` on the reference register, for example::

   set_input_delay -clock smp_clk -reference_pin [get_pins {u_pass.tap_data[21]$_DFF_P_/CLK}] -max 410 [get_ports {s_ref_tdata[*] s_ref_tvalid m_ref_tready}]

It holds SDC commands and comments only, with the written reason of every exception, and
sources no file, so your timing host needs nothing else. Its times are in ps and its loads
in fF, as in the kit's Liberty. The sample root is the generated clock ``smp_clk`` on the
output of the mux's OR gate (``u_clk.u_smp_mux.u_or/Y``), with ``smp_a_clk`` or
``smp_b_clk`` as its master by mode. Read the hand-off SDC with one corner loaded in each
session of your timer. With several corners in one session, the latency of ``smp_clk``
mixes them, and the budgets of the sample interfaces then count from the wrong arrival.

The reference register of each clock is the one nearest the reference point at SS and at
FF together, taken from the port-slack sessions of ``make port-budgets``, which load one
corner each. ``make views`` then reads each hand-off SDC with the routed layout, one corner
a session, and fails unless every port's worst setup and hold slack is within 3.0 ps of
the slack with the project's SDC at the same corner (``scripts/check_handoff_sdc.py``).

Timing models
~~~~~~~~~~~~~

The models are written from the block's SDC without its ``set_driving_cell`` lines,
because a driving cell would be counted into every arc. Every data and handshake input
has a setup and a hold arc and every output a clock-to-output arc, against ``core_clk``
or the mode's sample source (``smp_a_clk`` in ``func_a``, ``smp_b_clk`` in ``func_b``),
and against ``scan_clk`` in ``shift``. Use each mode's models only in that mode.

Each clock-to-output arc is written as two timing groups. The one marked
``sdf_cond : "1'b1"`` holds the early times of the arc and the other its late times (for
``m_cfg_valid`` at FF in ``func_a``, 294.6 against 327.7 ps in the first entry of the tables).
A timer that reads both takes the later for setup and the earlier for hold, so keep both
groups when you convert or merge the models.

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
check against the clock edge, whose value includes the block's clock insertion (-204 ps
for ``core_rst_n`` against ``core_clk`` at SS in ``func_a``, at the smallest slews). That
check is not the bound. Inside the block the bound leaves 771 ps of slack on
``core_rst_n`` and 811 ps on ``smp_rst_n`` at SS (run 034, layout of run 034), so you
must bound each reset net from its source to the block's pin yourself, with
``set_max_delay -ignore_clock_latency`` of at most those figures and
``set_false_path -hold``, and keep the models' setup arcs on the reset pins out of that
check.
