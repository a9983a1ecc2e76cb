Run 020: the time of make ci
============================

``make ci`` took 58 minutes on a clean clone of ``bcaad4f`` (3,491 s) and 67 minutes on the
landing of ``287c2ae`` (4,027 s), over the hour that the closure allows. Its seven checks ran
one after the other. Timed one by one on this machine (commit ``287c2ae``, with the clock-gating
sessions and an annotated simulation of run 019 running beside them, so the figures are high):

.. list-table::
   :header-rows: 1

   * - Step
     - Time (min)
     - Threads used
   * - Function checks: lock, design, bench, coverage, mutants (``make function``, ``-j 8``)
     - 14.3
     - about 5 on average, one for most of the mutants
   * - Reference model (``make model``)
     - 0.7
     - 2
   * - Flow to fill (``make finish``)
     - 10.4
     - 8
   * - Early sign-off of the placed design (``make early``)
     - 12.8
     - 1 to 2, for the constraint audit
   * - Floorplan check and its test
     - 0.5
     - 1
   * - Route checks (``make route-check``, ``-j 4``)
     - over 60; stopped at 74 during the constraint audit
     - 4
   * - Equivalence (``make equivalence``)
     - 1.2
     - 4

The route checks set the time. Their timing runs nine sessions, one for each mode and corner,
at one thread each, after the sign-off's own extraction, and the constraint audit of each
mode starts only when those sessions are done and takes 20 minutes or more at one thread. The
function checks and the early sign-off need only the RTL and the placed design.

The fix runs the same seven checks in one make call with ``-j 6 -k -O``: the function checks
and the reference model beside the flow, the early sign-off as soon as the design is placed,
and the route checks at ``-j 8`` (``CI_ROUTE_THREADS``) beside equivalence and the floorplan
check once the flow has written the routed design. No check was dropped, and each still fails
the target. A first version ran the route checks' constraints as a sign-off run of its own;
that run repeated the nine timing sessions and ended later than the single run, so it was
taken back (commit ``5f21f76``).

Result
------

``.ci/run`` on a clean clone of ``5c8c817``, as root with an empty ``HOME``, on this machine
while two annotated simulations of run 019 ran beside it at lower priority:

::

  00:44:23 PASS  mutants      2 of 2 items passed, 969 s
  01:48:03 PASS  slack        63 of 63 items passed, 2028 s
  01:48:03 PASS  constrained  26 of 26 items passed, 3912 s
  01:48:03 PASS  sdc          35 of 35 items passed, 3914 s
  01:48:03 PASS  routing      6 of 6 items passed, 4132 s
  01:48:03 ci: passed after 4792 s

.. list-table::
   :header-rows: 1

   * - Step (minutes from the start)
     - Start
     - End
   * - Function checks and reference model
     - 0
     - 16
   * - Flow to fill
     - 0
     - 11
   * - Early sign-off
     - 7
     - 15.5
   * - Equivalence, floorplan check
     - 11
     - 12.5
   * - Route checks
     - 11
     - 80

The flow's final DEF equals run 015's (md5 ``d859cab7``), so the clean clone on this machine
rebuilt the signed-off layout. Every check passed, in 80 minutes (4,792 s), against over 114 minutes for the same steps one
after the other on this machine (the sum of the times above, the route checks not counted to
their end). The route checks alone set the time. The sign-off runs their timing sessions
about four at a time whatever ``-j`` is given, so ``-j 8`` did not shorten them: the nine
sessions took 30 minutes, the three constraint audits that follow them 25 more, and the
routing check's tiles ran one at a time after them. The other six checks end within 16
minutes, so on a machine where the route checks take what the landing of ``287c2ae`` implies
(its 67 minutes less 40 for the other steps, about 27), ``make ci`` should take about 40
minutes. That is a projection. The landing's own CI time is the measurement.

Not done
--------

- The route checks were not split further. Two sign-off runs of disjoint checks were started
  side by side on the same layout, at ``-j 8`` each, after the CI run: placement, memories,
  supplies and routing passed in 19 minutes (1,132 s), and parasitics and slack in the other
  passed after 34.5 minutes (2,068 s), as in the single run, with the constraint audits still
  to come when this record was written. The split would save only the few minutes by which
  the routing tiles trail the audits, and was not adopted without a whole CI run of it.
- No check was moved out of CI and none was replaced by an own script.

Run 021 found why the route checks ran three sessions at a time, and brought ``make ci`` to 43
minutes on this machine (``runs/021-ci-time.rst``).
