==========================
Temagami-LAG design review
==========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the boundaries and corners, the clock and
power plans, and the design's own hazards. Each fault below was shown with a
failing case and fixed in the plan, or left open with its reason. Test names
are runs of ``lag_tx_tb`` (``test=NAME``). The protocol models are the
message model and the credit pipeline model (``make model``).

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A channel's largest pool holds one credit. A rebalancing step moves it
       in the same cycle in which a pick takes it, so the pool wraps or one
       credit is spent twice.
     - serious
     - Rebalancing moves a credit only from a source whose registered count
       is at least 2 and exceeds the destination's by at least 2.
     - credit pipeline model, ``test=rebalance`` with near-empty pools and a
       far-end occupancy check
   * - O2
     - The far end withholds one channel for three ticks. Every member's
       counter of that channel saturates on one tick, all members fail, and
       re-spray has no survivor. MAC backpressure also aged flits that were
       never sent.
     - serious
     - A channel counter advances only while another live member has received
       a report of that channel since the last tick. The acknowledgment
       counter ages only flits that have finished at the MAC.
     - ``test=congestion``, far-end backpressure longer than the timeout and
       long MAC backpressure, with no member failing
   * - O3
     - Ingress equals drain capacity, so a lost beat is lost for good. With
       writes ahead of drain reads and a ranking a cycle old, a member gets
       writes in long runs that starve its drain and idle its MAC.
     - serious
     - Two-flit drain buffer, with each read issued five cycles ahead of the
       beats (three were planned), counting reads in flight. No member is
       picked in more than two consecutive cycles.
     - ``test=workload``, ``tx_bits_per_cycle`` at least 1022 and idle
       cycles printed per member
   * - O4
     - Both heads wait on one channel that frees about one credit a cycle.
       The first slot always takes it, and ``in1`` and its other channels
       stall behind it.
     - serious
     - The order of the two slots changes so that a waiting slot goes first,
       by the registered priority bit of R5.
     - ``test=starve`` with a progress check on each stream, credit pipeline
       model
   * - E1
     - Every member fails. Re-spray has no target, a member may rejoin only
       after its re-spray, and the port deadlocks.
     - serious
     - Re-spray pauses while no member is live and resumes when one is. O2
       removes the common cause, and R1 closes the case.
     - ``test=all_fail``, message model
   * - E2
     - A member fails by credit timeout with its link up and late reports
       arrive on it, or its link drops with reports on the wire. The
       channel loses those credits for good.
     - serious
     - The far end reports a running 16-bit freed-slot count per channel on
       any live link, and the hub adds the difference. Reports that reach the
       hub for a member that is not live join the free pool.
     - message model with lost and late reports, ``test=link_down`` and
       ``test=credit_timeout`` with the pools read over the ring at rest
   * - E3
     - ``rst_n`` alone in mid-traffic clears pools and pointers while the far
       end still holds flits and acknowledgment counts, so both are out of
       step after the reset.
     - serious
     - A core reset is a port reset. It drives ``mac_link_reset`` and
       ``mac_port_reset``, the far end clears its state, and credits come
       only from ring grants afterwards.
     - ``test=core_reset`` with the far-end model reset by the port reset
       and an access in the first cycle after the reset
   * - E4
     - Poisoning every codeword makes the sideband unreadable, so a poisoned
       flit cannot be sent under its channel and sequence, and a real
       sideband double error passes as poison.
     - serious
     - Only the eight data codewords are poisoned. An uncorrectable sideband
       is a real fault, sent with ``mac_error`` or dropped from re-spray.
     - ``test=errors``, data poison, data double errors and sideband double
       errors
   * - E5
     - A member that timed out with its link up rejoins with empty pointers,
       but the far end's acknowledgment count goes on from before, so new
       flits are never acknowledged or stale counts free unsent entries.
     - serious
     - A member rejoins only after its link has gone down and up. It drives
       ``mac_link_reset`` and ignores acknowledgments and reports until the
       link is up again.
     - message model, ``test=rejoin`` for each failure cause with the first
       flit after rejoin acknowledged
   * - B1
     - The outline was sized from synthesis area. Scan, hold buffers on 708
       SRAM inputs and the clock tree add 20 to 40%, so the routed partition
       lands at 68 to 74% with the outline frozen.
     - serious
     - The outline is sized from the expected routed area, and 62% is
       measured on the routed partition. After the first synthesis gave 42%
       of the planned cells, the outline went from 19 to 15 rows (129.6 um),
       then to 16 rows for F4 below, and back to 15 rows once the routed
       partition was measured.
     - utilization check on the routed partition, from the partition's
       first detailed route on
   * - B2
     - A 160 um row pitch is a multiple of neither the 0.192 um M6
       reservation period nor the rows, so rows 1 and 2 put pins on reserved
       M6 tracks and off the top's M4 tracks, and mirrored copies miss the
       vertical tracks.
     - serious
     - Heights and pitches are multiples of 8.64 um and widths of 0.432 um,
       with zero track offsets at both levels.
     - floorplan check (CI), with each instance's origin and orientation
       from the top's first floorplan on
   * - B3
     - A top balanced to the partition's clock-tree or multi-corner view
       carries a 25 to 40 ps latency bias, and a trunk from the south end
       skews by 40 to 50 ps at FF, so paths from the hub to row 0 fail flat
       hold.
     - serious
     - Balance per corner to the routed partition's views, written one corner
       per session without a clock driving cell. The tree is rooted at the
       spine's centre with equal wire to every row. The partition budgets
       keep 6 ps of hold margin.
     - flat timing at FF with parasitics, hold per row, once both levels are
       routed and extracted
   * - B4
     - With a matched register only on the returned data, rows 0 and 1 read
       in 6 cycles and rows 2 and 3 in 7.
     - serious
     - Matched registers on both the re-spray request and the returned data
       for rows 0 and 1.
     - ``test=link_down``, which fails every member once,
       ``respray_latency_cycles`` of 7 and ``respray_latency_spread_cycles``
       of 0
   * - B5
     - Under the M6 reservation only minimum-width M6 lines fit between
       blocked tracks, so the kit's usual M6 straps and supply pins do not
       fit.
     - minor
     - M6 supply wires are minimum-width lines on free tracks, or the
       partition's supply pins are on M5.
     - floorplan check (CI), IR drop at both levels
   * - B6
     - At about 1.8 W/mm2 the top's drop was estimated at 1.6 to 2.4%
       against its 2.0% share.
     - minor
     - Shares kept at 1.0% and 2.0%, because the reservation weakens the
       partition's own grid. The top is fed from a 40 um bump grid.
     - IR drop at both levels and their sum
   * - B7
     - The corridor count left out status, requests, scan and ring, about 490
       wires, which left about 7 um of margin in a 90 um spine.
     - minor
     - The spine is planned at about 100 um for about 2,650 wires.
     - top congestion map at global route

