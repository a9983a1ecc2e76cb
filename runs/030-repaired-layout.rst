Run 030: layout of the repaired RTL
===================================

The four design repairs of OWN-7 to OWN-10 (``doc/design_review.rst``) change the RTL, so the
block was laid out again from synthesis with ``make finish`` at eight threads. Each try below
ran in a copy of the working tree, and each change that it led to was committed before the
next. The flow of the last try equals commit ``87559a6``, and its final DEF is ``d6f68826`` (``d6f68826c79e3e491da446d6306695d5``; ``final_unfilled.def`` ``743e479e``).

Synthesis gave 109,373 cells with 23,972 flops, against 109,532 and 24,175 for release 1.0
(run 028). The build terms are 11 bits wide in 16-bit fields, and the correlation's rounding
keeps 7 fewer bits.

Memory clocks
-------------

The first try built the trees as release 1.0 did: each memory's clock hung on a tree net above
its nearest register, through one buffer beside the memory, and a memory that fell short of
its lead had its tap moved one level up, at most five times. On the new netlist the leaves came
20 ps earlier, so every tap started one level higher, and the taps that several memories share
grew late together, because each carried the wires to buffers beside all of those memories.
Each round moved more taps up and made all memories later:

::

  cts: u_scalar.u_r_file.u_rf clocked at 494.1 ps, -197.3 ps ahead of the earliest of its 242 launching registers (296.7 ps), tap 7 levels above the leaf of u_array.pipe_pf\[41\]$_DFF_P_
  clock tree: slow func_a core_clk, 20008 registers, latest 645.3 ps, earliest 369.7 ps, skew 275.6 ps

A second buffer for each memory, beside the tap's driver, now drives the wire to the buffer
beside the memory, so that a tap carries a short stub alone. With that, the leads at the tree
stage were 53.1 ps or more, but routing took up to 6.7 ps back, and ``make clock-tree`` read
46.4 ps at the ``q`` file at SS, against 50. Aiming at 60 ps with the same one-level moves sent
the taps to the children of the root, and ``core_clk`` arrived 435.8 ps late after routing. The
tree stage now tries each memory's tap on every net below the root, from the leaf up, keeps
the lowest that gives 60 ps (``MEMORY_TAP_LEAD``, 10 ps over the lead that ``make clock-tree``
holds), and uses the largest clock buffer at both ends. Every memory then led by 63.4 to 89.4 ps
at the tree stage.

Port paths
----------

``make route-timing`` on that layout failed setup at SS by 3.7 to 4.3 ps in ``func_a`` and
``func_b``, on three endpoints in the packet decoder that ``s_cfg_valid`` reaches. The routed
repair read the same path at +51.7 ps, so neither its setup margin of 20 ps nor one of 32 ps
took it up. In the sign-off's reading the port buffer drives 7.7 fF of wire towards the
sequencer, and in the repair's 0.5 fF. The ECO stage now sizes the configuration inputs' port
buffers from ``BUFx2`` to ``BUFx6f`` before the repair, which routes them again (15 buffers),
and the repair's setup margin is 32 ps.

Results
-------

The sign-off's layout and timing checks ran on ``final_unfilled.def`` (``make route-check``,
``make route-timing``), and the project's own checks on the final layout (``make clock-tree``,
``make views``, ``make port-budgets``):

::

  PASS  placement    4 of 4 items passed, 23 s
  PASS  grid         7 of 7 items passed, 60 s
  PASS  macros       11 of 11 items passed, 275 s
  PASS  routing      6 of 6 items passed, 512 s
  figures: die_area_um2=61930 core_area_um2=59756 cell_area_um2=20525 wire_length_um=1.2005e+06
  PASS  parasitics   3 of 3 items passed, 387 s
  PASS  slack        63 of 63 items passed, 389 s
  figures: period_ns=0.851 setup_slack_ns=0.007124 hold_slack_ns=0.011694
  clock tree: PASS
  handoff sdc: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (runs 015 and 028)
     - Run 030
   * - Synthesized cells, flops
     - 109,532, 24,175
     - 109,373, 23,972
   * - Die, cells (fill, taps and decaps aside), in um²
     - 62,023, 20,509
     - 61,930, 20,525
   * - Setup slack at SS, hold slack at FF (sign-off reading)
     - +29.1 ps, +11.3 ps
     - +7.1 ps (``m_cfg_ready``), +11.7 ps
   * - ``core_clk`` insertion and skew at SS
     - 358.4 ps, 53.5 ps
     - 339.6 ps, 41.8 ps
   * - Sample root insertion at SS, ``func_a`` / ``func_b``, and skew
     - 389.8 / 389.4 ps, 44.2 ps
     - 370.8 / 372.5 ps, 45.9 ps
   * - Least memory lead, SS / FF
     - 61.9 / 34.6 ps
     - 64.0 / 39.4 ps
   * - Hand-off SDC against the project's, largest port difference
     - 2.54 ps
     - 1.21 ps

The port slack tables of ``doc/integration.rst`` now come from this run's ``make
port-budgets``. The configuration inputs keep 7.1 ps of setup at SS (``m_cfg_ready``, against
29.3 ps on the old layout) and the coefficient input 26.0 ps (``m_coef_ready``, against 61.1
ps). The reset pins now drive repair buffers, and the slack of the reset paths fell from 810
and 736 ps to 679 and 579 ps.

Not done here
-------------

The flow of each try ran in a copy of the working tree and not from a clean checkout. The
whole sign-off of this layout, from a clean checkout, is run 031. The DRC, LVS, IR drop,
power, the gate-level bench and the crossings were not run on this layout here.
