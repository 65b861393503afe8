===========================
Temagami-LAG specification
===========================

Temagami-LAG is the transmit side of one bonded switch port. The switch core
delivers two streams of 512-bit flits, and the port sprays them over eight
100G member links. Every member keeps each flit in a replay buffer until the
far end acknowledges it. When a member fails, its unacknowledged flits are
sprayed again over the surviving members, and its credits return to their
channels. The port is built in ASAP7 at 900 ps (1.11 GHz) and is used 64
times on the switch.

The ports, the configuration ring and the registers are specified in the
interface document (Temagami-LAG interface). Figures that rest on the kit's
typical-only SRAM models are marked as estimates.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Core clock ``clk``
     - 900 ps at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF
   * - Clock uncertainty
     - 27 ps setup, 8 ps hold
   * - Ring clock ``ring_clk``, scan shift
     - 100 MHz each, asynchronous to ``clk``
   * - Throughput
     - at least 1,022 bits per cycle leaving the MACs (1.135 Tb/s) with eight
       members, against 1,024 offered
   * - Re-spray read latency
     - 7 cycles for every member (the specification's limit is 10, equal for
       every member)
   * - Credit return latency
     - 5 cycles (the specification's limit is 7)
   * - Port timing
     - ingress 360 ps, MAC 450 ps, ring 4 ns, each against its own clock
   * - Partition utilization
     - 62% on the routed partition, outline fixed at RTL freeze
   * - Layers
     - partition M1 to M6, top M1 to M7, power M8 and M9, one M6 track in
       three reserved over the whole port
   * - Threshold voltage mix
     - SLVT at most 32% of cells, LVT free
   * - Static IR drop
     - 1.0% per rail in the partition and 2.0% at the top, 3% in all

The member count is the parameter ``MEMBERS`` of ``lag_tx``. It is 8 in
``lag_tx`` and 4 in the derivative ``lag_tx4`` (see Four-member derivative),
and may be 4, 6 or 8. Throughput is ``MEMBERS`` times 128 bits per cycle,
because ingress offers 1,024 bits per cycle and each MAC drains 128.

Hierarchy
=========

The design has two levels. The top ``lag_tx`` holds the spine logic and
``MEMBERS`` instances of the hardened partition ``lag_member``. The spine has
a hub at its south end and a corridor that runs north between the two columns
of partitions. Member ``2k`` sits east of the spine in row ``k`` and member
``2k+1`` sits west of it, rows counted from the south. The row of member
``m`` is ``m/2``.

.. list-table::
   :header-rows: 1
   :widths: 14 32 30 24

   * - Level
     - Instance
     - Module
     - Macros
   * - top
     - ``u_hub``
     - ``lag_hub``
     - none
   * - top
     - ``u_corridor``
     - ``lag_corridor``
     - none
   * - partition
     - ``g_member[m].u_member``
     - ``lag_member``, one netlist
     - 9 ``fakeram_256x64``, 1 ``fakeram7_256x32``

The hub holds the ingress skid buffers, the ranking and pick, the credit
pools, re-spray control and its queue, member health, the hub registers, the
hub's ring node and the reset synchronizers. The corridor holds, for each row,
the write multiplexers of both members, the register stage between rows 1 and
2, and the matched registers of rows 0 and 1. The member holds the write
input, the encoders, the replay buffer and its port arbiter, the decoders,
the drain, the decode and aging of credit reports and acknowledgments, the
member registers and the member's ring node.

Every SRAM sits behind a wrapper (``lag_sram_256x64``, ``lag_sram_256x32``),
every clock gate behind ``lag_clock_gate`` and every synchronizer behind
``lag_sync``.

Planned sizes
-------------

The plan put the partition at 33,000 cells and the spine (hub and corridor)
at 38,000, both at synthesis. The first synthesis of the partition gave 13,765
cells (run ``member_synth_01``). The first synthesis of the top gave 44,949
cells of its own, a third of them in the credit pools, which the plan's
estimate left out (run ``top_synth_01``). The rebalancing mover of every
channel then added about 6,000 cells to the spine (Temagami-LAG design
review, section Review of the changes to the plan, row F6).
The planned sizes were therefore corrected to the synthesis counts at the
levels' first whole sign-off runs, when the specification's limits were set,
and each level's cells limit is twice its corrected size.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 12 12

   * - Level
     - Plan
     - First synthesis
     - Synthesis when the limits were set
     - Corrected planned size
     - Cells limit
   * - ``lag_member``
     - 33,000
     - 13,765 (``member_synth_01``)
     - 14,205 (``signoff_lag_member_02``)
     - 14,200
     - 28,400
   * - ``lag_tx`` spine
     - 38,000
     - 44,949 (``top_synth_01``)
     - 52,321 (``signoff_lag_tx_03``)
     - 52,300
     - 104,600

The synthesis of release 1.0 gave 13,937 cells in the partition and 52,231
in the spine (run ``release_1_0``), within 2% of the corrected sizes. The
planned size of the four-member spine is given with the derivative. Release
1.2 adds 46 flops to the partition (see Error capture), and the partition's
planned size and cells limit stand.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.9 ns
     - datapath and control of the hub, corridor and members
   * - ``ring_clk``
     - 10 ns
     - the ring side of every ring node

The two clocks are asynchronous. The only crossings are inside the ring nodes,
which reach the core registers through a request and acknowledge handshake
with two-flop synchronizers, holding address and data stable while it runs.

There are two modes. In ``func`` mode ``scan_en`` and ``test_mode`` are held
at 0. In ``shift`` mode both are held at 1 and the tester drives 100 MHz on
``clk`` and ``ring_clk``. ``test_mode`` enables every clock gate.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous active-low
inputs. Each is synchronized once in the hub by a two-flop ``lag_sync`` in
its own domain and then distributed as a synchronous reset through two
registered stages in the hub and one register at each member's boundary. The
hub's own logic uses a chain of the same depth, so the hub and every member
leave reset on the same edge. ASAP7 scan flops have no asynchronous reset, so
every flop is reset synchronously, and only control state is reset.

The logic of a domain leaves reset on the fifth rising edge of its clock after
the edge at which the synchronizer's first flop captures the input high. Each
reset input must be held low for at least 40 ns (four ``ring_clk`` periods),
so that the ring nodes see a core reset through their synchronizer.

No port accepts a transfer while the logic behind it is in reset. During a
core reset ``in0_ready``, ``in1_ready`` and ``mac_valid`` are 0, and
``mac_link_reset`` and ``mac_port_reset`` are 1 on every member. During a
ring reset ``ring_out_valid`` is 0.

A core reset alone is a port reset. It discards every flit, credit and pool,
clears the registers of both levels to their reset values, and drives
``mac_link_reset`` with ``mac_port_reset`` to every member MAC, so the links
retrain and the far end clears its buffers and history. After it, the hub has
no credits until a ring write to ``GRANT``, and every member is failed with
its re-spray done. A member goes live once the port reset has ended (see Link
reset and port reset), its link is up again and its ``CONTROL.enable`` is 1.
While the core is in reset, ring accesses to core registers return the status
not ready. The interface document gives the outcome of an access in progress
when the core reset arrives, or just after it ends (Temagami-LAG interface,
Resets at the ports and Concurrent requests).

A ring reset alone drops every frame in flight on the ring and leaves the core
running with its configuration. Core registers keep their values, and traffic
continues.

Data flow
=========

The hub registers each ingress stream in a two-entry skid buffer beside the
south pins. Each cycle the scheduler picks members for two slots. Slot A
serves ``in0``. Slot B serves ``in1`` or the re-spray queue, alternating
between them when both can be placed. The picked flits go north through the
corridor on three source buses (``in0``, ``in1`` and re-spray, 539 bits each
with poison). At each row a 3:1 multiplexer per member selects the source
that the pick named, and its select travels beside the data with the same
registers. A member accepts every write presented to it, because the hub
picks only a member with replay space.

Inside the member a write is registered, SEC-DED encoded, and written to the
entry at the write pointer across all ten macros. Entries are written in
order. The drain reads entries in write order into a two-flit buffer and sends
each flit to the MAC as four 128-bit beats. It counts each read from its grant
until its flit loads beat 2, and issues a read while fewer than two are
counted, which gives each read five cycles of lead on the beats. With
``mac_ready`` low, up to three flits are read ahead of the beats, and their
errors are counted and captured before they leave. A read that returns
before its buffer slot is free waits in the raw data register. ``mac_ready``
passes through a register at the partition boundary before it enables the
beat register, like every other partition input, so the MAC sees a ready
latency of two cycles (see the interface document, MAC interface). An entry
stays until the far end acknowledges it. Re-spray reads return corrected
flits to the hub over a south-bound bus into which each row merges.

Ingress offers exactly the drain capacity (2 x 512 = 8 x 128 bits per
cycle), so a lost MAC beat is never made up. A member needs one write every
four cycles at full load. The hub never picks one member in more than two
consecutive cycles, so a member receives at most two writes in any three
cycles, and a drain read delayed by writes waits at most two cycles, within
its five-cycle lead.

Pipeline and latency
====================

Counts are in ``clk`` cycles without contention. The farthest row sets each
count. One corridor register sits between rows 1 and 2 on every long bus, and
rows 0 and 1 carry a matched register in its place on the re-spray request,
on the returned re-spray data and on the status bus, so every member has the
same latency to and from the hub. The spare cycles against the
specification's limits belong to closure and must not be spent in the RTL.

Write path, six stages for rows 2 and 3 and five for rows 0 and 1:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Rows 0, 1
     - Rows 2, 3
   * - pick in the hub, from registered state
     - 0
     - 0
   * - source register and row select in the hub
     - 1
     - 1
   * - corridor register
     - none
     - 2
   * - member input register
     - 2
     - 3
   * - encode register
     - 3
     - 4
   * - SRAM write, captured at the end of the cycle
     - 4
     - 5

Re-spray read path, 7 cycles for every member:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Register
   * - 0
     - hub request register (``respray_req_*``)
   * - 1
     - corridor register (rows 2, 3) or matched register (rows 0, 1)
   * - 2
     - member input register
   * - 3
     - SRAM read, address at the macro
   * - 4
     - raw data register
   * - 5
     - corrected output register (``respray_*``)
   * - 6
     - corridor register or matched register
   * - 7
     - hub capture register

Credit return path, 5 cycles:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Register
   * - 0
     - report at the member's pins (``mac_credit_valid`` high)
   * - 1
     - member input register
   * - 2
     - decoded output register (``status_credit_*``)
   * - 3
     - corridor register or matched register
   * - 4
     - hub return register
   * - 5
     - pool register, used by the pick in this cycle

The measurement of both latencies at the ports is given in the interface
document.

Memories and error protection
=============================

A replay entry is one address across ten single-port macros, so an entry is
one access.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Macro
     - Contents
   * - ``lag_sram_256x64`` 0 to 7
     - data word ``k`` (flit data ``[64k+63:64k]``)
   * - ``lag_sram_256x64`` 8
     - check bytes, bits ``[8k+7:8k]`` are the check byte of data word ``k``
   * - ``lag_sram_256x32``
     - the sideband codeword

Each data word is a (72,64) Hsiao SEC-DED codeword, whose data columns are
the 56 weight-3 columns followed by eight rotations of a weight-5 column, so
every check bit covers 26 data bits. The sideband is 26 bits
(``{channel[2:0], sequence[15:0], last, length[5:0]}``, channel at bit 25)
protected as one (32,26) SEC-DED codeword with its 26 data bits in
``[25:0]`` and its 6 check bits in ``[31:26]``, using every weight-3 and
weight-5 column of six bits.

A poisoned flit is written with check bits 0 and 1 inverted in each of its
eight data codewords. The sideband codeword is never poisoned. Poison enters
the design only through re-spray, as ``respray_poison`` written back with
``wr_poison``, because the ingress ports carry no poison.

Each data codeword decodes to one of four outcomes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Syndrome
     - Outcome
   * - zero
     - clean
   * - a single-bit column
     - corrected, counted in ``CORRECTED``
   * - the poison pattern (check bits 0 and 1)
     - poisoned, not counted
   * - any other
     - uncorrectable, counted in ``UNCORRECTED``

A flit is poisoned (``mac_poison``, ``respray_poison``) when any data codeword
is poisoned or uncorrectable. Since every data codeword carries the poison, a
poisoned flit stays poisoned unless all eight codewords are hit by further
errors. Note that a double error whose two columns differ only in check bits 0
and 1 decodes as poisoned rather than uncorrectable. The flit is still
poisoned, but ``UNCORRECTED`` does not count it. The column order makes no
two adjacent data bits (63 and 0 included) such a pair, so every double error
that ``INJECT`` can make is counted. Counters count every read, drain and
re-spray alike. ``ERROR_CAPTURE`` keeps where the first uncorrectable read
was (see Error capture).

The sideband decodes as clean, corrected (counted in ``CORRECTED``) or
uncorrectable (counted in ``SIDEBAND_ERRORS``). An uncorrectable sideband is
always a real fault. On a drain read the flit is sent with ``mac_error`` set,
and the far end acknowledges it, discards it and frees no slot. On a re-spray
read the entry comes back with ``respray_error``, and the hub drops it and
counts it in ``RESPRAY_DROPS``. Either way the pool credit that the flit spent
may stay unused at the far end, so each sideband error can cost its channel
one credit until the next port reset.

The ``INJECT`` register of each member flips one or two bits of the next
write's data word or sideband codeword, so the correction logic is reached
from the ring.

The port arbiter of the replay buffer gives a re-spray read priority, then a
write, then a drain read.

SRAM timing
-----------

The kit's SRAM Liberty is characterized at the typical corner only. Every SRAM
timing arc is derated by 10% at both corners in place of the 5% OCV, and
every figure on an SRAM path is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - ``fakeram_256x64`` arc
     - Typical
     - Derated (estimate)
   * - clock to read data
     - 218 ps
     - 240 ps
   * - setup of address, data and enables
     - 50 ps
     - 55 ps
   * - hold of address, data and enables
     - 50 ps
     - 55 ps

The 55 ps hold on the 708 SRAM inputs of a partition needs hold buffers,
which the partition's area allows for.

Credits
=======

Each of the eight channels has credits for one far-end receive buffer. The
hub splits them, per channel ``c``, into a pool ``pool[c][m]`` for each member
(10 bits, capped at 1023) and a free pool ``free[c]`` (13 bits, saturating at
8191). A pick for an ingress flit of channel ``c`` on member ``m`` takes one
credit from ``pool[c][m]``. A re-sprayed flit takes none. The grants of one
channel must add up to at most 8191, so the free pool never saturates in use.

Credits enter the hub in two ways. A ring write to ``GRANT`` adds its count to
``free[c]``. The far end reports, for each channel, a running 16-bit count of
freed slots since the last port reset, on any live link. The hub keeps the
last count that it accepted, ``last[c]``, and for a report of count ``n`` from
member ``m`` forms ``d = n - last[c]`` modulo 2^16.

* If ``d`` is 0 or at least 32768, the report is stale or repeated and changes
  nothing.
* Otherwise ``last[c]`` becomes ``n``, and ``d`` joins ``pool[c][m]`` if ``m``
  is live at the hub, or ``free[c]`` if it is not.

A lost or late report costs nothing, because the next report on any link
carries the whole count. At most one report per channel is accepted in a
cycle. When several members deliver a report of one channel in one cycle,
a round-robin pointer per channel chooses among them. The report taken is
that of the lowest-numbered reporting member above the member taken last for
that channel, or of the lowest-numbered reporting member if none is above it,
and the others are dropped before their counts are compared. The pointer
starts below member 0 after a core reset. So a far end that sends each
changed count on every live link at once still spreads the returned credits
over the members' pools.

In each cycle every member pool is updated once, from its registered value,
in this order: the accepted report is added, the pick's credit is taken, and
the rebalancing step is applied. The cap of 1023 applies to the sum of every
addition in the cycle, and the part above it joins the free pool. Because the
two slots always pick different members, a member pool loses at most one
credit to picks and one to rebalancing in a cycle, and the rebalancing guard
below keeps it from going below zero.

The free pool is kept off the pick path, so it takes its additions (the
excess of a report, a grant, and the balances of a failed member) one cycle
after the member pools would, through a held register for each. Credits in
that register are in no pool that the other registers show.

The hub also keeps per member a queue depth (flits picked less flits drained,
9 bits) and a replay space count (256 less the flits picked and not yet freed
by acknowledgment).

Rebalancing
===========

Each channel has its own rebalancing mover. When ``CONTROL.rebalance`` is 1,
the eight movers step together every ``CONTROL.interval + 1`` cycles. The
step of channel ``c`` chooses a source and a destination from the registered
counts of that channel.

* The source is ``free[c]`` if it is nonzero, otherwise the largest pool of a
  live member.
* The destination is the smallest pool of a live member that is below 1023,
  ties going to the lowest member number.
* One credit moves only if the source holds at least 2 and exceeds the
  destination by at least 2. The free pool needs only to hold at least 1,
  because picks never take from it.

The guard makes a pick and a rebalancing step from one pool in the same
cycle safe, because the source holds at least 2. A step is planned from counts
registered two cycles before it applies, and is checked again against the
registered counts in the cycle in which it applies. It is dropped when that
check fails, when the destination has since reached 1023, or when a report of
its channel arrives in that cycle, so a report and a move never meet on one
pool. The movers of different channels write different pools and never
interact.

A mover per channel is needed because the far end may send every changed
count on one link, for example its lowest live link. Every returned credit
then lands in that member's pools, and the other members get credits only
from rebalancing. At full load ingress offers two flits per cycle, so with
traffic spread evenly over the channels each channel spends 0.25 credits per
cycle, and about 0.22 of them must be moved to the other seven members. One
mover visiting the channels in turn gives each channel at most 0.125 credits
per cycle, while a mover per channel gives it one credit per step, which keeps
up for any interval up to 3. Note that a single channel carrying more than
five eighths of the traffic needs more than one credit per cycle moved when
the far end reports on one link, which no interval gives. This limit is
derived and has no testbench case.

Ranking and pick
================

The ranking is a registered 8x8 precedence matrix computed from the previous
cycle's queue depths. Member ``i`` precedes member ``j`` when its depth is
smaller, or equal with ``i < j``. The pool nonzero flags are registered beside
the counts. Each pick is then one AND-OR level over eight bits.

A member is eligible for a slot when all of these hold:

* it is live at the hub
* its replay space is nonzero
* it was not picked in both of the last two cycles
* for an ingress flit of channel ``c``, ``pool[c][m]`` is nonzero

The slot that goes first takes the best-ranked eligible member, and the
second takes the best-ranked eligible member other than that one, so two
slots never pick one member. Both pools are decremented in the same cycle.

The order of the two slots is a registered priority bit, slot A first out of
reset. When a slot had a flit waiting and did not pick while the other slot
picked, the waiting slot goes first from the next cycle on, and keeps that
place until it picks while the other waits and does not. Slot B alternates
between ``in1`` and the re-spray queue after each of its picks while both
have a flit that can be placed. So neither stream starves behind the other on
a channel that is short of credits.

Failure and recovery
====================

Failure causes
--------------

A live member fails for one of four causes, recorded in its ``STATUS``. When
several hold in one cycle, the first in the order link down, credit timeout,
acknowledgment timeout, ring disable is recorded.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Code
     - Cause
     - Condition
   * - 0
     - ring disable
     - ``CONTROL.enable`` 0 while live
   * - 1
     - link down
     - ``mac_link_up`` low while live
   * - 2
     - credit timeout
     - a channel's credit age counter reaches 3
   * - 3
     - acknowledgment timeout
     - the acknowledgment age counter reaches 3

Aging
-----

Each member divides ``clk`` by ``TICK + 1`` into a tick. The prescaler counts
down from ``TICK`` and reloads it at each tick, so a new value applies from
the next tick and the interval in progress keeps its length. The legal range
of ``TICK`` starts at 63, and the reset value is 1023.

For each channel the member keeps an outstanding flag and a 2-bit saturating
credit age counter. The flag is set when a flit of that channel that is not
a re-sprayed copy finishes at the MAC, and cleared when a credit report for
that channel arrives on the member's own link. When both happen in one cycle
the flag is set, because the report may not cover that flit. At a tick the
counter advances only while the flag is set and the hub has pulsed
``wr_peer_credit`` for that channel since the last tick. The hub pulses ``wr_peer_credit[c]`` to member
``m`` in each cycle in which another live member delivers a report of channel
``c``, whether or not the report is accepted. A report of the channel on the
member's own link clears the counter. A channel that is silent on every link
is far-end backpressure and ages nothing, while one that is silent on some
live links only does age.

A further 2-bit saturating counter ages acknowledgments. At a tick it
advances while some flit that has finished at the MAC is unacknowledged, so
MAC backpressure ages nothing. An acknowledgment that frees an entry clears
it. After a timeout with the link up, ``mac_link_reset`` rises between
``2 x (TICK + 1) + 3`` and ``3 x (TICK + 1) + 2`` rising edges after the edge
that samples the last clearing report or acknowledgment at the pins, or the
beat 3 of the first flit that then ages, if that is later.

Member actions
--------------

When a member fails, ``status_live`` drops, ``CONTROL.enable`` clears, and
the drain stops at once. A flit partly sent is abandoned, and the far end
discards it on retrain. The member's acknowledgment pointer freezes, and it
ignores acknowledgments and credit reports until its link is up again. If the
link is still up, the member drives ``mac_link_reset`` until the link drops.
The replay buffer keeps its contents, and writes that arrive after the failure
are written as usual.

Hub actions and re-spray
------------------------

The hub stops picking the member in the cycle in which it sees
``status_live`` low. It then waits 8 cycles for the member's write pipeline to
empty, moves every ``pool[c][m]`` into ``free[c]``, and reads the member's
unacknowledged entries in order into a four-entry re-spray queue. A read
request is issued only with a queue entry reserved for its data. When the last
entry has been read, or after the wait when none was unacknowledged, the hub
pulses ``respray_req_done`` to the member.

The hub's mirrors of a member's write and acknowledgment pointers are 9 bits,
one more than the replay address, and they stay still while the member is
failed. The re-spray reads from the acknowledgment mirror up to the write
mirror, and each read addresses the entry given by the low 8 bits. Equal
mirrors mean no unacknowledged entry and a difference of 256 means a full
buffer, so every count from 0 to 256 is re-sprayed.

Each re-sprayed flit is written to a live member with ``wr_respray`` set and
with ``wr_poison`` equal to the returned ``respray_poison``. It takes no pool
credit, because the failed member's in-flight credit for that flit returns
to the channel as the credit of its copy, and it sets no outstanding flag on
the member that carries it. An entry returned with ``respray_error`` is
dropped and counted. The copies carry the original channel and sequence, and
the far end keeps only the first copy of each.

One member is re-sprayed at a time, and later failures wait in the order in
which they occurred. Members that fail in one cycle wait in member order,
lowest first. Re-spray pauses while no member is live and resumes when
one is.

Resume with no member live
--------------------------

While no member is live, re-spray cannot go on and no failed member can end
its own re-spray, so the hub lets one failed member go live on its own link.
A failed member asserts ``status_ready`` while its link has gone down and up
since the failure and its ``CONTROL.enable`` is 1, but its re-spray has not
ended. When the hub sees no member live and no resume in progress, it pulses
``respray_req_resume`` to the oldest waiting member that is ready. A second
resume waits until the first member shows live.

The resumed member goes live with its replay contents and write pointer kept.
It rewinds its 9-bit drain pointer to its frozen acknowledgment pointer, so
it resends its own unacknowledged entries from the first one, and its sent
and acknowledged counts restart at 0 with the far end's count after the
retrain. The hub takes the member out of the failure order, keeps its mirrors
and sets its queue depth to the difference of its 9-bit mirrors, which is 256
for a full buffer. If the member was being re-sprayed, the hub ends that
re-spray, takes back the queued copies of it and discards its reads still in
flight, because the member resends those entries itself. Copies left
in the queue by earlier re-sprays are still written, and the far end discards
any duplicate. The queue counts the copies of the re-spray in progress, and
the count is cleared when the hub selects the next failed member, so a resume
during that member's 8-cycle wait takes back no copy of the re-spray that has
ended.

A failed member with no unacknowledged entry gets ``respray_req_done`` when it
reaches the head of the failure order, even while no member is live.

Rejoin
------

A failed member goes live again when all of these hold:

* ``respray_req_done`` has been seen since the failure
* its link has gone down and up again since the failure
* ``CONTROL.enable`` is 1

It restarts with its write, drain and acknowledgment pointers and its sent
count at 0, and its credit age state clear. When the hub sees
``status_live`` rise, it clears its mirrors of that member (write pointer,
acknowledgment pointer, depth), and the member's pools, which are 0, start to
fill from reports and rebalancing.

Link reset and port reset
-------------------------

``mac_link_reset`` asks the MAC to retrain its link. On a single failure with
the link up it is driven alone until the link drops.

During a core reset both ``mac_link_reset`` and ``mac_port_reset`` are 1 on
every member. After the core reset ends, every member keeps both at 1 until
every link is down at the same time and at least one link has gone down while
carrying ``mac_port_reset`` since the core reset ended. The hub then sends
one ``respray_req_release`` to every member, so all members drop both in the
same cycle. No member goes live before that, so no flit or report from before
the reset reaches the far end or the pools after the far end's last clear.
``mac_port_reset`` is 1 only in this case.

Each member reports to the hub a flag that its link has gone down while
carrying ``mac_port_reset`` since the core reset ended
(``status_reset_carried``). The flag is held at 0 during the core reset, so a
value left by power-up or a scan load cannot end the port reset, and a link
that drops during the reset does not set it. Such a link may train again
after the reset (see Far-end contract). If every link stays dead after a core
reset, no link carries the port reset, so it does not end and the ring sees
every member stay failed.

Each member also reports whether its link is down now
(``status_seen_down``). The two flags are registered in step, both are 0
during the core reset, and they reach the hub with the same latency from
every row, so the hub judges every link at one sampled cycle. The hub sends
``respray_req_release`` once per core reset, in the first cycle in which
``status_seen_down`` is 1 on every member and ``status_reset_carried`` is 1
on any.

Configuration ring
==================

Configuration goes over a 16-bit ring with a valid bit on ``ring_clk``. It
has one node in the hub (node 0) and one in each member (node ``1+m``),
threaded in the order hub, members 0, 2, 4, 6, then 1, 3, 5, 7, and out at
the south pins. Each node passes frames that are not its own through one
``ring_clk`` register. The frame format, the status codes and the register
tables are in the interface document. A register write takes effect in the
cycle after the core side sees the request.

Far-end contract
================

The design relies on these rules at the far end, and the testbench's far-end
model keeps them.

* It keeps the first copy of each channel and sequence and discards later
  copies, and counts one freed slot for each kept flit when the slot is freed.
* It acknowledges every flit received on a link (kept, duplicate, poisoned or
  with ``mac_error``) with a count that is cumulative and in order from that
  link's last retrain.
* On a retrain without a port reset it keeps its buffers, its sequence history
  and its freed counts. It clears them whenever a link goes down while
  carrying ``mac_port_reset``.
* The MAC keeps its link down while ``mac_link_reset`` is 1, except that
  any link that is down may train once with ``mac_port_reset`` until some
  link has gone down carrying it since the core reset ended. A training
  during the core reset does not count as that one. This lets a port whose
  links were all down, or all dropped during the reset, still be cleared.
* It repeats the running count of every channel on every live link at least
  once in every 64 cycles, even when unchanged, unless it withholds the
  channel on every link, which is backpressure. It sends a changed count on
  the live links in turn. The hub does not depend on the order.
* Its acknowledgment latency, from a flit's beat 3 to the acknowledgment at
  the pins, is at most ``TICK + 1`` cycles, or healthy members time out
  (Aging).
* It acknowledges and discards a flit sent with ``mac_error`` and frees no
  slot for it.

The protocol models (Protocol models) check the message protocol between hub,
members and far end, and the hub's credit pipeline cycle by cycle, against
these rules. Each rule that the models refuted in its first form has a
testbench case, listed there.

Decisions from the protocol models
----------------------------------

These decisions were needed to close the protocol and are part of this
specification.

* The far end cannot tell a core reset from the loss of all links by the
  links alone. ``mac_port_reset`` tells it, and only a port reset clears the
  far end's history.
* Credit reports may arrive on any link, so a healthy member would time out
  if its own link carried no report. The far end repeats every channel's
  count on every live link at least once in every 64 cycles, and the legal
  ``TICK`` minimum of 63 makes a tick period at least 64 cycles, so a healthy
  member's counter is cleared between any two ticks.
* A report is accepted only when its difference is nonzero and below 32768,
  so a repeated or reordered count is harmless.
* Credit reports and acknowledgments at a member that is not live are ignored
  by the member. Reports already on their way to the hub when it sees the
  member not live join the free pool.
* With every member failed and re-spray pending, the port deadlocks unless
  a failed member may go live by resending its own entries (Resume with no
  member live). Its copies left in the re-spray queue by earlier re-sprays
  must still be written, or a flit is lost.
* Members dropping ``mac_port_reset`` one by one as their own links go down
  lets a flit sent after the reset be cleared by a later link's drop. A far
  end that clears only once lets a flit from before the reset, still on a
  link that is up, be kept after the clear. Holding the port reset on every
  member until every link is down closes both.
* Every link must be down at the same time when the port reset ends. A
  release once every link has merely been seen down since the reset lets a
  link that trained during the port reset carry a report sent before the far
  end's last clear to a member that has just gone live.
* The one training that a down link may make during the port reset counts
  from the end of the core reset. If a training inside the reset counted,
  links that all train and drop again inside it leave no link to carry the
  port reset, and the port hangs.
* When a report and a rebalancing step add to one member pool in one cycle,
  the cap of 1023 applies to their sum, and the part above it joins the free
  pool.

Partition timing budgets
========================

Every partition input and output is registered at the boundary. On each
boundary path the spine gets 60% of the period and the partition 40%.

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - Pins
     - Clock
     - Outside the partition
     - Inside the partition
   * - spine edge
     - ``clk``
     - 540 ps
     - 360 ps
   * - outer edge (MAC)
     - ``clk``
     - 475 ps
     - 425 ps
   * - ring
     - ``ring_clk``
     - 6 ns
     - 4 ns

On the spine edge the 360 ps inside covers a boundary register's clock-to-output
and the wire to the pin, or the wire from the pin and the register's setup,
and the 27 ps setup uncertainty applies within it. Outside, the 540 ps
covers the corridor or hub register and the corridor wire.

The MAC ports have 450 ps outside the die. The top's port buffer in the east
or west strip takes about 20 ps and the strip's wire to the partition's outer
edge with its derate about 5 ps, so the partition sees 475 ps outside on its
MAC pins and keeps 425 ps inside. The ingress ports have 360 ps outside,
which leaves 540 ps to the skid buffers beside the south pins.

Every boundary path of the partition must keep 6 ps of hold slack at FF
beyond the 8 ps uncertainty. The margin absorbs the difference between the
top's clock tree and the partition's insertion delay in flat timing.

Floorplan
=========

Partition
---------

The outline is sized from the routed area, because 62% utilization is
measured on the routed partition (cells with scan, hold buffers, clock tree
and taps, and the macros, over the core). The core fills the outline. The
plan sized it for 33,000 cells. The first synthesis gave 13,765 cells, so the
outline was cut from 19 rows of 8.64 um. At 16 rows the routed partition
came to 55.4%, because the clock tree, hold buffers and repair added only 1.5
points to the placed figure (the SRAMs are clocked ahead of the registers, so
few SRAM inputs need hold buffers). The outline was therefore set to 15 rows
before RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Area (um2)
     - Plan
     - Current
   * - standard cells at synthesis
     - about 5,000
     - 2,282
   * - standard cells placed, with scan and taps
     -
     - about 2,900
   * - standard cells routed, with clock tree and hold buffers
     - about 6,500
     - 3,213
   * - macros (9 x 16.72 x 42 + 8.36 x 42)
     - 6,671
     - 6,671
   * - core at 62%
     - about 21,240
     - about 16,000
   * - outline
     - 129.168 x 164.16 = 21,204
     - 123.12 x 129.60 = 15,956

The outline is 123.12 um wide (285 x 0.432 um) and 129.60 um tall (15 x
8.64 um), with its long side on the spine. It holds 480 rows of 2,280 sites.
The routed partition fills 61.9% of it (cells, taps and macros over the
core). Fourteen rows would put the long side across the spine, so 15 rows is
the shortest outline that keeps the plan's orientation, and the width was
then narrowed from the first 299 sites (58.9% routed) to bring the routed
partition to 62%. The outline was reopened once after RTL freeze for this,
together with the boundary register on ``mac_ready``.

Heights, row pitches and channels are multiples of 8.64 um and widths are
multiples of 0.432 um, at both levels. 8.64 um is the least common multiple of
the 0.27 um row, the 0.048 um M4 pitch and the 0.192 um period of the M6
reservation. 0.432 um is that of the 0.054 um site and the 0.036 um and
0.048 um pitches of M3 and M5. Track offsets are zero at both levels. So every
copy, mirrored or not, lands on the rows, the M2 to M7 tracks and the blocked
M6 tracks. The reservation blocks every third M6 track, starting with the
track at ``y = 0``.

The ten macros stand in two rows of five at the north and south ends of the
partition, set back about 20 um from the spine edge. A 256x64 macro is 16.72
um wide and 42 um tall with its pins on one 42 um edge. Macros in each row are
mirrored in pairs so that two pin edges share one pin channel, which opens
onto the logic band between the rows (45.6 um tall).

The spine-edge pins (about 1,200: write, re-spray request, re-spray data,
status, ring, clocks, resets and scan) use M4 and the free two thirds of M6
over the full edge. M4 has 20.8 tracks per um and the free M6 10.4, so at
half of those tracks the edge holds about 15 pins per um, and the pins need
about 77 um of the 129.60 um edge. They reach past the logic band into the
setback beside the macro rows. The MAC pins (about 190) sit on the outer edge
opposite the logic band.

Top
---

The four pairs stack north from an 8.64 um channel at the south edge, with
8.64 um channels between rows, so the row pitch is 138.24 um (16 x 8.64 um)
and the die is 552.96 um tall. The die is 354.24 um wide: two partitions of
123.12 um, a spine of 99.36 um and a strip of 4.32 um at each die edge for
the top's MAC port buffers. West copies use the ``MY`` orientation of the one
abstract, so their spine edge faces east.

The spine width is set by its vertical wires. Counted from the RTL at the
south end of the corridor, where every group passes, there are about 2,830.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Group
     - Wires
   * - source buses ``in0``, ``in1`` and re-spray (3 x 539 with poison, and
       their valid bits)
     - 1,620
   * - row selects (8 x 2)
     - 16
   * - returned re-spray bus (539 with valid and error)
     - 541
   * - status (8 x 26)
     - 208
   * - re-spray requests, shared address, done, resume and release
     - 33
   * - ``wr_peer_credit`` (8 x 8)
     - 64
   * - members' scan chains (8 x 16, in and out)
     - 256
   * - ring, resets and test control
     - about 90

On M3, M5 and M7 at half their tracks (13.9, 10.4 and 7.8 wires per um) they
need about 88 um, which leaves about 11 um of the spine for its own cells and
supplies.

The hub is not bound to a region of the spine. In the top's placement, made
in the 15-row outline, its cells spread along the spine from about 50 um to
350 um above the south edge, over rows 0 to 2, with half of them above about
215 um, close to the corridor registers and partition pins that they drive.
The corridor's cells lie mostly between 170 um and 350 um.

Power
=====

.. list-table::
   :header-rows: 1
   :widths: 15 35 20 30

   * - Level
     - Signal layers
     - Supply layers
     - Static IR drop per rail
   * - ``lag_member``
     - M1 to M6, one M6 track in three blocked
     - M1 to M6
     - 1.0%
   * - ``lag_tx``
     - M1 to M7, one M6 track in three blocked
     - M1 to M9, mesh on M8 and M9
     - 2.0%

The drops of the two levels add, so their shares sum to the 3% limit. The
partition gets the smaller share because the reservation weakens its grid.
Under the reservation only minimum-width M6 lines fit between blocked tracks,
so the partition's M6 supply wires are minimum-width lines on free tracks, or
its supply pins are on M5. IR analysis takes 3 mW for each
``fakeram_256x64`` and 1.5 mW for each ``fakeram7_256x32`` (28.5 mW per
partition) with the workload run's activity for the logic, and feeds the top
from a bump grid at 40 um pitch, about 130 bumps over the die.

The partition's grid has 0.12 um M5 straps every 4.032 um per net and
0.032 um M6 lines every 5.376 um per net, joined by a via at every crossing.
The M6 lines are its supply pins. Each line is drawn as one piece per M5
strap, so the abstract shows a pin shape at every via. An IR analysis of the
top draws a block's current through its pin shapes, and with one shape per
line it passed each partition's whole current through the middle of its
thin M6 lines (20.7% drop, run ``signoff_lag_tx_01``).

The top joins the partitions' M6 lines with 0.544 um M7 straps every
10.752 um per net. Its own cells have M1 and M2 rails and 0.12 um M5 straps
every 5.184 um per net. M8 carries 1.6 um straps every 17.28 um per net, one
in each channel, and M9 carries 1.8 um straps every 6 um per net. M9 is
limited to 2 um of width, so its conductance comes from the number of
straps. Each bump is taken as a 16 um pad over the two or three M9 straps of
its net beneath it.

Clock tree
==========

``clk`` enters at the south end and runs up the spine to the root of the top's
tree at the spine's centre, between rows 1 and 2. From the root the tree
branches to a point between rows 0 and 1 and a point between rows 2 and 3,
one row pitch (138.24 um) away, and from each of these to the taps of its two
rows, half a row pitch further, so every tap has the same wire from the root.
Wire delay does not scale between corners as buffer delay does, so equal wire
keeps the taps balanced at both corners. Each tap drives its row's corridor
registers and the clock pins of its two partitions. Because the hub spreads
over rows 0 to 2, its registers are driven from the tap of the row beside
which each is placed, not from the row 0 tap alone.

The trunk buffers, branch points and taps are placed by script, and the trunk
nets carry a rule of double width and spacing on M6 and M7. Below each tap
the tree builder drives the row's register groups and clock gates, and a
balancing step adds delay buffers so that every group, and every partition
pin with the partition's own insertion delay added, reaches the latest group
at SS. The router does not keep the double-width rule on this kit and routes
the trunk at the least width, and the wire from the root toward rows 0 and 1
runs partly on M3 and M5 through the hub. In the routed top the taps of rows
0 and 1 therefore arrive about 55 ps after those of rows 2 and 3 at SS,
which the port-path setup misses and the skew across levels show (the timing
document, section Results). Buffers ahead of the earlier branch closed the
gap in a trial, but moved the port budgets' reference (run
``top_eco_clock_01``), so equal delay on the two branches after routing is
still open.

