top_synth_01: first synthesis of the top
========================================

The full top (hub, corridor and eight ``lag_member`` instances kept as
instances with the partition's slow-corner view) was synthesized at the slow
corner (SS, 0.63 V, 100 C) with the LVT, RVT and SLVT libraries, registers
kept by name and polarity (``make top-synth``).

.. code-block:: text

   [FLOW-040] 44957 cells, 11926 of them registers, area 81582.0; the clock of
   900 ps is missed by 12 ps, by an estimate of the layout
   [FLOW-046] the latest path runs from g_member[2].u_member/mac_length[2] to
   mac_length[14]
   [BASE-010] ... 34% of the gates come from the module lag_credit_pools;
   11% from rtl/lag_corridor_row.sv:24: 2 choices of up to 539 bits in 4 copies

The area above counts the eight partitions by their Liberty area
(74,470 um2), so the top's own cells take 7,112 um2. SLVT cells are 10.1% of
the count.

============================  ==========  ==========
Figure                        Plan        Synthesis
============================  ==========  ==========
Cells (top only)              38,000      44,949
Registers                                 11,926
Standard cell area (um2)                  7,112
============================  ==========  ==========

The top has 18% more cells than planned, within the specification's limit of
76,000. A third of the gates are the credit pools (64 pool sums of up to 11
bits with their caps and the free-pool spill), which the plan's estimate left
out. The RTL was still changing while the flow was brought up, and earlier
builds of the same day gave between 42,759 and 46,757 cells, so the figure is
good to about 5%.

The estimated miss of 12 ps is on partition MAC outputs that pass through the
top to the die edge (partition clock-to-output plus 450 ps of output budget).
Placement buffers these ports and meets them (top_place_01).
