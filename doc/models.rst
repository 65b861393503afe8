Protocol models
===============

The credit and replay protocol of the port is checked with two explicit-state
Murphi models before the hub's RTL is final. The message model covers the
protocol between the hub, the members and the far end. The credit pipeline model
covers the hub's credit tables cycle by cycle, with every writer that can touch
a pool in one clock edge. ``make model`` generates each checker into
``build/model/``, compiles it with ``cc -O2 -mcx16``, runs it on four threads
with a limit of five minutes, and fails on any counterexample, time-out, crash
or missing tool. ``make model-bad`` runs the rule variants listed under
Counterexamples and fails unless every one of them is refuted.

Message model
-------------

``model/messages.m`` has two members, one channel, two flits with their own
sequence numbers, a far-end buffer of two slots granted by the ring, replay
buffers of two entries, links that carry one message each way, and one core
reset. The core reset has a start and an end, and links may drop and train
between them. The hub keeps the member pools, the free pool, the last seen
count, the re-spray order and queue (one entry), and the port-reset flag that
a link has gone down carrying ``mac_port_reset`` since the core reset ended.
Every member keeps its replay entries, its drain position, its link state and
the flags that gate rejoin and the port-reset release. The far end keeps the
sequence history, its held flits, the running freed count, one
acknowledgment count per link, and per link whether it has made its one
training during the port reset.

The environment may at any time grant a credit, take a link down or up, disable
a live member from the ring (which stands for every failure with the link still
up: credit timeout, acknowledgment timeout and ring disable), start and end
the core reset, and free a far-end slot. A variant lets the core reset find
the hub's port-reset flag at either value, as power-up or a scan load may
leave it. Reports may be late, because each link carries its own copy of the
running count, and a lost report is a report that was never sent. A message that arrives in a state that does not expect it is an
assertion: an acknowledgment beyond the flits sent, a re-spray end for a member
that is not waiting, a second failure of a member whose re-spray has not ended,
or a replay write without space. Acknowledgment counts are kept relative to
the last one the member processed, which is equivalent to the cumulative count
because a link delivers in order and a retrain empties it.

The checks are:

.. list-table::
   :header-rows: 1

   * - Property
     - Form
   * - The far-end buffer never holds more flits than it has slots
     - invariant
   * - The hub never holds more credits than were granted
     - invariant
   * - Credits at the hub, in flight, held and freed but not yet counted add up
       to the grant, whenever no port reset is pending
     - invariant
   * - Every flit is kept at most once, and no flit from before a core reset is
       kept after the port reset
     - invariant and assertion
   * - From every reachable state the port can reach quiescence with every
       accepted flit kept once, every credit back at the hub and nothing on a
       link
     - liveness (every state reaches the goal)
   * - A healthy member never reaches a credit age of 3 (aging run only)
     - invariant

The aging run (``messages_aging``) adds the tick, the outstanding flag, the
peer flag and the 2-bit age of each member, and lets a report be lost between
the member and the pool. A tick may fall only after every live member has
received a report since the previous tick, which is the far end's obligation
to repeat every channel's count on every live link within each tick. The run
has one flit and no core reset, and skips the liveness pass, which the main
run makes on the same protocol. With two flits it took 263 s, too close to the
limit.

Decisions
~~~~~~~~~

These rules were settled by the model and belong in the specification:

* A member may go live while no other member is live, with its own re-spray
  not finished, once its link has retrained. It resends its own
  unacknowledged entries on its own link from the first one, it leaves the
  failure order, and the re-spray pointer restarts if it was the member being
  re-sprayed. Without this the port deadlocks (first counterexample below).
  The model lets any such member go live, which covers the specification's
  choice of the oldest one.
* When a member goes live this way, the hub takes back only the queued copies
  of the re-spray in progress, which the member resends itself. Copies left by
  an ended re-spray are still written, and the far end discards the duplicate.
  The queue can still hold the last entry of a re-spray whose end was
  signalled, including one of an earlier failure of the same member whose
  replay buffer has since been emptied, so taking back every copy of the
  member loses that flit.
* A member whose replay holds no unacknowledged entry gets its re-spray end as
  soon as it reaches the head of the failure order, even while no member is
  live.
