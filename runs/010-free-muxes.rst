Run 010: clock muxes free, test_mode repaired
=============================================

Commit ``2e41675`` without the memories' clock buffers and with M6 at 21.6 um: run 009 with
the muxes free to move and the case analysis on ``test_mode`` lifted for the
repair on the global routes. The routing stayed clean (4.5% of the die over capacity at
global route) and the clock-tree script passed at SS:

.. list-table::
   :header-rows: 1

   * - Root
     - Insertion (ps)
     - Skew (ps)
   * - ``core_clk``
     - 355.5
     - 48.9
   * - Sample root, ``func_a`` / ``func_b``
     - 403.8 / 404.6
     - 58.1

Run 011 adds the memories' clock buffers and the denser M6 straps; the sign-off's layout
checks on this run were stopped in favour of run 011's.
