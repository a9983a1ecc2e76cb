Run 026: worst endpoints of each mode, and the memories' paths
==============================================================

The signed-off layout (final DEF ``d859cab7``, runs 015, 016, 018 and 022) was timed again
mode by mode, one corner a session, to list the five worst setup and hold endpoints of
``func_a``, ``func_b`` and ``shift`` with what limits each, and the worst slack into and
out of each of the 17 memories. Run 015's record gives setup in ``func_a`` only and merges
hold over the modes, and no record gave the memories' paths after the memory clock lead.

The target is ``make endpoints`` (``reports.mk``, script ``flow/report_endpoints.tcl``),
run on commit ``d7518da`` with those two files added. It reads the layout as the whole
sign-off does:

- The final DEF is read into OpenROAD and extracted with the kit's rules, with the cut
  layers given the via resistances of the kit's RC settings, since the kit's LEF has none.
  The resulting SPEF equals run 022's ``parasitics/SS.spef`` line for line below its date.
  The flow's own ``final.spef`` is not used. It comes from the layout tool's extractor with
  no via resistance and differs from the sign-off's net by net.
- The flip-flop views are copied without the condition on the clock gates' falling arc,
  as the sign-off copies them. With the kit's views as they stand, the timer passes no
  clock through the gates in ``shift``, where ``scan_en`` holds every gate's SE high, and
  the registers behind them go untimed. In a session with those views ``shift`` at FF read
  +12.3 ps of hold, ``u_array.u_basis.current[1384]/SI`` had no path, and the mean-arrival
  reference of the port budgets moved from ``u_array.u_control.sel_b[66]`` to
  ``u_array.u_gram.g_bank[0].read_done``, which gave ``s_cfg_data[14]`` +13.5 ps instead
  of +11.3 ps.
- Each session reads one corner's cells, the mode's SDC on the built tree with
  propagated clocks, on-chip variation, and the recovery, removal and clock-gating checks
  on. The SPEF is read again after the SDC, as the sign-off does, because the SDC's
  mean-arrival reference leaves each net's reduced model behind.

Agreement with the sign-off
---------------------------

Every figure equals run 022's. Beyond the worst slacks below, the 60 listed endpoints and
the 204 memory inputs' worst slacks were compared with run 022's slack of the same
endpoint (``timing/MODE/CORNER/sta.tsv``), and all agree within 0.05 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, run 026 / 022 (ps)
     - Hold SS, run 026 / 022 (ps)
     - Setup FF, run 026 / 022 (ps)
     - Hold FF, run 026 / 022 (ps)
   * - ``func_a``
     - +29.1 / +29.1
     - +30.5 / +30.5
     - +171.2 / +171.2
     - +11.5 / +11.5
   * - ``func_b``
     - +29.1 / +29.1
     - +30.5 / +30.5
     - +171.2 / +171.2
     - +11.5 / +11.5
   * - ``shift``
     - +194.0 / +194.0
     - +24.0 / +24.0
     - +411.9 / +411.9
     - +11.3 / +11.3

The sign-off's +29.1 ps of setup is ``func_a`` and ``func_b`` at SS, and its +11.3 ps of
hold is ``shift`` at FF.

Setup at SS
-----------

``func_a`` and ``func_b`` give the same five endpoints with the same slacks, because all
five are on ``core_clk``, whose period and budgets the modes share. The two modes' report
files are equal below their first line at SS and at FF.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Endpoint
     - Start point
     - Group
     - Limited by
   * - +29.1
     - ``u_scalar.u_cg.g_mul[5].u_mul.mul_part[3][22]/D``
     - ``u_mul.b_hold[21]``
     - ``core_clk``
     - Logic depth in the CG multiplier's partial products and carry-save adders, 17 cells
       and 756 ps between registers on sibling leaves
   * - +29.3
     - ``u_seq.u_queue.m_cfg_data[4]/D``
     - port ``m_cfg_ready``
     - ``core_clk``
     - Port budget. The input arrives 470 ps after the reference register, at 799 ps, and
       the input buffer and the ready signal's buffered fanout to the queue take 9 cells
       and 254 ps
   * - +29.7
     - ``u_scalar.u_cg.g_mul[5].u_mul.mul_part[2][29]/D``
     - ``u_mul.b_hold[16]``
     - ``core_clk``
     - The same multiplier, 16 cells and 754 ps
   * - +30.8
     - ``u_array.g_lane[0].u_lane.m1_low_low[98]/D``
     - ``u_lane.l0_a[106]``
     - ``core_clk``
     - Logic depth in lane 0's first multiplier stage, 20 cells and 757 ps
   * - +30.9
     - ``u_scalar.u_cg.u_recip.remainder[18]/D``
     - ``u_recip.remainder[1]``
     - ``core_clk``
     - Logic depth in the reciprocal's subtract-and-compare loop, 18 cells and 749 ps, each
       register behind its own clock gate

