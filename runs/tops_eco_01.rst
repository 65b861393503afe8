tops_eco_01: both tops on the ECO'd partition
=============================================

Run: ``make TOP_LEVEL=LEVEL top-member-eco``, then with ``MEMBER_VARIANT=eco``
``flat-timing``, ``scan-shift``, ``check-targets``, ``handoff`` and
``handoff-tables``, for ``lag_tx4`` and then ``lag_tx``, on commit
``1107501`` with 4 threads, on the partition of ``eco_lag_member_02``. Then
``signoff run signoff/lag_tx4.toml -j 6 --record`` (the whole run) and
``signoff run signoff/lag_tx.toml -j 5 --record`` with every check but
``drc`` (below). Neither top was placed or routed again.

Released layouts
----------------

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, this checkout and release 1.1
   * - ``lag_member`` base ``6_final.def``
     - ``3a80ffb229b2f2b8...`` (equal)
   * - ``lag_tx`` ``6_final.def``
     - ``8e1812ecb2febfbb...`` (equal)
   * - ``lag_tx4`` ``6_final.def``
     - ``be9c349da94ff38e...`` (equal)

The partition's LEF and both tops' LEFs equal release 1.1's
(``make member-eco-compare`` and ``cmp`` of the hand-off LEFs). The
partition's Liberty arcs that moved by more than 1 ps at some table point
(704) are listed by ``make member-eco-compare``; ``eco_lag_member_02`` gives
the largest.

Flat timing
-----------

Both netlists with their extracted parasitics, every driver annotated, both
modes at SS and FF. Slack in ps, release 1.1 from ``flat_final_05`` and
``flat_lag_tx4_01``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lag_tx`` 1.1
     - ``lag_tx`` ECO'd
     - ``lag_tx4`` 1.1
     - ``lag_tx4`` ECO'd
   * - setup, func SS
     - +2.0
     - +2.0
     - +17.0
     - +17.3
   * - hold, func FF
     - +0.7
     - +1.2
     - +2.5
     - +2.7
   * - hold, shift FF
     - +0.7
     - +1.2
     - +0.3
     - +0.5
   * - worst partition hold at FF, over the copies
     - +9.8
     - +10.0
     - +12.8
     - +12.8
   * - clock skew across levels, SS and FF
     - 54.8, 39.9
     - 53.8, 39.4
     - 40.5, 28.4
     - 39.6, 28.1

The re-spray read's slack per member at ``lag_tx``, SS, by its worst stage,
went from 17.0 to 17.6 (correction), 6.6 to 9.1 (request into partition 1),
4.2 to 10.3 (return out of partition 6) and 9.1 to 16.8 (return out of
partition 7). The latency tables are unchanged: 7 cycles on every member,
spread 0, credit return 5.

Scan shift and hand-off
-----------------------

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 4415 flops          (the ECO'd partition)
   SCAN SHIFT PASS: 168 chains, 48071 flops        (lag_tx)
   SCAN SHIFT PASS: 104 chains, 26914 flops        (lag_tx4)

Each top's hand-off views on the ECO'd partition (merged GDS, LEF, Liberty
at SS, TT and FF, netlist, SPEF, six SDC) were written to
``build/handoff/LEVEL_eco`` and read back, every port within 0.00 ps of the
source constraints' worst slack.

Targets
-------

``make check-targets`` with ``MEMBER_VARIANT=eco`` passed every item but the
IR sum of both levels, which reads each top's sign-off report and was run
before that report existed. It was run again after the sign-off (below).

Sign-off
--------

``lag_tx4``, the whole run with the ECO'd partition as its level
(``build/handoff/lag_member_eco`` and the partition's run of
``signoff_lag_member_eco_01``), in 4,221 s beside other runs:

.. code-block:: text

   PASS  bench ...
   PASS  mutants      2 of 2 items passed, 3730 s
   PASS  drc ...
   PASS  levels ...
   SIGNOFF PASS lag_tx4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``signoff_lag_tx4_03``)
     - On the ECO'd partition
   * - setup, hold (shift FF)
     - +19.1 ps, +0.3 ps
     - +19.1 ps, +0.3 ps
   * - static IR drop at the top, worst rail
     - 1.70%
     - 1.70%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.6%, 98.8%
     - 99.6%, 98.8%
   * - bits per cycle
     - 512
     - 512

Its figures were recorded into ``runs/signoff.csv``. ``make check-targets``
with ``MEMBER_VARIANT=eco`` then passed every item, with the IR sums 2.53% on
VDD and 2.54% on VSS, partition utilization 62.3%, and re-spray latency 7 on
members 0 to 3 from the current bench's logs.

``lag_tx``, every check but ``drc``, with ``--record``, beside the other
runs. When this record was written, after 5,700 s, these had passed, and
``clocks``, ``sdc``, ``exceptions``, ``constrained``, ``levels``, ``goals``
and ``record`` had not yet ended. The run was then stopped unfinished, so no
verdict and no recorded row came of it, and ``make check-targets`` was not
run again on it.

.. code-block:: text

   lock 2 of 2, design 14 of 14, size 2 of 2, structure 6 of 6, placement 4 of 4,
   crossings 8 of 8, equiv 6 of 6, grid 7 of 7, bench 16 of 16, rtl 7 of 7,
   lvs 7 of 7, parasitics 3 of 3, electrical 13 of 13, slack 36 of 36,
   corners 11 of 11, power 4 of 4, macros 7 of 7, coverage 3 of 3, ir 2 of 2,
   gatesim 24 of 24, routing 6 of 6, mutants 2 of 2 (all passed)

What was not done
-----------------

- The whole sign-off of ``lag_tx`` on the ECO'd partition, with ``drc`` and
  a recorded row, and its targets check with the IR sums.
- The release run of ``make signoff`` on a clean checkout, which rebuilds
  every level and runs these sign-offs with ``--release``.

The whole sign-off of ``lag_tx`` on the ECO'd partition, DRC included, was
made afterwards in the release run (``release_1_2``): SIGNOFF PASS, 29
passed, and its targets check passed.
