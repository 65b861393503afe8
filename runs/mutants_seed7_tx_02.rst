mutants_seed7_tx_02: the seed-7 draw at lag_tx on the bench of main
====================================================================

``signoff run signoff/lag_tx.toml --only mutants --seed 7 -j 6`` on commit
``2071b4d`` (its own ``--out``), in 595 s with no other run on the machine.
The bench is that of ``bench_seed7_02``, whose checks were added after
release 1.2 and whose pin check aimed at this draw's survivor 96 had not been
seen to fail.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 593 s
   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   96,control,caught,test=rejoin,"rtl/lag_member_health.sv:56: '!failure' stuck at 1,
      in the logic of g_member[7].u_member.u_aging.running"

==========================  ===============================  ==================
Figure                      release 1.2 bench                this run
                            (``error_capture_bench``)
==========================  ===============================  ==================
all mutants                 27 of 30                         27 of 30
control mutants             19 of 20                         20 of 20
survivors                   2, 5, 18, 96                     2, 5, 18
==========================  ===============================  ==================

Mutant 96 holds member 7's aging ``running`` high in its failure cycle, so
one more beat leaves in the cycle in which ``mac_link_reset`` rises. The pin
check of every run catches it, in ``rejoin``, so the check has now been seen
to fail on the mutant that it was written for.

Survivors 2 (``GRANT`` decode inverted), 5 (near request valid stuck at 1)
and 18 (the hub's member reset stuck at 1 in the skid buffer's ready) stay
argued and not proved (``mutants_seed7_proofs``).

On the same checkout ``make bench-members`` passed its six runs (workload,
link_down and rejoin at 4 and 6 members).
