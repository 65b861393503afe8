function_02: testbench cases for the mutant survivors and port-reset training
=============================================================================

Six cases were added to existing runs of the top-level testbench, so the
bench keeps its twelve runs. The sign-off command's design, bench and mutant
checks were then run at both levels on commit 2867754 with two threads, and
its coverage check at both levels on commit 74cba37. The top's figures before are from the same
command on commit dca04b1, whose testbench is the one recorded in
``function_01``, and the partition's are those of ``function_01``.

.. code-block:: text

   lag_tx
   PASS  design       14 of 14 items passed, 65 s
   PASS  bench        16 of 16 items passed, 283 s
   PASS  mutants      2 of 2 items passed, 1735 s
           note: survivor 13 (all): rtl/lag_rank.sv:46: u_hub.u_credit_pools.rst_n stuck at 1 as the
           condition of 'if (!rst_n) begin', in the logic of u_hub.u_rank.written

   lag_member
   PASS  design       14 of 14 items passed, 45 s
   PASS  bench        16 of 16 items passed, 315 s
   PASS  mutants      2 of 2 items passed, 1151 s

Cases added
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Case
     - Seen to fail on
   * - ``core_reset``
     - After the first core reset, member 3's MAC is held for 60 cycles and
       its link drops under traffic. The hub must re-spray exactly the
       entries between the member's own write and acknowledgment pointers
       read from ``STATUS``.
     - mutant ``lag_tx`` 8 (re-spray request held off), which re-sprays 0
       of 7 entries. It catches no survivor.
   * - ``core_reset``
     - A fourth reset that starts with every link down, in which link 0
       alone trains with the port reset and drops again inside the core
       reset. The port reset must end within 2,000 cycles after the core
       reset, with a far-end clear after it, and every member must go live.
     - a far end in which a drop inside the core reset ends every link's
       training (``messages_reset_train_narrow``): the port reset still
       holds after 2,000 cycles.
   * - ``core_reset``
     - A fifth reset of the same kind, in which every link trains and drops
       again inside the core reset.
     - a far end that counts each link's one training from the start of
       the core reset (``messages_reset_train_in_reset``): the fourth reset
       passes and the fifth holds the port reset.
   * - ``starve``
     - Straight after the run's core reset, ``in1`` alone and then ``in0``
       alone for 400 cycles each. Every member must take at least a quarter
       of an even share. With ``in0`` idle the slot order cannot change, so
       the second slot chooses alone.
     - mutant ``lag_tx`` 4: member 6 takes 0 of 399 flits from ``in1``.
   * - ``rejoin``
     - Member 0 on a 512-cycle tick times out with its link's reports held
       back, which gives its tick phase. It rejoins early in a tick period
       while no link reports credits, and then ages through two ticks with
       its own reports held back. It must stay live.
     - mutant ``lag_member`` 99: member 0 fails one tick early.
   * - ``errors``
     - Member 3 takes a single error at each of the 64 bits of data word 1,
       and its corrected count must rise by 64.
     - mutant ``lag_tx`` 2: a flit of channel 3 is delivered poisoned.

The two far ends with the earlier training rules were copies of the
far-end model in the build folder, applying the rule from the fourth core
reset of the run on, and are not kept. No single mutant of the port-reset
logic was found that only these resets catch, because the members' carried
flags and the hub's release registers are all held in the core reset, and
the third reset already fails the mutants that release early.

Results
-------

=================================  ==============  ==============
Figure                             before          after
=================================  ==============  ==============
lag_member mutants, all (bar 26)   28 of 30        28 of 30
lag_member mutants, control (14)   19 of 20        20 of 20
lag_tx mutants, all (bar 26)       27 of 30        29 of 30
lag_tx mutants, control (14)       17 of 20        17 of 20
bench cycles, twelve runs          385,978         424,945
bench run time in the simulator    20.7 s          23.4 s
=================================  ==============  ==============

The run times are the sums of the twelve runs' wall times, one bench after
the other on the same shared machine at a load of about ten, so they are
higher than the 17.5 s of ``function_01``. The sign-off command's own bench
check of the top summed 23.2 s in the same hour. The error run grew from
57,342 to 73,675 cycles, the core reset run from 35,544 to 52,750 and the
rejoin run from 12,302 to 16,741. The error run's watchdog was raised from
80,000 to 120,000 cycles.

The first version of the rejoin case held a 50% load on each stream and a
256-cycle tick. At four members that load is the whole drain rate, so the
pools held no credit while reports were held back, and ``make
bench-members`` failed its rejoin run with member 0 sending flits of only
7 channels before its first tick. The load is now half the drain rate at
every member count and the tick 512 cycles, and the runs at 4 and 6 members
pass.

Survivor lag_tx 13
------------------

Mutant 13 drops the core reset of the hub's write-pointer mirror. After a
core reset every member goes live through a rejoin, and the hub clears its
mirrors of a member when it sees ``status_live`` rise (the specification,
section Rejoin). That happens before the member can be picked, resumed or
re-sprayed, so a count kept through the reset is never read. With the
mutant on, the core reset run prints the same log line for line as without
it, the new failure case included. The mutant changes no output, but the
command's proof does not finish on the whole top, so it stays a survivor.

Open
----

* The other survivors are unchanged, with the readings of ``function_01``:
  ``lag_member`` 23 and 26, and ``lag_tx`` 96, 101 and 106.
* The sweep of member 3's data word 1 is aimed at one decoder. The other
  decoders of members 1 to 7 still see only three double errors each. One
  whole word on each of the other six members would take 384 more ring
  writes, about 90,000 cycles, and was not added.
* Coverage is unchanged: 99.6% of lines and 99.0% of branches on the
  partition, 99.6% and 98.8% on the top, against the command's bar of 90%.
* Not run: gate-level simulation.