* After a core reset every member keeps ``mac_link_reset`` and
  ``mac_port_reset`` asserted, and its link stays in retrain, until every link
  is down at the same time and at least one link has dropped with
  ``mac_port_reset`` asserted since the core reset ended. The far end clears
  its history, buffer and freed counts whenever a link drops with
  ``mac_port_reset`` asserted. Only after this do members go live, so no flit
  or report from before the reset reaches the far end or the pools after its
  last clear. A far end that clears only once per port reset is not enough,
  because a flit from before the reset can still arrive on a link that is up
  after that one clear (second reset counterexample below).
* Releasing once every link has been seen down since the reset, without
  every link being down together, is not enough. A link that was down at the
  end of the reset trains, carries a freed count sent before another link's
  drop clears the far end, and delivers it to its member once that member
  goes live (``messages_release_seen_down``). The RTL releases in the first
  cycle in which every member reports its link down and any member reports a
  drop that carried the port reset, with both flags sampled in one cycle.
* The hub's flag for a drop carrying the port reset is held at 0 during the
  core reset, and only drops after the reset count. A flag that keeps a 1
  from power-up or a scan load ends the port reset as soon as every link has
  been seen down, before the far end has been cleared
  (``messages_reset_flag_kept``).
* Any link that is down may train once with ``mac_port_reset`` asserted
  until some link has dropped carrying it since the core reset ended, so
  that a port whose links were all down, or all dropped inside the reset, is
  still cleared. The earlier rule, in which only links down when the reset
  began may train and any drop with ``mac_port_reset`` ends that chance,
  hangs the port when a link drops inside the reset, because that drop does
  not count for the hub (``messages_reset_train_narrow``). The one training counts from the end of
  the core reset. Counted from its start, links that train and drop again
  inside the reset have no training left, and the port hangs
  (``messages_reset_train_in_reset``).
* The far end must repeat every channel's count on every live link within each
  tick. One report per tick on any one link times a healthy member out.

The model assumes that the MAC holds a link down while ``mac_link_reset`` is
asserted, apart from the one training above. A port whose every link stays
dead after a core reset never
completes the barrier above, and the ring can only see this as members that do
not go live.

Credit pipeline model
---------------------

``model/credit_pipeline.m`` has two members, one channel, member pools capped
at 2 (standing for 1023), a free pool capped at 3 (standing for 8191), three
granted credits, one replay entry per member, a write pipeline of two cycles
before a failed member's pools move, and running counts modulo 8 (standing for
16 bits, with the acceptance window at half the modulus). The channel count is
a constant, and every channel table is kept per channel. The grant is in the
free pool at the start, and no later grant is made. Its state stands for these
registers:

.. list-table::
   :header-rows: 1

   * - Model
     - RTL
     - Note
   * - ``pool``, ``nonzero``
     - ``pool``, ``nonzero``
     - per channel and member
   * - ``free``, ``excess_held``, ``move_held``
     - ``free``, ``excess_held``, ``move_held``
     - ``grant_held`` is always 0
   * - ``last``, ``freed``
     - ``last`` and the far end's running count
     - kept relative to ``last``, which stays 0
   * - ``interval_count``
     - ``interval_count``
     -
   * - ``snapshot_valid``, ``snapshot_from_free``, ``snapshot_source``,
       ``snapshot_destination``
     - ``snapshot_valid``, ``snapshot_pool``, ``snapshot_live``,
       ``snapshot_free``
     - held as the plan that the snapshot yields
   * - ``plan_valid``, ``plan_from_free``, ``plan_source``,
       ``plan_destination``
     - the same names
     - members held as numbers
   * - ``state``, ``wait``
     - ``live`` and the re-spray control's settle count
     -
   * - ``precedence``, ``depth``, ``space``
     - ``ahead``, ``depth``, ``space``
     -
   * - ``picked_last``, ``picked_before``, ``priority``, ``respray_turn``
     - ``picked_last``, ``picked_before``, ``b_first``, ``respray_turn``
     -
   * - ``head_valid``, ``head_channel``
     - heads of ``in0``, ``in1`` and the re-spray queue
     -
   * - ``spent``
     - flits held at the far end
     -

