=========================
Temagami-LAG interface
=========================

This document specifies what is seen at the ports of ``lag_tx``, its
four-member derivative ``lag_tx4`` and ``lag_member``, and at the registers
of the configuration ring. The behaviour behind them is in the specification
(Temagami-LAG specification). Every transfer happens on a rising ``clk`` edge
with valid and ready both high, except on the ring, which runs on
``ring_clk``.

Top-level ports
===============

``lag_tx`` has one parameter, ``MEMBERS`` (8, legal 4, 6 and 8). Per-member
buses carry member ``m`` in slice ``m`` (for example
``mac_data[128m+127:128m]``).

.. list-table::
   :header-rows: 1
   :widths: 24 8 20 48

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 900 ps
   * - ``rst_n``
     - in
     - 1
     - core (port) reset, asynchronous, active low
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, asynchronous, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - 0 in ``func`` mode, 1 in ``shift`` mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40 + 16 x ``MEMBERS``
     - scan chains, bits 0 to 39 the top's, ``40 + 16m`` up member ``m``'s
   * - ``in0_valid``
     - in
     - 1
     - ingress 0 flit valid
   * - ``in0_ready``
     - out
     - 1
     - ingress 0 ready, registered
   * - ``in0_data``
     - in
     - 512
     - flit data
   * - ``in0_channel``
     - in
     - 3
     - channel
   * - ``in0_sequence``
     - in
     - 16
     - sequence number within the channel
   * - ``in0_last``
     - in
     - 1
     - end of packet
   * - ``in0_length``
     - in
     - 6
     - length field, carried unchanged
   * - ``in1_*``
     -
     -
     - ingress 1, as ``in0_*``
   * - ``mac_valid``
     - out
     - ``MEMBERS``
     - beat valid
   * - ``mac_ready``
     - in
     - ``MEMBERS``
     - beat ready, ready latency 2
   * - ``mac_data``
     - out
     - 128 x ``MEMBERS``
     - beat data
   * - ``mac_beat``
     - out
     - 2 x ``MEMBERS``
     - beat number, 0 to 3
   * - ``mac_channel``
     - out
     - 3 x ``MEMBERS``
     - flit channel
   * - ``mac_sequence``
     - out
     - 16 x ``MEMBERS``
     - flit sequence
   * - ``mac_last``
     - out
     - ``MEMBERS``
     - flit end of packet
   * - ``mac_length``
     - out
     - 6 x ``MEMBERS``
     - flit length field
   * - ``mac_poison``
     - out
     - ``MEMBERS``
     - flit data poisoned or uncorrectable
   * - ``mac_error``
     - out
     - ``MEMBERS``
     - flit sideband uncorrectable
   * - ``mac_credit_valid``
     - in
     - ``MEMBERS``
     - credit report valid
   * - ``mac_credit_channel``
     - in
     - 3 x ``MEMBERS``
     - channel of the report
   * - ``mac_credit_count``
     - in
     - 16 x ``MEMBERS``
     - running freed-slot count of that channel since the last port reset
   * - ``mac_ack_valid``
     - in
     - ``MEMBERS``
     - acknowledgment valid
   * - ``mac_ack_count``
     - in
     - 16 x ``MEMBERS``
     - running count of flits received on this link since its last retrain
   * - ``mac_link_up``
     - in
     - ``MEMBERS``
     - link up, a level
   * - ``mac_link_reset``
     - out
     - ``MEMBERS``
     - retrain request, a level
   * - ``mac_port_reset``
     - out
     - ``MEMBERS``
     - port reset indication, a level
   * - ``ring_in_valid``
     - in
     - 1
     - ring word valid, ``ring_clk``
   * - ``ring_in_data``
     - in
     - 16
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring word valid, ``ring_clk``
   * - ``ring_out_data``
     - out
     - 16
     - ring word

No other top port begins with ``in``, ``mac_``, ``ring_in`` or ``ring_out``.
Every output is driven from a register.

Port timing at the top, against the port's own clock:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Clock
     - Input and output delay
   * - ``in0_*``, ``in1_*``
     - ``clk``
     - 360 ps
   * - ``mac_*``
     - ``clk``
     - 450 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns

Ports at four members
=====================