The top's tree is balanced at each corner against the insertion delay of the
routed partition, taken from the partition's timing views. Those views are
written one corner per session, from constraints without a driving cell on
the clock, so the partition's insertion delay is not biased by the top's
drive or by another corner.

Clock gates (``lag_clock_gate``, the kit's ICG with its test enable on
``test_mode``) gate the wide data registers by their valid bits.

Scan
====

Full scan covers every flop except the synchronizer stages. Each chain stays
inside one clock domain and one level, so no chain needs a lockup latch, and
holds at most about 400 flops, so a load takes 4 us at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Level
     - Chains
     - On ``clk``
     - On ``ring_clk``
   * - ``lag_member``
     - 16
     - 0 to 14, up to 6,000 flops
     - 15
   * - ``lag_tx`` own
     - 40
     - 0 to 38, up to 15,600 flops
     - 39

The top's ``scan_in`` and ``scan_out`` are ``40 + 16 x MEMBERS`` bits wide.
Bits 0 to 39 are the top's own chains, and bits ``40 + 16m`` to
``40 + 16m + 15`` are member ``m``'s chains, wired straight to its scan ports.
The chains are stitched in the layout flow, and the RTL ties ``scan_out`` low.

RTL freeze
==========

The RTL is frozen at commit ``f243120``. Its RTL files are
those of commit ``2216bf4``, and the outlines below are fixed with it. From
then on an RTL change needs a reason from a report, a review or a failing
test. The outlines were reopened once, for the partition's width (see
Partition above), and are fixed again at the figures below. Release 1.2
changes the partition's RTL after freeze to add ``ERROR_CAPTURE`` (see Error
capture), with the outlines, the pins and the tops' layouts kept.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Die and core (um)
     - Utilization (cells, taps and macros over the core)
   * - ``lag_member``
     - 123.12 x 129.60, core equal to the die
     - 61.9%, routed
   * - ``lag_tx``
     - 354.24 x 552.96, core equal to the die
     - 71.5%, routed, with the eight partitions as macros