Second review
=============

A second review of the plan, after the fixes above, found these cases.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - ID
     - Failing case
     - Severity
     - What the design does now
     - Covered by
   * - R1
     - Every member fails while some have unacknowledged flits. A failed
       member may rejoin only after its own re-spray ends, and re-spray
       resumes only when some member is live, so the port hangs for good.
     - serious
     - Fixed. While no member is live, the oldest failed member that has
       retrained and is enabled goes live by resending its own unacknowledged
       entries (``respray_req_resume``). Copies left in the re-spray queue by
       earlier re-sprays are still written.
     - ``test=all_fail``, message model
   * - R2
     - The far end cannot tell a core reset from the loss of all links, so
       it keeps or clears its history wrongly.
     - serious
     - Fixed. Each member has a ``mac_port_reset`` output, asserted with
       ``mac_link_reset`` during a core reset and held on every member until
       every link is down at the same time (P5). Only a port reset clears the
       far end's history.
     - ``test=core_reset``, ``test=all_fail``, message model
   * - R3
     - Credit reports may use any link, so a healthy member whose own link
       carries no report times out.
     - serious
     - Fixed in the far-end contract. The far end repeats every channel's
       running count on every live link at least once in every 64 cycles,
       and the legal minimum of ``TICK`` is 63.
     - ``test=credit_timeout`` with no other member failing,
       ``test=congestion``, message model
   * - R4
     - With few members live, one member's 10-bit pool receives more than
       1023 credits and overflows.
     - serious
     - Fixed. Member pools are capped at 1023, the excess joins a 13-bit free
       pool, and rebalancing never moves into a full pool.
     - ``test=rebalance``, credit pipeline model
   * - R5
     - Swapping the pick order every cycle, under a credit that arrives with
       the same period, always serves one slot first and starves the other
       stream.
     - serious
     - Fixed. A registered priority bit gives the first pick to a slot that
       waited while the other picked, until it has picked.
     - ``test=starve``, credit pipeline model

