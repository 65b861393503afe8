signoff_lag_tx4_02: whole sign-off of the derivative after the bench fix
=======================================================================

``signoff run signoff/lag_tx4.toml -j 8 --out build/signoff/lag_tx4`` on the
layout of the flow of commit ``6ac5113`` (the same layout as run 01; the
flow and RTL did not change, only the testbench, record
lag_tx4_credit_timeout), with the partition's hand-off folder and the
partition's run signoff_lag_member_05 as its level. It took 52 minutes.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 463 s
   PASS  coverage     3 of 3 items passed, 683 s
   PASS  slack        36 of 36 items passed, 706 s
   PASS  ir           2 of 2 items passed, 1211 s
   PASS  gatesim      24 of 24 items passed, 1540 s
   PASS  mutants      2 of 2 items passed, 2695 s
   PASS  drc          3 of 3 items passed, 3081 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lag_tx4: run once with --record, and commit it
   SIGNOFF FAIL lag_tx4 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check but ``record`` passes. ``record`` compares the run's figures with
the level's rows in runs/signoff.csv, which has none for ``lag_tx4`` yet. The
rows are written by a run with ``--record``, which the release run does
(``make signoff``), and this run did not record, so its verdict stays
SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_lag_tx4_01
     - signoff_lag_tx4_02
   * - bench, coverage, mutants, gatesim
     - fail (credit_timeout)
     - pass
   * - setup at SS, func
     - passed, figure not kept
     - +19.1 ps
   * - hold at FF, func / shift
     - passed, figure not kept
     - +2.5 ps / +0.3 ps
   * - static IR drop VDD, VSS (2.0%)
     - passed
     - 1.67%, 1.70%
   * - mutants, all and control
     - not judged
     - 27 of 30, 20 of 20
   * - coverage, lines and branches
     - not judged
     - 99.6%, 98.8%
   * - cells at synthesis (limit 56,000)
     - passed, figure not kept
     - 31,674
   * - bench throughput
     - not judged
     - 512 bits per cycle
   * - record
     - no row
     - no row

The worst setup path runs from the ``in1`` skid buffer to the rank's depth
register in the hub (+19.1 ps at SS). The worst func hold is an ingress data
input into the ``in0`` skid buffer (+2.5 ps at FF), and the worst shift hold
``scan_in[0]`` into the ``in1`` skid buffer (+0.3 ps at FF). The mutant
survivors of this draw are 13 (corridor ``return_ready[2]`` inverted), 19
(pick ``!eligible[j] | order[i][j]`` stuck at 0) and 29 (member 1's ring node
status bit 0 stuck at 0), within the bar and without a killing test yet.

Other runs on the same layout:

- ``signoff run signoff/lag_tx4.toml --early build/lag_tx4/3_place.def -j 2``:
  SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc
  passing, and no unmatched constraint noted (6 minutes).
- ``signoff run signoff/lag_tx4.toml --only lock,design,bench,coverage,mutants
  -j 3``: all five pass (12 minutes), as CI runs it.
- ``make TOP_LEVEL=lag_tx4 equivalence``: the routed netlists of
  ``lag_member`` and ``lag_tx4`` are each equivalent to their RTL with
  ``scan_en`` and ``test_mode`` at 0 (77 s).

Not run here: the release bars (``--release``), which the release run
applies.
