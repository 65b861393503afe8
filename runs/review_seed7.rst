review_seed7: review draw with seed 7 on the release 1.0 layouts
===============================================================

Runs: ``signoff run`` with ``--seed 7``, checks drc and mutants, each with its
own ``--out``, on the release 1.0 layouts of both levels. The run outputs are
no longer on the machine; the figures are those that the runs printed.

.. list-table::
   :header-rows: 1

   * - Level
     - drc
     - mutants
   * - lag_member
     - PASS, 36 of 169 windows
     - PASS; survivors 0, 6, 20, 31 (all) and 95, 104 (control)
   * - lag_tx
     - PASS, 404 of 2016 windows (3,799 s)
     - FAIL, 1 of 2 items
   * - lag_tx4
     - not run
     - not run

Survivors at lag_tx, each open without a test that kills it:

- 29 (all): credit_pools, ``report_valid[4]`` stuck at 0.
- 99 (control): ring_node, ``reg_request`` stuck at 1 on member 4.
- 104 (control): reset_control, ``core_synchronized && core_stage`` stuck
  at 1, reaching ``in_ready`` of the ingress skid buffer.
- 109 (control): member_link, ``ack_distance <= sent_distance`` stuck at 1.

No DRC marker was drawn. Each survivor needs a better bench run; the design
is not changed for them.
