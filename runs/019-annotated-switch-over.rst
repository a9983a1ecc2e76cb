Run 019: switch-over with routed delays
=======================================

Run 017 annotated the routed delays on the switch test but stopped it at 1,500 ns, after the
first switch, and left 1,947 timing-check violations unsorted. This run takes the same test
to its end on run 015's routed netlist (built again on this machine by ``make finish``, final
DEF ``d859cab7``, equal to run 015's) with the FF delays, and with the SS delays.

Each annotated run was made twice, first from the working tree while the script was being
changed, then with the committed script and the design, bench and cases of commit ``cfca243``
(``SWITCH_REVISION``). The second runs, whose lines are quoted here, gave the same trace
figures as the first. The first SS run with the FF run's top, and the first SS run's phase
check, are described under the SS results.

Method
------

The timer session of ``func_a`` at the chosen corner (``tests/switch_over/clock_gating.tcl``)
writes the SDF from ``final.spef`` with both gates' enables free, and now also lists every
register at the end of a crossing or of a reset's bounded path: the endpoints of the paths
that ``constraints/crossings.tcl`` bounds with ``set_max_delay -ignore_clock_latency``
(446 registers). ``tools/switch_over.py`` runs the bench's switch test on the netlist in a top
of its own and changed in two ways from run 017:

- The resets now reach the netlist as late as the other inputs of their domain, the mean clock
  arrival at the registers. Run 017 left them undelayed, so a release 12 ps after a
  ``core_clk`` edge at the pins was taken one edge earlier than the bench expects (the bench's
  reset checker then saw ``s_cfg_ready`` high at 25.841 ns).
- The bench's edge checker is forced off in that top, since its rule, that every output
  changes exactly on a clock edge, holds only at zero delay. Static timing stands for it. With
  it on, run 017 saw 20,877 errors in 1,500 ns.

The cells start in an unknown state, because the simulator's two-state start does not go
with annotation. The sample root then has no defined clock while the power-up resets are
held, as ``doc/interface.rst`` allows, and the bench's reset checker sees unknown readies in
that window. The script therefore judges an annotated run in its own way. Bench errors and
timing-check violations while the power-up resets are held are counted and listed. Later,
only a register from the list of crossing registers may fail a timing check, and every
other timing-check violation or bench error fails the run. The latency, scoreboard and
updates are judged as in run 017, and the root's phases as the SS results below explain. ``tests/test_switch_over.sh`` shows the judgement
failing on a later violation inside one domain, on a later bench error and on a missing list.

::

  make switch-over-sdf SWITCH_REVISION=cfca243          # FF, inputs 212 / 227 ps late

The input delays are the mean clock arrivals of ``make clock-tree`` in ``func_a``: 212 and
227 ps at FF (run 015), 326.9 and 360.2 ps at SS (this machine's rebuild of run 015's layout).

Results at FF
-------------

The whole test ran in 40 minutes (2,396 s). The simulator matched all 128,606
cells and applied 2,350,180 path delays and 962,225 timing checks.

.. list-table::
   :header-rows: 1

   * - Window (FF delays)
     - Root stopped (ns)
     - Narrowest high (ps)
     - Narrowest low (ps)
     - Beats in / out
     - Latency (cycles, beats timed)
   * - Before the first switch, mode A
     - none
     - 509
     - 508
     - 301 / 301
     - 4 (301)
   * - Switch 1, A to B, with the capture pending
     - 7.627
     - 509
     - 508
     - 15,773 / 15,768
     - 4 (15,768)
   * - Switch 2, B to A, under traffic
     - 3.050
     - 509
     - 508
     - 103 / 108
     - 4 (108)
   * - Switches 3 to 12, A to A, one beat each
     - none
     - 509
     - 508
     - 10 / 10
     - 4 (6); 4 met back-pressure
   * - Switch 13, A to A, and the update after it
     - none
     - 509
     - 508
     - 31,588 / 31,583
     - 4 (31,583)

::

  switch-over: words lost 0, repeated 0, unexpected 0, in the pass-through at the end 5
  switch-over: update at 32430.219 ns, 17 iterations: matches the model
  switch-over: update at 66233.641 ns, 17 iterations: matches the model
  switch-over: 6 bench errors while the power-up resets were held, before 23.513 ns
  switch-over: 1982 timing-check violations while the power-up resets were held, the last at 2.223 ns
  switch-over: 25 timing-check violations later on 15 checks of registers at the end of a crossing (446 such registers)
  switch-over: PASS 13 switches, no phase narrower than the root's 508 ps before the first switch, no word lost or repeated, latency 4, 2 updates match the model

The root's phases are whole source phases, less the OR cell's rise and fall difference: the
high phase is 1 ps wider and the low phase 1 ps narrower than ``smp_a_clk``'s 509 ps low, so
no phase is narrower than the source's narrowest (508 ps). The latency, the scoreboard and
both updates equal the zero-delay runs of run 017.

The 1,982 early violations all lie in the first 2.3 ns, while the cells settle from their
random start (1,776 setup and 93 hold checks of ``SDFHx1`` flops, 39 setup checks of the
``ICGx1`` gates, the rest on other flops). The 25 later ones are all on crossing registers:

- 22 setup checks of 13 bits of ``u_capture.u_store.ref_wdata`` at the core edge of
  538.35 ns, during the capture, when a sample edge wrote a capture word into the reference
  FIFO's slot under the read pointer 3 to 15 ps before it. ``ref_wdata`` takes that slot's
  word on every core edge, but the bank is written from it only after the Gray write pointer
  has passed its two-flop synchronizer, when the word has been stable for two core cycles.
  The update of this capture, at 32,430 ns, matches the model.