The derivative ``lag_tx4`` instantiates ``lag_tx`` with ``MEMBERS`` set to 4
and passes every port through, so its ports have the names, directions,
timing and rules given above. The clock, reset, ``scan_en``, ``test_mode``,
ingress (``in0_*``, ``in1_*``) and ring ports keep their widths. The scan
ports and every ``mac_*`` port have these widths, with member ``m`` (0 to 3)
in the slice shown.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - Port
     - Dir
     - Width
     - Member ``m``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 104
     - bits 0 to 39 the top's, ``[40+16m+15:40+16m]`` member ``m``'s
   * - ``mac_valid``
     - out
     - 4
     - ``[m]``
   * - ``mac_ready``
     - in
     - 4
     - ``[m]``
   * - ``mac_data``
     - out
     - 512
     - ``[128m+127:128m]``
   * - ``mac_beat``
     - out
     - 8
     - ``[2m+1:2m]``
   * - ``mac_channel``
     - out
     - 12
     - ``[3m+2:3m]``
   * - ``mac_sequence``
     - out
     - 64
     - ``[16m+15:16m]``
   * - ``mac_last``
     - out
     - 4
     - ``[m]``
   * - ``mac_length``
     - out
     - 24
     - ``[6m+5:6m]``
   * - ``mac_poison``
     - out
     - 4
     - ``[m]``
   * - ``mac_error``
     - out
     - 4
     - ``[m]``
   * - ``mac_credit_valid``
     - in
     - 4
     - ``[m]``
   * - ``mac_credit_channel``
     - in
     - 12
     - ``[3m+2:3m]``
   * - ``mac_credit_count``
     - in
     - 64
     - ``[16m+15:16m]``
   * - ``mac_ack_valid``
     - in
     - 4
     - ``[m]``
   * - ``mac_ack_count``
     - in
     - 64
     - ``[16m+15:16m]``
   * - ``mac_link_up``
     - in
     - 4
     - ``[m]``
   * - ``mac_link_reset``
     - out
     - 4
     - ``[m]``
   * - ``mac_port_reset``
     - out
     - 4
     - ``[m]``

The ring runs from the hub through members 0, 2, 1 and 3 to ``ring_out``.
The hub's and the members' registers are those given below, for members 0
to 3.

``lag_tx4_tb`` prints the ``FIGURE`` lines of Latency measurement. At four
members ``tx_bits_per_cycle`` must be at least 511, and the latency figures
are required as at eight members.

Ingress
=======

``in0_valid`` must stay high with stable fields until ``in0_ready`` is high.
``in0_ready`` is registered and is high while the stream's two-entry skid
buffer has space. The two streams are independent, and the port keeps no
order between them or between flits sent on different members. The far end
restores order from the channel and sequence.

MAC interface
=============

Each member sends a flit as four beats, 0, 1, 2 and 3, in that order, and does
not interleave flits. Beat ``b`` carries flit data ``[128b+127:128b]`` on
``mac_data`` with ``b`` on ``mac_beat``. The flit sideband (``mac_channel``,
``mac_sequence``, ``mac_last``, ``mac_length``, ``mac_poison``,
``mac_error``) is stable over the four beats. A member's flits leave in the
order in which they were written to it.

``mac_ready`` has a ready latency of two cycles. The member registers it at
the partition boundary, and loads a beat only in a cycle after one in which
``mac_ready`` was high at the pin, so a beat is presented in cycle ``t`` only
if ``mac_ready`` was high in cycle ``t - 2``. Every cycle with ``mac_valid``
high transfers one beat, whatever ``mac_ready`` is in that cycle, and the MAC
must accept it. After ``mac_ready`` falls, at most two beats leave, in the
first two cycles in which it is low, and from the third cycle on none leaves
until two cycles after it is high again. With ``mac_ready`` held high a
member can send a beat in every cycle.

A member that fails abandons a flit partly sent. On a link down its beats
stop two cycles after ``mac_link_up`` is first low at the pin, so up to two
beats leave in the first two cycles of the link down, which the MAC cannot
deliver and drops. A flit whose beat 3 is among them counts as sent but
stays unacknowledged, so it is sprayed again with the member's other
unacknowledged flits. On any other cause the beats stop in the cycle in
which ``mac_link_reset`` rises. The far end discards a partial flit on
retrain. The MAC may hold ``mac_ready`` low for any
time, including the first cycle after a reset, when no beat leaves.

