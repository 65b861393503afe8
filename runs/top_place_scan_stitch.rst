top_place_scan_stitch: the top's own scan chains
================================================

The floorplan now swaps every top flop but the synchronizer stages for the
scan flop of its size and threshold, and placement stitches the chains after
its first global placement, as a snake over 4.32 um bands. The run used the
netlist of top_synth_01, because the partition's timing view had fallen
behind its RTL (two new ports) and synthesis refused it.

.. code-block:: text

   scan swap: 11916 scan flops, 10 synchronizer flops kept
   scan chain  0: 383 flops
   scan chain 30: 356 flops
   scan chain 31:  70 flops
   PASS top scan chains: 32 of 32 chains traced, longest 383 flops,
   11916 of 11916 scan flops

Chains 0 to 30 hold the 11,846 clk flops and chain 31 the 70 ring_clk
flops. The longest chain has 383 flops against about 400, so some 500 more
top registers would need a 33rd chain, which the port list does not have.

===========================  ============  ============
Figure (SS, placed)          Unstitched    Stitched
===========================  ============  ============
Setup WNS (ps)               +32.5         +19.5
Setup TNS (ps)               0             0
Hold WNS (ps)                +20.1         +24.4
Standard cells               82,170        80,510
Standard cell area (um2)     9,527         10,197
Floorplan check              2 FAIL        1 FAIL
===========================  ============  ============

Both columns count the supply item as it failed once the check read the
M6 width and the technology vias (top_floorplan_m6_reserve).

Scan flops are larger than plain ones (7% more cell area) and cost some
setup slack. Hold on the shift paths is not repaired at placement, since
the flow leaves scan_en open and the clock tree is not built yet.