Four-member derivative
======================

``lag_tx4`` is the port at four members, for a 400G bonded port on the same
switch. It is a third level beside the released ``lag_tx``, which is
unchanged and still builds to the layout of release 1.0. The module
``lag_tx4`` instantiates ``lag_tx`` as ``u_port`` with ``MEMBERS`` set to 4
and passes every port through. It holds no logic of its own, and exists so
that the testbench and the design file name a top whose defaults give four
members. Its views name the cell ``lag_tx4``, because both tops may stand on
one switch.

The partition is the released ``lag_member``, used unchanged and not
rebuilt. The derivative reads it from the partition's hand-off views
(netlist, GDS, LEF, Liberty at SS, TT and FF, SPEF and the scan chain file),
as chip integration would, and the partition's own sign-off run serves both
tops. Anything that the derivative needs from the partition and the views do
not give is a fault of the views, and is fixed in them rather than in the
top.

Clocks, modes, port names, port budgets, clock uncertainty, OCV, layers, the
M6 reservation, the IR shares and the threshold voltage mix are those of
``lag_tx``. The ports at four members are listed in the interface document
(Temagami-LAG interface, section Ports at four members).

Function and latency
--------------------

The four MACs drain 4 x 128 = 512 bits per cycle. Ingress still offers 1,024,
so at full load ``in0_ready`` and ``in1_ready`` hold the two streams back to
the drain rate. A member still receives at most two writes in any three
cycles, and the drain's five-cycle lead is unchanged.

