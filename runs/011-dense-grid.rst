Run 011: memory clock buffers and M6 at 10.8 um
===============================================

Commit ``2e41675``: run 010 with a buffer of its own for each memory's clock on its
register leaf, and the core M6 straps on a 10.8 um pitch, which run 009's drop map called
for (23 to 36 mV in the lane channels, where the M5 straps ran 21.6 um between M6 straps).
Global routing left 4.5% of the die over detailed capacity, as in run 010, and detailed
routing ended with no violation. The flow took 4.5 minutes on 8 threads.

The sign-off's layout and timing checks (``--only placement,macros,grid,routing,
parasitics,power,ir,slack,clocks,electrical,sdc,constrained,exceptions``, 56 minutes at
``-j 4``) passed 12 of the 13 checks:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 007
     - Run 011
   * - Setup slack at SS, ``func_a`` and ``func_b`` (ps)
     - -10.9
     - +25.4
   * - Setup slack at SS, ``shift`` (ps)
     - +165.6
     - +209.3
   * - Hold slack at FF, every mode (ps)
     - +11.2
     - +10.0
   * - Electrical (slew, load, port buffers)
     - 4 items failed
     - 19 of 19
   * - IR drop, VDD / VSS
     - 16.3% / 18.6%
     - 3.22% / 3.60%
   * - Power (mW)
     - 175.7
     - 175.0
   * - Clocks
     - 83.5 ps of clock slew at TT
     - 21 of 21 items (49.8 ps of clock slew at TT)

::

  fail drop/VDD: 3.2199 % (at most 3), 22.5 mV at _136184_ (229.743, 95.31)
  fail drop/VSS: 3.595 % (at most 3), 25.2 mV at _132273_ (229.743, 128.52)

The drop is now within 15 mV over most of the core. The worst points lie at the east edge
of the lanes_high channel, beside the G6 and G7 banks, 21 to 25 mV in the 25 um squares
there. A likely cause, not yet confirmed, is that the core M5 straps stop at the memories'
2 um halo, so the cells at that edge reach their nearest VSS strap over about 11 um of
rail. IR stands in ``signoff/pending`` with these figures.

The project's own checks on this layout: the clock trees pass (``core_clk`` 344.6 ps of
insertion at SS with 53.4 ps of skew, the sample root 383.0 ps in ``func_a`` and 377.3 ps
in ``func_b``, 5.7 ps apart, with 29.5 ps of skew); the SLVT share is 2.0%; the scan shift
passes through all 16 chains (24,148 flops, 28,140 bits checked); the four-state reset
simulation passes on the routed netlist; the floorplan check passes on the final DEF; the
routed netlist is proved equal to the RTL (47 s).
The hold repairs inserted 14,802 hold buffers over the flow, most of them on the memories'
inputs. Run 015's record counts the hold cells left in this final layout as 14,727.
Not run on this layout: the sign-off's function checks, gate-level simulation, its
equivalence and RTL checks, crossings, structure, DRC and LVS, which run 007 passed on the
previous layout with the same RTL.

The sign-off's summary of this run:

::

  PASS  placement    4 of 4 items passed, 93 s
  PASS  grid         7 of 7 items passed, 159 s
  PASS  macros       11 of 11 items passed, 1291 s
  PASS  electrical   19 of 19 items passed, 1338 s
  PASS  parasitics   3 of 3 items passed, 1340 s
  PASS  slack        63 of 63 items passed, 1348 s
  PASS  power        6 of 6 items passed, 1348 s
  FAIL  ir           0 of 2 items passed, 1649 s
  PASS  routing      6 of 6 items passed, 2076 s
  PASS  exceptions   3 of 3 items passed, 3335 s
  PASS  constrained  26 of 26 items passed, 3335 s
  PASS  clocks       21 of 21 items passed, 3336 s
  PASS  sdc          35 of 35 items passed, 3336 s
  SIGNOFF FAIL dpd_estimator (not signed off): 12 passed; failed: ir; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, antenna, drc, lvs, corners, rebuilt, levels, goals, faults, record