A flit with ``mac_poison`` has bad data and is delivered as poisoned. A flit
with ``mac_error`` has an unreadable sideband. Its sideband fields are
meaningless, and the far end acknowledges it, discards it and frees no slot.

Credit reports
--------------

``mac_credit_valid`` qualifies one report in one cycle and has no ready. A
report carries a channel and that channel's running count of freed slots since
the last port reset, modulo 2^16. The far end may send it on any live link and
must repeat the count of every channel on every live link at least once in
every 64 cycles, even when it has not changed, unless it withholds the
channel on every link, which is backpressure. It sends a changed count on
the live links in turn, although the hub does not depend on that. The hub
accepts a report whose count differs from the last accepted count of that
channel by 1 to 32767 modulo 2^16, and ignores the rest. A report on a member
that is not live is ignored by that member.

Acknowledgments
---------------

``mac_ack_valid`` qualifies one acknowledgment in one cycle and has no ready.
The count is the running number of flits, modulo 2^16, that the far end has
received on this link since the link's last retrain, cumulative and in
order, including duplicates, poisoned flits and flits with ``mac_error``. A
flit counts as sent when its beat 3 is presented. The member frees its entries
in order, one per cycle, up to the acknowledged count. An acknowledgment
whose count is equal to the count already acknowledged changes nothing. An
acknowledgment is ignored and counted in ``ACK_ERRORS`` when its count less
the acknowledged count, modulo 2^16, exceeds the sent count less the
acknowledged count. A count that goes back is therefore counted too. A
member that is not live ignores acknowledgments.

Link and port reset
-------------------

``mac_link_up`` is a level from the MAC. While the member is live, a low
level fails it. ``mac_link_reset`` is a level that asks the MAC to take the
link down and retrain. A member that fails with its link up holds it at 1
until it sees ``mac_link_up`` low. A member that fails by link down does not
drive it.

``mac_port_reset`` is 1 only with ``mac_link_reset`` after a core reset.
During a core reset both are 1 on every member. After it every member holds
both at 1 until every link is down at the same time and at least one link has
gone down while carrying ``mac_port_reset`` since the core reset ended. All
members then drop both together, and both are 0 from the seventh rising
``clk`` edge after the first edge at which these conditions hold at the pins.
A link that goes down during the core reset does not count. The MAC keeps its
link down while ``mac_link_reset`` is 1, except that any link that is down may
train once with ``mac_port_reset`` until some link has gone down carrying it
since the core reset ended. A training during the core reset does not count as
that one. The far end clears its buffers, sequence history and freed counts
whenever a link goes down while carrying ``mac_port_reset``, and on no other
retrain.

Resets at the ports
===================

During a core reset ``in0_ready``, ``in1_ready`` and ``mac_valid`` are 0.
Both ready outputs are 0 from the third rising ``clk`` edge after ``rst_n``
falls, which is the first edge after the synchronizer's output falls. On
every member ``mac_valid`` is 0, and ``mac_link_reset`` and
``mac_port_reset`` are 1, from the sixth rising ``clk`` edge after ``rst_n``
falls. Beats may still leave up to the fifth. The logic behind the core
ports leaves reset on the fifth rising ``clk`` edge after the edge at which
the synchronizer's first flop captures ``rst_n`` high.
``in0_ready`` and ``in1_ready`` rise on that same edge, so the first transfer
can happen on the sixth edge after the capture. A flit offered from the first
cycle after the reset is accepted in the first cycle in which ready is high.
No flit leaves a MAC until the ring has granted credits and the member has
gone live.

Each node's ring side learns that the core reset has ended through a two-flop
synchronizer on ``ring_clk``, so a ring access can still be answered with
status 1 for up to two ``ring_clk`` cycles after the core logic leaves reset.

During a ring reset ``ring_out_valid`` is 0 and frames in flight are dropped.
The ring leaves reset on the fifth rising ``ring_clk`` edge after the edge at
which the synchronizer's first flop captures ``ring_rst_n`` high, and a frame
may enter ``ring_in`` from the next cycle.

Each reset input must be held low for at least 40 ns.

