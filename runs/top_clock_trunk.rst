top_clock_trunk: the trunk on M7 and the clock groups balanced on routed wires
=============================================================================

The top's whole run ``signoff_lag_tx_03`` and flat timing ``flat_final_04``
found the routed trunk reaching the taps of rows 0 and 1 about 55 ps after
those of rows 2 and 3 at SS. The router had taken the branch toward rows 0
and 1 through the hub on M3 and M5 at the least width, and flat timing read
153.0 ps of skew across levels at SS and 110.2 ps at FF against the timing
document's 90 ps.

Two changes were made. The trunk nets (``clk``, ``clk_trunk_*_out``,
``clk_root_out`` and ``clk_branch_*_out``) are held to M7 and to no more than
1.1 times their pins' span, and the two branches to one length, by a hook of
every top stage (tools/hooks). On the routed top the trunk now lies on M7
but for its via stacks and a few short jogs:

=====================  ======  =====  =========
Net                    M7 um   M6 um  M2-M5 um
=====================  ======  =====  =========
``clk``                143.0   15.4   3.4
``clk_trunk_1_out``    142.8   3.7    2.7
``clk_root_out``       275.5   9.4    1.7
``clk_branch_0_out``   138.2   0.5    1.1
``clk_branch_1_out``   138.2   1.2    0.6
=====================  ======  =====  =========

With equal wire, the branch toward rows 0 and 1 still arrived about 27 ps
late at SS in a trial on the same design: extraction gave its net 30.1 fF of
wire against 21.0 fF for the other branch, because it runs over the hub
among the hub's M7 wires, and the tap of row 1 drives the hub's clock gates
as well. The tree stage balances the groups on estimated wires, so a new
stage (``5_clock``, ``flow/top/eco_clock.tcl``) measures every group again on
extracted wires after the detailed route, puts buffers ahead of each group
that is early by more than half a buffer, and routes them. On the flow of
commit ``3bbdb09`` it added 29 buffers.

Tap arrivals at the tap outputs and the group spread, final stage of that
flow (``6_final.clock.rpt``):

=====================  =========  =========
Point                  SS (ps)    FF (ps)
=====================  =========  =========
tap 0                  292.2      192.5
tap 1                  297.5      193.6
tap 2                  277.4      179.2
tap 3                  271.3      176.6
groups, earliest       527.4      334.3
groups, latest         544.2      351.8
group spread           16.8       17.5
=====================  =========  =========

The taps themselves stay about 20 ps apart, and the balance buffers behind
the taps of rows 2 and 3 make up the difference.

Flat timing of the same layouts (``make flat-timing``, run ``flat_final_05``)
gives the skew across levels:

=================================  ==================  ==================
Figure                             before              after
=================================  ==================  ==================
group spread at SS (flow)          45.0 ps (trial)     16.8 ps
group spread at FF (flow)          44.9 ps (trial)     17.5 ps
skew across levels, SS             153.0 ps            54.8 ps
skew across levels, FF             110.2 ps            39.9 ps
=================================  ==================  ==================

The figures before are those of ``flat_final_04``. They counted the
partitions' SRAM clock pins as registers, because the SRAM views carry no
macro flag in the flat session, although the script meant to leave macros
out. The script now leaves the SRAMs out by their cell names. With them, the
same layouts give 105.1 ps at SS and 69.2 ps at FF, so the SRAMs, which the
partition clocks early on purpose, were about 50 ps of the skew at SS.
The targets check still fails on its skewed test case (120.0 ps).
