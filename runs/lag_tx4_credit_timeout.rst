lag_tx4_credit_timeout: the credit run at four members
=====================================================

Runs: the simulator on ``lag_tx4_tb`` and ``lag_tx_tb``, ``+test=credit_timeout
+period_ns=0.9``, seed 1 unless named, before and after the testbench change of
this record; then ``make bench bench-tx4 bench-members bench-variants``.

Failing lines before the change (``lag_tx4_tb``, seed 1)::

  ERROR member 0 timed out 414 cycles after its first flit of channel 3, the bound is 352
  ERROR member 2 timed out 361 cycles after its first flit of channel 0, the bound is 352
  ERROR member 2 failed unexpectedly (mac_link_reset), cycle 43600
  ERROR member 3 failed unexpectedly (mac_link_reset), cycle 43600
  ERROR hub live mask 00000001 after the re-spray with reports on link 0 alone
  9 errors, the first: member 0 timed out 414 cycles after its first flit of channel 3, the bound is 352

The whole sign-off run of the derivative (signoff_lag_tx4_01) failed on the
same run with the later three lines first. The errors after those five follow
from members 2 and 3 being down.

Diagnosis
---------

Both misses are eight-member assumptions in the testbench, not in the design.

The re-spray probe stops ingress, waits 400 cycles and then silences the
credit reports on every link but link 0, expecting no live member to hold a
fresh flit whose timer can run. Each member drains its queue at four cycles a
flit, and at four members every queue is full under this load, so the queues
were still draining when the reports stopped. Traced per member, members 0, 2
and 3 sent their last flits at cycles 43,462 to 43,464 with the silence from
43,465 on, and fresh flits left until about cycle 43,720. Members 2 and 3 had
fresh flits outstanding with a peer receiving reports, which the aging rule
times out correctly. With the wait lengthened to 1,500 cycles as a trial, no
member failed.

The silent-channel sweep times each member from its first flit of the
withheld channel. The previous round's failed members are re-sprayed onto
this round's members, and a re-sprayed copy arms no timer, so a copy counted
as the first flit started the bench's clock early. With two survivors at four
members the copies reach the channel's first flit more often than with four.
With the round started only after the re-spray has ended and a full queue has
left, the longest time-out from the first flit fell to 196 cycles, about three
tick periods, as the aging rule gives.

Fix
---

tb/lag_tx_probes.sv: the re-spray probe waits until every live member has sent
nothing for 64 cycles (limit 4,000, an error past it) before the reports stop.
The sweep keeps every report on until the re-spray is idle and 4 x 256 + 64
cycles have passed, then withholds the round's channels. The bound (five tick
periods plus 32 cycles) and every other check are unchanged. The run's
watchdog is raised from 80,000 to 120,000 cycles for the longer run.

To see that the re-spray probe still catches the fault it was written for, the
aging counter was made to take re-sprayed copies as fresh flits (``sent``
without ``!drained_respray`` in lag_aging.sv, in a scratch copy outside the
repository). ``lag_tx4_tb`` then failed as before (members 2 and 3 failed,
hub live mask 00000001 after the re-spray), and passes with the design as it
stands.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - lag_tx4_tb credit_timeout, seed 1
     - BENCH FAIL, 9 errors
     - BENCH PASS, 74,168 cycles
   * - lag_tx4_tb credit_timeout, seeds 2 to 5
     - not run
     - BENCH PASS
   * - lag_tx4 sweep, longest from first flit
     - 414 cycles (bound 352)
     - 196 cycles
   * - lag_tx_tb credit_timeout, seed 1
     - BENCH PASS, 65,212 cycles, longest 196
     - BENCH PASS, 86,219 cycles, longest 197
   * - lag_tx_tb credit_timeout, seeds 2 to 5
     - not run
     - BENCH PASS
   * - make bench bench-tx4 bench-members bench-variants
     - credit_timeout on lag_tx4 fails
     - 39 of 39 runs pass

The eight-member figures that the goals read are unchanged (throughput
1024.00 bits per cycle, re-spray latency 7, spread 0, credit latency 5). At four
members the bench gives 512.00 bits per cycle, re-spray latency 7 on members 0
to 3 and credit latency 5.

Not checked here: the runs under the sign-off's own simulator, coverage and
mutants, which the derivative's sign-off runs judge (signoff_lag_tx4_02).