With two rows, both rows are near rows, so the corridor register between
rows 1 and 2 is not built, and every member keeps the near rows' matched
delay. The re-spray read and the credit return keep the counts given in
Pipeline and latency. The testbench ``lag_tx4_tb`` runs the whole list of
runs on ``lag_tx4`` (``make bench-tx4``) and measures these figures.

.. list-table::
   :header-rows: 1
   :widths: 30 30 22 18

   * - Figure
     - The specification's limit
     - ``lag_tx4``
     - Run
   * - Throughput (``test=workload``)
     - at least 511 bits per cycle (568 Gb/s)
     - 512.00 bits per cycle
     - ``lag_tx4_credit_timeout``
   * - Re-spray read latency (``test=link_down``)
     - at most 10 cycles, equal for every member
     - 7 cycles on members 0 to 3, spread 0
     - ``lag_tx4_credit_timeout``
   * - Credit return latency (``test=registers``)
     - at most 7 cycles
     - 5 cycles
     - ``lag_tx4_credit_timeout``

Floorplan
---------

The two pairs stack north on the spine in rows 0 and 1. Members 0 and 2 sit
east of the spine, and members 1 and 3 west of it in the ``MY`` orientation.
Ingress and the ring enter at the south edge, and the member links leave on
the east and west edges. The hub sits in the spine between the south pins
and the two rows.

