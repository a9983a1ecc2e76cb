Run 023: CI with the FIFO proof and the routed early run on seven workers
=========================================================================

In run 021's CI the early run on the routed design ended last, at 43 minutes. Its three
workers were all held by the check that waited on one mode's constraint audit, so the three
audits (six minutes each) ran one after the other, with the rest of the machine idle for
the last twelve minutes. This run gives that early run seven workers and adds the capture
FIFO proof (``make fifo-proof``, ``make fifo-proof-test``) to CI.

Trial alone
-----------

``make early-routed EARLY_ROUTED_THREADS=7`` on run 022's build, with nothing else
running but a two-core proof, ended in 13 min 23 s (``sdc`` at 797 s). The three audits ran
together from 15:01 to 15:08, and the machine never held more than 9 GB.

Result
------

``.ci/run`` on a clean clone of ``d212a32``, as root with an empty ``HOME``, on this
machine with nothing else running:

::

  formal: prove_addr2 PASS
  formal: cover_addr2 PASS
  formal: 88 s, log in /tmp/ci4/build/formal/proof/sby.log
  5 passed, 0 failed
  PASS  mutants      2 of 2 items passed, 1195 s
  PASS  sdc          35 of 35 items passed, 962 s
  PASS  slack        63 of 63 items passed, 984 s
  PASS  routing      6 of 6 items passed, 1176 s
  ci: passed after 1975 s

.. list-table::
   :header-rows: 1

   * - Step
     - Run 021 (minutes)
     - Run 023 (minutes)
   * - Flow to the unfilled routed DEF
     - 12.3
     - 13.0
   * - Early run on the routed design
     - 43.2
     - 29.4
   * - Slack (``route-timing``)
     - 28.0
     - 29.8
   * - Layout checks (``route-check``)
     - 30.9
     - 33.0
   * - ``make ci``
     - 43.1 (2,582 s)
     - 32.9 (1,975 s)

The layout checks now end last. The most memory in use was 43 GB of 47, against 35 GB in
run 021, while the early run's seven sessions, the nine slack sessions and the routing
check ran together.

Not done
--------

- The headroom is 4 GB on this machine's 47. A runner with less memory would need
  ``CI_EARLY_ROUTED_THREADS`` lowered again, which costs the twelve minutes back.
- The statement of work aims at 30 minutes, and this is 33. The routing check's tiles
  (1,176 s) now set the time.
- The reference FIFO's size (``ADDR_W`` 3) is proved only by ``make fifo-proof
  FORMAL_TASKS=prove_addr3`` (301 s), outside CI.
