review_seed7: review draw with seed 7 on the release 1.0 layouts
===============================================================

Runs: ``signoff run`` with ``--seed 7``, checks drc and mutants, each with its
own ``--out``, on the release 1.0 layouts of both levels and on the layout of
``lag_tx4`` of commit ``6ac5113`` (with the testbench of that commit). The
1.0 runs' outputs are no longer on the machine; their figures are those that
the runs printed.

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
     - PASS, 202 of 1008 windows (3,390 s)
     - FAIL, 1 of 2 items: all 23 of 30 (76.7%, bar 85%), control 18 of 20
       with one more proved equivalent (1,235 s)

Survivors at lag_tx, each open without a test that kills it:

- 29 (all): credit_pools, ``report_valid[4]`` stuck at 0.
- 99 (control): ring_node, ``reg_request`` stuck at 1 on member 4.
- 104 (control): reset_control, ``core_synchronized && core_stage`` stuck
  at 1, reaching ``in_ready`` of the ingress skid buffer.
- 109 (control): member_link, ``ack_distance <= sent_distance`` stuck at 1.

Survivors at lag_tx4, each open without a test that kills it:

- 3 (all): aging, ``drained_channel == channel`` stuck at 1 for channel 0
  in member 3.
- 7 (all): replay buffer, ``raw_respray`` stuck at 0 in member 0.
- 9 (all): credit pools, the smallest-pool comparison of the rebalancing
  mover stuck at 0.
- 10 (all): re-spray control, ``older[2]`` stuck at 0 in the choice of the
  member to resume.
- 17 (all): pick, ``!eligible[j] | order[i][j]`` stuck at 0 in ``in0_member``.
- 27 (all): reset control, ``core_synchronized && core_stage`` stuck at 1,
  reaching ``in_ready`` of the ingress skid buffer (as survivor 104 at lag_tx).
- 29 (all): 72/64 decoder of member 1, bit 6 of a column constant inverted.
- 96 (control): 32/26 decoder of member 1, ``|flip`` stuck at 0 in
  ``corrected``.
- 100 (control): re-spray control, ``state == DISCARD`` stuck at 0 in
  ``queue_discard``.

The derivative's default draw (signoff_lag_tx4_02) passes, 27 of 30 and 20
of 20, and this draw falls under the bar. Survivors 27 and 104 are the same
fault at both tops. No DRC marker was drawn. Each survivor needs a better bench run; the design
is not changed for them.
