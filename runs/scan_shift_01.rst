scan_shift_01: scan shift through every chain at both levels
=============================================================

``make scan-shift`` simulates the stitched netlist of each level in shift
mode (``scan_en`` and ``test_mode`` at 1, both clocks at 100 MHz) and drives
a random pattern of 640 bits into every ``scan_in`` bit at once. A chain
passes when its ``scan_out`` repeats its own pattern after exactly the number
of flops that the flow recorded for it, inverted once for every flop, since
the scan flop has only QN. Otherwise the testbench looks for what the output
carries instead (its own pattern at another length or polarity, another
chain's pattern, or nothing whole) and fails. The cells are modelled from
the slow Liberty without delays, the clock gate by a zero-delay latch, and
the SRAMs by the testbench's own models. At the top each partition is
simulated by its own routed netlist.

The partition's chains are recorded in its chain file. The top's flow writes
no chain file, so its own chain lengths are taken from the stitch lines of
its placement log, and its member chains from the partition's chain file.

.. code-block:: text

   scan chains: 16 chains of 72 to 287 flops, 4368 in all; 3 clock gate and 0 physical cell models
   SCAN SHIFT PASS: 16 chains, 4368 flops
   scan chains: 168 chains of 70 to 326 flops, 47695 in all; 4 clock gate and 0 physical cell models
   SCAN SHIFT PASS: 168 chains, 47695 flops

============  ===============  ======  ==============================  =======
Level         Netlist          Chains  Lengths (flops)                 Result
============  ===============  ======  ==============================  =======
lag_member    routed           16      14 x 287, 278, 72 (ring_clk)    pass
lag_tx        routed           168     38 x 326, 293, 70 (ring_clk),   pass
                                       8 x the partition's 16
lag_member    placed           16      as routed                       pass
lag_tx        placed           168     as routed                       pass
============  ===============  ======  ==============================  =======

The whole target takes about 7 s for both levels, most of it in reading the
netlists.

Bad inputs
----------

The check was seen to fail on netlists made by
``tests/cases/scan_chain_faults.py`` and on altered chain records, each run
through the same target with ``SCAN_MEMBER_NETLIST``, ``SCAN_TOP_NETLIST`` or
``SCAN_MEMBER_CHAINS`` pointing at the bad copy.

.. code-block:: text

   swap (flop 10 of chain 3 and flop 20 of chain 4 trade scan inputs):
   chain 3: recorded with 287 flops, but scan_out[3] carries scan_in[4]'s pattern after 297 flops
   chain 4: recorded with 287 flops, but scan_out[4] carries scan_in[3]'s pattern after 277 flops
   break (flop 100 of chain 7 has its scan input tied low):
   chain 7: recorded with 287 flops, but scan_out[7] carries no pattern whole, 188 of 640 bits unknown
   ports (scan_in[45] and scan_in[62] swapped in the top's netlist):
   chain 45: recorded with 287 flops, but scan_out[45] carries scan_in[62]'s pattern after 287 flops
   record one flop short in chain 2:
   chain 2: recorded with 286 flops, but scan_out[2] carries its own pattern after 287 flops
   record without chain 15:
   scan chains: ... records chains [0, ..., 14], not 0 to 15

Each ended with ``SCAN SHIFT FAIL`` and a make error.

Not checked
-----------

The shift runs without delays, so it says nothing of hold on the shift paths,
which timing sign-off covers in the shift mode. Capture cycles are not
simulated, and the synchronizer flops, which are not scanned, are not reached.
The top's own chain order is checked by length and by the pattern that comes
out, not flop by flop, because no chain file lists its flops.
