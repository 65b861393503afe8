top_early_01: early sign-off of the top's constraints on the placed layout
==========================================================================

The early sign-off run (``signoff run signoff/lag_tx.toml --early``) read
the placed DEF of top_place_03 in both modes with ideal clocks.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  constrained  12 of 12 items passed
   SIGNOFF PARTIAL lag_tx (not signed off): 5 passed

Two earlier runs on the same day decided the constraints as they stand:

========================================  ===================  ============
Run                                       Failed               Cause
========================================  ===================  ============
Scan ports timed in shift mode only       constrained: 128     member scan
                                          inputs without a     inputs had
                                          delay in func mode   no delay
Delays on every port in both modes        sdc: driver, load,   the
                                          shift-mode budgets   configuration
                                                               had no port
                                                               entries
========================================  ===================  ============

The constraints now give the scan ports a fifth of each mode's period with
false paths in func mode, and the configuration gives every port its driver
and load and holds shift mode to the tightest port budget.

Not judged: the partitions' paths, because the configuration names the slow
view ``lag_member_SS.lib`` while the partition's flow writes
``lag_member_slow.lib``, and the 128 partition scan outputs, whose drivers
sit inside the partition. Slack, clocks and electrical rules wait for the
routed layout.
