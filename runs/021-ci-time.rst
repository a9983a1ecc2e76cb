Run 021: make ci under the hour
===============================

After run 020, ``make ci`` still took 76 minutes on the landing of ``f0b1ffb`` (4,546 s),
and 80 on this machine. The sign-off's route checks set that time. This run finds why they
ran about three timing sessions at a time, and what of their 65 minutes the landing needs.

Cause
-----

The sign-off starts a tool run on a database only while its memory estimate fits in 80% of
the machine's memory: 60 bytes for its own process and 22 for each run, per byte of the
database that it exports from the DEF. The final DEF holds 658,642 instances, of which
519,934 are fillers, and its exported database is 264.5 MB. On this machine (50.7 GB) that
allows three timing sessions at once, so the nine sessions, one for each mode and corner,
ran in three waves of about ten minutes.

The fillers cost the timer little. One session's load and first timing update, timed by
hand in OpenROAD on the same database and SPEF at SS, took 271 s with the fillers and 252 s
with them deleted, at 2.7 GB. Their weight is in the sign-off's estimate, not in the work.

The second cost is the whole run's constraint audit, one for each mode, which starts when
all nine sessions have ended. With parasitics loaded it searches from each port before and
after the exceptions, and took 31 minutes a mode in run 020, where the third mode's audit
also waited for the memory of the first two.

Fix
---

``flow/finish.tcl`` writes ``final_unfilled.def`` ahead of fill, and the sign-off
configuration reads the DEF that the variable ``layout`` names (``final`` unless CI gives
another). Without the fillers the exported database has 138,708 instances and 149.4 MB, and
all nine sessions fit at once. The routed checks now run as three sign-off runs side by side
on that DEF, each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Cores
   * - ``make route-check``
     - placement, macros, grid, routing
     - 4
   * - ``make route-timing``
     - parasitics, slack
     - 9
   * - ``make early-routed``
     - the early run (lock, sdc, constrained, exceptions, taps) on the routed DEF
     - 3

The early run judges the same SDC, unconstrained endpoints and exception matches as the
whole run, with ideal clocks and without parasitics, and on the routed netlist. What only the
whole run judges (the reference pins of the port budgets, what a port delay counts from and
the clock latencies) stays in ``make signoff``. The early run on the placed design is kept.

Trials
------

Each trial read the ECO database of run 015's layout as rebuilt on this machine (final DEF
``d859cab7``), written to DEF ahead of fill by hand. That DEF equals the ``final_unfilled.def``
that the flow now writes (md5 ``90989b83``). The trials ran with the configuration of this
run, partly side by side:

.. list-table::
   :header-rows: 1

   * - Sign-off run on the unfilled DEF
     - Slack judged
     - Routing judged
     - Run ended
   * - placement to constrained, one run, ``-j 8`` (eight sessions at once, held by cores)
     - 1,418 s
     - 1,669 s
     - 3,565 s (audits)
   * - placement to slack, one run, ``-j 10`` (nine sessions at once)
     - 967 s
     - 1,720 s
     - 1,720 s
   * - early run, ``-j 4``
     -
     -
     - 1,484 s

In the one run without audits the routing check's tiles waited ten minutes for the memory
that the sessions held, so the layout checks and the slack check became two runs.

Result
------

``.ci/run`` on a clean clone of ``4bfdd4a``, as root with an empty ``HOME``, on this machine
with nothing else running:

::

  PASS  mutants      2 of 2 items passed, 1112 s
  PASS  slack        63 of 63 items passed, 929 s
  PASS  routing      6 of 6 items passed, 1102 s
  PASS  constrained  26 of 26 items passed, 1839 s
  ci: passed after 2582 s

.. list-table::
   :header-rows: 1

   * - Step
     - End (minutes from the start)
   * - Flow to fill
     - 12.3
   * - Function checks
     - 18.7
   * - Early run on the placed design
     - 19.2
   * - Slack (``route-timing``)
     - 28.0
   * - Layout checks (``route-check``)
     - 30.9
   * - Early run on the routed design
     - 43.2

``make ci`` passed in 43 minutes (2,582 s), against 80 minutes (4,792 s) in run 020 on the
same machine. The most memory in use was 35 GB of 47, while the nine sessions ran. The
flow's final DEF and the figures of every check equal run 015's.

The whole sign-off after the change
-----------------------------------

The configuration now names the DEF through a variable, so ``make signoff`` was started on
commit ``9691735`` with the existing ``build/`` (only the finish stage reran, and its final
DEF is again ``d859cab7``). Every project script passed: the hand-off views, the scan shift
through all 16 chains, the four-state reset simulation on the RTL and the routed netlist,
the clock-tree targets, the SLVT share (2.1%), the floorplan check and each script's test on
its bad inputs. When this record was written, 2 h 50 min in, the whole run had passed 24
checks with none failed (lock, rebuilt, size, design, structure, equiv, grid, crossings, lvs,
coverage, placement, bench, rtl, parasitics, electrical, slack, corners, macros, power, ir,
exceptions, constrained, clocks and sdc; frozen and antenna not applicable). Its drc,
gatesim, mutants, goals, faults, levels and record checks had not ended, and the run was not
finished, so it gives no verdict.

Not done
--------

- The early run on the routed design ended last. At ``-j 3`` its three audits ran one after
  the other (six minutes each) because each of its three workers waited on the same mode's
  audit. At ``-j 7`` they would run together and end about twelve minutes earlier, with about
  8 GB more in use at the peak; that was not tried, so the 47 GB of this machine keep their
  headroom.
- CI's layout checks no longer see the fillers. Their rails, and the supplies' connection
  through them, are judged only by the whole run on ``final.def`` in ``make signoff``. The
  floorplan check in CI still reads ``final.def``.
- The statement of work aims at 30 minutes; this is 43. No check was left out of CI to reach
  it, and the whole run's audit with parasitics moved from CI to ``make signoff`` only.
- The landing's own CI time is the measurement that counts; it was not known when this
  record was written. The landing of ``0cc1e69`` passed CI in 2,450 s (41 minutes).
- The whole run on this configuration was cut off here; run 022 ran it to its end on
  ``0cc1e69`` (SIGNOFF PASS under the release bars).
