Run 008: a tighter skew bound for the tree builder
==================================================

Run 007 measured 58.2 ps of skew on ``core_clk`` at SS against the 60 ps limit. With the
tree builder's skew bound at 25 ps in place of 40 ps, the builder's own estimate got worse,
not better:

.. list-table::
   :header-rows: 1

   * - ``core_clk`` at SS, builder's estimate
     - Skew bound 40 ps (run 007)
     - Skew bound 25 ps
   * - Latency (ps)
     - 266.2 to 296.4
     - 302.2 to 345.5
   * - Skew (ps)
     - 30.3
     - 43.3

The bound stays at 40 ps, and the run was stopped after the tree stage.