One rule is one clock edge. In it the two-slot pick, one credit report per
channel, the planned move of every channel, and a member failing or rejoining
all write the pools together, each reading the registered values, as in the
RTL. A report adds at most the room left in its pool, and the rest goes to the
free pool. The free pool takes the excess and a failed member's balance one
edge late, from its held registers, and gives a credit to a move in the edge
of the move. Head arrivals, drains, acknowledgments and far-end frees fall
between edges. No stall or bypass other than those of the specification is
modelled. A pick reads the registered nonzero flags, and a report is usable
from the next edge.

Every channel's mover steps in the same edge. A step snapshots the registered
pools, live flags and free pools. The next edge turns the snapshot into a plan,
with the free pool as source when it is nonzero and otherwise the largest live
pool, and the smallest live pool below the cap as destination, ties going to
the lower member. The edge after that applies the plan if it passes the guard
on the counts then registered and no report of its channel is in the hub
return register. The run steps on every edge, which is the interval after
reset, so a new plan enters the pipeline on every edge and two are in flight
at once. A stale report drops a move and changes nothing else, so a longer
interval, or rebalancing turned off, gives a subset of these moves.

The model keeps of a snapshot only the source and destination it yields,
which is all the plan reads of it. A plan whose source is its destination is
not kept, and a plan that will fail its guard is cleared as soon as the counts
it will be checked against are registered. Neither changes what the pools see,
and both keep the state count down. Reports always carry the current count.
A report one count late leads to the state that a current report reaches when
the last free falls after the edge, so the run leaves late reports off. With
them it reached the same states and fired more rules (see Last run).

The checks are:

.. list-table::
   :header-rows: 1

   * - Property
     - Form
   * - No pool below zero or above its cap, and the free pool within its cap
     - assertion on every edge
   * - No pool is written in the edge in which its balance moves to the free
       pool
     - assertion on every edge
   * - Pools, free pool, held excess and balance, credits at the far end and
       freed but uncounted credits add up to the grant
     - invariant
   * - The far end never holds more flits than its buffer has slots
     - invariant
   * - The two slots never take one member
     - assertion
   * - The nonzero flags equal the pools they stand for
     - invariant
   * - A slot that could have picked but lost its member to the other slot
       loses at most once before it picks
     - invariant

The last property is the model's check of progress. Every edge is always
enabled, so deadlock detection is off, and a pick that is starved by the other
slot shows up as a slot that loses twice.

The assertion on a moving pool and the far-end invariant were each seen to
fail on a copy of the model with a fault put in. The first fails when a move
ignores its destination's live flag (50 states), the second when picks take no
credit and frees go uncounted, with the conservation invariant taken out
(652,512 states).

Decision: a move is dropped in any cycle in which a report of its channel is
in the hub return register, so a report and a move never add to one pool in
one cycle, and the report's cap on the room left is the cap on the cycle's
additions. A move that still applies in the cycle of a report takes the pool
above its cap (``pipeline_cap_per_writer`` below). The second check of a plan
is needed as well, because with a new plan on every edge a move can find its
destination filled or the free pool emptied by the move of the edge before
(``pipeline_move_unchecked``).

The model follows the RTL's free pool timing, in which the excess of a report
and a failed member's balance reach ``free`` one cycle after the member pools
would, through ``excess_held`` and ``move_held``, as the specification's
Credits section gives it.

What the models leave out
-------------------------

Both models run with one channel and let at most one report of a channel reach
the pools in a cycle, so the choice among several members reporting one
channel in one cycle is not modelled. The running count makes a dropped report
equal to one never sent, so the models show that the choice cannot lose
credits, but not where the credits land. The fault in which every returned
credit went to member 0's pool and throughput fell is therefore outside both
models, and only the testbench's congestion run covers the rotating choice.

The pipeline model gives every channel its own mover and steps them all in one
edge, as the RTL does, but it runs with one channel. Two channels did not
finish within five minutes, even with the sizes cut to one or two credits
(see Last run). The run therefore leaves out a failed member's pools of
several channels moving in one edge beside the moves of those channels, and
the two slots taking credits of different channels in one edge. The movers of
different channels share only the step, the live flags and the move of a
failed member, and write different pools. A rate of rebalancing too low to
keep up with reports on one link is a throughput fault, which neither model
can show, and only the congestion run covers it.

