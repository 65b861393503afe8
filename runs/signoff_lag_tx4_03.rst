signoff_lag_tx4_03: the derivative's first recorded sign-off
===========================================================

``signoff run signoff/lag_tx4.toml -j 10 --record`` at commit ``807d4ff``, on
the layout of run 02 (flow of ``6ac5113``, unchanged since) with the bench
checks of record mutants_seed7, and the partition's run signoff_lag_member_05
as its level. The run wrote the level's rows into runs/signoff.csv, against
which later runs and the release run compare. It took 42 minutes.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2289 s
   PASS  drc          3 of 3 items passed, 2476 s
   PASS  sdc          21 of 21 items passed, 2496 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS lag_tx4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures equal to run 02: setup +19.1 ps at SS, hold +0.3 ps at FF (shift),
IR drop 1.67% and 1.70%, 31,674 cells at synthesis, 512 bits per cycle,
re-spray latency 7, credit latency 5. With the new bench checks the mutants
are 30 of 30 and 20 of 20 (27 of 30 and 20 of 20 in run 02), and coverage
99.6% of lines and 98.8% of branches.