In ``shift`` the functional registers have the tester's 10 ns, and the five worst are the
sample mux's own logic on its source clock, which keeps running in ``shift``:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Endpoint
     - Start point
     - Group
     - Limited by
   * - +194.0
     - ``u_clk.u_smp_mux.u_gate_a.u_icg/ENA`` (gating check)
     - ``u_smp_mux.enable_a``
     - ``smp_a_clk``
     - The gate takes the clock 23 ps after the port, and the enable register at 365 ps,
       at the end of a chain of 16 buffers on ``smp_a_clk``'s own tree. Of the
       1,017 ps period, the tester's 300 ps of setup uncertainty and 54 ps of gating setup
       leave 194 ps
   * - +548.9
     - ``u_clk.u_smp_mux.enable_a/D``
     - ``u_enable_b_sync.u_stage2``
     - ``smp_a_clk``
     - The mux's synchronizer output against 1,017 ps and 300 ps of uncertainty
   * - +595.6
     - ``u_clk.u_smp_mux.u_select_sync_a.u_stage2/D``
     - ``u_select_sync_a.u_stage1``
     - ``smp_a_clk``
     - A synchronizer's second stage, same limit
   * - +596.1
     - ``u_clk.u_smp_mux.u_enable_b_sync.u_stage2/D``
     - ``u_enable_b_sync.u_stage1``
     - ``smp_a_clk``
     - A synchronizer's second stage, same limit
   * - +596.9
     - ``u_clk.u_smp_mux.u_select_sync_a.u_stage1/D``
     - ``u_clk.sel_current``
     - path delay
     - The select's crossing from ``scan_clk``, bounded by ``set_max_delay`` 851 ps

Hold at FF
----------

``func_a`` and ``func_b`` again give the same five. Each is a scan link, the QN of one
flop wired to the SI of its neighbour on the chain (41 to 53 ps from clock pin to SI), whose capture
flop sits behind a clock gate and its buffers and so takes the clock 26 to 40 ps after the
launch. Reconvergence credit of 8 to 18 ps and 8 ps of hold uncertainty leave 11.5 to
12.2 ps.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Endpoint
     - Start point
     - Group
     - Limited by
   * - +11.5
     - ``u_array.u_basis.current[1384]/SI``
     - ``u_control.sel_a[160]``
     - ``core_clk``
     - Scan link, capture behind ``clockgate$_866``, clock 40 ps later
   * - +11.9
     - ``u_array.u_gram.ram_wdata[916]/SI``
     - ``u_gram.ram_wdata[901]``
     - ``core_clk``
     - Scan link between two gated groups (``clockgate$_1404`` to ``clockgate$_1407``)
   * - +12.1
     - ``u_array.u_drain.row_acc_im[19]/SI``
     - ``g_lane[2].u_lane.hold_re[20]``
     - ``core_clk``
     - Scan link between two gated groups (``clockgate$_295`` to ``clockgate$_251``)
   * - +12.2
     - ``u_array.u_gram.read_word[426]/SI``
     - ``u_gram.pipe_field[8]``
     - ``core_clk``
     - Scan link, capture behind ``clockgate$_533``
   * - +12.2
     - ``u_array.u_gram.g_bank[3].entry0[23]/SI``
     - ``u_gram.ram_wdata[400]``
     - ``core_clk``
     - Scan link between two gated groups (``clockgate$_1318`` to ``clockgate$_1491``)

