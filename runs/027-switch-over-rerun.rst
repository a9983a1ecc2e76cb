Run 027: the switch-over simulation again on main
=================================================

Run 017 ran the switch-over simulation with the script of its day, the RTL from an earlier
commit and the netlist from a working tree. This run started ``make switch-over`` as one
target on a clean clone of ``d7518da``, with the routed netlist and the layout tool's SPEF
of run 015 (final DEF ``d859cab7``) copied into the clone:

::

  make switch-over SWITCH_NETLIST=layout/final.v SWITCH_SPEF=layout/final.spef

The RTL run passed with the figures of run 017, window for window:

::

  switch-over: window                              high ps   low ps  stop ns     in    out    latency
  switch-over: before the first switch                 508      509    0.509    301    301    4 (301)
  switch-over: switch 1 to smp_b_clk                   508      509    7.628  15773  15768  4 (15768)
  switch-over: switch 2 to smp_a_clk                   508      509    3.051    103    108    4 (108)
  switch-over: switch 3 to smp_a_clk                   508      509    0.509      1      1 none timed
  switch-over: switch 4 to smp_a_clk                   508      509    0.509      1      1 none timed
  switch-over: switch 5 to smp_a_clk                   508      509    0.509      1      1 none timed
  switch-over: switch 6 to smp_a_clk                   508      509    0.509      1      1 none timed
  switch-over: switch 7 to smp_a_clk                   508      509    0.509      1      1      4 (1)
  switch-over: switch 8 to smp_a_clk                   508      509    0.509      1      1      4 (1)
  switch-over: switch 9 to smp_a_clk                   508      509    0.509      1      1      4 (1)
  switch-over: switch 10 to smp_a_clk                  508      509    0.509      1      1      4 (1)
  switch-over: switch 11 to smp_a_clk                  508      509    0.509      1      1      4 (1)
  switch-over: switch 12 to smp_a_clk                  508      509    0.509      1      1      4 (1)
  switch-over: switch 13 to smp_a_clk                  508      509    0.509  31588  31583  4 (31583)
  switch-over: words lost 0, repeated 0, unexpected 0, in the pass-through at the end 5
  switch-over: update at 32430.219 ns, 17 iterations: matches the model
  switch-over: update at 66231.939 ns, 17 iterations: matches the model
  switch-over: PASS 13 switches, no phase narrower than smp_a_clk's 508 ps, no word lost or repeated, latency 4, 2 updates match the model

Switches 3 to 6 carried their single beat while the output was stalled, so no beat of
theirs met an open output and none was timed. Switches 7 to 12 each timed their beat at 4
cycles.

The zero-delay run on the routed netlist failed on its time-out:

::

  switch-over: FAIL the simulation ran past 3600 s (log .../build/switch_over/netlist/switch.log)
  make: *** [switch_over.mk:35: switch-over-netlist] Error 1

It had reached 30.6 us of the test's 66.2 us, just before the first update ended. Run 017's
run of the same test on the same netlist took 49 minutes on three threads with the
machine otherwise idle. This run shared the machine with a rebuild of the flow, the
hand-off views and up to three timing sessions, and ran at about half that speed. The
script's time-out (``--timeout``, 3,600 s) was not raised, and the run was not repeated.

Not run
-------

``make -k`` was not given, so the gating checks and the annotated run did not start after the
netlist run failed. The netlist's switch-over rests on run 017 (zero delay) and run 019
(routed delays at FF and SS). The switch-over script, the bench and the RTL are the same in
``68670d2``, the commit of run 024, as in ``d7518da``.
