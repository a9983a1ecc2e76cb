Run 017: switch-over simulation
===============================

The sample root is the output of the sample mux's OR gate (``u_clk.u_smp_mux.u_or``), which
clocks the whole sample domain through the scan mux. A switch closes the running source's
``ICGx1`` gate, waits until the other source's domain sees it closed, and opens the other
gate, so the root should only stop and never carry a phase narrower than ``smp_a_clk``'s.
This run records the bench's switch test (``+test=switch``), which the statement of work
names as the switch-over simulation, on the RTL and on run 015's routed netlist.

The switch test powers up in mode A and streams reference beats throughout. It requests a
switch to ``smp_b_clk`` while a capture of case ``n16_d3_stop`` is pending, so that the
capture ends in mode A and the update runs in mode B, switches back to ``smp_a_clk`` under
traffic, and then runs 11 switches to the clock already selected, each with one beat
offered at a different offset around the fall of the input readies. It ends with an update
after the next short capture of the same case. Switches 3 to 13 leave the mux where it is
and test the drain alone.

Method
------

A monitor (``tests/switch_over/switch_monitor.sv``) is bound into ``dpd_estimator`` and
changes nothing in the bench. It traces every edge of the sample root, every beat taken on
``s_ref_*`` and given on ``m_ref_*`` at the root's edges, every packet, response and event
on the configuration ports, and every coefficient word. ``tools/switch_over.py`` runs the
simulator and measures the trace: the narrowest high and low phase of the root in each
switch's window (from its ``SWITCH`` packet to the next), the pass-through latency of every
beat that met no back-pressure, a scoreboard of every word, the pass-through's content at
each ``SWITCH_DONE``, any transfer during a pause, and each update's 64 coefficients against
the case's ``coef0.hex``. It fails when a phase is narrower than ``smp_a_clk``'s own
narrowest phase at its port, a word is lost, repeated or unknown, the latency is not 4, an
update differs from the model, or the bench does not pass.

The RTL run takes the design, bench and cases of commit ``ddf7296`` (``SWITCH_REVISION``),
because the working tree held uncommitted edits to the bench at the time. The netlist run
was started from the working tree before that option existed. Its trace is identical to
the RTL run's, line for line, from 1.5 ns on (every root edge, beat, packet and coefficient
word at the same picosecond), so its bench ran the switch test as committed. The design
starts from a random state (seed 1), as the sign-off's bench runs do. The netlist runs in
the simulator with the kit's cell models, renamed for the LVT and SLVT cells, as the reset
simulation does, and with no cell delays (49 minutes on 3 threads).

::

  make switch-over-rtl SWITCH_REVISION=ddf7296
  make switch-over-netlist                  # build/flow/final.v of run 015
  make switch-over-gating                   # four timer sessions on run 015
  make switch-over-sdf SWITCH_REVISION=ddf7296 SWITCH_SDF_WINDOW_NS=1500
  make switch-over-test

Results
-------

Both runs pass, with ``BENCH PASS`` and the script's own checks. The figures are the same
on the RTL and on the netlist (run 017). Each window runs from its ``SWITCH`` packet to the
next one, so it covers the sequence, the stop and the traffic that follows.

.. list-table::
   :header-rows: 1

   * - Window
     - Root stopped (ns)
     - Narrowest high (ps)
     - Narrowest low (ps)
     - Beats in / out
     - Latency (cycles, beats timed)
   * - Before the first switch, mode A
     - none
     - 508
     - 509
     - 301 / 301
     - 4 (301)
   * - Switch 1, A to B, with the capture pending
     - 7.628
     - 508
     - 509
     - 15,773 / 15,768
     - 4 (15,768)
   * - Switch 2, B to A, under traffic
     - 3.051
     - 508
     - 509
     - 103 / 108
     - 4 (108)
   * - Switches 3 to 12, A to A, one beat each
     - none
     - 508
     - 509
     - 10 / 10
     - 4 (6); 4 met back-pressure
   * - Switch 13, A to A, and the update after it
     - none
     - 508
     - 509
     - 31,588 / 31,583
     - 4 (31,583)

``smp_a_clk``'s half period is 508.5 ps, and the bench drives it as 508 ps high and 509 ps
low. No root phase in either run is narrower than that. The root's last phase before each
stop and its first after it are whole source phases:

::

  switch 1   577.130 ns  high 508 (A), low 7628 (stopped), high 1017 (B)
  switch 2 32688.397 ns  high 1017 (B), low 3051 (stopped), high 508 (A)

The pass-through took 4 sample cycles for every beat that met no back-pressure, before,
between and after the switches, against the interface's k + 4 and the limit of 6. The
scoreboard saw 47,770 words leave, none lost, repeated or unknown, the pass-through empty at
every ``SWITCH_DONE``, and no transfer in any pause. Five words were still in the
pass-through when the bench stopped. Both updates, the one that ran in mode B and the one
after the next short capture, sent the 64 coefficients of ``n16_d3_stop`` exactly (17
iterations applied). ``make model`` passed its 32 tests in the same session, including the
check that the committed case files are what the model gives now.

What rests on which analysis
----------------------------

