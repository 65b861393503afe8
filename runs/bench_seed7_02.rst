bench_seed7_02: bench checks for the seed-7 survivors at lag_tx4
=================================================================

The seed-7 draw of mutants at ``lag_tx4`` caught 25 of 30 mutants of the
whole design, under the 85% bar, with seven survivors (record
mutants_seed7_proofs, section Survivors at lag_tx4). Bench checks were added
for six of them, written from the Temagami-LAG specification and interface
and from the reference model, and one pin check for the survivor 96 of the
``lag_tx`` draw. No run was added and no RTL, design file, flow, constraint
or sign-off file was changed. The checks were added in commits ``abe2b00``
to ``745042f``, and ``3e03f8b`` took one of them back (see Still open). Each
figure below names the commit that it comes from.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Check
     - Mutant aimed at
   * - every run
     - No beat leaves in the cycle in which ``mac_link_reset`` rises
       (interface, section MAC interface, for every failure cause but link
       down). The pin check started one cycle later before.
     - ``lag_tx`` 96 (control), ``running`` held high in member 7's failure
       cycle
   * - ``errors``
     - Every member but 0 takes a single error in each of its eight data
       words (bit ``6w + m`` of word ``w`` on member ``m``) and one in a
       sideband data bit (``25 - m``) during the error sweep. ``CORRECTED``
       must rise by 9 on each, and ``UNCORRECTED``, ``SIDEBAND_ERRORS`` and
       ``ERROR_CAPTURE`` are compared with the model at the end of the run.
     - ``lag_tx4`` 29 (member 1, word 4, bit 25) and 96 (control, member 1's
       sideband correction)
   * - ``rebalance``
     - Channel 1 holds two credits at rest. Its pools are read with
       rebalancing off, 40 credits are granted, and after the lowered
       interval the pools must equal the model's, which sends each move from
       the free pool to the smallest live pool below 1023, ties to the lowest
       member (specification, section Rebalancing).
     - ``lag_tx4`` 9, member 3 never the destination of a channel-1 move
   * - ``credit_timeout``
     - Odd members hold back channel 0 on their own links and even members
       channel 1 for six tick periods, with neither channel in ingress, so
       each member sees peer reports of a channel that it has not sent. No
       member may time out (specification, section Aging).
     - ``lag_tx4`` 3, every flit of member 3 marking channel 0
   * - ``all_fail``
     - Members 0 and 2 are enabled while every link is down, and their links
       come up in one cycle, so both report ready together with no member
       live. Member 2 failed after member 0 and must send nothing while
       member 0 resumes (interface, section Concurrent requests).
     - ``lag_tx4`` 10, member 2 not held back by member 0

The model gained the rebalancing destination and the fill of a channel's
pools from its free pool. Member 2 in ``all_fail`` is taken out of ready
again, and its enable cleared, before member 0 fails a second time, so the
rest of the run is as before.

Draws
-----

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - ``745042f``
   * - lag_tx4, seed 7, all
     - 25 of 30 (83.3%), FAIL
     - 30 of 30 (100%), PASS
   * - lag_tx4, seed 7, control
     - 18 of 20 (90%)
     - 19 of 20 (95%)

The figures before are those of mutants_seed7_proofs and were not repeated
here. The draw at ``745042f`` was run with ``--only mutants --seed 7 -j 3``
in 619 s. It held a check for mutant 7 that ``3e03f8b`` took back,
so at ``3e03f8b`` mutant 7 is expected to survive again (29 of 30, 96.7%).
That draw was not repeated.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 619 s
           all pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
           control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The runs that caught the six were ``credit_timeout`` for 3 and 7,
``rebalance`` for 9, ``all_fail`` for 10 and ``errors`` for 29 and 96.
Mutant 100 survived.

