top_cts_scan_order: clock trunk on M6 and M7, scan chains in clock order
========================================================================

In the first routed top the two branches from the root differed by 27 ps at
SS, because the router took the downward branch on M5 and the upward one on
M7. The partitions in rows 2 and 3 then saw their clock early against the
mean arrival, and their MAC ready inputs missed setup by up to 57 ps.

.. code-block:: text

   94.28  277.60 ^ clk_branch_0/Y (BUFx16f_ASAP7_75t_L)     rows 0 and 1, late
   60.71 1122.65 ^ clk_branch_1/Y (BUFx16f_ASAP7_75t_L)     rows 2 and 3, early

The trunk nets (pin to root, root to branches, branches to taps) now carry a
rule of twice the width and spacing and route on M6 and M7 only. The tap
arrives at 250 ps at SS instead of 300, and the latest group at 484 ps
instead of 532. The last buffer of each delay chain is now sized to end
nearest the target.

Before hold repair, 3,514 of the 3,600 ends that missed hold at FF were scan
inputs, where the chain, stitched by place, passes between registers of
different clock gates and leaves. The tree stage now orders each of the
top's 40 chains by the clock net at its flops, keeping the placement's order
within a net. Chains keep their flops and lengths, and the ports stay. The
last flop of each chain keeps its place, because its way to scan_out can
start on a buffer that also drives logic: the first version moved that
buffer's input to the new last flop, and the equivalence check found the
logic moved with it (run ``equivalence_01``).

==============================  ==============  ==============  ==============
Figure (placement estimate)     first pass      trunk rule      and chain order
==============================  ==============  ==============  ==============
Tap arrival at SS (ps)          300             250             250
Latest group at SS (ps)         532             484             484
Scan ends short of hold at FF   3,514           not measured    605
Hold buffers                    8,562           8,295           1,685
Cells (no taps or fillers)      82,078          81,973          74,985
Setup WNS at SS (ps)            -28.8           -12.6           -12.6
Hold WNS at FF (ps)             +3.3            +5.1            +5.7
==============================  ==============  ==============  ==============

The setup miss left is on the MAC ready inputs of the partitions, which pass
the top unregistered: the partition's setup arc is 190 ps at SS, and the 5%
derates on both clock paths, which share nothing once the port counts from a
reference register, take about 45 ps of the budget. Shift-mode wire length
after the reorder has not been measured.