The spine keeps the release's width of 99.36 um. Of the 2,830 vertical wires
counted for ``lag_tx`` at the south end of the corridor, the three source
buses and the returned re-spray bus (2,161 wires) do not shrink with the
member count, and the second routed trial below had no overflow at this
width. The die follows from the partition's outline, the spine and the
channels, and both channels are within the 10 um limit.

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Size
     - Made up of (um)
     - Total
   * - width
     - 4.32 strip, 123.12 partition, 99.36 spine, 123.12 partition, 4.32
       strip
     - 354.24 um
   * - height
     - 8.64 south channel, 129.60 row 0, 8.64 channel, 129.60 row 1
     - 276.48 um
   * - area
     -
     - 97,940.28 um2

The outline was fixed with the first placed and routed trial on this die
that met timing with no overflow after global route (run
``lag_tx4_outline``). At a placement density of 0.6 the hub and the corridor
packed into the lower half of the spine beside the hub's ingress pins, and
the horizontal demand there overflowed 29 gcell edges. At 0.45 the spine's
cells spread and the global route ended with no overflow. The placement
density is a setting of each level, and ``lag_tx`` keeps 0.6.

.. list-table::
   :header-rows: 1
   :widths: 10 16 38 12 12 12

   * - Trial
     - Placement density
     - Overflow after global route
     - Setup at SS
     - Hold at FF
     - Router violations
   * - 1
     - 0.6
     - 29 horizontal edges beside the hub (x 160 to 200 um, y 55 to 100 um)
     - +18.4 ps
     - +1.0 ps
     - 0
   * - 2
     - 0.45
     - none
     - +17.3 ps
     - +5.1 ps
     - 0

