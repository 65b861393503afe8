function_03: testbench cases for the training variants, the derived cases and the survivors
============================================================================================

Four cases were added to existing runs of the top-level testbench, so the
sign-off bench keeps its twelve runs, and a make target now runs the core
reset run under the far end's earlier training rules. The sign-off command's
mutant check was run at both levels before the changes, on the sources of
commit e2d42cc exported into a build folder, and after them, on the working
tree with the changed testbench and the RTL and design files of that commit.
Each run had four threads, with the two levels side by side. The bench and
coverage checks were then run at both levels on the changed testbench.

.. code-block:: text

   before, commit e2d42cc
   signoff run signoff/lag_member.toml --only mutants --out OUT -j 4
   PASS  mutants      2 of 2 items passed, 282 s
           note: survivor 23 (all): rtl/lag_ring_node.sv:60: u_aging.rst_n stuck at 1 in 'rst_n && request_core'
           note: survivor 26 (all): rtl/lag_secded_decode_72_64.sv:43: bit 7 of 'syndrome - 8'd1' stuck at 1 in
                 'syndrome & (syndrome - 8'd1)', in the logic of u_decode.g_decode[7].u_decode.check_bit_error
   signoff run signoff/lag_tx.toml --only mutants --out OUT -j 4
   PASS  mutants      2 of 2 items passed, 725 s
           note: survivor 13 (all): rtl/lag_rank.sv:46: u_hub.u_credit_pools.rst_n stuck at 1 as the condition of
                 'if (!rst_n) begin', in the logic of u_hub.u_rank.written
           note: survivor 96 (control): rtl/lag_replay_buffer.sv:90: bit 237 of 'respray_marks[write_pointer[7:0]]
                 <= write_respray' inverted as the condition of ..., in the logic of
                 g_member[6].u_member.u_replay.respray_marks
           note: survivor 101 (control): rtl/lag_ring_node.sv:126: g_member[0].u_member.u_ring_node.acknowledge_ring
                 stuck at 0 in '!acknowledge_ring'
           note: survivor 106 (control): rtl/lag_ring_node.sv:158: u_hub.u_ring_node.request stuck at 1 in
                 'state == ACCESS && request', in the logic of u_hub.u_ring_node.reg_write_data

   after
   make BUILD=OUT bench bench-variants bench-members bench-xcheck
   25 lines, every one PASS (15 runs, 3 training rules, 6 member counts and runs, 1 unknown-state run)
   PASS core_reset fails with the narrow training rule: the port reset still holds 2000 cycles
        after a core reset in which links 00000001 trained and dropped
   PASS core_reset fails with the in_reset training rule: the port reset still holds 2000 cycles
        after a core reset in which links 11111111 trained and dropped
   signoff run signoff/lag_member.toml --only mutants --out OUT -j 4
   PASS  mutants      2 of 2 items passed, 262 s      (survivor 23)
   signoff run signoff/lag_tx.toml --only mutants --out OUT -j 4
   PASS  mutants      2 of 2 items passed, 691 s      (survivors 13, 101 and 106)
   signoff run signoff/lag_tx.toml --only bench --out OUT -j 4
   PASS  bench        16 of 16 items passed, 66 s
   signoff run signoff/lag_member.toml --only bench --out OUT -j 4
   PASS  bench        16 of 16 items passed, 66 s
   signoff run signoff/lag_tx.toml --only coverage --out OUT -j 4
   PASS  coverage     3 of 3 items passed, 74 s       (lines 99.6%, branches 98.8%)
   signoff run signoff/lag_member.toml --only coverage --out OUT -j 4
   PASS  coverage     3 of 3 items passed, 71 s       (lines 99.6%, branches 99.0%)

The earlier survivors ``lag_member`` 99 and ``lag_tx`` 2 and 4 were already
caught in the run before, by the rejoin, error and starve cases of
``function_02``. The other numbers are those of ``function_02``, although the
drain now registers ``mac_ready``.

