Run 025: port budgets timed as the sign-off times them
======================================================

The port-budget tables of ``doc/integration.rst`` came from ``make port-budgets`` and did not
agree with the sign-off on the same layout. At SS the configuration and coefficient outputs
were given 71.7 and 68.7 ps of setup slack, where run 022 measured 60.6 ps at
``m_cfg_data[17]``. The ``m_cfg_ready`` input was given 33.7 ps, where run 015's record
gives +29.3 ps to ``m_cfg_data[4]``. The shift inputs were given 17.2 ps of hold at FF, where
the sign-off measured 11.3 ps from ``s_cfg_data[14]``. The notes also said that the hand-off
SDC and the sign-off differ by about 1 ps, and the hand-off SDC was written and checked with
the slow and fast corners loaded in one session.

Every session of this run reads the layout of run 015, the final DEF of ``build/flow``
(md5 ``d859cab7d638c239e289b4f23cb2aa60``), which is also the DEF of runs 016, 018 and 022.
The sign-off's own figures below are those of run 022 (``build/signoff/full`` of its clone,
``timing/MODE/CORNER/sta.tsv``).

Cause
-----

The old tables were not from a session that mixed corners. ``make port-budgets`` with the
scripts of ``27a06b2`` (one corner a session, into ``build/pb/before``) gives every figure of
the old tables again, for example 71.7, 68.7 and 33.7 ps at SS in ``func_a`` and 17.2 ps of
hold on the test inputs at FF in ``shift``. Its sessions differed from the sign-off's in
three ways.

Parasitics. The sessions read ``build/flow/final.spef``, which the layout tool's own
extraction writes in ``flow/finish.tcl``. The kit's LEF gives the cuts no resistance, so
every via there is a short. The sign-off extracts the final DEF afresh in OpenROAD with the
kit's via resistances (17.2 ohm on V1 to V3 down to 6.3 ohm on V8 and V9). With only the
SPEF changed to the sign-off's, the old session gives the sign-off's sample-interface
slacks to 0.1 ps, and the core interfaces move by 10 to 12 ps to within 1.9 ps of them
(config outputs 71.7 to 58.7 ps, coefficient outputs 68.7 to 76.9 ps, reference inputs
108.5 to 118.4 ps at SS).

Reference register of ``core_clk``. The remaining 1.9 ps, the same on every ``core_clk``
port in setup and hold, is the reference register. The old session ran in ``sta`` on the
netlist, without the layout database, and the helper there chose
``u_array.u_basis.u_engine.power_prev[62]``, where the sign-off chose
``u_array.pipe_pf[74]``. Swapping the sequential views as well changed nothing in
``func_a``. A session in OpenROAD on the layout database, with the sign-off's analysis
settings (on-chip variation, recovery, removal and gating checks, the SPEF read again after
the SDC), chooses the sign-off's register and gives every interface the sign-off's figure.
Which of these settings moved the choice was not isolated.

Clock gates in shift. The kit's views of the clock gates (``ICGx*``) put a condition on the
falling ``CLK`` to ``GCLK`` arc. In shift, ``scan_en`` holds every gate's ``SE`` at 1, and the
timer then passes no clock edge through the gates, which the sign-off avoids by reading
copies without that condition. The old shift session therefore timed fewer paths on
``scan_clk``: its ``scan_clk`` mean was 352.3 / 219.6 ps at SS / FF against the sign-off's
347.9 / 216.1 ps, and the test outputs' setup was 6,482.5 ps at FF against the sign-off's
6,393.6 ps at ``scan_out[0]``, far more than parasitics move. How the 6.7 ps on the hold of
``s_cfg_data[14]`` splits between the views and the parasitics was not isolated.

Mixed corners. The hand-off SDCs and their check loaded SS and FF in one session. There the
generated sample root ``smp_clk`` gets a latency that mixes the corners: its mean came out
as 316.6 / 228.4 ps at SS / FF, against 330.85 / 210.56 ps with one corner a session. The
shift is the same for every sample register, so the register chosen stayed near the true
mean, but the port slacks timed in that session moved by up to 1.1 ps against sessions of
one corner. The check compared the project's SDC and the hand-off SDC in that same session,
where both chose the same register, so it passed at 0.01 ps while both were off the
sign-off.

Fix
---

The port-slack sessions now time the layout as the sign-off does, one corner a session
(``views.mk``, ``flow/port_slack.tcl``, ``flow/extract.tcl`` (named ``flow/port_slack_extract.tcl`` when this run was made)):

