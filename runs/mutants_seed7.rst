mutants_seed7: bench checks for the seed-7 survivors and the lag_tx4 draw
=========================================================================

The mutants check runs the twelve bench runs of ``design.json`` under faults
injected into the RTL. The review draw with seed 7 at ``lag_tx`` left four
survivors without a test, and the default draw at ``lag_tx4`` passed with three.
Each was placed in the RTL from the draw itself, applied to a scratch copy of
its one RTL file, and answered with a bench check that fails on that copy and
passes on the real RTL. No RTL file was changed.

The changes are in ``tb/lag_tx_env.sv``, ``tb/lag_tx_probes.sv`` and
``tb/lag_far_end.sv``. The reference model is unchanged.

Survivors at lag_tx
-------------------

**29**, ``rtl/lag_credit_pools.sv:68``, ``report_valid[4]`` stuck at 0 in
``report_valid[m] && report_channel[m] == 3'(c)`` for channel 1. The pools
ignore every channel-1 report on member 4, and no peer credit is pulsed for
it. The far end repeats every count on every link, so a later report on
another link carries the running count and traffic never notices. The credit
latency measurement of ``registers`` now runs on every channel and every
member instead of channel 7 alone. The channel with the saturated grant is
left out, because its pools cannot be emptied in reasonable time.

.. code-block:: text

   1 errors, the first: in0_ready did not rise after a credit report of channel 1 on member 4

**99**, ``rtl/lag_ring_node.sv:73``, ``reg_request`` stuck at 1 as the
condition of the ``read_data`` capture in member 4's node. The node then
captures the register value in every cycle until the acknowledge returns to
the ring side, about three ring periods late, instead of in the cycle in which
the core side sees the request. ``registers`` now reads ``IN0_FLITS`` and every
member's ``TX_FLITS`` under full traffic and compares each value with the
count at the pins. The expected moment is half a ring period after the frame
has been sent, plus one ring period for each node ahead on the ring, and
10 cycles either side are allowed. The real RTL reads a count about one cycle
after that moment on every node, and the faulty copy about 31 cycles after.

.. code-block:: text

   1 errors, the first: node 5 read 847 with status 0 under traffic, the pins counted 837 to 842 around cycle 53365

**104**, ``rtl/lag_reset_control.sv:48``, ``core_synchronized && core_stage``
stuck at 1 in ``ingress_hold``. Ingress then closes only when ``member_rst_n``
falls, so ``in0_ready`` and ``in1_ready`` stay high for two more edges after a
core reset begins. Flits taken in those edges are lost with the reset, which
the bench allowed, and its ready check started 8 cycles into the reset. The
monitor now requires both ready outputs to be 0 from the third rising edge
after ``rst_n`` falls, the first after the synchronizer's output falls. The
reset held from time 0 keeps the old 8-cycle settle.

.. code-block:: text

   6 errors, the first: ingress ready not 0 after edge 3 of the core reset, cycle 6803

**109**, ``rtl/lag_member_link.sv:78``, ``ack_distance <= sent_distance`` stuck
at 1 in member 5. The member then accepts an acknowledgment of flits it never
sent, frees entries that are not acknowledged and never counts ``ACK_ERRORS``.
The far end had no such acknowledgment. It can now send one in place of a true
one, which waits a cycle, and ``rejoin`` ends with one on every link under
traffic. Each member must read ``ACK_ERRORS`` as 1, every member must stay
live, and every flit must still be delivered once.

.. code-block:: text

   1 errors, the first: member 5: ACK_ERRORS reads 0 after one acknowledgment beyond what was sent

Survivors at lag_tx4
--------------------

**13**, ``rtl/lag_corridor.sv:242``, ``return_ready[2]`` inverted. The hub sees
member 2 ready while it waits with its link down, and not ready once it can
resume. Member 2 is never resumed while no member is live. ``all_fail`` now
fails each member in turn after the next one has come up, so every member has
to resume alone on its own link.

.. code-block:: text

   1 errors, the first: member 2 did not resume on its own link after member 1, the last live one, failed

**19**, ``rtl/lag_pick.sv:43``, ``best[i] & (!eligible[j] | order[i][j])``
stuck at 0 for member 1 in slot A's pick when slot B picks first. Slot B goes
first only after a cycle in which in1 waited while in0 took a flit. The
single-stream runs of ``starve`` never produced one, because in1 stopped
before in0 started. ``starve`` now runs in0 a second time while in1 waits on
channel 3, whose slots the far end holds, and every member must take at least
a quarter of its share. The far end keeps repeating the unchanged count, so no
member ages.