Cases added
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Case
     - Seen to fail on
   * - ``core_reset`` (``make bench-variants``)
     - The run with ``+train_rule=narrow`` and then ``+train_rule=in_reset``,
       the far end's rules of ``messages_reset_train_narrow`` and
       ``messages_reset_train_in_reset``, taken from the fourth core reset
       on. Each must end in ``BENCH FAIL`` with the port-reset hang as its
       first error, and the run with ``+train_rule=after_reset`` must pass.
     - the two rules themselves. The narrow rule hangs the fourth reset, in
       which link 0 alone trains and drops, and the in-reset rule the fifth,
       in which every link does.
   * - ``congestion``
     - Channel 4 heads 72% of the flits with every changed count on the
       lowest live link, for 2,400 cycles. Its share is measured over the
       last 2,000 and must exceed five eighths. No member may fail, neither
       stream may stall for 256 cycles, and the channel's pools must hold its
       grant at rest.
     - a mix of 50%, which gives 56.6%, and a far end that repeats each count
       only every 800 cycles, which times out members 1 to 7.
   * - ``rebalance``
     - The interval is lowered from 200 to 3 under full traffic on pools of
       two credits per channel, and again at rest with 200 credits waiting in
       channel 5's free pool. At rest at least (1000 - 256) / 4 - 1 = 185
       credits must leave the free pool within 1,000 cycles, which allows the
       wrap of the 8-bit count that the interface describes.
     - an interval count that stops at 255 (0 moved) and a 9-bit count that
       wraps at 512 (173 moved).
   * - ``credit_timeout``
     - Member 5 fills behind its held MAC with 256 flits of channel 3, which
       are re-sprayed into every entry of member 6 while it is the only live
       member. Member 6 then drains with channel 3's reports on its own link
       held back, while new flits of the other channels are written into the
       entries freed behind the copies. It must send 256 copies and stay live.
     - mutant ``lag_tx`` 96 rebuilt by hand, with member 6's mark of entry
       237 written by every other entry's write, which times member 6 out
       after 220 copies, and a mark of entry 200 held at 0 in every member,
       which times it out after 172.
   * - ``errors``
     - Member 0's flit is poisoned by a double error and re-sprayed while
       members 1 to 7 each have a single error on bit 5 of data word 7
       pending. On the poisoned copy the error's column (0x83) and the poison
       (0x03) leave a syndrome of check bit 7 alone. The counters must rise by
       7 corrected and no uncorrected errors.
     - mutant ``lag_member`` 26 rebuilt by hand in every decoder, which
       counted 6 corrected and 1 uncorrected.

Every broken copy was a copy of one RTL module or of the bench's environment
in the build folder, run on its own, and none is kept. The held mark passes
the credit timeout, link down and all-fail runs of commit e2d42cc's
testbench, and the decoder copy passes its error run.

The first version of the copies case re-sprayed flits of every channel and
drained them with every report on member 6's link held back, with no write
behind them. It catches a mark held at one value, but not mutant 96, because
every write around entry 237 is also a copy and gives its mark the same
value. New flits now follow the copies, so they must be of other channels and
only channel 3 is held back. The heavy channel's case first checked that
members 1 to 7 sent some of channel 4's flits, as a sign of its mover. The
repeats on every link deliver changed counts too, and a copy of the run with
rebalancing off still passed that check, so it was dropped.

A case with the core clock at 200 ns, in which a ring frame reaches a node
while its core side still acknowledges the frame before, was removed. It
killed mutants 101 and 106, but the specification gives ``clk`` a period of
0.9 ns, and its second check read the data words of a status 2 response,
which the interface leaves undefined.

Results
-------

=================================  ==============  ==============
Figure                             before          after
=================================  ==============  ==============
lag_member mutants, all (bar 26)   28 of 30        29 of 30
lag_member mutants, control (14)   20 of 20        20 of 20
lag_tx mutants, all (bar 26)       29 of 30        29 of 30
lag_tx mutants, control (14)       17 of 20        18 of 20
bench cycles, twelve runs          425,256         454,980
bench run time in the simulator    12.8 s          10.6 s
=================================  ==============  ==============

The cycle counts are the sums of the ``FIGURE cycles`` lines of ``make
bench``. The run times are the sign-off command's ``rtl_simulation_s`` from
its bench check of the top, before and after, run side by side on one machine
at a load of about twenty, so they show the noise of that load rather than the
7% more cycles. Both checks passed 16 of 16 items, in 56 s and 66 s with the
bench's build. The credit timeout run grew from 58,519 to 65,212 cycles, the
congestion run from 18,246 to 23,321, the rebalance run from 24,821 to 32,643
and the error run from 73,976 to 84,110.

Survivors
---------

* ``lag_member`` 26 is caught by the error run's poisoned copy case.
* ``lag_tx`` 96 is caught by the credit timeout run's copies case.
* ``lag_member`` 23 lets a ring request reach the member's registers during a
  core reset. Every register there is held in that reset and so is the
  acknowledge. The ring side sees the reset through its synchronizer within
  three ring cycles, answers not ready and drops the request, and the
  specification holds a core reset for at least four. No port shows it.
* ``lag_tx`` 13 keeps the hub's write-pointer mirror through a core reset. The
  mirror is cleared when the member goes live, before it can be picked or
  re-sprayed, as ``function_02`` found. The command's proof does not finish
  on the whole top.
* ``lag_tx`` 101 and 106 act only when a node enters its access state while
  the acknowledge of its previous access is still high. At the
  specification's clocks the acknowledge falls about three ring cycles after
  the request, while the next frame for the node reaches it no sooner than
  about twelve ring cycles after its response, which must first leave
  ``ring_out``. Mutant 106 would in that state also change only the data
  words of a status 2 response.

Open
----

* Not run: gate-level simulation on the changed testbench.
* Coverage is unchanged from ``function_02``. A frame cut short in the ring
  node's receive state is still not sent at either level.
* The heavy channel's rate is printed but not judged, because the
  specification derives no figure for it. In the congestion run of ``make
  bench`` it was 219 bits per cycle, with member 0 sending 500 of channel 4's
  651 flits and channel 4 taking 76.3% of the 875 flits accepted.