Partition ports
===============

``lag_member`` has no parameters. Every input is registered at the boundary
and every output comes from a register. All ports but ``mac_*`` sit on the
spine edge.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``ring_clk``
     - in
     - 1 each
     - clocks
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronous to ``clk``, from the hub's distribution
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, synchronous to ``ring_clk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - test control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - chains 0 to 14 on ``clk``, chain 15 on ``ring_clk``
   * - ``wr_valid``
     - in
     - 1
     - a write, always accepted
   * - ``wr_data``
     - in
     - 512
     - flit data
   * - ``wr_channel``
     - in
     - 3
     - channel
   * - ``wr_sequence``
     - in
     - 16
     - sequence
   * - ``wr_last``
     - in
     - 1
     - end of packet
   * - ``wr_length``
     - in
     - 6
     - length field
   * - ``wr_poison``
     - in
     - 1
     - write poisoned
   * - ``wr_respray``
     - in
     - 1
     - a re-sprayed copy, which sets no outstanding credit flag
   * - ``wr_peer_credit``
     - in
     - 8
     - per channel, a pulse: another live member delivered a report of it
   * - ``respray_req_valid``
     - in
     - 1
     - read an entry for re-spray
   * - ``respray_req_address``
     - in
     - 8
     - replay entry
   * - ``respray_req_done``
     - in
     - 1
     - pulse: the hub has finished this member's re-spray
   * - ``respray_req_resume``
     - in
     - 1
     - pulse: go live with no member live, resending own unacknowledged
       entries
   * - ``respray_req_release``
     - in
     - 1
     - pulse: the port reset has ended, drop ``mac_link_reset`` and
       ``mac_port_reset``
   * - ``respray_valid``
     - out
     - 1
     - re-spray data valid
   * - ``respray_data``
     - out
     - 512
     - corrected flit data
   * - ``respray_channel``, ``respray_sequence``,
       ``respray_last``, ``respray_length``
     - out
     - 3, 16, 1, 6
     - corrected sideband
   * - ``respray_poison``
     - out
     - 1
     - data poisoned or uncorrectable
   * - ``respray_error``
     - out
     - 1
     - sideband uncorrectable
   * - ``status_live``
     - out
     - 1
     - member live
   * - ``status_ready``
     - out
     - 1
     - failed, retrained and enabled, waiting only for its re-spray to end
   * - ``status_seen_down``
     - out
     - 1
     - the link is down now, registered in step with
       ``status_reset_carried``, 0 during the core reset
   * - ``status_reset_carried``
     - out
     - 1
     - the link has gone down while carrying ``mac_port_reset`` since the core
       reset ended, 0 during the core reset
   * - ``status_credit_valid``
     - out
     - 1
     - credit report accepted by a live member with its link up
   * - ``status_credit_channel``
     - out
     - 3
     - channel of the report
   * - ``status_credit_count``
     - out
     - 16
     - running count, as received
   * - ``status_freed``
     - out
     - 1
     - pulse: one replay entry freed by acknowledgment
   * - ``status_drained``
     - out
     - 1
     - pulse: one flit finished at the MAC (beat 3 sent)
   * - ``mac_*``
     - both
     - one member's
     - the member's slice of the top's MAC ports
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring to the next node
   * - ``ring_node``
     - in
     - 4
     - node number, tied to ``1+m`` by the top

A re-spray request at the member's pins in cycle ``n`` returns its data at
the pins in cycle ``n + 4``, and a credit report at the MAC pins in cycle
``n`` appears on ``status_credit_*`` in cycle ``n + 2``. ``status_freed``
pulses at most once per cycle.

Configuration ring
==================

The ring is 16 bits wide with a valid bit and runs on ``ring_clk``. A frame
is exactly three consecutive valid words (header, data ``[31:16]``, data
``[15:0]``), and frames are separated by at least one idle cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Header bits
     - Field
   * - ``[15:12]``
     - node
   * - ``[11]``
     - 1 write, 0 read
   * - ``[10:8]``
     - status
   * - ``[7:0]``
     - register address

