Run 008: a tighter skew bound for the tree builder
==================================================

Run 007 measured 58.2 ps of skew on ``core_clk`` at SS against the 60 ps limit. With
``-max_skew 25`` in place of 40 the builder's own estimate got worse, not better:

.. list-table::
   :header-rows: 1

   * - ``core_clk`` at SS, builder's estimate
     - ``-max_skew 40`` (run 007)
     - ``-max_skew 25``
   * - Latency (ps)
     - 266.2 to 296.4
     - 302.2 to 345.5
   * - Skew (ps)
     - 30.3
     - 43.3

The bound stays at 40 ps, and the run was stopped after the tree stage.
