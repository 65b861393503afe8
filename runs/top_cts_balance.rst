top_cts_balance: trees below the row taps, balanced by delay chains
===================================================================

The top's clock is built as the specification's plan: a trunk up the spine
to a root between rows 1 and 2, one row pitch to each branch and half a row
pitch to each of the four row taps, with the buffers placed by script. The
tree builder then built a tree on every tap net and behind each of the 17
clock gates (540 registers each), given as a list of nets.

Built that way, the trees were balanced only within each net. The gated
registers arrived about 220 ps after the ungated ones on the same tap, and
the flow then added 18,013 hold buffers and still missed hold by 240 ps.

.. code-block:: text

   Clock clk
    561.08 source latency u_corridor.g_far.g_source[0].stored[293]$_DFF_P_/CLK ^
   -334.07 target latency u_hub.u_pick.source_select[12]$_SDFF_PP0_/CLK ^
    242.42 setup skew

A second call of the tree builder on the taps, after the gated trees were
built, left 414 ps of skew, and the builder's own evening-out changed no
cell. Keeping the trunk with dont_touch and building from the clock port
left the gated nets without trees (1.6 ns of skew).

The tap now drives three kinds of load: a buffer beside each partition's
clock pin, the clock gates of its row band, and one buffer heading the tree
of the band's other registers. After the trees are built, the latest load
at the slow corner sets the target, and every other load gets a chain of
buffers ahead of its head pin until it is within half a buffer of the
target. A partition counts as its pin plus the insertion delay in its timing
view (164 ps at SS and 108 ps at FF for the views of 11:34).

==============================  ==================  ==================
Figure (placement estimate)     trees per net       with delay chains
==============================  ==================  ==================
Spread of group means, SS (ps)  about 220           32.3
Spread of group means, FF (ps)  not measured        31.5
Delay buffers                   0                   67
Hold buffers at the tree stage  18,013              14,092
Setup WNS at SS (ps)            -210.0              -15.9
Hold WNS at FF (ps)             -239.8              -17.6
==============================  ==================  ==================

The remaining hold repair was on the shift paths between chain neighbours
in different trees, and the remaining setup miss on the partitions' MAC
ready inputs (run ``top_cts_scan_order``).