From trial 2 on, the outline of ``lag_tx4`` does not change.

Clock tree
----------

``clk`` enters at the south pin and climbs the spine on M7 to the root. The
root and the one branch point lie midway between the two row taps, at
y 148.32 um. The taps sit level with the clock pins of their rows'
partitions, at y 79.2 and 217.44 um (run ``lag_tx4_outline``), so each tap
has 69.12 um of wire from the root. Below the taps the tree is built and
balanced as in ``lag_tx``.

Power and bumps
---------------

The grid and the bump plan are those of ``lag_tx``, with the same straps on
M8 and M9 and bumps at 40 um pitch, centred on the smaller die with VDD and
VSS alternating. The bump table of each level is generated from the die of
its own floorplan DEF, and ``make bumps-check`` compares every table with
the M9 straps of its DEF. The derivative's die takes a grid of 9 x 7 = 63
bumps (32 VDD and 31 VSS), and ``lag_tx`` keeps its 9 x 14 = 126.

Scan
----

The top has 40 + 16 x 4 = 104 chains. Bits 0 to 39 are its own chains, as
in ``lag_tx``, and bits ``40 + 16m`` to ``40 + 16m + 15`` are those of
member ``m``, for members 0 to 3. A top built from the partition's views
alone must know the partition's chains, so the chain file (the order and
length of each of its 16 chains) is one of the partition's hand-off views.