The default draws were run with ``--only bench,coverage,mutants -j 3``. The
bench and coverage passed at every level in every run.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - All
     - Control
     - Survivors
   * - lag_member (ECO'd)
     - ``745042f``
     - 29 of 30, PASS
     - 20 of 20, PASS
     - 23 (all)
   * - lag_tx4
     - ``745042f``
     - 30 of 30, PASS
     - 19 of 20, PASS
     - 90 (control)
   * - lag_tx
     - ``745042f``
     - 29 of 30, PASS
     - 17 of 20, PASS
     - 13 (all), 99, 101, 106 (control)
   * - lag_tx4
     - ``3e03f8b``
     - 30 of 30, PASS
     - 20 of 20, PASS
     - none
   * - lag_tx
     - ``3e03f8b``
     - 29 of 30, PASS
     - 18 of 20, PASS
     - 13 (all), 101, 106 (control)

Before these changes the default draws gave 29 of 30 and 20 of 20 at
``lag_member``, 30 of 30 and 20 of 20 at ``lag_tx4``, and 29 of 30 and 18 of
20 at ``lag_tx`` (record error_capture_bench). Mutants 90 at ``lag_tx4`` and
99 at ``lag_tx`` sit in the credit-age flags of the last member, which the
second check for mutant 7 stopped holding back on channels 4 to 7.
At ``3e03f8b`` the default draws at ``lag_tx4`` and ``lag_tx`` are back to
their figures before these changes. Coverage at ``lag_tx4`` was 99.64% of
lines and 98.77% of branches on both commits.

Bench time
----------

The sign-off's bench check sums the wall time of the twelve runs
(``rtl_simulation_s``). The runs before are on commit ``0914483`` with
``--only bench``, on a machine at a load average of 11 to 17.

.. list-table::
   :header-rows: 1

   * - Level
     - Before, ``0914483``
     - After
     - Cycles of the twelve runs
   * - lag_tx4
     - 10.5 s
     - 7.2 s (``745042f``)
     - 397,878 to 405,893 (+2.0%)
   * - lag_tx
     - 23.5 s
     - 26.1 s (``--only bench``) and 26.6 s (``745042f``)
     - 556,735 to 580,578 (+4.3%)
   * - lag_member (ECO'd), through ``lag_tx_tb``
     - 26.3 s
     - 25.4 s (``745042f``)
     - as ``lag_tx``

At ``3e03f8b`` the twelve runs took 8.6 s at ``lag_tx4`` and 27.1 s at
``lag_tx``. ``lag_member`` was not run again at ``3e03f8b``.

The change of ``3e03f8b`` adds and removes no cycle. At ``lag_tx`` the runs
take 23,800 cycles more, 4.3% of 556,735, most of
them in ``errors`` (17,500, the 63 injections and 12 counter reads) and
``rebalance`` (4,700, 18 pool reads). The wall time rose more than the
cycles, since the load moved between the runs. The earlier 37.7 s of the
record error_capture_bench, scaled by the cycles, gives about 39.3 s, so the
budget of 40 s holds on a machine as loaded as then with little margin.

Still open
----------

- Mutant 7 of the seed-7 draw (re-sprayed copies on member 0 marking their
  channels) has no check at ``3e03f8b``. The check of ``abfe920`` caught it
  by splitting the reports between link 0 (channels 0 to 3) and the last
  link (4 to 7), but the last member then went unchecked on channels 4 to 7,
  which cost mutant 90 at ``lag_tx4`` and 99 at ``lag_tx`` in the default
  draws. Covering member 0 as well needs the re-spray repeated with another
  reporting link, about 2,500 cycles more per level, which could not be
  made and verified before the end of this work.
- Mutant 100 of the control draw (``queue_discard`` without ``state ==
  DISCARD``) survives. Reads that return after the first cycle of a resume
  enter the re-spray queue and are written as copies of the resumed
  member's entries. The far end discards them as duplicates, as it does the
  copies that the last live member held and that its own re-spray sends
  again, and which entries were copied before that member failed does not
  show at the ports. ``RESPRAY_FLITS`` differs, but its expected value
  depends on the same count, so no check was written.
- The new pin check for ``lag_tx``'s survivor 96 was not seen to fail on
  that mutant, because the seed-7 draw at ``lag_tx`` was not run.
- Only one in eight bit positions of each data decoder outside member 0
  is swept; every bit of every member would take about 3,500 more ring
  writes at ``lag_tx``.
- ``make bench`` and ``make bench-tx4`` (the simulator with the capture
  probes), ``make bench-members``, the gate-level runs and the seed-7 draw
  at ``lag_tx`` were not run with these changes.

Runs at 3e03f8b
---------------

On a clean clone of ``3e03f8b``, with ``-j 6``, the runs that were missing
above were made. The seed-7 draw at ``lag_tx4`` gave 29 of 30 (96.7%, PASS)
and 19 of 20 in control logic (95%, PASS), with survivors 7 (all) and 100
(control), in 399 s. The partition's default draw (``signoff/lag_member_eco.toml
--only bench,coverage,mutants``) gave 29 of 30 and 20 of 20 with survivor 23,
bench and coverage passing, and its twelve runs took 24.0 s. ``make bench``
(15 runs), ``make bench-tx4`` (15 runs), ``make bench-variants`` and ``make
bench-xcheck`` passed. ``make bench-members``, the gate-level runs and the
seed-7 draw at ``lag_tx`` were not run.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 399 s
           note: survivor 7 (all): rtl/lag_replay_buffer.sv:127: u_port.g_member[0].u_member.u_replay.raw_respray stuck at 0
           note: survivor 100 (control): rtl/lag_respray_control.sv:155: 'state == DISCARD' stuck at 0 in 'resume_current || state == DISCARD'