A request carries status 7. The addressed node claims a frame whose node
matches its own and whose status is 7, performs the access, and replaces the
frame with its response in place. Every node passes other frames through one
``ring_clk`` register.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Status
     - Meaning
   * - 0
     - done, with a read's register value or a write's own data in the data
       words
   * - 1
     - not ready, because the core logic is in reset, and nothing was accessed
   * - 2
     - no such register at this node
   * - 7
     - no node claimed the frame

A response with status 1 or 2 carries the request's own data words.

Only one frame may be outstanding. The controller sends the next frame only
after the response to the previous one, or the frame itself, has come out of
``ring_out``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Ring position
     - Node
     - Instance
   * - 1
     - 0
     - hub
   * - 2 to 5
     - 1, 3, 5, 7
     - members 0, 2, 4, 6 (east column, south to north)
   * - 6 to 9
     - 2, 4, 6, 8
     - members 1, 3, 5, 7 (west column, south to north)

After member 7 the ring returns to ``ring_out`` at the south pins. With fewer
members the absent nodes are skipped, and frames addressed to them come back
with status 7.

Registers
=========

Registers are 32 bits. Unused bits read 0 and ignore writes. A write to a
read-only register changes nothing and returns status 0, and a read of the
write-only ``GRANT`` returns 0. Addresses not listed return status 2. Counters
wrap, and only a core reset clears them. ``ERROR_CAPTURE`` is cleared by a
core reset or by any write to it. A ring reset alone clears no register in
these tables. Every write takes effect in the cycle after the core side of
the node sees the request, and every read returns the value in the cycle in
which the core side sees it.

Hub, node 0:

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4C414701
     - identification
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - ``[0]`` rebalance enable, ``[15:8]`` interval, cycles between
       rebalancing steps less one
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - ``[7:0]`` live mask at the hub, ``[15:8]`` members failed and
       waiting for or in re-spray, ``[16]`` re-spray active (also while it is
       paused with no member live), ``[19:17]`` member in re-spray
   * - 0x03
     - ``GRANT``
     - WO
     -
     - ``[2:0]`` channel, ``[28:16]`` count added to that channel's free pool,
       saturating at 8191
   * - 0x04
     - ``IN0_FLITS``
     - RO
     - 0
     - flits accepted on ``in0``
   * - 0x05
     - ``IN1_FLITS``
     - RO
     - 0
     - flits accepted on ``in1``
   * - 0x06
     - ``RESPRAY_FLITS``
     - RO
     - 0
     - flits re-sprayed
   * - 0x07
     - ``RESPRAY_DROPS``
     - RO
     - 0
     - re-spray entries dropped for a sideband error
   * - 0x10 + m
     - ``RESPRAY_LATENCY[m]``
     - RO
     - 0
     - cycles from the hub request register to the hub capture register of
       member ``m``'s last re-spray read
   * - 0x40 + 16c + m
     - ``POOL[c][m]``
     - RO
     - 0
     - credits of channel ``c`` in member ``m``'s pool (m 0 to 7) or the free
       pool (m = 8), addresses 0x40 to 0xB8

Registers of absent members (``m`` at or above ``MEMBERS``, other than the
free pool) return status 2.

Member ``m``, node ``1+m``:

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CONTROL``
     - RW
     - 0
     - ``[0]`` enable
   * - 0x01
     - ``TICK``
     - RW
     - 1023
     - ``[19:0]`` cycles between ticks less one, legal from 63
   * - 0x02
     - ``STATUS``
     - RO
     - 0x2 with the link down
     - ``[0]`` live, ``[1]`` failed, ``[2]`` link up, ``[5:4]`` last failure
       cause (0 ring disable, 1 link down, 2 credit timeout, 3 acknowledgment
       timeout), ``[15:8]`` write pointer, ``[23:16]`` acknowledgment pointer
   * - 0x03
     - ``INJECT``
     - RW
     - 0
     - ``[0]`` single, ``[1]`` double, ``[4:2]`` data word, ``[10:5]`` bit,
       ``[11]`` sideband
   * - 0x04
     - ``CORRECTED``
     - RO
     - 0
     - corrected single-bit errors, data and sideband
   * - 0x05
     - ``UNCORRECTED``
     - RO
     - 0
     - uncorrectable data codewords read, poison not counted
   * - 0x06
     - ``SIDEBAND_ERRORS``
     - RO
     - 0
     - uncorrectable sideband codewords read
   * - 0x07
     - ``TX_FLITS``
     - RO
     - 0
     - flits sent to the MAC
   * - 0x08
     - ``ACK_ERRORS``
     - RO
     - 0
     - acknowledgments beyond what was sent
   * - 0x09
     - ``ERROR_CAPTURE``
     - RW
     - 0
     - ``[0]`` valid, ``[1]`` sideband codeword uncorrectable, ``[9:2]``
       data words uncorrectable (bit ``2+w`` for data word ``w``), ``[10]``
       re-spray read (0 for a drain read), ``[23:16]`` replay entry