Review of the changes to the plan
=================================

The changes made to the plan during design were reviewed in the same way: the
resume with no member live, the port-reset barrier, credit reports repeated on
every link, the pool caps, the pick's priority bit, the shorter partition
outline and the five-cycle drain lead. The priority bit, the pool caps, the
repeated reports with ``TICK`` of at least 63 and the drain lead were found
without fault. F5 and F6 were found later by testbench runs on the RTL, and
F6 changed the rebalancing of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A re-spray ends and the hub selects the next failed member, which
       starts its 8-cycle wait. The queue still counts the ended re-spray's
       copies as those of the current member, because the count was cleared
       only when the pools moved. A resume during the wait takes those copies
       back, and the flit they carry is lost.
     - serious
     - The queue's count of the current member's copies is cleared when the
       next member is selected. Neither protocol model has the 8-cycle wait,
       so neither could find this.
     - ``test=all_fail``, a resume during the wait after a re-spray with
       copies still queued
   * - F2
     - The member's flag for a link that went down carrying the port reset
       had no reset. A value of 1 left by power-up or a scan load releases
       the port-reset barrier before any link has carried it, and the far end
       is never cleared.
     - serious
     - The flag is reset during the core reset and is set only by a link
       that goes down after the reset ends. The far-end contract is widened
       to match: a link that is down may train once with ``mac_port_reset``
       until some link has gone down carrying it since the core reset ended.
     - ``test=core_reset``, message model (``messages_reset_flag_kept``
       and ``messages_reset_train_narrow``)
   * - F3
     - Several members report one channel in one cycle. If the far end sends
       each changed count on every live link at once, or on the lowest live
       link, the lowest member always wins, every returned credit lands in
       member 0's pool, and throughput falls to about 660 bits per cycle.
     - serious
     - The accepted report rotates among the members that report the channel
       in that cycle. The far end also sends changed counts on the live links
       in turn, but the hub no longer depends on it.
     - ``test=congestion``, ``tx_bits_per_cycle`` at least 1022 with both
       far-end report patterns
   * - F4
     - At 15 rows the partition placed at 57.2%, 4.8 points below 62%,
       against the 5 to 8 points that the clock tree, hold buffers and repair
       usually add.
     - serious
     - The outline went to 16 rows until the partition first routed. The
       growth came to 1.5 points (55.4% at 16 rows), so the outline was
       frozen at 15 rows (129.168 x 129.60 um), routed at 58.9%. Its width
       was narrowed later to 123.12 um (C1 below).
     - floorplan check at placement, utilization check on the routed
       partition
   * - F5
     - A member fails with all 256 replay entries unacknowledged. The hub's
       8-bit mirrors of its write and acknowledgment pointers are then equal,
       so the re-spray reads the buffer as empty and sprays none of the 256
       flits. Found by ``test=all_fail``.
     - serious
     - The mirrors are 9 bits. The hub reads from the acknowledgment mirror
       up to the write mirror, so equal mirrors mean no entry, a difference
       of 256 is a full buffer, and every count from 0 to 256 is re-sprayed.
       A resume sets the queue depth to the same difference, and the member
       rewinds its 9-bit drain pointer to its acknowledgment pointer.
     - ``test=all_fail``, which fills a member to 256 entries before it
       fails
   * - F6
     - The far end sends every changed count on its lowest live link, which
       reports on any live link allow, so every returned credit lands in one
       member's pools and the rotation of F3 has nothing to choose from. One
       rebalancing step per interval, for one channel at a time, moves too
       few credits to the other members, which run dry. The lowest-link
       window of ``test=congestion`` gave 890.62 bits per cycle.
     - serious
     - Every channel has its own mover, and the eight movers step together
       every ``CONTROL.interval + 1`` cycles with the rules of O1 and R4
       unchanged. The window gives 1024.00 bits per cycle. The movers cost
       about 6,000 cells at the top (52,112 in synthesis, against 46,101).
     - ``test=congestion`` (lowest-link window), ``test=rebalance``
   * - M1
     - The corridor count left out the members' scan wiring (256) and
       ``wr_peer_credit`` (64), overcounted status, and predates the resume
       and release signals. A recount from the RTL gives about 2,830
       vertical wires, about 88 um of the 99.36 um spine.
     - minor
     - The specification's floorplan section carries the recount, which
       leaves about 11 um of the spine for its own cells and supplies. It
       also describes the hub as placed, spread over rows 0 to 2 rather than
       beside row 0, and clocked from the tap of each register's own row.
     - top congestion map at global route

