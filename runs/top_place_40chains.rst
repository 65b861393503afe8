top_place_40chains: per-channel rebalancing and 40 top chains
==============================================================

Giving every channel its own rebalancing mover (so that credits follow the
traffic when the far end reports on one link) took the top's synthesis from
46,101 to 52,105 cells and from 12,077 to 12,761 registers. Scan stitching
then stopped with 410 flops in one of the top's 31 clk chains, above the
plan's limit of about 400.

.. code-block:: text

   Error: place.tcl, 12 scan stitch: chain 0 would hold 410 flops

The top now has 40 chains of its own (0 to 38 on clk, 39 on ring_clk), and
the members' chains start at bit 40 of scan_in and scan_out.

==========================  ====================  ====================
Figure                      top_place_16rows      top_place_40chains
==========================  ====================  ====================
Synthesis cells             46,135                52,105
Registers                   12,077                12,761
Setup WNS at SS (ps)        40.6                  22.0
Hold (ps)                   23.8                  22.5
Longest chain (flops)       387                   326
SLVT share of cells         12.1%                 10.2%
==========================  ====================  ====================

Timing is at placement with ideal clocks and the partition's placement-stage
views, so it is an estimate.