Planned size
------------

The plan gave 28,000 cells at synthesis for the spine at four members,
because the credit pools, the corridor rows and the crossbar's outputs scale
with the member count while the ingress, the ring and the scheduler do not.
The first synthesis gave 31,678 cells, 9,264 of them registers (run
``lag_tx4_outline``), so the planned size is corrected to 31,700. The
specification's cells limit for ``lag_tx4`` stays at 56,000.

Error capture
=============

Release 1.2 adds one member register, ``ERROR_CAPTURE`` at member address
0x09 (Temagami-LAG interface, section Registers). ``UNCORRECTED`` and
``SIDEBAND_ERRORS`` count uncorrectable codewords but do not say where they
were read, so a failing SRAM row or column cannot be told from scattered
upsets. The register keeps the replay entry, the kind of read and the failing
words of the first uncorrectable read, and a ring write arms it again.

The change is made after RTL freeze as a functional engineering change order
(ECO) on the routed layout of the released partition, as on a block that is
already in the chip's database. The outline, the pins and the layouts of both
tops stay as released in 1.1 (commit ``7ef6190``).

Function
--------

The register captures the first read, drain or re-spray, that returns an
uncorrectable data codeword or an uncorrectable sideband codeword while its
valid bit is 0, and then holds while later errors are only counted. Every
data word that fails in the read is shown, so no priority among words is
needed. Poisoned words are not counted, so they are not captured either. Any
ring write clears the register whatever its data, a core reset clears it,
and a ring reset alone keeps it.

