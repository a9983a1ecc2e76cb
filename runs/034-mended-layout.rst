Run 034: layout of the mended correlation
=========================================

OWN-11 (``doc/design_review.rst``) changes the RTL: the build sums the residues of the
correlation's rounding in the ``q`` file, and CG starts from the exact correlation. The block
was laid out again from synthesis with ``make finish`` at eight threads, each try in a copy of
the tree. The last try is a clone of commit ``458ca96``, and its final DEF is ``fde49ac5``
(``fde49ac5fe3eb798ad8764fd53abf3cd``; ``final_unfilled.def`` ``f9589594``). The whole
sign-off of this layout from a clean checkout is run 035.

Synthesis gave 110,335 cells with 24,266 flops, against 109,373 and 23,972 for run 030. The
residue path adds about 290 flops: the residues through the correlation's pipeline and the
``q`` write data, and the two registers of the initial sweep that join ``c`` and ``rho``.

Die area
--------

The first try sized the core, as before, for 63% starting utilization of 18,649 um² of cells
after scan and 19,195 um² of macros:

::

  plan: 110352 instances, standard cells 18649 um2 after scan, macros 19195 um2
  plan: core 300.19 x 200.07 um, utilization 0.630

Its die, 304.506 x 204.39 um, is 62,238 um², over the specification's goal of 62,100 um². At
63% the cells after scan may take at most about 18,556 um² within the goal. The plan now reads
the goal from the specification's limits and, when the die would exceed it, takes the widest
core of the same aspect ratio on the site and row grids whose die fits:

::

  plan: core held to 62100 um2 of die by the die-area goal
  plan: core 299.75 x 199.80 um, utilization 0.632

The die is 304.074 x 204.12 um (62,068 um²), and the starting utilization of 63.2% lies within
the floorplan check's 0.5% of the target. The timing of the first try was read once (``make
route-timing``: setup +18.0 ps at SS, hold +10.2 ps at FF) and the try was then dropped.

Results
-------

Global route ended with no overflow, 5.0% of the die above 100% of what detailed routing can
fill (5.3% on the first try and 2.9% in run 030), and detailed routing with no violation. The
clock ECO stage found no domain over its 60 ps limit and moved no gate. ``make route-timing``
on ``final_unfilled.def``:

::

  PASS  parasitics   3 of 3 items passed, 764 s
  PASS  slack        63 of 63 items passed, 767 s
  figures: period_ns=0.851 setup_slack_ns=0.037411 hold_slack_ns=0.010865

The worst setup path at SS runs from ``s_cfg_valid`` to ``u_seq.u_decoder.remaining[3]`` in
``func_a`` and ``func_b`` (+37.4 ps), and the worst hold path at FF from
``u_scalar.u_corr.total_index[5]`` to a lane's ``hold_pf`` register (+10.9 ps).

``make clock-tree`` passed: insertion at SS 347.7 ps on ``core_clk`` and 394.7 / 396.5 ps on
the sample root in ``func_a`` / ``func_b``, skew 41.4 and 54.5 ps, and a least memory clock
lead of 53.1 ps at SS and 34.4 ps at FF, both at the observation bank. ``make views`` wrote
the views that commit ``180b191`` holds, and its hand-off SDC check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030
     - Run 034
   * - Synthesized cells, flops
     - 109,373, 23,972
     - 110,335, 24,266
   * - Die, starting utilization
     - 61,930 um², 63.0%
     - 62,068 um², 63.2%
   * - Setup slack at SS, hold slack at FF (``make route-timing``)
     - +7.1 ps, +11.7 ps
     - +37.4 ps, +10.9 ps
   * - ``core_clk`` insertion and skew at SS
     - 339.6 ps, 41.8 ps
     - 347.7 ps, 41.4 ps
   * - Sample root insertion at SS, ``func_a`` / ``func_b``, and skew
     - 370.8 / 372.5 ps, 45.9 ps
     - 394.7 / 396.5 ps, 54.5 ps
   * - Least memory lead, SS / FF
     - 64.0 / 39.4 ps
     - 53.1 / 34.4 ps

Tests of the mend
-----------------

With the old correlation (``c`` rounded product by product and ``r0 = i2f(c, -20)``) 15 of
the 38 tests of ``model/tests/test_short_capture.py`` fail, and all pass with the mend. The
bench's ``capture_limits`` run, with ``n16_short_fit`` replayed first, fails on the RTL of
``e917cac``: CG applies 32 iterations against the model's 19, and the coefficients come out
saturated, for example

::

  BENCH ERROR 51989.703 ns: UPDATE_DONE reports 32 iterations, expected 19
  BENCH ERROR 51989.703 ns: coefficient 1 is 8000000080000000, the model gives fffe76c4fffdaf40

Both ran on scratch copies that were not committed.

Not done here
-------------

The flow ran in a clone and not from a clean checkout; run 035 rebuilds it from one. The DRC,
LVS, IR drop, power, the gate-level bench and the crossings were not run on this layout here.