Changes from the protocol models
================================

The protocol models changed the architecture in these places before the RTL
was written, and again after the changes to the plan above.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - ID
     - Failing case
     - Severity
     - What the design does now
     - Covered by
   * - P1
     - Members drop ``mac_port_reset`` one at a time as their own links go
       down. A member whose link returns first goes live and sends a flit,
       and a later link's drop clears that flit and its credit at the far
       end. A far end that clears only once instead keeps a flit from before
       the reset that was still on a link that was up.
     - serious
     - Fixed. The port-reset barrier holds ``mac_link_reset`` and
       ``mac_port_reset`` on every member until the hub releases all of
       them in one cycle, and the far end clears whenever a link goes down
       carrying ``mac_port_reset``.
     - message model (``messages_reset_per_link``,
       ``messages_reset_clear_once``), ``test=core_reset``
   * - P2
     - A member goes live on its own link while an ended re-spray of its
       earlier failure still has a copy in the re-spray queue. Taking back
       every queued copy of the member loses that flit, because the member's
       replay buffer was emptied at its rejoin.
     - serious
     - Fixed. A resume takes back only the queued copies of the re-spray in
       progress. Copies of ended re-sprays are written, and the far end
       discards any duplicate.
     - message model (``messages_drop_queued_copies``), ``test=all_fail``
   * - P3
     - A report and a rebalancing step add to one member pool in one cycle.
       With the cap judged on each addition alone, a pool one below the cap
       wraps to zero.
     - serious
     - Fixed. The cap of 1023 applies to the sum of every addition of the
       cycle, and the part above it joins the free pool.
     - credit pipeline model (``pipeline_cap_per_writer``),
       ``test=rebalance``
   * - P4
     - After F2, every link trains and drops again inside the core
       reset. If a training inside the reset used up the one training that a
       down link may make, no link could carry the port reset after the
       reset, and the port would hang.
     - serious
     - Fixed in the far-end contract. A link may make its one training after
       the core reset ends whatever it did during the reset.
     - message model (``messages``, deadlock found before the rule was
       stated)
   * - P5
     - The hub released the port reset once every link had been seen down
       since the core reset. A link that was down at the end of the reset
       trains once, the far end repeats a freed count on it, and then another
       link drops carrying the port reset and the far end clears. The release
       follows while the first link is still up, its member goes live, and the
       report sent before the clear adds credits that the far end no longer
       has.
     - serious
     - Fixed. Each member reports whether its link is down now, in step with
       its flag that a link has carried the port reset. The hub releases once
       per core reset, in the first cycle in which every member reports its
       link down and any reports the flag, judging every link at one sampled
       cycle.
     - ``test=core_reset``, message model (``messages_release_seen_down``
       refutes the earlier release)

Closure review
==============

