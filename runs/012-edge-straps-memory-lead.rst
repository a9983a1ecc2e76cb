Run 012: edge straps and memory clock lead
==========================================

Commits ``1f2dece`` and ``c207794`` (the latter's hold repair on global routes still
padding, as in run 011). Two classes of run 011 were fixed at their cause here: the static
IR drop and the hold buffers.

Static IR drop
--------------

Run 011's drop map put the worst cells on the last row segment at the east edge of the
lanes_high channel (x = 229.9 um), beside banks G6 and G7. The grid's own shapes were read
from ``final.odb`` around that channel. The core M5 pairs stand at x = 208.8 and 219.6 um,
and the next one, at 230.4 um, falls inside the banks' 2 um keep-out and is cut with it.
The rows end at 229.93 um, so the cells there reached an M5 pair over 10.3 um of M1 and
M2 rail. Along row y = 95.31 um the drop on VDD was 3.8 mV at the pair and rose to 22.5 mV
at the row end; on VSS (row y = 128.52 um) it rose from 8.3 to 25.2 mV. The M6 and M7
straps do cross that edge, but M6 joins the rails only through M5, so they could not help.
The cause named in run 011's record is therefore confirmed. The west edge of the same
channel (200.2 um, 8.6 um from a pair) gave 21 mV.

``flow/power_grid.tcl`` now adds an M5 pair 0.5 um inside every row end beside a memory,
unless a core pair already stands within 3 um of it. That gave seven pairs (x = 40.6,
62.9, 159.8, 200.7, 228.9, 276.4 and 290.4 um). The M6 and M7 pitch, the bump model and
the memories' powers are as before, and global routing has no overflow.

::

  run 011  drop/VDD 3.22 % (22.5 mV)   drop/VSS 3.60 % (25.2 mV)
  run 012  drop/VDD 1.74 % (12.2 mV)   drop/VSS 2.13 % (14.9 mV)

Hold and the memories' clocks
-----------------------------

The hold cells of run 011 were traced forward to the register or memory pins they feed:
8,232 fed memory inputs, 4,132 scan inputs and 2,133 data inputs. A hold path into bank G6
at FF showed the cause: the bank's clock arrived at 236.6 ps, after three leaf buffers and
its own buffer, against 178.9 ps at the launching register. With the bank's 50 ps of hold
and 8 ps of uncertainty, that asked about 100 ps of data delay against a clock-to-output
of 46 ps. The second cause was the don't-use pattern ``*xp*_ASAP7*``, which bars the kit's
hold cells HB1xp67 to HB4xp67, so hold repair could only chain BUFx2 cells.

``flow/cts.tcl`` now taps each memory's own clock buffer on the tree net above its nearest
register at which the memory leads the earliest of its launching registers by at least
50 ps at SS. The lead is derived in the plan's clocking section. The hold cells are freed
for each ``repair_timing -hold`` and barred again after it. Tree stage, SS, from the log:

::

  cts: u_array.u_gram.u_bank_6.u_ram clocked at 256.4 ps, 52.5 ps ahead of the earliest of its 138 launching registers (308.9 ps), tap 4 levels above the leaf of u_scalar.u_corr.merge_valid$_SDFF_PP0_
  cts: u_capture.u_obs_bank.u_ram clocked at 265.9 ps, 50.7 ps ahead of the earliest of its 138 launching registers (316.5 ps), tap 4 levels above the leaf of u_array.u_control.sel_a\[97\]$_DFF_P_

Hold cells on memory inputs fell from 8,232 to 47. The tree stage's hold repair inserted
2,891 cells (run 011: 9,420). But the hold repair on global routes inserted 4,119 cells for
28 failing ends, because it pads ends that meet its margin narrowly, and scan inputs then
carried 6,475 of the 9,646 hold cells. Run 013 removes that padding.

Sign-off's ``--only grid,routing,parasitics,slack,power,ir,clocks,electrical`` on this
layout passed grid, routing, parasitics, slack, power and electrical. ir failed only on
the two stale pending rows (nothing failed under them), and clocks was stopped unfinished.
Setup at SS was +26.8 ps in ``func_a`` and ``func_b`` and +192.8 ps in ``shift``. Hold at FF
was +9.4 ps in every mode, at ``u_pass.u_stage_2.out_data[47]/SI``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 012
   * - Static IR drop, VDD / VSS
     - 3.22% (22.5 mV) / 3.60% (25.2 mV)
     - 1.74% (12.2 mV) / 2.13% (14.9 mV)
   * - Hold cells in the layout (on memory inputs)
     - 14,727 (8,232)
     - 9,646 (47)
   * - Hold cells inserted at the tree stage
     - 9,420
     - 2,891
   * - Placed cells (fill, taps and decaps aside), ``runs.csv``
     - 138,291
     - 133,230
   * - Setup at SS, ``func_a`` and ``func_b`` / ``shift`` (ps)
     - +25.4 / +209.3
     - +26.8 / +192.8
   * - Hold at FF, every mode (ps)
     - +10.0
     - +9.4

The 14,727 hold cells of run 011 are those in its final layout, as run 015's table gives
them. Run 011's own record counts the 14,802 that its hold repairs inserted over the flow.

Not run on this layout: the clocks check, which was stopped unfinished, and every other
sign-off check (placement, macros, sdc, constrained, exceptions, the function checks,
equivalence, DRC and LVS). No result of the project's own checks (clock trees, scan shift,
reset simulation, SLVT share, floorplan) is recorded for it. The drop at the row ends
beside the register files was not examined, only that beside the bank columns (run 022's
record gives the drop at the files).
