Run 015: clock ECO on the routed design, and closure
====================================================

Commit ``9dc0641``: run 014 with the clock ECO stage (``flow/clock_eco.tcl``) between
detailed routing and the routed repair. The stage reads the routed design at SS with the
router's extracted wires. Only a domain whose skew is over 60 ps is touched. There, each
clock gate of a register that arrives more than 50 ps after the domain's earliest one is
moved from its leaf net onto the net that feeds that leaf's buffer, and the two clock nets
are routed again:

::

  clock eco: smp_clk earliest 346.1 ps at u_capture.u_ref_fifo.storage[5][73]$_DFFE_PP_/CLK, latest 412.4 ps at u_pass.u_stage_1.out_data[122]$_DFFE_PP_/CLK, skew 66.3 ps, 22 registers over 50 ps
  clock eco: clockgate$_2123 (smp_clk) moved from clknet_leaf_47__026038_ to clknet_leaf_7__026038_, about 49.5 ps earlier
  clock eco: clockgate$_2039 (smp_clk) moved from clknet_leaf_49__026038_ to clknet_3_6__f__026038_, about 29.3 ps earlier
  clock eco: 4 clock nets routed again
  clock eco: smp_clk earliest 346.1 ps at u_capture.u_ref_fifo.storage[5][73]$_DFFE_PP_/CLK, latest 390.8 ps at u_pass.u_stage_2.skid_data[34]$_DFFE_PP_/CLK, skew 44.7 ps, 0 registers over 50 ps

Two other tries on run 014's routed design were dropped. The tool's own routed tree
repair judged ``core_clk`` by a measure that counts the clock gates (146.9 ps), kept one
round for the sample root only (86.9 to 84.6 ps), and its hold slack fell from 14.1 to
6.4 ps in its own reading. Moving the gates
and their leaf buffer to the middle of their loads got to 58.5 ps, because the pass-through
band around the gates' registers is full and legalization put the cells up to 24 um from
where they were sent. Applying the stage to ``core_clk`` too (57 registers over 50 ps)
moved 14 gates onto ``clknet_5_1__f__026036_`` and ``clknet_4_5__f__026036_``, whose extra
load made the other leaves later: skew rose from 53.6 to 63.6 ps. Hence the 60 ps limit
on the domains that the stage touches.

Clock trees (``make clock-tree``, SS)
-------------------------------------

``core_clk``'s worst skew is set by the gated registers of ``u_array.u_basis.current``
(latest, 358.8 ps, behind ``clkbuf_leaf_44``, ``clockgate$_801`` and the gate's own
BUFx16f) against the ungated lane registers of ``u_array.g_lane[2]`` (earliest, 305.2 ps,
three leaf levels under ``clkbuf_3_3_0``). The leaves differ by the gate and its buffer,
which add 63 ps below a leaf that the tree builder balanced as if the gate were a register.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Target
     - Run 011
     - Run 014
     - Run 015
   * - ``core_clk`` insertion / skew (ps)
     - 380 / 60
     - 344.6 / 53.4
     - 358.8 / 53.6
     - 358.8 / 53.5
   * - Sample root insertion ``func_a`` / ``func_b`` (ps)
     - 450, within 20
     - 383.0 / 377.3
     - 413.3 / 413.0
     - 391.6 / 391.4
   * - Sample root skew (ps)
     - 60
     - 29.5
     - **66.3**
     - 44.7
   * - Least memory lead, SS / FF (ps)
     - 25 / above 0
     - memories 58 ps behind
     - 60.5 / 35.7
     - 60.6 / 35.8

Closure: before and after
-------------------------

Run 011 against run 015. The sign-off figures are from the whole sign-off run of each
layout (run 015: ``signoff run`` with ``--record``; run 011: its layout and timing checks).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 015
   * - Static IR drop, VDD / VSS
     - 3.22% / 3.60%
     - 1.74% / 2.13%
   * - Hold cells in the layout (on memory inputs)
     - 14,727 (8,232)
     - 5,403 (16)
   * - Placed cells (fill, taps and decaps aside)
     - 138,291
     - 128,987
   * - Cell area (um²)
     - 21,352
     - 20,509
   * - Power on the bench workload (mW)
     - 175.0
     - 173.8
   * - Setup at SS, ``func_a`` and ``func_b`` / ``shift`` (ps)
     - +25.4 / +209.3
     - +29.1 / +194.0
   * - Hold at FF, every mode (ps)
     - +10.0
     - +11.3
   * - SLVT share
     - 2.0%
     - 2.1%