After the first whole sign-off run of the top, the landed design was read
again against the specification and the sign-off reports, and the cases
below were found. Two of them change the architecture, the narrower
partition outline (C1) and the boundary register on ``mac_ready`` (C2), so a
reviewer with no part in them was given the specification and both changes
and tried to break them before the layouts were rebuilt. Its findings are
R1 to R4. It found no fault in the RTL's behaviour under the new ready rule,
in the throughput (one write in four cycles per member leaves the drain's two
spare cycles unchanged), in the macros' pin channels of the narrower outline
(6.608, 6.608 and 5.44 um) or in the top's grids, and it predicted 61.8% for
the routed partition.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The routed partition filled 58.9% of its 299-site outline against
       the specification's 62%, and the targets check read 62% only as a
       ceiling.
     - serious
     - The outline is 285 sites (123.12 um) wide at 15 rows, 61.9% routed,
       and the top's die 354.24 um wide. The targets check holds the
       partition to 62% within one point.
     - ``make check-targets``, seen to fail on the 58.9% partition;
       ``member_outline_285``, ``signoff_lag_member_04``
   * - C2
     - ``mac_ready`` entered the drain's beat clock gate without a boundary
       register. The top's whole run read -68.6 ps of setup at SS on it,
       and flat timing -46.1 ps of setup and -2.0 ps of hold.
     - serious
     - The drain registers ``mac_ready``, so the MAC sees a ready latency of
       two cycles, and at most two beats leave after it falls.
     - ``test=ready_drop``, ``test=ready_toggle``, ``test=ready_reset``,
       each seen to fail on the unregistered drain; ``function_mac_ready``
   * - C3
     - The routed trunk reached the taps of rows 0 and 1 about 55 ps after
       those of rows 2 and 3 at SS, because the router took that branch
       through the hub on M3 and M5 at the least width. Skew across levels
       was 153 ps at SS.
     - serious
     - The trunk nets are held to M7 and no longer than their pins' span,
       with the two branches at one length. A new stage balances every
       clock group on the extracted wires of the routed top, because the
       branch over the hub still arrives about 27 ps late there.
     - ``top_clock_trunk``, flat timing and the targets check (skew across
       levels at most 90 ps)
   * - C4
     - 14 ingress inputs missed setup into the hub's skid registers by up
       to 29.8 ps, with the skid registers placed beside the hub along rows
       1 and 2.
     - serious
     - A placement band for the skid registers beside the pins was tried
       and taken out again: their inputs then needed about 55 ps of hold
       delay, and the hold buffers overflowed the global route. The skid
       registers stay beside the hub, and the port paths are closed by the
       balanced trunk (C3) and the flow's own port timing (C5).
     - ``top_ingress_band``, the top's whole sign-off run
   * - C5
     - The flow read -37.1 ps of setup at the ports where sign-off read
       -68.6 ps, and -17.1 ps of hold that sign-off read as met, because
       the flow timed both corners in one session.
     - serious
     - The final stage times each mode and corner in a session of its own,
       as sign-off does, and its port figures come from those sessions.
     - ``top_port_figures``
   * - C6
     - 680 V6 spacing markers lay in the spine's M5 to M8 supply via
       stacks, whose connection had no cut pitch.
     - serious
     - The connection places its cuts at 78 nm.
     - ``signoff run --only drc`` on the top (no V6 marker), ``top_drc_v6``
   * - C7
     - The incremental global route after the setup repair ended with an
       overflow of 49 beside row 1. The repair sized every cell together,
       and the cells that grew crowded the spine.
     - minor
     - The repair changes only the cells of failing paths, and the south
       pins stand two tracks apart.
     - ``top_route_overflow``
   * - C8
     - Four credit-pool paths (-4.5 ps) and two partition write inputs
       (-5.2 ps) ran between the two branches of the trunk.
     - minor
     - Closed with the trunk balance (C3).
     - the top's whole sign-off run
   * - R1
     - The testbench's MAC model still sent a beat in the cycle after
       ``mac_ready`` fell, so the bench did not follow the new ready rule.
     - serious
     - The MAC model takes every beat presented and fails a beat sent two
       cycles after ``mac_ready`` was low.
     - ``test=ready_drop``, ``test=ready_toggle``, ``test=ready_reset``
   * - R2
     - The bump script still derived the die width from the 299-site
       outline.
     - minor
     - The bump grid is derived from the 354.24 um die (9 by 14 pads).
     - IR drop of the top's whole sign-off run
   * - R3
     - The specification, the README and the run records still gave the
       old outline and utilization.
     - minor
     - Brought to the new outline.
     - this review
   * - R4
     - The interface document did not say what happens to the beats in
       flight when a link goes down under the new ready rule.
     - minor
     - The beats of the first two cycles of a link down are dropped by the
       MAC, and a flit whose last beat is among them is sprayed again.
     - ``test=link_down``

Review of the four-member derivative
====================================