In ``shift`` the same four scan links follow the worst endpoint, a port:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Endpoint
     - Start point
     - Group
     - Limited by
   * - +11.3
     - ``u_seq.u_decoder.word[14]/D``
     - port ``s_cfg_data[14]``
     - ``scan_clk``
     - Port budget. The minimum input delay of 0 counts from the reference register
       (``u_control.sel_b[66]``, 200.9 ps), the input buffer drives 15.3 fF of wire to the
       decoder (30 ps), and the decoder's leaf is 34 ps later than the reference
   * - +11.5
     - ``u_array.u_basis.current[1384]/SI``
     - ``u_control.sel_a[160]``
     - ``scan_clk``
     - Scan link behind ``clockgate$_866``, as in the functional modes
   * - +11.9
     - ``u_array.u_gram.ram_wdata[916]/SI``
     - ``u_gram.ram_wdata[901]``
     - ``scan_clk``
     - Scan link between two gated groups
   * - +12.1
     - ``u_array.u_drain.row_acc_im[19]/SI``
     - ``g_lane[2].u_lane.hold_re[20]``
     - ``scan_clk``
     - Scan link between two gated groups
   * - +12.2
     - ``u_array.u_gram.read_word[426]/SI``
     - ``u_gram.pipe_field[8]``
     - ``scan_clk``
     - Scan link behind ``clockgate$_533``

Hold at SS is at least +24.0 ps. In ``func_a`` and ``func_b`` the five worst are three scan
links from lane 1 into gated registers of lane 2 and the gram store (+30.5, +31.2,
+31.9 ps) and the ports ``s_cfg_data[14]`` and ``s_cfg_data[25]`` (+32.3, +33.8 ps). In
``shift`` they are the ports ``s_cfg_data[14]``, ``[25]``, ``[12]`` and ``[28]`` (+24.0 to
+30.3 ps), whose reference register at SS sits behind ``clockgate$_473``, 56 ps ahead of
the decoder, and the lane scan link at +30.5 ps.

The memories
------------

Every memory is on the core tree. The table gives ``func_a``. ``func_b`` is the same to
the 0.1 ps, and ``shift`` has the same hold figures and the tester's period for setup.
A memory's input slack is the worst of its own setup or hold checks, and its output slack
is that of the worst path that it launches. Slacks are in ps.

.. list-table::
   :header-rows: 1

   * - Memory
     - In, setup SS
     - In, setup FF
     - In, hold SS
     - In, hold FF
     - Out, setup SS
     - Out, setup FF
     - Out, hold SS
     - Out, hold FF
   * - ``u_array.u_gram.u_bank_0.u_ram``
     - +375.1
     - +565.2
     - +151.3
     - +60.1
     - +623.0
     - +610.9
     - +37.8
     - +93.4
   * - ``u_array.u_gram.u_bank_1.u_ram``
     - +458.2
     - +620.6
     - +92.8
     - +21.0
     - +583.3
     - +588.6
     - +74.8
     - +121.6
   * - ``u_array.u_gram.u_bank_2.u_ram``
     - +385.3
     - +567.7
     - +126.1
     - +40.0
     - +604.6
     - +599.3
     - +45.2
     - +99.1
   * - ``u_array.u_gram.u_bank_3.u_ram``
     - +489.2
     - +630.9
     - +87.9
     - +17.7
     - +577.6
     - +582.8
     - +72.2
     - +121.3
   * - ``u_array.u_gram.u_bank_4.u_ram``
     - +419.8
     - +593.7
     - +97.1
     - +22.8
     - +553.8
     - +542.8
     - +85.2
     - +125.9
   * - ``u_array.u_gram.u_bank_5.u_ram``
     - +445.0
     - +614.9
     - +108.0
     - +20.3
     - +584.4
     - +581.9
     - +71.1
     - +112.2
   * - ``u_array.u_gram.u_bank_6.u_ram``
     - +430.8
     - +595.5
     - +99.4
     - +24.5
     - +587.0
     - +586.3
     - +78.5
     - +121.8
   * - ``u_array.u_gram.u_bank_7.u_ram``
     - +465.4
     - +624.9
     - +112.6
     - +20.3
     - +582.4
     - +579.6
     - +73.9
     - +114.7
   * - ``u_capture.u_obs_bank.u_ram``
     - +356.8
     - +570.9
     - +111.9
     - +26.7
     - +486.7
     - +535.7
     - +130.8
     - +154.1
   * - ``u_capture.u_ref_bank_0.u_ram``
     - +333.3
     - +554.4
     - +157.9
     - +62.1
     - +442.5
     - +529.9
     - +143.3
     - +147.8
   * - ``u_capture.u_ref_bank_1.u_ram``
     - +186.5
     - +471.9
     - +154.4
     - +60.5
     - +408.7
     - +490.6
     - +172.4
     - +176.4
   * - ``u_capture.u_ref_bank_2.u_ram``
     - +334.6
     - +559.4
     - +168.8
     - +61.7
     - +457.6
     - +527.5
     - +136.9
     - +150.5
   * - ``u_capture.u_ref_bank_3.u_ram``
     - +180.6
     - +465.8
     - +149.2
     - +49.5
     - +455.6
     - +493.4
     - +140.2
     - +163.6
   * - ``u_scalar.u_p_file.u_rf``
     - +108.7
     - +456.1
     - +168.1
     - +57.6
     - +434.6
     - +518.8
     - +80.1
     - +119.1
   * - ``u_scalar.u_q_file.u_rf``
     - +241.7
     - +510.4
     - +136.0
     - +46.4
     - +496.4
     - +553.9
     - +110.7
     - +130.6
   * - ``u_scalar.u_r_file.u_rf``
     - +116.8
     - +430.1
     - +144.1
     - +55.3
     - +519.1
     - +568.0
     - +69.4
     - +110.9
   * - ``u_scalar.u_x_file.u_rf``
     - +199.8
     - +470.0
     - +106.6
     - +26.5
     - +484.8
     - +536.9
     - +95.9
     - +131.5