The runs above have no cell delays. They show the sequence's logic: the drain, the order in
which the gates close and open, the stop, the latency in cycles, the scoreboard and the
update. A zero-delay root can only carry whole source phases once the gates open on clean
edges, so its phase figures prove the enable sequence and nothing about the cells.

That the gates open and close on clean edges in the layout rests on static timing: each
``ICGx1``'s enable must meet its setup and hold against the gate's own clock, so that its
latch never changes while the clock is high (below). The delays through the gate and the
OR cell, which can shorten a phase by their rise and fall difference, rest on the annotated
run below, which covers the first switch only. The two-flop synchronizers between the
source domains are crossings and are not timed. They only add latency to the sequence.

Gating checks of the sample mux
-------------------------------

Four timer sessions on run 015, each with one corner loaded as ``flow/clock_tree.tcl`` loads
it (the kit's Liberty of that corner, the memories' typical views, ``final.v``,
``final.spef``, the mode's SDC read after ``set ::clock_tree_built 1``, clocks propagated),
with the SDC's 5% derates and uncertainties (``tests/switch_over/clock_gating.tcl``).

.. list-table::
   :header-rows: 1

   * - Gate
     - Mode
     - Setup slack SS / FF (ps)
     - Hold slack SS / FF (ps)
   * - ``u_gate_a`` (``smp_a_clk``)
     - ``func_a``
     - 462.5 / 680.9
     - 430.1 / 253.2
   * - ``u_gate_b`` (``smp_b_clk``)
     - ``func_b``
     - 1,446.9 / 1,666.3
     - 431.7 / 254.0
   * - ``u_gate_b``
     - ``func_a``
     - enable held at 0
     - enable held at 0
   * - ``u_gate_a``
     - ``func_b``
     - enable held at 0
     - enable held at 0

Each gate's enable comes from its flop at the end of its source's tree (366 ps at SS), while
the gate hangs on the tree's first buffer (27 ps). The enable therefore changes about 497 ps
after the edge at SS, late in the high phase, when the gate's latch is closed:

::

  366.0 ^ u_clk.u_smp_mux.enable_a$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_R)
  438.8 v u_clk.u_smp_mux.enable_a$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_R)
  496.8 ^ u_clk.u_smp_mux.u_gate_a.u_icg/ENA (ICGx1_ASAP7_75t_L)
  959.3   data required time
  462.5   slack (MET)

In each functional mode the unused gate's enable is held at 0 by case analysis, so its
checks are not timed in that mode. They are timed in the other mode, with the same cells.

Annotated delays
----------------

Run 019 (``runs/019-annotated-switch-over.rst``) takes the annotated test to its end at FF
and SS and sorts its timing-check violations. This section records the first attempt.

The simulator can annotate routed delays on this netlist. The FF session of ``func_a``
wrote an SDF from ``final.spef`` with both gates' enables free (340 MB). The simulator
matched every one of the 128,606 cells and applied all 2,350,180 path delays and 962,225
timing checks.

The bench is written for zero delay, so the annotated run needs a top of its own. The bench's
neighbours launch on the clock ports, while the registers take their clock about 220 ps
later at FF, so each data and handshake input is delayed by its domain's mean clock arrival
at FF (212 ps core, 227 ps sample, from ``make clock-tree``), where the port budgets count
from. The two-state start cannot be combined with annotation, so the cells' state tables
start at random instead. The run was stopped by the bench's watchdog at 1,500 ns, after
switch 1 and about 430 cycles of mode B traffic. A whole run was not attempted in the time.

.. list-table::
   :header-rows: 1

   * - Window (annotated, FF, to 1,500 ns)
     - Root stopped (ns)
     - Narrowest high (ps)
     - Narrowest low (ps)
     - Beats in / out
     - Latency
   * - Before the first switch
     - none
     - 509
     - 508
     - 301 / 301
     - 4 (301)
   * - Switch 1, A to B
     - 7.627
     - 509
     - 508
     - 453 / 448
     - 4 (448)

The OR cell's fall is about 2 ps slower than its rise, so the root's high phase is 1 ps
wider and its low phase 1 ps narrower than the source's. No word was lost or repeated in
the window. The bench itself fails this run by design: its edge checker wants every output
to change exactly on a clock edge (20,877 of its 20,888 errors), and with no defined root
before the mux settles, the sample readies are unknown in reset from 5 to 7 ns, as in a
four-state run (below). The simulator also reported 1,947 timing-check violations on 1,777
instances, which were not examined.

Not run
-------

- The annotated run beyond 1,500 ns: switch 2, the same-clock switches and both updates
  were not simulated with delays here, and the annotated run at SS was not tried. Run 019
  ran both.
- The 1,947 timing-check violations of the annotated run were not sorted here. Run 019
  sorts those of its own runs.
- Four-state starts. From an unknown state, the bench fails at power-up on the RTL: until
  the mux's enables settle (about 10 ns) the root is unknown, and the bench's reset checker
  sees unknown readies from 5 ns on. The interface allows an undefined root during the
  20 ns power-up reset. Both recorded runs therefore start from a random state.
- Seeds other than 1, and ``make switch-over`` as one target (the runs were started
  target by target).
