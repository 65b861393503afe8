scan_shift_lag_tx4: scan shift through the 104 chains of the derivative
=====================================================================

Run: ``make TOP_LEVEL=lag_tx4 scan-shift`` at commit ``a98c833`` (RTL and
flow as at ``6ac5113``), on the routed netlist of ``lag_tx4`` with each
partition simulated by the netlist of the partition's hand-off folder. The
test is the one described in scan_shift_01. The chain count is read from the
width of ``scan_in``, the top's chain lengths from the stitch lines of its
placement log, and the partitions' chains from the chain file that the
partition's hand-off views carry.

.. code-block:: text

   scan chains: 104 chains of 70 to 287 flops, 26730 in all; 4 clock gate and 0 physical cell models
   SCAN SHIFT PASS: 104 chains, 26730 flops

==========  =======  ======  ==============================================  ======
Level       Netlist  Chains  Lengths (flops)                                 Result
==========  =======  ======  ==============================================  ======
lag_member  routed   16      14 x 287, 279, 72 (ring_clk), from the hand-off  pass
lag_tx4     routed   104     38 x 236, 216, 70 (ring_clk),                   pass
                             4 x the partition's 16
==========  =======  ======  ==============================================  ======

The same run passes ``lag_member`` on its own (16 chains, 4,369 flops), and 38 x 236 + 216 + 70 + 4 x 4,369 = 26,730. The
target took about 5 s.

The derivative's chain table for integration is doc/handoff_lag_tx4/scan_chains.rst
(``make TOP_LEVEL=lag_tx4 handoff-tables``).

Not run here: the shift on the placed netlist of ``lag_tx4``, which CI runs
(step scan_shift_tx4) before the derivative is routed.