The least setup into a memory is +108.7 ps at SS, at the read address
``u_scalar.u_p_file.u_rf/raddr_in[3]`` from ``u_cg.resid_count[3]``. The launching register
sits behind ``clockgate$_55`` and takes the clock at 333 ps, and the register file's read
clock arrives at 208 ps. Small cells (an INVx1, a BUFx2 and two AO32x1) carry the address
to the file with 134 to 162 ps of slew, 556 ps from the clock pin. The plan's "at least
226 ps before the lead" is now +108.7 ps on the register files and +180.6 ps on the banks
(``u_ref_bank_3``).

The least hold into a memory is +17.7 ps at FF, at ``u_array.u_gram.u_bank_3.u_ram/wd_in[63]``
from ``u_gram.ram_wdata[447]``. The bank's clock arrives 15 ps before the launching
register's (behind ``clockgate$_1326``), and 53 ps of clock-to-output and wire, with 8 ps of
reconvergence credit, meet the 50 ps check and 8 ps of uncertainty with 17.7 ps to spare.

Out of the memories, setup is at least +408.7 ps (``u_ref_bank_1`` to
``u_array.u_basis.job_x[121]``). Hold is least at SS, +37.8 ps from ``u_bank_0/rd_out[77]``
to ``u_gram.read_word[77]``. There the bank's clock leads the gated capture register by
159 ps, against a clock-to-output of 196 ps (218 ps in the typical view, less the 10% early
derate). The typical view's clock-to-output is the same at every corner, while the lead
grows with the tree's delays, so these paths are tightest at SS.

Derate of the memories' checks
------------------------------

The implementation plan (Physical targets) asks for 5% on-chip variation and a 10% derate
on the typical-only SRAMs. ``doc/plan.rst`` names no derate. ``constraints/derates.tcl``
derates the memories with ``-cell_delay`` only, and its 5% lines give no type, which the
timer applies to cell and net delays and never to checks. The sign-off adds no derate of
its own. Its timing script sets none, its effective SDC (run 022,
``timing/func_a/SS/effective.sdc``) holds the same six derate lines with no
``-cell_check``, and its ``sdc`` check passed ``derate/MODE`` on them. The memories' setup
and hold checks are therefore timed at their typical values in every corner.

Both views give every input a setup and a hold check of exactly 50 ps. A 10% check derate
lengthens each by 5.0 ps, so every memory input's setup and hold slack falls by 5.0 ps
and the order does not change. Paths out of the memories end on registers and do not
move. The worst hold into a memory becomes +12.7 ps at FF (``u_bank_3``), and the worst
setup +103.7 ps at SS (``u_p_file``). Both still meet, and the hold stays above 10 ps and
above the block's worst hold of +11.3 ps.