Member addresses from 0x0A up are not mapped and return status 2.

``STATUS[2]`` follows ``mac_link_up``. ``STATUS[1]`` (failed) is set by a
failure and cleared when the member rejoins. After a core reset it is 1 with
cause 0, because a core reset counts as a failure whose re-spray is done.

``ERROR_CAPTURE`` holds the first read, drain or re-spray, that returns an
uncorrectable data codeword or an uncorrectable sideband codeword while
``[0]`` is 0. Every data word that is uncorrectable in that read is shown in
``[9:2]``. Poisoned words are not captured, as they are not counted in
``UNCORRECTED``, so a read with only poisoned words captures nothing and a
read with poisoned and uncorrectable words shows only the uncorrectable ones.
While ``[0]`` is 1 the register holds, and later errors are only counted.
The register loads four cycles after the cycle in which the read's address
is presented to the SRAMs, one cycle after the decoder's registered flags of
that read. For a re-spray read that is the cycle after its data is on
``respray_*``.

Writes under traffic
--------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Register
     - Effect of a write under traffic
   * - hub ``CONTROL``
     - Setting ``[0]`` starts rebalancing at the next step and clearing it
       stops it before the next step. A new interval applies at once, and
       the next step of every channel comes when the cycles since the last
       step reach the new interval plus one. If they have already passed it,
       the 8-bit cycle count wraps first, so that step comes up to 256 cycles
       later than the old interval would give.
   * - ``GRANT``
     - The write takes effect in the cycle after the core side sees the
       request, and the count reaches the free pool two cycles later, with any
       other additions of that cycle.
   * - member ``CONTROL``
     - Writing 0 while live fails the member with cause 0. Writing 1 while
       failed lets it rejoin once its other conditions hold, and writing 1
       while live changes nothing. A failure in the cycle of a write clears
       the enable.
   * - ``TICK``
     - The interval in progress keeps its length, and the new value applies
       from the next tick. Values below 63 are accepted but outside the
       specification's range, and healthy members may then time out.
   * - ``INJECT``
     - Applies to the first write that reaches the encoder after the register
       is set, then clears to 0. A single error flips bit ``b`` (``[10:5]``)
       of data word ``w`` (``[4:2]``), or bit ``b`` modulo 32 of the sideband
       codeword when ``[11]`` is set. A double error flips bits ``b`` and
       ``b+1``, modulo the width, and wins when both are set. Writing 0
       cancels a pending injection.
   * - ``ERROR_CAPTURE``
     - Any write clears the register, whatever its data, and the next read
       with an uncorrectable codeword is captured. If such a read loads the
       register in the cycle of the write while ``[0]`` is 0, the error is
       captured and the write has no effect. While ``[0]`` is 1 the write
       clears the register, and the error of that cycle is only counted.

Concurrent requests
===================

