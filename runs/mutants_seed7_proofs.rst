mutants_seed7_proofs: equivalence runs on four lag_tx survivors and lag_tx4's seed-7 draw
==========================================================================================

The run record of the seed-7 draw at ``lag_tx`` (mutants_seed7, section Open
items) left four survivors that were argued to change nothing at the ports in
legal use: 2, 5, 18 and 96. Each was put to the equivalence tool against the
real RTL. The derivative ``lag_tx4`` was also drawn with seed 7 again on the
released bench. Every run was made on a clean checkout of ``22198e4`` with its
own build folder. No RTL or bench file was changed.

Draws
-----

Both draws were run with ``signoff run signoff/NAME.toml --only mutants
--seed 7 -j 3`` and their own ``--out`` (``build/signoff/lag_tx_seed7`` and
``build/signoff/lag_tx4_seed7``). The ``lag_tx`` draw repeats the figures of
the earlier record, with the same survivors.

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
     - Time
   * - lag_tx, seed 7
     - 24 of 30 (80%), FAIL
     - 19 of 20 (95%)
     - 1, 2, 5, 13, 14, 18 (all), 96 (control)
     - 1,264 s
   * - lag_tx4, seed 7
     - 25 of 30 (83.3%), FAIL
     - 18 of 20 (90%)
     - 3, 7, 9, 10, 29 (all), 96, 100 (control)
     - 810 s

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1264 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
           pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   FAIL  mutants      1 of 2 items passed, 810 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Method
------