- 2 hold checks of ``u_pass.u_hold_sync.u_stage1`` at 33,031.345 ns and one of
  ``u_capture.u_ref_fifo.g_pointer[2].u_rd_sync.u_stage1`` at 34,355.481 ns: first stages of
  two-flop synchronizers, which are there to take such an edge.

Results at SS
-------------

The first SS run, with the FF run's top, gave no result, because the bench reads the block's
outputs at the falling edge of each clock, half a period after the edge that launches them.
At FF the outputs change within that half period: the fast Liberty model gives
``m_ref_tvalid`` 327 to 413 ps from ``smp_a_clk``. The slow model gives 554 to 724 ps, past
the falling edge at 508 ps, so the bench took every output one cycle late. The interface
allows it, since the reference outputs' share is 576 ps counted from the reference point
(360 ps at SS), 936 ps after the edge.

::

  BENCH ERROR 157.618 ns: pass-through took 5 sample cycles instead of 4
  BENCH ERROR 170452.307 ns: no response to packet 10100001
  BENCH ERROR 300000.000 ns: watchdog at 300000 ns
  switch-over: FAIL the trace holds no SWITCH packet

The SS run that counts moves the reference points onto the bench's edges instead. Each clock
reaches the netlist late by its period less its mean arrival (``core_clk`` 524 ps,
``smp_a_clk`` 657 ps, ``smp_b_clk`` 1,674 ps, by transport delays), which for these
free-running clocks is the same as reaching it early by the arrival, and the inputs are not
delayed. Every register then takes its clock about when the bench's edge falls, and the
outputs change about 190 to 360 ps after it.

::

  make switch-over-sdf SWITCH_REVISION=cfca243 SWITCH_DIR=build/switch_over_slow SWITCH_SDF_CORNER=slow \
      SWITCH_SDF_CORE_INPUT_PS=0 SWITCH_SDF_SAMPLE_INPUT_PS=0 \
      SWITCH_SDF_CLOCK_DELAYS="core_clk=524 smp_a_clk=657 smp_b_clk=1674"

It ran the whole test in 49 minutes (2,915 s). Every window gave latency 4, the scoreboard saw no word
lost or repeated, and both updates matched the model. The switches requested and completed
within 0.4 ns of the FF run's times.

.. list-table::
   :header-rows: 1

   * - Window (SS delays)
     - Root stopped (ns)
     - Narrowest high (ps)
     - Narrowest low (ps)
     - Beats in / out
     - Latency (cycles, beats timed)
   * - Before the first switch, mode A
     - none
     - 513
     - 504
     - 301 / 301
     - 4 (301)
   * - Switch 1, A to B, with the capture pending
     - 7.623
     - 513
     - 504
     - 15,773 / 15,768
     - 4 (15,768)
   * - Switch 2, B to A, under traffic
     - 3.046
     - 513
     - 504
     - 103 / 108
     - 4 (108)
   * - Switches 3 to 12, A to A, one beat each
     - none
     - 513
     - 504
     - 10 / 10
     - 4 (6); 4 met back-pressure
   * - Switch 13, A to A, and the update after it
     - none
     - 513
     - 504
     - 31,589 / 31,584
     - 4 (31,584)

The root's low phase is 504 ps in every window, before the first switch as well: the path
from ``smp_a_clk`` through its gate and the OR cell falls 4.5 ps slower than it rises at SS.
Against ``smp_a_clk``'s own 508 ps, the script's phase check failed in all 15 windows:

::

  switch-over: FAIL low phase of 504 ps at 33960.894 ns is narrower than smp_a_clk's 508 ps

That check is written for zero delay, where the root can only carry whole source phases. With
delays it also counts the cells' steady duty-cycle distortion, which no switch causes and which
static timing already judges (the pulse-width reports of the sign-off's route checks on this
rebuild of run 015's layout are empty in every mode and corner). An annotated run is therefore judged against the root's own narrowest phase
before the first switch (``--phase-reference root``, commit ``580c560``), so that a switch
must not cut a phase below what the root carries in steady state through the same cells. The
script test shows that check failing on a made-up 300 ps phase. Judged so, both runs pass:

::

  switch-over: 15 bench errors while the power-up resets were held, before 23.301 ns
  switch-over: 2016 timing-check violations while the power-up resets were held, the last at 2.413 ns
  switch-over: 55 timing-check violations later on 44 checks of registers at the end of a crossing (446 such registers)
  switch-over: PASS 13 switches, no phase narrower than the root's 504 ps before the first switch, no word lost or repeated, latency 4, 2 updates match the model

The 55 later violations are 49 at the core edge of 548.3 ns on 45 bits of
``u_capture.u_store.obs_wdata`` and the first stages of the two FIFOs' write-pointer
synchronizers (the observation FIFO's counterpart of the FF run's ``ref_wdata`` case), three
on the core reset's synchronizer into the sample domain at its release (23.3 ns), two on
``u_seq.u_drained_sync.u_stage1`` at 33,264 ns and one on a write-pointer synchronizer at
34,343 ns.

What rests on which analysis
----------------------------

The annotated runs add to run 017 that the sequence works with the routed cell and wire delays
at FF and SS: the gates open and close on clean edges, no switch cuts a root phase below what
the root carries in steady state, and no register inside a domain fails a timing check. The clock-gating
checks of run 017 stand for every corner and slope, and static timing for the setup and hold
of every other path. The crossings are asynchronous in the layout too, and each annotated
run shows one arrival order of their edges, not all of them.

Not run
-------

- Seeds other than 1. Each seed gives another start state and the same stimulus.
- Delays from the typical corner, and from the ``func_b`` session (the annotation is one SDF
  from ``func_a``, with both gates' enables free, and covers mode B as well).
- Four-state starts, as in run 017.
