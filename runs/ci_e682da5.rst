ci_e682da5: CI on a clean clone with the partition ECO
======================================================

Run: ``.ci/run`` on a fresh clone of commit ``e682da5`` with an empty HOME,
its build folder empty at the start. The whole sign-off of the ECO'd
partition and both tops' sign-off runs shared the machine, with a load of 20
to 30 on its 15 cores, so the time is far above a run alone.

.. code-block:: text

   PASS eco_member
   PASS routed_member_eco
   PASS handoff_member_eco
   PASS equivalence_member
   PASS scan_shift_member
   PASS frozen_member_eco
   PASS function_member
   PASS function_tx
   PASS function_tx4
   25 passed, 0 failed
   real    70m35.576s

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``flow_member`` (the released partition from its sources)
     - 5 min 35 s
   * - ``eco_member`` (``make member-eco``: synthesis, patch, place, route,
       boundary stage, final, GDS, LEF and three timing views)
     - 3 min 30 s
   * - ``handoff_member_eco``
     - 1 min
   * - ``flow_top`` (``lag_tx`` to GDS)
     - 50 min, against about 27 alone
   * - the whole run
     - 4,236 s

The ECO stage adds about five minutes to a run alone: the ECO itself, its
hand-off, and the frozen and equivalence checks, which run in the
background. The function checks now run the ECO'd partition's configuration
and the current bench at every level, and all passed.