Where requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - two slots on one member
     - Never. The second slot excludes the first slot's member.
   * - two slots on one channel's credits
     - Both heads of channel ``c`` pick different members, each taking one
       credit from its own pool. If only one member has credit for ``c``,
       the slot that goes first takes it.
   * - re-spray read and write on one member's SRAM port
     - Never meet. A re-spray reads only a failed member, which receives no
       writes after its write pipeline has emptied. The member asserts this.
   * - write and drain read on one member
     - The write goes first and the drain read follows in the next free
       cycle, within the drain's five-cycle lead.
   * - re-spray read and drain read
     - Never meet, because the drain stops when the member fails. The arbiter
       would give the re-spray read priority.
   * - credit report, pick and rebalancing on one pool in one cycle
     - From the registered count, the report is added, the pick's credit is
       taken, and the rebalancing step is moved. Any excess over 1023 joins
       the free pool. The rebalancing guard (source at least 2 and at least 2
       above the destination) keeps the pool from going below zero, and a step
       is dropped in a cycle in which a report of its channel arrives.
   * - two or more reports of one channel in one cycle
     - One is accepted and the others are dropped. The accepted member
       rotates among those that report the channel in that cycle, by the
       round-robin rule of the specification (Temagami-LAG specification,
       Credits). A dropped report costs nothing, because a later report
       carries the running count.
   * - credit report on a member that is not live
     - Ignored by the member. A report already on its way to the hub when the
       hub sees the member not live joins the free pool.
   * - ``GRANT`` and rebalancing from the free pool
     - Both apply. The rebalancing step uses the registered count, so the
       granted credits can move from a later step on.
   * - ring write and traffic
     - The write takes effect in the cycle after the core side sees the
       request. Picks and reports in earlier cycles use the old value.
   * - acknowledgment beyond what was sent
     - Ignored and counted in ``ACK_ERRORS``. Entries are not freed.
   * - acknowledgment or credit report in the cycle of a failure
     - The failure wins and the message is ignored.
   * - acknowledgment and credit report on one member in one cycle
     - Both are processed, independently.
   * - several failure causes in one cycle
     - The member fails once, and ``STATUS`` records the first of link down,
       credit timeout, acknowledgment timeout and ring disable.
   * - ``INJECT`` written in the cycle of an injected write
     - The write is injected with the old value, and the new value stays
       pending for the next write.
   * - ``ERROR_CAPTURE`` written in the cycle in which a read with an
       uncorrectable codeword would load it
     - With ``[0]`` at 0 the new error is captured and the write has no
       effect. With ``[0]`` at 1 the write clears the register, and that
       cycle's error is only counted.
   * - resume of a member that is being re-sprayed
     - The re-spray ends, its queued copies are taken back and its reads in
       flight are discarded, because the member resends those entries.
       Copies left by earlier re-sprays are still written.
   * - resume during the 8-cycle wait that starts a member's re-spray
     - No copy is taken back, because none of that re-spray has been read.
       Copies still queued from the re-spray that ended before the wait are
       written.
   * - several members ready while no member is live
     - The oldest in failure order resumes, and the next resume waits until
       that member shows live.
   * - rebalancing into a member that fails in the same cycle
     - The credit lands in that member's pool and moves to the free pool with
       the rest after the hub's 8-cycle wait.
   * - ring access during a core reset
     - Answered with status 1. An access in progress when the core reset
       arrives is answered with status 1, and has no lasting effect, when the
       node's ring side sees the core reset after the frame's last word and
       before the core's acknowledgment. A write answered with status 0 took
       effect either before the reset, which then cleared it, or after it.
   * - ring access in flight at a ring reset
     - The frame is dropped and no response comes out. The access may or may
       not have been performed, because the core can act before the response
       is lost.

Latency measurement
===================

The testbench measures the credit return latency at the ports. It holds
``in0`` full (``in0_valid`` high and the skid buffer full) with a head of
channel ``c``, every pool of ``c`` at 0 and rebalancing off, so the head
waits only for a credit. It drives a report that frees one slot of ``c`` on a
live member in cycle ``t``. The pick that uses the credit is in cycle
``t + 5``, and ``in0_ready`` rises in the cycle after the pick. The latency is
the first cycle with ``in0_ready`` high, less ``t``, less one. It must be 5,
and the specification's limit is 7.

The re-spray read latency is read from ``RESPRAY_LATENCY[m]`` after member
``m`` has been re-sprayed. It must be 7 for every member, so the spread over
the members is 0, and the specification's limit is 10.

The testbench prints these figures, which the sign-off configuration bounds.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - ``FIGURE`` line
     - Meaning
     - Required
   * - ``tx_bits_per_cycle``
     - bits leaving all MACs per cycle over the workload's steady state, two
       decimals
     - at least 1022
   * - ``respray_latency_cycles``
     - largest re-spray read latency over the members
     - 7, at most 10
   * - ``respray_latency_spread_cycles``
     - largest less smallest re-spray read latency over the members
     - 0
   * - ``credit_latency_cycles``
     - largest credit return latency, pin to usable
     - 5, at most 7
