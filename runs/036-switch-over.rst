Run 036: switch-over of the mended design
=========================================

The switch-over simulation of runs 017, 019 and 032 ran again with the method of run 032: on
the RTL of OWN-11 with the design, bench and cases of commit ``1da911c``, and on the routed
netlist of run 034 (final DEF ``fde49ac5``) with those of commit ``458ca96``, which differs
from ``1da911c`` in the floorplan script alone. The netlist runs read a copy of run 034's
``final.v`` and ``final.spef``:

::

  make switch-over-rtl
  make switch-over-netlist SWITCH_NETLIST=layout/final.v SWITCH_NETLIST_THREADS=2
  make switch-over-gating SWITCH_NETLIST=layout/final.v SWITCH_SPEF=layout/final.spef
  make switch-over-sdf SWITCH_NETLIST=layout/final.v SWITCH_SPEF=layout/final.spef \
      SWITCH_SDF_CORE_INPUT_PS=209 SWITCH_SDF_SAMPLE_INPUT_PS=222
  make switch-over-sdf SWITCH_NETLIST=layout/final.v SWITCH_SPEF=layout/final.spef \
      SWITCH_DIR=build/switch_over_slow SWITCH_SDF_CORNER=slow \
      SWITCH_SDF_CORE_INPUT_PS=0 SWITCH_SDF_SAMPLE_INPUT_PS=0 \
      SWITCH_SDF_CLOCK_DELAYS="core_clk=531 smp_a_clk=665 smp_b_clk=1682"

The input delays of the FF run and the clock delays of the SS run come from ``make
clock-tree`` on run 034's layout in ``func_a``: mean arrivals of 208.6 and 222.2 ps at FF, and
320.4 and 351.9 ps at SS, which leave 531, 665 and 1,682 ps of the 851, 1,017 and 2,034 ps
periods. The netlist runs overlapped the whole sign-off of run 035.

Results
-------

Every run passed: 13 switches, latency 4 sample cycles in every window, no word lost or
repeated, no transfer in a pause, and both updates equal to the model.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulation
     - Narrowest root phase
     - Verdict
   * - RTL
     - 10 s
     - ``smp_a_clk``'s own, 508 ps
     - PASS
   * - Netlist, no delays
     - 3,864 s
     - 508 ps
     - PASS
   * - Netlist, FF delays
     - 1,133 s
     - 508 ps, the root's own before the first switch
     - PASS
   * - Netlist, SS delays
     - 1,289 s
     - 504 ps, the root's own before the first switch
     - PASS

::

  switch-over: PASS 13 switches, no phase narrower than smp_a_clk's 508 ps, no word lost or repeated, latency 4, 2 updates match the model
  switch-over: PASS 13 switches, no phase narrower than the root's 508 ps before the first switch, no word lost or repeated, latency 4, 2 updates match the model
  switch-over: PASS 13 switches, no phase narrower than the root's 504 ps before the first switch, no word lost or repeated, latency 4, 2 updates match the model

In the annotated runs the bench errors and timing-check violations while the power-up resets
were held are listed and not judged, as run 019 explains: 9 errors and 792 violations at FF,
15 errors and 1,896 violations at SS. After that, only registers at the end of a crossing or a
reset's bounded path failed a timing check: none at FF, and 25 violations on 12 checks at SS,
among the 447 such registers.

The clock-gating checks of the sample mux gates, with both enables free, left at least 426.8
ps of hold and 466.1 ps of setup at SS, and 248.3 ps of hold at FF.

Not done
--------

One seed was run at each corner, as in runs 019 and 032. The rise and fall difference of the
mux cells still makes the root's low phase at SS narrower than ``smp_a_clk``'s own, before and
after every switch (504 ps against 508.5 ps).