In the pipeline model a member stops being picked and stops taking reports in
the same edge. In the RTL the pick drops it one cycle earlier, on its status,
while the pools still take its reports for that cycle.

The message model holds each replay buffer as a count of entries rather than
as a pair of pointers, so the hub's 8-bit pointer mirrors, which read a full
buffer of 256 entries as empty, were outside it. Only the testbench's
all-fail run covers a full buffer.

The message model treats the hub-to-member interface as atomic, so the write
pipeline, the hub's 8-cycle wait before a re-spray, the re-spray read latency
and the credit return latency do not appear in it. The pipeline model has
the write pipeline wait, shortened to two cycles, but no re-spray queue.
Neither model can therefore show a resume during that wait taking back
copies of a re-spray that has already ended, and only the testbench's
all-fail run covers it. Nor does the pipeline model let a member resume
during that wait and keep its pools, because a member there rejoins only after
its pools have moved. Poison and sideband errors, the ingress streams and
the pick are not in the message model. The pipeline model leaves out the
re-spray reads and the ring, and does not check starvation between ``in1``
and the re-spray queue.

Three flits with replay buffers of three entries and two messages per link
direction had not finished the search after five minutes (36 million states).
Three flits with the present buffer and link sizes searched ten million states
in 72 s and then spent over four minutes in the liveness pass. The model was
therefore cut to two flits, two replay entries and one message per link
direction. This
leaves out a credit report overtaking an acknowledgment on one link, and more
than one copy of a flit in one replay buffer. Three members in the pipeline
model had not finished after five minutes (3.2 million states and still
growing) and were cut to two, which leaves out the second
slot choosing between two members other than the first slot's pick.

Counterexamples
---------------