These faults were found in the plan for the four-member derivative
``lag_tx4``, each in a source file of the released design, where they would
stop a four-member port built on the released partition unchanged. Test
names in this section are runs of ``lag_tx4_tb`` (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The synthesis, floorplan, build folder and view scripts named
       ``lag_tx``. A derivative build would rebuild the eight-member port or
       overwrite its build, and its views would put a second, different
       cell named ``lag_tx`` on the switch. A wrapper level also prefixes
       every instance name, so the targets check found no partition
       registers and the crossing patterns matched nothing.
     - serious
     - The top level is a flow variable (``TOP_LEVEL``, ``lag_tx`` by
       default) with a build folder of its own, and the derivative reads the
       partition from its hand-off folder (commit ``04ab09c``). The views
       name the cell by level, ``lag_tx4`` for the derivative, and the
       derivative's crossings carry the ``u_port`` prefix.
     - ``lag_tx4_d1_rebuild`` (``lag_tx`` rebuilt from the derivative's
       checkout, routed DEF and GDS digests equal to release 1.0's).
       ``signoff_lag_tx4_02``, in which every check on ``lag_tx4`` passes
       but ``record``, which has no committed row yet. An early sign-off
       run on the placed ``lag_tx4`` passes with no unmatched constraint,
       and its hand-off views read back within 0.00 ps
       (``lag_tx4_handoff``).
   * - D2
     - Flat timing stopped unless it found eight partitions and four rows,
       and the targets check needed the latencies of members 0 to 7, so the
       derivative had no flat timing, no hold per row and no re-spray slack
       table.
     - serious
     - Flat timing finds the partitions and their rows by query under any
       wrapper prefix, and the targets check reads the member rows from the
       top's DEF (commit ``84e41db``).
     - ``make TOP_LEVEL=lag_tx4 flat-timing check-targets``, run
       ``flat_lag_tx4_01``, which must find 4 partitions in 2 rows and
       latency rows for members 0 to 3.
       Setup at SS +17.0 ps, hold at FF +2.5 ps (func) and +0.3 ps
       (shift), skew across levels 40.5 ps at SS and 28.4 ps at FF.
   * - D3
     - Scan shift was built for 168 chains and ``lag_tx4`` has 104, so the
       shift through every chain had no result. The partition's chain file
       was not among its hand-off views, so a top built from the views
       could not trace the partition's chains.
     - serious
     - Scan shift counts the chains from the width of ``scan_in``
       (40 + 16 x members), and the chain file joins the partition's
       hand-off views (commits ``04ab09c`` and ``84e41db``).
     - ``make TOP_LEVEL=lag_tx4 scan-shift``, run ``scan_shift_lag_tx4``,
       104 chains of 26,730 flops, all intact.
       ``lag_tx`` still shifts 168 chains of 47,703 flops
       (``lag_tx4_d1_rebuild``).
   * - D4
     - The bump table was fixed to the 354.24 x 552.96 um die, so on the
       276.48 um tall die of ``lag_tx4`` half of the bumps fell off the die
       and static IR would be judged from the wrong sources.
     - serious
     - The bump table of each level is generated from the die of its own
       floorplan DEF (commit ``fbbc800``). The table of ``lag_tx`` is
       unchanged at 126 bumps, and ``lag_tx4`` gets 63.
     - ``make bumps-check``, which compares each table with the M9 straps
       of its DEF. The IR check of ``signoff_lag_tx4_02`` passes at the
       top's 2.0% share, with 1.67% on VDD and 1.70% on VSS.
   * - D5
     - The testbench instantiated ``lag_tx`` at eight members. At four
       members only three runs existed, and ``all_fail``, ``core_reset``,
       ``ring_reset``, ``credit_timeout``, ``ready_reset`` and
       ``registers`` never ran there, nor did any run on a four-member
       netlist.
     - serious
     - ``lag_tx4_tb`` runs the whole list on ``lag_tx4``
       (``make bench-tx4``), with a throughput goal of at least 511 bits per
       cycle.
       ``credit_timeout`` first failed at four members (members 2 and 3
       failed, and the hub's live mask read 00000001 after the re-spray).
       The cause was two eight-member assumptions in the testbench, in the
       wait before the credit reports stop and in the start of the
       silent-channel sweep, and both were fixed in the testbench.
     - ``signoff_lag_tx4_01`` (the failure) and ``lag_tx4_credit_timeout``
       (39 of 39 runs of ``make bench``, ``bench-tx4``, ``bench-members``
       and ``bench-variants`` pass, 512.00 bits per cycle, re-spray latency
       7 on members 0 to 3, credit latency 5). The sign-off bench,
       gate-level runs, coverage (99.6% and 98.8%) and mutants (27 of 30,
       20 of 20) of ``lag_tx4`` pass after the fix (``signoff_lag_tx4_02``).

Review of the error capture change
==================================

The plan for release 1.2, which adds ``ERROR_CAPTURE`` to the released
partition as a functional ECO (Temagami-LAG specification, section Error
capture), was read against the released flows, layouts, testbench and
sign-off configuration, and the cases below were found. The runs named in
the last column are the run records that cover each row: ``eco_lag_member_01``
for the ECO, ``signoff_lag_member_eco_01`` for the partition's sign-off,
``tops_eco_01`` for flat timing and scan shift of both tops on the ECO'd
partition, and ``error_capture_bench`` for the testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Every top stage hashes the partition's LEF and Liberty and all of
       ``rtl/``, and the partition's synthesis hashes its RTL. An RTL edit
       or new partition views rerun the partition and both tops, and the
       ECO would no longer start from release 1.1's layout.
     - serious
     - The base is reproduced from committed files, with the patch applied
       in reverse to a copy of ``rtl/``. The tops' implementation stages are
       pinned to release 1.1's partition views, and a stage of their own
       runs on the ECO'd views. Boundary paths are left alone and must stay
       within the flat margins of release 1.1 (+4.2 ps re-spray setup at SS,
       +9.8 ps boundary hold at FF).
     - SHA-256 of the base partition DEF and of both tops' routed DEFs equal
       to release 1.1's (``eco_tops_pinning``), LEF equal, Liberty arcs that
       moved by more than 1 ps listed, each output port within 2 ps of its
       released setup slack (``eco_lag_member_02``). Flat timing of both tops
       on the ECO'd partition (``tops_eco_01``).
   * - F2
     - The placement rule of ``[frozen]`` allows no start cell to be
       removed, but the sweep removes the old read multiplexer, the address
       decode and their repair buffers.
     - serious
     - The ECO script lists every removed and displaced start cell. The
       ``except`` list of ``[frozen]`` names each of them with its reason,
       and a test compares that list with what the ECO removed.
     - The partition's sign-off with ``[frozen]`` and its figures
       ``cells_added``, ``cells_removed``, ``cells_moved``,
       ``cells_resized`` and ``nets_rerouted``
       (``signoff_lag_member_eco_01``).
   * - F3
     - The testbench expects member address 0x09 to be unmapped, and the
       reference model has nine member registers, so the bench would fail
       on the new RTL.
     - serious
     - The testbench, the model and the interface document change with the
       RTL. The probes of an unmapped address read 0x0A, and bench runs
       cover the capture, hold, clear and write cases.
     - Bench runs at ``lag_member``, ``lag_tx`` and ``lag_tx4``, mutants of
       the new logic and coverage (``error_capture_bench``,
       ``signoff_lag_member_eco_01``).
   * - F4
     - About 45 new clock pins (about 21 fF) on one clock-tree leaf would
       delay that leaf's other sinks, against hold at FF and the tree's
       60 ps clock slew bound.
     - serious
     - The new pins take a leaf buffer of their own, fed beside the nearest
       ungated leaf. Spreading them over the 14 ungated leaves, at most four
       a leaf, was tried first and delayed boundary registers (up to 8 ps on
       input hold requirements). Every path of the sinks of the leaves on
       the feeding net is timed again at SS and FF, with hold repair allowed
       there.
     - Load, slew and the worst setup and hold of the sinks before and after
       for the new leaf and the leaves beside it (``eco_lag_member_02``,
       and the spread trial in ``eco_lag_member_01``). The partition's
       sign-off (``signoff_lag_member_eco_01``) and flat timing
       (``tops_eco_01``).
   * - F5
     - The library has no usable 2:1 multiplexer cell, so a spare group
       could not make one.
     - minor
     - Each spare group holds an AO22.
     - Spare count per kind (``eco_lag_member_02``).
   * - F6
     - The register block sits beside the ring node, whose flops shift on
       ``ring_clk`` in chain 15. Joining the nearest chain would mix clocks,
       and 287 + 45 flops on one chain would make the port's longest chain
       longer than its 326.
     - minor
     - The new flops join the ``clk`` chains 0 to 14, split so that the
       longest chain stays short.
     - Scan shift of the partition and of both tops with the new chain file
       (``signoff_lag_member_eco_01``, ``tops_eco_01``).