The hold cells are counted in each final layout. Run 011's record gives the 14,802 that its
hold repairs inserted over the flow, 75 more than stand in its layout.

Worst endpoints
---------------

Five worst of each mode in the sign-off (run 015). Setup at SS in ``func_a`` (``func_b`` is
the same):

::

  +29.1 ps  u_scalar.u_cg.g_mul[5].u_mul.mul_part[3][22]/D   from u_mul.b_hold[21]
  +29.3 ps  u_seq.u_queue.m_cfg_data[4]/D                     from port m_cfg_ready
  +29.7 ps  u_scalar.u_cg.g_mul[5].u_mul.mul_part[2][29]/D   from u_mul.b_hold[16]
  +30.8 ps  u_array.g_lane[0].u_lane.m1_low_low[98]/D         from u_lane.l0_a[106]
  +30.9 ps  u_scalar.u_cg.u_recip.remainder[18]/D             from u_recip.remainder[1]

The multiplier and lane paths are logic: 17 cells of partial products and carry-save
adders take 756 ps between registers on sibling leaves (8 ps of skew). The reciprocal's
remainder is its subtract-and-compare loop. ``m_cfg_data`` is limited by the
``m_cfg_ready`` input budget. Setup in ``shift`` (+194.0 ps and up) is set by the sample
mux's own synchronizers and gate enables on ``scan_clk``.

Hold at FF in every mode:

::

  +11.3 ps  u_seq.u_decoder.word[14]/D                        from port s_cfg_data[14]   (shift only)
  +11.5 ps  u_array.u_basis.current[1384]/SI                  from u_control.sel_a[160]
  +11.9 ps  u_array.u_gram.ram_wdata[916]/SI                  from u_gram.ram_wdata[901]
  +12.1 ps  u_array.u_drain.row_acc_im[19]/SI                 from g_lane[2].u_lane.hold_re[20]
  +12.2 ps  u_array.u_gram.read_word[426]/SI                  from u_gram.pipe_field[8]

The scan inputs are direct QN-to-SI links between neighbours on the chains whose capture
flop sits behind a clock gate, about 40 ps later than the launching flop. The routed
repair's 14 ps margin leaves them at 11.5 to 12.2 ps in the sign-off. The port path is
the input's minimum external delay of 0 against the tree's insertion.

The project's own checks on this layout: the clock-tree script, the SLVT share, the scan
shift through 16 chains (24,148 flops, 28,140 bits), the four-state reset simulation and
the hand-off views passed, and every script's test on its bad inputs passed. The floorplan
check first failed on chain 13, whose flops below the tree builder's copy of the sample
scan mux had no traced root, and passed once the check followed such a copy (commit
``1877f8a``).

The whole sign-off run of this layout (``signoff run signoff/dpd_estimator.toml -D
flow=FOLDER --record`` on the stage-by-stage build, 105 minutes at ``-j 4``):

::

  PASS  bench        18 of 18 items passed, 1247 s
  PASS  slack        63 of 63 items passed, 1881 s
  PASS  ir           2 of 2 items passed, 3208 s
  PASS  clocks       21 of 21 items passed, 3942 s
  PASS  gatesim      24 of 24 items passed, 5676 s
  PASS  drc          3 of 3 items passed, 6030 s
  PASS  mutants      2 of 2 items passed, 6310 s
  figures: ... cell_area_um2=20509 wire_length_um=1.2532e+06 power_mw=173.8 period_ns=0.851
           setup_slack_ns=0.029092 hold_slack_ns=0.01133 ...
  SIGNOFF PASS dpd_estimator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run and the project's checks were started target by target on a layout built stage by
stage, not as one ``make signoff`` from a clean checkout; a clean checkout's ``make finish``
gave the same final DEF.
