ci_657fdf1: CI on a clean clone of 657fdf1
==========================================

``.ci/run`` on a fresh clone of commit ``657fdf1`` with an empty HOME and no
other run on the machine: 25 of 25 steps passed in 1,202 seconds.

New against ci_807d4ff: the routed gates of the partition and of its ECO
are make targets that read the partition's route log, and every gate judges
a listed miss against the figure of its pending row.

.. code-block:: text

   == routed_member
   lag_member: congestion total of 0 over the adjusted capacity in build/lag_member/5_route.log  ok
   PASS
   == routed_tx
   lag_tx: 1 gcell edges over their free tracks in build/lag_tx/5_route.log  listed
   lag_tx: congestion total of 8 over the adjusted capacity in build/lag_tx/5_route.log  listed
   ...
   PASS
   25 passed, 0 failed

The sign-off command's function, early and frozen checks ended SIGNOFF
PARTIAL at every level, as ``--only`` and ``--early`` give, with no failed
check. ``lock`` has nothing to compare in a clone that stands alone. Flat
timing is not in CI, and was run on its own (``flat_sram_derate_01``).