- ``flow/extract.tcl`` (named ``flow/port_slack_extract.tcl`` when this run was made) reads the final DEF in OpenROAD, writes the layout
  database, gives the cuts the kit's via resistances and extracts the SPEF with the kit's
  rules, into ``VIEWS_DIR/port_budgets``. Its SPEF equals the sign-off's
  ``parasitics/SS.spef`` of run 022 but for the date line.
- The sequential views are read from copies without the condition on the clock gates'
  falling arc (``VIEWS_DIR/port_budgets/liberty``).
- ``flow/port_slack.tcl`` runs in OpenROAD on that database with one corner, sets the
  sign-off's analysis type and checks, and reads the SPEF again after the SDC. Beside the
  port slacks it writes the arrival of every candidate reference register.
- ``flow/handoff_sdc.tcl`` no longer loads two corners or times anything. It takes the
  means and register arrivals of the mode's SS and FF reports and names the register with
  the least largest offset from the mean over both corners, which is the helper's own rule
  for several corners, with each corner measured alone. The comment above each budget in
  the hand-off SDC gives the register's offsets.
- The check reads each hand-off SDC one corner a session and compares every port with the
  project's SDC at that corner, within 3.0 ps (``SDC_CHECK_TOLERANCE``).
  ``scripts/check_handoff_sdc.py`` prints the largest difference, and
  ``tests/test_handoff_sdc.sh`` uses the new reports.

The two SDCs choose their registers by different rules, so exact equality no longer holds,
and the difference is larger than the registers' offsets from the mean. The timer counts a
``-reference_pin`` budget from the register's own early or late arrival, not from their
midpoint. ``u_scalar.u_corr.slice_im_re[2][0]`` (hand-off) and ``u_array.pipe_pf[74]``
(sign-off, SS) have midpoints 0.07 ps apart at SS, yet every ``core_clk`` port differs by
1.86 ps between the two SDCs, and the ``scan_clk`` ports by up to 2.54 ps at SS. Choosing
the hand-off register by its early and late arrival against those of each corner's own
register should bring this under 1 ps. That needs the early and late arrivals in the
reports and was not done in this run, so the hand-off SDC still differs from the sign-off
by up to 2.5 ps, against the aim of about 1 ps.

Results
-------

Every port's worst setup and hold slack in the six reports of ``make port-budgets`` equals
the sign-off's of run 022 on every interface, mode and corner to 0.1 ps (the rounding of
its ``sta.tsv``). In ``func_a`` at SS the copy of the sign-off's own session gives every one
of the 475 ports the same slack to 0.01 ps. The reference registers are the sign-off's own
(``u_array.pipe_pf[74]`` and ``u_capture.u_front.hist_data[308]`` at SS, and
``u_array.u_control.sel_b[66]`` for ``scan_clk`` at FF), and so are the means.

::

  port slack: final.def read into build/pb/port_budgets/final.odb and extracted into build/pb/port_budgets/final.spef
  port slack: 475 ports and 24165 reference registers in build/pb/port_budgets/func_a_slow.txt
  worst slack max 29.1        (func_a at SS; sign-off setup/func_a/SS 0.029092 ns)
  worst slack min 11.3        (shift at FF; sign-off 11.3 ps from s_cfg_data[14])
  func_a  slow      configuration      output      60.6    179.7
  func_a  slow      configuration      input       29.3     32.3
  shift   fast      configuration      input     6516.4     11.3
  handoff: smp_clk reference u_pass.u_stage_1.skid_data[58]$_DFFE_PP_/CLK, -0.09 ps at slow, -0.10 ps at fast
  handoff: core_clk reference u_scalar.u_corr.slice_im_re[2][0]$_DFF_P_/CLK, +0.00 ps at slow, -0.03 ps at fast
  handoff: scan_clk reference u_array.u_gram.pipe_field[1]$_DFF_P_/CLK, +0.13 ps at slow, -0.13 ps at fast
  handoff sdc: func_a slow, 475 ports, setup and hold within 3.0 ps (largest difference 1.86 ps)
  handoff sdc: func_a fast, 475 ports, setup and hold within 3.0 ps (largest difference 0.75 ps)
  handoff sdc: shift slow, 475 ports, setup and hold within 3.0 ps (largest difference 2.54 ps)
  handoff sdc: shift fast, 475 ports, setup and hold within 3.0 ps (largest difference 0.19 ps)
  handoff sdc: PASS
  handoff sdc: FAIL func_a slow: 130 port slacks differ by more than 2.5 ps   (test: budget 410 to 420 ps)
  3 passed, 0 failed                                                         (tests/test_handoff_sdc.sh)