Each variant below is the rule as first written, or a check of the RTL taken
away (``pipeline_cap_per_writer`` and ``pipeline_move_unchecked``), kept as a
constant that ``make model-bad`` switches. Every one fails, and each trace is
a testbench case. The core reset run covers ``messages_reset_train_narrow``
with a reset in which link 0 alone trains and drops again, and
``messages_reset_train_in_reset`` with one in which every link does, and
``make bench-variants`` runs it with a far end that keeps each of those two
rules, which must fail with the port reset still held. For
``messages_release_seen_down`` the core reset run checks that every
``mac_link_up`` is low in the cycle in which the port reset ends, which the
earlier release fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
     - Trace
     - Testbench case
   * - ``messages_plan_rejoin``
     - A failed member rejoins only after its own re-spray ends, re-spray
       pauses while no member is live
     - Member 1 loses its link with a flit sent but not acknowledged, then
       member 0 fails from the ring. Member 1's re-spray waits for a live
       member and member 0 waits behind it in the failure order, so neither
       can go live (liveness violated)
     - Fail every member in mid-traffic with unacknowledged flits, retrain
       every link, and check that every flit arrives once
   * - ``messages_drop_queued_copies``
     - A member that goes live on its own link takes back every one of its
       copies still in the re-spray queue
     - Member 1 fails holding flit 0, and member 0 fails while the re-spray
       of member 1 has flit 0 in the queue, so the re-spray ends with no
       member live to take the copy. Member 1 rejoins with an empty replay
       buffer, fails again before the copy is written, and goes live on its
       own link. Taking back every
       copy of member 1 drops flit 0 for good (liveness violated)
     - Fail every member with re-spray pending, retrain one member, fail it
       again before the queue has drained, retrain it, and check that every
       flit arrives once
   * - ``messages_reset_per_link``
     - Each member drops ``mac_port_reset`` when its own link is seen down
     - Link 1 is up and link 0 down at the core reset. Member 0 goes live when
       link 0 comes up, takes the first grant and its flit is kept. Link 1 then
       drops with ``mac_port_reset`` and the far end clears that flit and its
       credit (credits not conserved)
     - Core reset with one link down and one up, grant and send on the first
       link to return, then drop the other link
   * - ``messages_reset_clear_once``
     - The far end clears at the first port-reset indication and not again
       until ``mac_port_reset`` is 0 on every link
     - Both links are up at the core reset, with a flit from member 0 still on
       link 0. Link 1 drops first and the far end clears. The old flit then
       arrives on link 0 and is kept, and the drop of link 0 brings no second
       clear, so the far end holds a flit that no credit accounts for (credits
       not conserved)
     - Core reset with a flit in flight on one link while another link drops
       first, then check the far-end occupancy against the grant after the
       links return
   * - ``messages_reset_flag_kept``
     - The hub's port-reset flag has no reset and also counts drops during
       the core reset, and only a link that was down when the reset began may
       train once
     - Member 1's flit is kept at the far end and both links go down. The
       core reset finds the flag at 1, as a scan load may leave it, so the
       port reset ends in the first cycle after the reset with no link having
       carried it. The far end still holds the flit that no grant accounts
       for (credits not conserved)
     - Load the flag with 1 through scan, apply a core reset with every link
       down and a flit held at the far end, and check that the port reset
       holds until a link has carried it
   * - ``messages_reset_train_narrow``
     - Only a link that was down when the port reset began may train once,
       and a drop during the core reset ends that chance for every link
     - Both links are down at the core reset. Link 0 trains and drops again
       inside the reset, which the hub's flag does not count. No link may
       train again, no link can carry the port reset, and the port hangs
       (liveness violated)
     - Core reset in which a link trains and drops before the reset ends,
       then check that the port reset still ends and a member goes live
   * - ``messages_reset_train_in_reset``
     - Any down link may train once, counted from the start of the core
       reset
     - Both links train and drop again inside the core reset. Neither has a
       training left after it, so no link carries the port reset and the port
       hangs (liveness violated)
     - Core reset in which every link trains and drops before the reset ends,
       then check that the port reset still ends and a member goes live
   * - ``messages_release_seen_down``
     - The port reset ends once every link has been seen down since the core
       reset and one has carried it, as the RTL first did
     - Member 0 sends a flit before the core reset. Link 1 drops inside the
       reset and trains after it. The far end keeps and frees member 0's flit
       and sends the freed count on link 1. Link 0 then drops carrying the
       port reset and the far end clears. The port reset ends with link 1 up,
       member 1 goes live and adds the stale count to its pool (hub holds
       more credits than granted)
     - Core reset with one link training after the reset and a report on it,
       then another link dropping, and a check that no credit appears before
       a grant
   * - ``messages_one_link_report``
     - The far end sends one report per tick on any one live link
     - Member 0 sends a flit. Reports arrive only on link 1, each one pulsing
       member 0's peer flag, so member 0's age reaches 3 in three ticks
     - Two live members, far end reporting every count on one link only,
       check that no member times out when reports go to every link
   * - ``pipeline_rebalance_last_credit``
     - Rebalance when the source exceeds the destination by 1
     - One member holds the last credit and the other none. In one edge the
       pick takes that credit and rebalancing moves it to the other member,
       so the first member's pool goes below zero
     - Rebalancing enabled with one credit left in the channel and traffic on
       it, with the far-end occupancy assertion
   * - ``pipeline_alternate_order``
     - The slots swap pick order every cycle
     - One credit reaches a pool every other cycle, always in a cycle in
       which slot B goes first. Slot B takes it each time and slot A loses
       twice in a row
     - Both streams on one starved channel with a periodic credit, with a
       progress check on each stream
   * - ``pipeline_cap_per_writer``
     - A report's overflow is judged on the registered pool alone, and a
       planned move still applies in the cycle of a report
     - A member's pool is 1 under a cap of 2. A report for it adds 1 and the
       planned move from the free pool adds 1 in the same edge, and the pool
       goes above its cap
     - Rebalancing enabled with a member pool one below its cap and a credit
       report for that member in the same cycle, with the pool totals read
       back at quiescence
   * - ``pipeline_move_unchecked``
     - A planned move applies without the second check, with only the live
       flags of its members tested
     - Moves from the free pool are planned on every edge, and two in flight
       target one member. The first fills that member's pool to its cap, or
       takes the free pool's last credit, and the second then takes the pool
       above its cap or the free pool below zero (both traces were seen)
     - Rebalancing on every cycle with one credit granted on a channel under
       full traffic, with the hub's assertions that a move never fills a
       full pool or takes from an empty free pool (first part of the
       rebalance run)