The decoder registers its flags three cycles after the SRAM request. The
entry and the kind of read are taken from the request at the port arbiter
and pass through three register stages, so that they meet the flags of their
own read, and the register loads in the next cycle, four cycles after the
request.

When a capture and a ring write fall in one cycle with the valid bit at 0,
the capture is kept, because the write was meant to clear an older value and
the new error would otherwise be lost. With the valid bit at 1 the write
clears the register and that cycle's error is only counted.

The read multiplexer of the member registers gains one case, and 0x0A
becomes the first unmapped member address.

Planned size
------------

The plan put the change at about 45 flops and about 200 cells. Counted from
the RTL it adds 46 flops, which the synthesis of the new RTL with the
release's script confirms (run ``eco_lag_member_01``). The synthesis
restructures some unrelated logic, so the partition's instance count rose by
only 6 and does not measure the change. The ECO copies 249 cells of logic and
sweeps 98 released ones (run ``eco_lag_member_02``), so the planned size is
corrected to 46 flops and about 250 cells of logic.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Plan
     - Count
   * - flops of the register
     -
     - 19
   * - flops aligning the entry and kind (9 bits, three stages)
     -
     - 27
   * - new flops
     - about 45
     - 46
   * - partition registers at synthesis, 1.1 and 1.2
     -
     - 4,375 and 4,421
   * - partition instances at synthesis with the ten SRAMs, 1.1 and 1.2
     -
     - 13,947 and 13,953
   * - logic cells copied by the ECO, and released cells swept
     - about 200
     - 249 and 98
   * - cells added by the ECO in all (logic, flops, buffers, spares)
     -
     - 495

Starting point
--------------

The ECO starts from the released partition's routed database, reproduced
from committed files. Its final DEF must have the same SHA-256 as release
1.1's. ``rtl/`` holds the new RTL, and the change is also kept as a patch,
``eco/lag_member_error_capture.patch``. The make flow applies the patch in
reverse to a copy of ``rtl/`` to rebuild the released partition's sources.
That copy synthesizes to a netlist byte for byte equal to release 1.1's,
which is checked by comparing SHA-256 digests, so the base stages stay as
they are and keep building.

Netlist patch
-------------

The new RTL is synthesized by the same script. The two netlists are matched
by register name, and the next-state function of each register is compared
by simulating both netlists' cones from matched leaves (registers, ports and
macro outputs). The fan-in cones of new and changed registers are copied into
the database. These are the 46 new registers and the ring node's read data
and valid-address registers, which take the changed read multiplexer. Gates
left without a load are then swept. No logic is written by hand, and the
sign-off command's equivalence check proves the result against the new
synthesis netlist.

Placement and clock tree
------------------------

New cells are placed next to their fan-in and fan-out, and every cell of the
starting database is locked. Only 14 leaves of ``clk`` are ungated, so the 46
new clock pins would add four sinks to most of them. Spread that way, they
delayed the boundary registers on those leaves by a few picoseconds and added
up to 8 ps to the hold requirement of partition inputs (run
``eco_lag_member_01``). The new flops therefore take a leaf buffer of their
own, of the released leaves' size, fed from the net that feeds the nearest
ungated leaf. No released leaf carries more load, and the feeding net gains
one buffer input (3.8 to 5.3 fF). Every path launched or captured by a sink of
the leaves on that net is timed again at SS and FF, and hold repair is allowed
on those paths.

A register that drives an output port and is read by a copied cone (the
member's ``live`` bit) is read through a buffer of its own beside it, so its
port path sees one small load more.

The new flops become scan flops and join the ``clk`` chains 0 to 14, because
chain 15 shifts on ``ring_clk``. They are split so that the longest chain
grows as little as possible. Chains 0 to 13 hold 287 flops and chain 14 holds
279 (the partition's chain file), so the 46 flops bring the longest partition
chain to 290. Each new flop goes in ahead of the nearest flop of the nearest
chain with room, but never behind a register that drives an output port,
since the scan link would lengthen that register's output wire. The port's
longest chain stays the top's 326.

Spare cells
-----------

About 1% of the partition's cells are added as spare cells: 22 groups of
nine (198 cells against 19,666), spread evenly over the standard-cell area
on a grid at least 6 um from the SRAMs. Each group holds a scan flop, NAND2,
NOR2, inverter, buffer, AO22, XOR2 and AOI21 and a tie cell that drives every
input, at the partition's threshold voltage mix (20 groups RVT, one LVT and
one SLVT). The library has no usable 2:1 multiplexer,
so the AO22 stands in for one. Spare inputs, the flop's clock included, are
tied low and their outputs left open. Spares are marked dont_touch, are on no
scan chain or clock tree, and are named ``spare_NN_KIND``.

Routing and repair
------------------

The global route is incremental, and wires are destroyed only on nets whose
pins changed. Detailed routing, fill and ``global_connect`` follow. Timing
repair is limited to the new paths and to the sinks of changed clock leaves.
The boundary registers and their paths are left alone, and boundary timing
must stay within the flat margins of release 1.1, which are +4.2 ps of setup
on the re-spray read at SS and +9.8 ps of boundary hold at FF (run
``flat_final_05``).

The new wires couple into some output nets near the spine edge, and without
repair the slowest output arc moved by 12.7 ps. A last stage compares every
output port's setup slack with the released layout's. Where a port lost more
than 2 ps, the buffers and inverters between its register and the pin take
the next faster threshold of the same footprint, one at a time from the
register side, and a swap that costs the port more than 5 ps of hold is
undone. This needs no new wiring. In run ``eco_lag_member_02`` it made 58
swaps and left no output more than 2 ps below its released slack.

What stays frozen
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule
   * - outline, pins, pin order and ports
     - as in release 1.1
   * - placement of the starting cells
     - unchanged, except the 98 cells of the swept read multiplexer and
       address decode. The ECO script lists them with their reason in the
       partition's sign-off configuration, and ``make eco-except-check``
       holds the list to what the ECO removed. Fill displaced by new cells
       is not judged by the frozen check and is counted in the run record.
   * - clock tree
     - unchanged, except the new sinks, their leaf buffer and the spare
       flops, which the check counts as sinks although their clock pins are
       tied low
   * - cell masters
     - unchanged, except the threshold swaps of the boundary stage
   * - LEF
     - equal to release 1.1's
   * - Liberty
     - arcs that moved by more than 1 ps are listed with the hand-off views
   * - utilization
     - 62% within one point on the fixed outline

Top levels
----------

``lag_tx`` and ``lag_tx4`` are not implemented again, and their routed DEFs
equal release 1.1's. Every implementation stage of a top depends on the
partition's LEF and Liberty and on the whole of ``rtl/``, so those stages stay
pinned to release 1.1's partition views. A stage of their own redoes the GDS
merge, flat timing, the views, the scan shift and the hand-off on the ECO'd
partition, and each top is signed off with the ECO'd partition as its level.
The runs that cover the change are listed in the design review (Temagami-LAG
design review, section Review of the error capture change).