.. code-block:: text

   3 errors, the first: member 1 took 0 of 41 flits from in0 behind in1

**29**, ``rtl/lag_ring_node.sv:157``, bit 0 of the value after
``status <= STATUS_NOT_READY`` stuck at 0 in member 1's node. That node answers
done instead of not ready while the core is in reset. ``core_reset`` read only
the hub and member 0 in reset. Its third reset now reads ``STATUS`` of every
member node and expects status 1, which makes that reset about 1,500 cycles
long instead of 600.

.. code-block:: text

   1 errors, the first: node 2 address 00000002 read: status 0, expected 1

Results
-------

Every new check failed once on its faulty copy and passed on the real RTL.
``make bench bench-tx4 bench-members bench-variants`` passes all 39 runs. The
longest runs stay under their watchdogs.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
     - Watchdog
   * - ``registers``
     - 63,723
     - 78,381
     - 250,000
   * - ``core_reset``
     - 53,056
     - 54,045
     - 80,000
   * - ``all_fail``
     - 37,451
     - 39,629
     - 80,000
   * - ``starve``
     - 37,282
     - 37,971
     - 80,000
   * - ``rejoin``
     - 16,667
     - 19,175
     - 80,000

The sign-off draws were run on this checkout with three jobs each. The lag_tx
figures before are from a draw on this checkout ahead of the changes, and the
lag_tx4 figures before are from the earlier default draw.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - lag_tx 29 (all)
     - survived
     - caught by ``registers``
   * - lag_tx 99 (control)
     - survived
     - caught by ``registers``
   * - lag_tx 104 (control)
     - survived
     - caught by ``core_reset``
   * - lag_tx 109 (control)
     - survived
     - caught by ``rejoin``
   * - lag_tx4 13 (all)
     - survived
     - caught by ``all_fail``
   * - lag_tx4 19 (all)
     - survived
     - caught by ``starve``
   * - lag_tx4 29 (all)
     - survived
     - caught by ``core_reset``

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - lag_tx, seed 7, all
     - 23 of 30 (76.7%), FAIL
     - 24 of 30 (80%), FAIL
   * - lag_tx, seed 7, control
     - 16 of 20
     - 19 of 20
   * - lag_tx4, default, all
     - 27 of 30, PASS
     - 30 of 30, PASS
   * - lag_tx4, default, control
     - 20 of 20
     - 20 of 20

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1223 s   (lag_tx, seed 7)
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  mutants      2 of 2 items passed, 559 s   (lag_tx4)

Open items
----------

The seed-7 draw at ``lag_tx`` still fails its all bar. The review record
listed four survivors, but on this checkout the draw leaves seven in the all
draw and four in the control draw before these changes. Three of the six left
in the all draw are real and were not answered:

- 1, ``rtl/lag_credit_pools.sv:59``. The round-robin order among members that
  report one channel in the same cycle changes. Only the pool that receives
  the credit differs, and the bench has no model of that order.
- 13, ``rtl/lag_secded_decode_72_64.sv:43``. A check-bit error in word 3 of
  member 0's decode is taken as uncorrectable. It needs a poisoned copy with a
  single error in word 3 re-sprayed onto member 0.
- 14, ``rtl/lag_member_write.sv:69``. An injection at data bit 58 on member 4
  does nothing. Only members 0 and 3 sweep every bit, and a full sweep on
  every member would cost about 500 ring writes.

The other four change nothing at the ports in legal use:

- 2, ``rtl/lag_hub_registers.sv:65``. ``grant_channel`` loads in every cycle
  except the grant write. The ring side holds the write data stable from
  before the request reaches the core until the acknowledge, so the register
  already holds the same channel when the grant is applied.
- 5, ``rtl/lag_corridor.sv:97``. ``near_address`` loads the hub's re-spray
  address in every cycle. The hub re-sprays one member at a time, and a near
  member reads it only in the cycle after its own request, when both forms
  hold the same address.
- 18, ``rtl/lag_reset_control.sv:48``. ``member_rst_n`` is dropped from
  ``ingress_hold``. The reset stages are successive samples of one
  synchronized signal, so the term differs from its neighbours only for a
  reset pulse of about one cycle. Each reset must be held low for at least
  40 ns.
- 96, ``rtl/lag_member_health.sv:56``. The aging logic sees ``running`` as
  ``live`` in the one cycle of a failure. Every aging register is cleared in
  the next cycle, with ``live`` low, before any output can use it.

The interface document gives the edge on which ingress ready rises after a
core reset, but not the edge on which it falls. The bench now holds the RTL to
the third edge, and the document should state it.
