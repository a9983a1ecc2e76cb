Run 032: switch-over of the repaired design
===========================================

The switch-over simulation of runs 017 and 019 ran again on the repaired RTL and on the routed
netlist of run 030 (final DEF ``d6f68826``), with the design, bench and cases of the working
tree at commits ``87559a6`` to ``3e35026``, which differ from each other in no design, bench or
case file. The method is run 017's and run 019's. The netlist runs read a copy of run 030's
``final.v`` and ``final.spef``:

::

  make switch-over-rtl
  make switch-over-netlist SWITCH_NETLIST=layout/final.v SWITCH_NETLIST_THREADS=2
  make switch-over-gating SWITCH_NETLIST=layout/final.v SWITCH_SPEF=layout/final.spef
  make switch-over-sdf SWITCH_NETLIST=layout/final.v SWITCH_SPEF=layout/final.spef \
      SWITCH_SDF_CORE_INPUT_PS=201 SWITCH_SDF_SAMPLE_INPUT_PS=211
  make switch-over-sdf SWITCH_NETLIST=layout/final.v SWITCH_SPEF=layout/final.spef \
      SWITCH_DIR=build/switch_over_slow SWITCH_SDF_CORNER=slow \
      SWITCH_SDF_CORE_INPUT_PS=0 SWITCH_SDF_SAMPLE_INPUT_PS=0 \
      SWITCH_SDF_CLOCK_DELAYS="core_clk=538 smp_a_clk=679 smp_b_clk=1696"

The input delays of the FF run and the clock delays of the SS run come from ``make
clock-tree`` on run 030's layout in ``func_a``: mean arrivals of 200.8 and 211.2 ps at FF, and
312.7 and 338.3 ps at SS, which leave 538, 679 and 1,696 ps of the 851, 1,017 and 2,034 ps
periods.

A first zero-delay netlist run, on the netlist of an earlier try of run 030, stopped at its
one-hour time-out on the loaded machine, as run 027's had. ``SWITCH_TIMEOUT`` now gives the
netlist runs three hours, and the run above took 4,874 s beside the whole sign-off of run 031.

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
     - 8 s
     - ``smp_a_clk``'s own, 508 ps
     - PASS
   * - Netlist, no delays
     - 4,874 s
     - 508 ps
     - PASS
   * - Netlist, FF delays
     - 1,725 s
     - 506 ps, the root's own before the first switch
     - PASS
   * - Netlist, SS delays
     - 1,822 s
     - 504 ps, the root's own before the first switch
     - PASS

::

  switch-over: PASS 13 switches, no phase narrower than smp_a_clk's 508 ps, no word lost or repeated, latency 4, 2 updates match the model
  switch-over: PASS 13 switches, no phase narrower than the root's 506 ps before the first switch, no word lost or repeated, latency 4, 2 updates match the model
  switch-over: PASS 13 switches, no phase narrower than the root's 504 ps before the first switch, no word lost or repeated, latency 4, 2 updates match the model

In the annotated runs the bench errors and timing-check violations while the power-up resets
were held are listed and not judged, as run 019 explains: 9 errors and 1,273 violations at
FF, 15 errors and 1,818 violations at SS. After that, only registers at the end of a crossing
or a reset's bounded path failed a timing check: 3 violations on 2 checks at FF (the core
reset's copy in the sample domain) and 72 on 46 checks at SS, among the 447 such registers.

The clock-gating checks of the sample mux gates, with both enables free, left at least 390.3
ps of hold and 508.9 ps of setup at SS, and 231.4 ps of hold at FF.

Not done
--------

One seed was run at each corner, as in run 019. The rise and fall difference of the mux cells
still makes the root's low phase narrower than ``smp_a_clk``'s own, before and after every
switch (504 ps at SS against 508.5 ps).