Last run
--------

The figures below come from ``make model`` and ``make model-bad`` on this
model.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - States
     - Rules fired
     - Time (s)
   * - ``messages``
     - pass
     - 3,347,285
     - 20,260,270
     - 61
   * - ``messages_aging``
     - pass
     - 1,247,298
     - 10,668,210
     - 10
   * - ``credit_pipeline``
     - pass
     - 5,967,356
     - 57,750,630
     - 154
   * - ``messages_plan_rejoin``
     - counterexample
     - 512,864
     - 2,961,072
     - 10
   * - ``messages_drop_queued_copies``
     - counterexample
     - 3,498,615
     - 21,068,036
     - 68
   * - ``messages_reset_per_link``
     - counterexample
     - 560
     - 1,449
     - 0
   * - ``messages_reset_clear_once``
     - counterexample
     - 1,465
     - 4,342
     - 0
   * - ``messages_reset_flag_kept``
     - counterexample
     - 2,225
     - 7,089
     - 0
   * - ``messages_reset_train_narrow``
     - counterexample
     - 3,345,295
     - 20,251,867
     - 61
   * - ``messages_reset_train_in_reset``
     - counterexample
     - 3,348,926
     - 20,266,566
     - 59
   * - ``messages_release_seen_down``
     - counterexample
     - 16,204
     - 56,801
     - 0
   * - ``messages_one_link_report``
     - counterexample
     - 14,757
     - 81,649
     - 0
   * - ``pipeline_rebalance_last_credit``
     - counterexample
     - 249,338
     - 1,091,941
     - 2
   * - ``pipeline_alternate_order``
     - counterexample
     - 30,100
     - 101,288
     - 0
   * - ``pipeline_cap_per_writer``
     - counterexample
     - 1,239
     - 4,163
     - 0
   * - ``pipeline_move_unchecked``
     - counterexample
     - 1,676
     - 4,767
     - 0

Giving the core reset a duration and adding the port-reset flags took the
message model from 3,343,908 to 3,347,285 states. Each
checker ran on four threads of a shared machine. A refuted run stops at
its first counterexample, so its state count changes with thread timing from
run to run. Each summary line is also written to ``build/model/good.summary``
and ``build/model/bad.summary``.

The per-channel movers took the pipeline model from the single mover's
1,777,072 states to 5,967,356. Its sizes were chosen with ``make model`` run on
that one check, with the constants below changed from the sizes given above.
A run that times out prints no total, so its states are the sum of the four
threads' last progress lines.

.. list-table::
   :header-rows: 1

   * - Constants changed
     - Result
     - States
     - Rules fired
     - Time (s)
   * - ``LATE=1``
     - pass
     - 5,967,356
     - 84,069,046
     - 263
   * - none
     - pass
     - 5,967,356
     - 57,750,630
     - 198
   * - ``CHANNELS=2``, ``GRANT=2``, ``FREE_CAP=2``, ``WAIT_CYCLES=1``
     - timeout
     - 17,540,000 explored, over 1,700,000 queued
     - not printed
     - 300
   * - ``CHANNELS=2``, ``GRANT=1``, ``POOL_CAP=1``, ``FREE_CAP=1``,
       ``WAIT_CYCLES=1``
     - timeout
     - 12,840,000 explored, about 930,000 queued
     - not printed
     - 300

The second row's run shared the machine with the first two-channel run. The
same sizes took 157 s and 154 s in two full runs of ``make model``, the later
being the last run above. With late reports, ``make model-bad`` on the four
pipeline variants refuted them at 998,433, 9,826, 1,012 and 1,209 states, in
23 s and under 1 s for the others. Without them, two earlier full runs of
``make model-bad`` gave the same results as the last run, with the pipeline
variants refuted at 751,183, 14,997, 786 and 673 states (14, 1, 0 and 0 s) and
at 450,628, 13,250, 305 and 1,594 states (5, 0, 0 and 0 s).