Each mutant was applied to a scratch copy of its one RTL file exactly as the
draw's report gives it. The proofs were run by ``tools/equivalence/mutant_proof.sh``
in both directions, the minimum reset width of mutant 18 by the wrapper
``tools/equivalence/reset_hold_env.sv``, and the difference traces were read
with ``tools/equivalence/trace_table.py``. The draw's mutated netlist was read to see which cells
a mutant reaches, because the report names only one of its loads.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Report line
     - Scratch copy
   * - 2
     - ``rtl/lag_hub_registers.sv:65``, the grant condition inverted for
       ``grant_channel``
     - ``grant_channel`` loads under ``!(request && write && address ==
       ADDRESS_GRANT)``, ``grant_count`` under the original condition
   * - 5
     - ``rtl/lag_corridor.sv:97``, ``near_request_valid`` stuck at 1
     - ``assign near_request_valid = 1'b1;``, whose only load is the
       ``near_address`` enable
   * - 18
     - ``rtl/lag_reset_control.sv:48``, ``member_rst_n`` stuck at 1 in
       ``ingress_hold``
     - ``!(core_synchronized && core_stage && 1'b1 && core_rst_n)``
   * - 96
     - ``rtl/lag_member_health.sv:56``, ``!failure`` stuck at 1 in member 7
     - ``assign running = live && 1'b1;``

The draw places mutant 96 on member 7 alone. The scratch copy changes the
module, which is the same thing at the level of ``lag_member``, the largest
level at which it was run.

Both designs were written as word-level references by synthesis, and each
reference was lowered to generic gates by Yosys (techmap, with undefined bits
set to 0). The equivalence tool then compared the real reference with the
mutated gates and the mutated reference with the real gates, so a proof holds
in both directions. An undefined bit of the reference may hold either value,
so a reachable one shows as a difference and never passes. Clock gates and
SRAM macros are compared at their pins, ``scan_en`` and ``test_mode`` are
held at 0, and ``clk`` and ``ring_clk`` tick independently. A run starts
either from any power-up state or from ``rst_n`` and ``ring_rst_n`` held low.
Each run had one thread and a budget of 120 to 2,400 s.

The set-up was checked before it was used. An unchanged copy was proved equal
to the RTL at ``lag_hub_registers`` (any power-up, 5 s), at ``lag_hub`` (any
power-up, 104 s) and at ``lag_member`` (from reset, 13 s). A copy with the
enable of both grant registers inverted gave a difference at
``grant_count[9]`` in frame 2.

Results
-------

No mutant was proved equal at any level, so all four stay argued and not
proved.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Level
     - Start
     - Result
   * - 2
     - ``lag_hub_registers``
     - any power-up
     - difference at ``grant_channel[0]``, frame 2
   * - 2
     - ``lag_hub``
     - any power-up
     - no answer in either direction, no relation between the registers found
   * - 2
     - ``lag_hub``
     - from reset
     - no answer in either direction, the search out of budget at 1,063 and
       1,042 s
   * - 5
     - ``lag_corridor``
     - any power-up
     - difference at ``respray_req_address``, frames 2 and 4
   * - 5
     - ``lag_tx``, ``lag_member`` as a black box
     - from reset
     - difference at ``g_member[0].u_member.respray_req_address[7]``, frame 60
   * - 5
     - ``lag_tx``, flat
     - from reset
     - no answer in 1,722 s in one direction, and the other stopped after
       7 minutes
   * - 18
     - ``lag_reset_control``
     - any power-up
     - difference at ``ingress_hold``, frames 8 and 10
   * - 18
     - ``lag_reset_control``
     - from reset
     - difference at ``ingress_hold``, frame 18
   * - 18
     - ``lag_hub``
     - any power-up
     - difference at ``in0_ready``, frames 10 and 14
   * - 18
     - ``lag_reset_control`` behind a legal reset
     - any power-up
     - no answer, with differences from some power-up states only
   * - 18
     - ``lag_reset_control`` behind a legal reset
     - from reset
     - no answer, no relation between the registers found
   * - 96
     - ``lag_member_health``
     - any power-up
     - difference at ``running``, frame 4
   * - 96
     - ``lag_member``
     - any power-up
     - difference at ``status_credit_valid``, frame 10
   * - 96
     - ``lag_member``
     - from reset
     - difference at ``status_credit_valid``, frame 24

**2.** At ``lag_hub_registers`` the difference is the register itself. It
loads ``write_data`` whenever no grant write is present, so it follows the
free input. At ``lag_hub`` the ring node drives ``write_data`` and the
request. No difference was found there from any power-up state, and no proof
either, and from reset the search ran out of its budget. The mutant stays
argued. The ring side loads ``reg_write_data`` before it raises its request
and holds it until the acknowledge, so the value taken in the cycle before the
grant write is the value of the write.

**5.** Both differences found are at ``respray_req_address``, the
``near_address`` seen by a member. In the counterexample at ``lag_corridor``
the hub requests re-spray of members 5 and 6 alone, the mutant loads their
address into ``near_address``, and the real RTL keeps the last near one. A
member registers the address in every cycle, but its replay buffer uses it
only in a cycle that follows one with ``respray_req_valid`` set. The
corridor's ``request`` register and ``near_address`` load on the same edge
from the same request, so both forms hold the same address whenever
``respray_req_valid`` is set. This argument does not need legal use, but the
flat proof that would confirm it gave no answer.

**18.** The counterexample from reset at ``lag_reset_control`` releases
``rst_n`` and drives it low again for less than one clock period. The
synchronizer then shows one low sample between high ones, and in the cycle in
which that sample is in ``member_rst_n`` and both its neighbours are high,
the real RTL holds ingress closed and the mutant does not. That reset is far
shorter than the 40 ns that every reset must be held low (Temagami-LAG
interface, section Resets at the ports), so the counterexample is outside
legal use. To state legal use in the proof, ``lag_reset_control`` was wrapped
so that a low sample of ``rst_n`` holds its reset low for two more edges. The
tool found no difference behind it after a reset, but could not prove the two
equal, because the property needs an invariant over the synchronizer chain
and not a relation between the two designs' registers.

**96.** From reset at ``lag_member``, the hub's resume arrives while
``control_enable`` is still 0. The member is live for one cycle with
``failure`` set, and a credit report registered from the MAC in that cycle
leaves on ``status_credit_valid`` in the mutant and not in the real RTL. That
exact sequence is outside legal use, since the hub resumes a member only after
it reports ready, which needs ``control_enable``. The same cycle comes with
every failure, though: ``live`` falls on the edge after ``failure`` rises.
The draw's mutant reaches every load of member 7's ``running`` (34 in the
draw's netlist), not the aging logic alone, so in that cycle it also
passes credit reports and acknowledgments, requests a replay read, and lets
the drain load a beat for the MAC. The argument in mutants_seed7 covers only
the aging registers. The difference at the partition's ports is within legal
use, for example a credit report from the MAC in the cycle in which an
acknowledgment timeout is reached. It was not settled whether the top's
ports show it.

Survivors at lag_tx4
--------------------

Survivors 17 and 27 of the review draw are now caught, by ``starve`` and
``core_reset``. The other seven are those that the review listed, and none
of them has a bench check yet.

**3**, ``rtl/lag_aging.sv:59``, ``drained_channel == channel[2:0]`` stuck at 1
for channel 0 in member 3. Every flit that member 3 sends marks channel 0 as
outstanding. The far end repeats every channel's count on every link, so a
channel-0 report clears the flag long before it can age three ticks. In
``credit_timeout`` member 3's reports stop on every channel at once, and the
member times out anyway.

**7**, ``rtl/lag_replay_buffer.sv:122``, ``raw_respray`` stuck at 0 in member
0. Its only load is ``drained_respray``, which keeps re-sprayed flits out of
the credit age. A re-sprayed flit on member 0 then marks its channel as
outstanding, and the next report on that channel clears it, as for mutant 3.

**9**, ``rtl/lag_credit_pools.sv:225``, the term for member 2 in
``smallest[1][3]`` stuck at 0, so member 3 is never the destination of a
channel-1 move. When member 3 holds the smallest channel-1 pool, that step
moves nothing on channel 1. ``rebalance`` checks pool totals, progress, the
lowered interval on channel 5 and the fill of member 0's channel-0 pool, and
none of them depends on where channel 1's credits go.

**10**, ``rtl/lag_respray_control.sv:115``, ``older[0][2]`` stuck at 0 in
``resume_member``. Member 2 is no longer held back by member 0, so both can be
resumed in one cycle when neither is live, both report ready, and member 0
failed first. In ``all_fail`` the members come up one at a time, so no two of
them are candidates in the same cycle.

**29**, ``rtl/lag_secded_decode_72_64.sv:39``, bit 6 of the column of data
bit 25 inverted (``8'h86`` read as ``8'hc6``) in word 4 of member 1's
decoder. A single error at that bit is taken as uncorrectable, and a double
error with syndrome ``8'hc6`` flips bit 25. Member 1 gets single errors at
word 2 bit 17 (``errors``) and word 7 bit 5 (the poisoned-copy probe) only.
The sweeps cover each bit position of member 0 in one word and word 1 of
member 3.

**96**, ``rtl/lag_secded_decode_32_26.sv:37``, ``|flip`` stuck at 0 in
``corrected`` of member 1's sideband decoder. A single sideband data error on
member 1 is corrected in the data but reported as uncorrectable. Single
sideband errors are injected on member 0 alone, and member 1 gets none.

**100**, ``rtl/lag_respray_control.sv:155``, ``state == DISCARD`` stuck at 0
in ``queue_discard``. Reads that return after the first cycle of ``DISCARD``
enter the re-spray queue instead of being dropped. That needs a resume while
re-spray reads are in flight, that is within about 7 cycles of the last live
member failing, and no run brings a waiting member to ready in that window.

Open items
----------

- All four ``lag_tx`` survivors stay argued and not proved. Mutant 96 changes
  the partition's ports in legal use, and the argument for it must be
  redone for every load of ``running`` or answered with a bench check.
- Mutant 18 would need a model checker with an assumption on the reset width
  to be proved.
- The flat proof of mutant 5 gave no answer in 1,722 s, and an unchanged copy
  was not run at that level, so it is not known whether the tool can prove
  the flat top at all.
- ``lag_tx4`` with seed 7 fails the all bar by one mutant. Mutants 29 and 96
  need single errors on member 1 (data word 4, bit 25, and any sideband
  bit), and 9 needs a check on which member receives a channel-1 move.
- The script that ran these proofs is not in the repository.