.. list-table:: Port slack in ps, on the layout of run 015
   :header-rows: 1

   * - Figure
     - Old tables (run 015's figures)
     - Run 025
     - Sign-off (run 022)
   * - Configuration outputs, setup at SS
     - 71.7
     - 60.6
     - 60.6 (``m_cfg_data[17]``)
   * - Coefficient outputs, setup at SS
     - 68.7
     - 78.8
     - 78.8
   * - Configuration inputs, setup at SS
     - 33.7
     - 29.3
     - 29.3 (``m_cfg_ready``)
   * - Reference inputs / outputs, setup at SS, mode A
     - 108.5 / 198.1
     - 118.4 / 210.6
     - 118.4 / 210.6
   * - Observation outputs, setup at SS, mode A
     - 208.0
     - 213.6
     - 213.6
   * - Configuration inputs, hold at FF
     - 19.7
     - 15.4
     - 15.4 (``s_cfg_data[14]``)
   * - Shift, every data and test input, hold at FF
     - 17.2
     - 11.3
     - 11.3 (``s_cfg_data[14]``)
   * - Shift, every output, setup at FF
     - 6,482.5
     - 6,393.6
     - 6,393.6 (``scan_out[0]``)
   * - Mean arrival at SS, ``core_clk`` / ``smp_clk`` (A) / ``scan_clk``
     - 302.4 / 331.5 / 352.3
     - 302.8 / 330.9 / 347.9
     - 302.8 / 330.9 / 347.9
   * - Hand-off SDC against the project's SDC, largest port difference
     - 0.01 (both in one session with two corners)
     - 2.54 (one corner a session)
     - not applicable

The reference registers written one corner a session differ from those that the session
with both corners chose, and so does each budget's resolved reference by the old
register's offset from the true mean:

.. list-table:: Hand-off reference registers and their offset from the mean, SS / FF in ps
   :header-rows: 1

   * - Clock
     - Both corners in one session (old)
     - Offset
     - One corner a session (run 025)
     - Offset
   * - ``core_clk``
     - ``u_array.u_control.perf_count[28]``
     - +0.66 / -0.00
     - ``u_scalar.u_corr.slice_im_re[2][0]``
     - +0.00 / -0.03
   * - ``smp_clk`` (A and B)
     - ``u_pass.u_stage_1.skid_data[6]``
     - +0.02 / +0.18
     - ``u_pass.u_stage_1.skid_data[58]``
     - -0.09 / -0.10
   * - ``scan_clk``
     - ``u_scalar.u_corr.carry_round[1][0]``
     - +2.21 / +3.41
     - ``u_array.u_gram.pipe_field[1]``
     - +0.13 / -0.13

The mixing of corners shifts every ``smp_clk`` arrival by the same amount, so it did not
upset the ranking of the sample registers. The old ``core_clk`` and ``scan_clk`` offsets
come from the old parasitics and clock-gate views. In the session with both corners the
timing of the ports themselves also moved: the old scripts' ``func_a`` port slacks there
differ from their one-corner sessions by up to 1.1 ps (``s_cfg_data`` setup). The hand-off
SDCs' other constraints are unchanged.

Commands
--------

On the working tree of ``27a06b2`` with the changes above, with ``build/flow`` from run 015:

::

  make port-budgets VIEWS_DIR=build/pb/before          # scripts of 27a06b2, func_a and shift at FF only
  make -j2 port-budgets handoff-sdc-check VIEWS_DIR=build/pb VIEWS_THREADS=4
  make handoff-sdc-check VIEWS_DIR=build/pb           # the summary again, at the 3.0 ps tolerance
  VIEWS_DIR=build/pb bash tests/test_handoff_sdc.sh

Besides these, three single sessions in a scratch folder separated the causes, each on
``func_a`` at SS: a copy of the sign-off's own session (its libraries, the final DEF, its
SPEF, the SDC sourced, its analysis settings), which gives the sign-off's figures to 0.01 ps,
and the old ``flow/port_slack.tcl`` in ``sta`` with the sign-off's SPEF, once with the kit's
sequential views and once with the sign-off's copies.

Not run
-------

- ``make views`` as a whole: the timing models, LEF, GDS, netlist and SPEF copies were not
  rebuilt. ``flow/views.tcl`` and the committed ``views/`` did not change.
- The old scripts' sessions of ``func_b`` and of ``shift`` at SS (stopped to keep the
  machine free). Their old figures are those of the old tables.
- Which of the sign-off's session settings moves the choice of the ``core_clk`` reference
  register, and how the 6.7 ps on ``s_cfg_data[14]`` in shift splits between the clock-gate
  views and the parasitics.
- A choice of the hand-off register by its early and late arrival (see Fix), which would
  bring the hand-off SDC nearer the sign-off than 2.5 ps.
- The typical corner, and a whole sign-off run.
