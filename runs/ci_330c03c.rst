ci_330c03c: CI on a clean clone of 330c03c
==========================================

``.ci/run`` on a fresh clone of commit ``330c03c`` with an empty HOME and no
other run on the machine: 25 of 25 steps passed in 1,202 seconds (20 min
2 s of wall time, 149 min of user time).

Against ci_657fdf1 the checkout differs in the interface document, run
records and the README only, and the flow's figures are the same.

.. code-block:: text

   == routed_tx
   lag_tx: 1 gcell edges over their free tracks in build/lag_tx/5_route.log  listed
   lag_tx: congestion total of 8 over the adjusted capacity in build/lag_tx/5_route.log  listed
   ...
   25 passed, 0 failed

The sign-off command's function, early and frozen checks ended SIGNOFF
PARTIAL at every level, which is what ``--only`` and ``--early`` give, and no
check failed. ``lock`` has nothing to compare in a clone that stands alone.
Flat timing, the whole sign-off and ``make signoff`` were not run.
