Run 029: interface figures on the RTL
=====================================

The interface and the plan quote some figures that no bench run printed: the CG iteration at
lane counts other than three, the edges at which the readies come back after a reset, where
the select returns to ``smp_a_clk`` when the two resets only nearly overlap, and where a
sample reset stops aborting a capture that has just taken its last beat. This run measures
them on the RTL of commit ``ba47536``, which is the frozen RTL of ``73ad028``, with the bench
and a few probe procedures added to a copy of it in the build folder.

Method
------

The sign-off's bench check ran first on the unchanged project. It passed, and it writes the
cell models of the reset synchronizers, the sample mux and the clock gates that the probe
builds reuse:

::

  signoff run signoff/dpd_estimator.toml --only bench --out build/bench3 -j 3

  PASS  bench        18 of 18 items passed, 48 s
  figures: bench_lanes=3 bench_gram_cycles_per_sample=684 bench_cg_iteration_cycles=1541 bench_passthrough_cycles=4

For each lane count ``N`` from 3 to 8 the RTL and the bench were copied into
``build/probe/lanes_N``, with ``LANES = N`` in the copy of ``rtl/dpd_pkg.sv``. The copy of
``tb/dpd_estimator_tb.sv`` includes ``build/probe/probe_tests.svh`` before ``endmodule``,
lists the probe names among its tests and stops only after 100,000 errors instead of 30. It
was built with the sign-off's own Verilator command (``build/bench3/bench/build.log.cmd``)
on the copies and ``build/bench3/bench/models.sv``, and each probe ran as a bench run does:

::

  cp rtl/*.sv build/probe/lanes_N/rtl/
  sed -i 's/parameter int LANES = 3;/parameter int LANES = N;/' build/probe/lanes_N/rtl/dpd_pkg.sv
  verilator <options of build.log.cmd> --Mdir build/probe/lanes_N/obj build/bench3/bench/models.sv <copied files>
  make -s -C build/probe/lanes_N/obj -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1
  build/probe/lanes_N/obj/bench +verilator+seed+1 +test=PROBE +period_ns=0.851 +watchdog_ns=20000000

The probes use the bench's own tasks and neighbours:

- ``probe_full``: after power-up, ``CAPTURE_LEN`` 1024, ``DELAY`` 0, ``GAIN`` 1.0 and
  ``ITERATIONS`` 32, one update on the bench's random filler beats (``arm_capture``,
  ``start_update``, ``stream_capture``), then ``STATUS`` and the three ``PERF`` registers.
  The bench's ``workload`` run was also repeated at 7 and 8 lanes.
- ``probe_release``: ten pulses of 10 ns for each of core reset alone in mode A, sample
  reset alone in mode A and sample reset alone in mode B, each at a different offset from
  the clock. The probe counts the clock's rising edges after the pin rises until the
  ready is high 50 ps after an edge.
- ``probe_both_b``: 120 pulses of both resets from mode B with traffic, falling together
  at 20 offsets from 0.013 to 1.913 ns after an ``smp_b_clk`` edge, low for 10 or 20 ns,
  and rising together or one 3 ns after the other. It counts ``smp_a_clk`` edges after the
  later pin rises until both input readies are high, and takes the longest gap between
  edges of the sample root (``u_clk.clk_smp``) after the fall.
- ``probe_gap``: from mode B, one pin low for 10 ns and the other falling ``g`` core
  cycles after it rises (``g`` = 0.05 to 2.95 in steps of 0.1, both orders), also for
  10 ns. The probe reads ``u_clk.sel_current`` 20 core cycles later.
- ``probe_capture_end_a`` and ``_b``: 90 captures of 16 beats each, ``DELAY`` 0, with both
  streams continuous and ``m_ref_tready`` high. The sample reset pin falls 0.02 to 4.47
  sample periods after the edge that takes the last beat (``x(15)`` and ``y(15)`` together),
  in steps of 0.05 periods. The outcome is ``UPDATE_ABORTED`` on ``m_cfg``, or the update
  in its build phase (``u_seq.u_update.state``) with no ``UPDATE_ABORTED`` 300 core cycles
  later, after which a core reset ends the update.

CG iteration at every lane count
--------------------------------

Every update applied all 32 iterations, and every run ended ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``PERF_GRAM``
     - ``PERF_CG``
     - Budget ``4096 / LANES + 190``
     - Product ``64 * ceil(64 / LANES)``
     - Tail (array share beyond 124)
     - ``PERF_UPDATE``
   * - 3
     - 684
     - 1,541
     - 1,555.3
     - 1,408
     - 133 (9)
     - 751,340
   * - 4
     - 512
     - 1,160
     - 1,214.0
     - 1,024
     - 136 (12)
     - 563,020
   * - 5
     - 410
     - 968
     - 1,009.2
     - 832
     - 136 (12)
     - 452,428
   * - 6
     - 342
     - 840
     - 872.7
     - 704
     - 136 (12)
     - 378,700
   * - 7
     - 294
     - 773
     - 775.1
     - 640
     - 133 (9)
     - 327,404
   * - 8
     - 256
     - 652
     - 702.0
     - 512
     - 140 (16)
     - 284,620

::

  probe: full update, lanes 7, N 1024, ITERATIONS 32, applied 32, STATUS 00002000, PERF_GRAM 294, PERF_CG 773, PERF_UPDATE 327404, measured 327405
  bench: measured 293.97 core cycles a sample and 774 cycles an iteration, PERF_GRAM 294, PERF_CG 773
  FIGURE cg_iteration_cycles 773

Seven lanes leave 2 cycles of the budget, not 6 over it as the design review had it, so the
review's OWN-2 and the plan's tail (9 to 16 cycles in the array, not 10 to 17) were
corrected. Only the whole tail was measured. The split into 124 cycles in the scalar unit
and the array's share is the plan's. The bench's ``workload`` run passed at 7 and at 8 lanes
(``FIGURE cg_iteration_cycles`` 773 and 652), with the bench's own timing of one iteration
at 774 and 651 cycles.

``PERF_UPDATE`` is one less than the bench's count from the edge that takes the ``START``
response (offered one edge after the edge that takes the packet) to the edge that takes the
last coefficient, in every update of this run and of the sign-off's bench runs. In the RTL
the count starts from 0 two edges after the packet is taken. The interface now gives it
from the edge that takes the packet, less 2, because an event made in the same cycle as the
response goes first and would move a count from the response.

Readies after a reset
---------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Trials
     - Ready high after
   * - Core alone, mode A
     - 10
     - ``s_cfg_ready``: core edge 3; input readies: ``smp_a_clk`` edge 3
   * - Sample alone, mode A
     - 10
     - input readies: ``smp_a_clk`` edge 3
   * - Sample alone, mode B
     - 10
     - input readies: ``smp_b_clk`` edge 3
   * - Both from mode B, 10 ns together
     - 20
     - ``smp_a_clk`` edge 3 in 16, edge 4 in 4
   * - Both from mode B, 10 ns, one pin 3 ns later
     - 40
     - ``smp_a_clk`` edge 3
   * - Both from mode B, 20 ns, together or one pin 3 ns later
     - 60
     - ``smp_a_clk`` edge 3

The first transfer then completes at the next edge, since every ready is a register gated
by the internal reset. In every trial from mode B the sample root stopped for 4.068 ns
(two ``smp_b_clk`` periods, because the bench divides ``smp_b_clk`` from ``smp_a_clk`` with
their rising edges together). After 10 ns the root can still be stopped when the pins rise,
and its third edge then falls on the fourth ``smp_a_clk`` edge.

Reading the RTL, the select is reset within two core cycles of the later fall, the
``smp_b_clk`` gate closes within three of its cycles after that and the ``smp_a_clk`` gate
passes its fourth edge after that, about 11.9 ns in all. A synchronizer that resolves a
cycle late in each of the three domains adds about 3.9 ns, which stays under 20 ns, so after
20 ns together the readies rise at the third edge whatever the synchronizers do. The
interface quotes the fourth edge for 10 ns as a simulated figure.

Overlap that returns the select to ``smp_a_clk``
------------------------------------------------

With the sample pin falling after the core pin rises, the select returned to ``smp_a_clk``
for ``g`` up to 1.45 core cycles and stayed on ``smp_b_clk`` from 1.55 on. In the other
order it returned up to 1.45 and at 1.65, and stayed at 1.55 and from 1.75 on. The
interface states it as: always when both pins are low together, and possibly when one pin
falls less than two core cycles after the other rises. The bench's checkers report 41
errors in this probe, all from the windows in which the block's root had moved to
``smp_a_clk`` while the bench's neighbours and its copy of the root were still on
``smp_b_clk``. The probe reads only the select.

Sample reset at the end of a capture
------------------------------------

``L`` is the edge that takes the last beat, and the reset takes effect at the first sample
edge after the pin falls.

.. list-table::
   :header-rows: 1

   * - Reset takes effect at
     - Mode A: aborted / complete
     - Mode B: aborted / complete
   * - ``L + 1``
     - 20 / 0
     - 20 / 0
   * - ``L + 2``
     - 20 / 0
     - 12 / 8
   * - ``L + 3``
     - 3 / 17
     - 0 / 20
   * - ``L + 4``
     - 0 / 20
     - 0 / 20
   * - ``L + 5``
     - 0 / 10
     - 0 / 10

The capture ends in the core domain when its last words have crossed the FIFO. The last
observation word is pushed one sample edge after ``L``, and its Gray pointer reaches the core
two core edges later. A sample reset whose pin falls before that second core edge stops the
pop and aborts, which reaches ``L + 3`` in mode A (latest abort 2.156 ns after ``L``). When
the pointer's synchronizer resolves a cycle late, the window grows by one core cycle, to
about 3.6 ns after ``L``, which is ``L + 4`` in mode A. The interface therefore gives four
sample cycles.

Not run
-------

The probes ran on the RTL with Verilator only, with no gate-level netlist and no timing, and
no synchronizer resolves late in them, so the fourth cycle of the capture's window and the
synchronizers' share in the reset figures come from reading the RTL. The bench's other runs
were not repeated at 4 to 8 lanes. The 16 sample cycles within which ``START`` reaches the
sample domain were checked by reading the RTL only (at most two core cycles and four sample
edges after the response is first offered). The probe sources stay in ``build/probe`` and
are not part of the project.