The timer takes a setup check's derate from the late factor and a hold check's from the
early factor. On a two-flop netlist in the scratch folder, ``-cell_check -early 1.1``
lengthened a 13.9 ps hold check to 15.3 ps and ``-cell_check -late 1.1`` moved only the
setup check. A pessimistic derate of the memories' checks is therefore
``-cell_check -late 1.10`` and ``-cell_check -early 1.10``. Copying the delay lines'
``-early 0.90`` would shorten the hold check to 45 ps and gain 5 ps. The constraints were
not changed.

Two scratch sessions, ``func_a`` at SS and at FF with these two lines added after the SDC
in a copy of the script, confirmed it. All 34 memory-input figures of each corner fell by
exactly 5.0 ps, to a least setup of +103.7 ps at SS and a least hold of +12.7 ps at FF,
and the 34 output figures did not move. The block's worst setup and hold were unchanged.

Clock skew: 64.9 ps and 53.5 ps
-------------------------------

The sign-off's ``clock_skew_ns`` (64.9 ps, run 022) is the widest spread of register clock
arrivals over every mode, corner and clock, with each register's arrival taken midway
between its early and late arrival. Memories and clock gates are left out, as in
``make clock-tree``. It comes from ``shift`` at SS, where ``scan_clk`` drives the core and
the sample trees through their scan muxes, so the two trees count as one clock. The
earliest register is ``u_capture.u_ref_fifo.storage[5][73]`` on the sample tree (315.0 ps)
and the latest ``u_array.u_basis.current[990]`` behind a clock gate on the core tree
(379.8 ps). In the functional modes run 022's spread at SS is 49.4 ps on ``core_clk`` and
40.6 ps on ``smp_clk``. ``make clock-tree`` measures ``func_a`` and ``func_b`` alone, per
domain, with the late arrival (5% derate) at both ends and the flow's own SPEF, and gives
53.5 ps for ``core_clk`` (run 015). The derate accounts for most of the difference
(49.4 ps x 1.05 = 51.9 ps), and the other 1.6 ps were not traced. The specification's
limits set no skew. The sign-off's ``clocks`` check holds clock-pin slew at TT to 60 ps and
each port register's arrival to within 5% of the period of its clock's mean arrival
(42.6 ps on ``core_clk``), and ``clock_skew_ns`` is a figure, not a check. The 60 ps
target is the plan's own, per functional domain, and ``shift``'s spread across the two
trees is timed by ``shift``'s hold checks (+11.3 ps at FF).

Commands
--------

The Makefile does not include ``reports.mk`` yet, so the target was called with both
files, from no reports and no extraction, two sessions at a time:

::

  make -f Makefile -f reports.mk -j 2 endpoints

::

  endpoints: extracted build/endpoints/final.spef
  ...
  mode func_a corner slow: worst setup 29.1 worst hold 30.5
  mode func_a corner fast: worst setup 171.2 worst hold 11.5
  mode func_b corner slow: worst setup 29.1 worst hold 30.5
  mode func_b corner fast: worst setup 171.2 worst hold 11.5
  mode shift corner slow: worst setup 194.0 worst hold 24.0
  mode shift corner fast: worst setup 411.9 worst hold 11.3

  real    29m50.732s

The extraction took 3 minutes, and each session 8 to 12 minutes with three threads and
3 GB. The reports are ``build/endpoints/MODE_CORNER.txt`` (lists and memory table) and
``.rpt`` (the listed paths in full).

Four sessions outside the target were run from ``build/endpoints/scratch``: ``shift`` at FF
with the kit's and with the sign-off's flip-flop views, reporting the paths to
``u_seq.u_decoder.word[14]/D`` and ``u_array.u_basis.current[1384]/SI``, and ``func_a`` at
SS and FF with the memory check derate. A first version of the script read the kit's
views, and its ``shift`` session at FF gave the +12.3 ps quoted above
(``build/endpoints/first``).

Not run
-------

The typical corner was not timed. The check derate was tried only in the two scratch
sessions in ``func_a``, and ``func_b`` and ``shift`` have the same memory hold figures.
The hand-off views and ``make clock-tree`` read the kit's clock-gate views, and whether the
``shift`` models lose the registers behind the gates was not checked here. ``README.md``
and ``runs/runs.csv`` were not changed.
