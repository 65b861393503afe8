top_place_01: first placement of the top on the partition's abstract
====================================================================

The top was floorplanned and placed from top_synth_01 with the partition's
abstract and slow-corner view from its placement (``make top-place``). The
partition outline had just gone from 19 to 15 rows (129.168 x 129.6 um), and
the top follows it by query, so the die is 366.336 x 552.96 um in place of the
plan's 366 x 691 um. Row pitch is 138.24 um with 8.64 um channels.

.. code-block:: text

   [INFO RSZ-0027] Inserted 320 BUFx3_ASAP7_75t_SL input buffers.
   [INFO RSZ-0028] Inserted 1435 BUFx3_ASAP7_75t_SL output buffers.
   [INFO RSZ-0038] Inserted 4028 buffers in 3822 nets.
   worst slack max 32.54
   tns max 0.00

=================================  ==========
Figure (SS, ideal clocks)          Placed
=================================  ==========
Setup WNS (ps)                     +32.5
Setup TNS (ps)                     0
Hold WNS (ps)                      +20.1
Standard cells (taps included)     82,170
Standard cell area (um2)           9,527
Placement density overflow         0.099
=================================  ==========

The goal of -45 ps is met with 77 ps to spare, so no path goes back to the
RTL owners yet (``3_place.failing_paths.rpt`` is empty). The closest paths
run inside the credit pools, 25 to 27 gates deep, from the report register
to the pool and excess registers. Timing repair rebuilt some of the port
buffers, and every input still drives exactly one.

The floorplan check passed every item but the top's scan chains, which are
not stitched yet (0 of 32). Its supply item was a false pass, corrected in
top_floorplan_m6_reserve. The placer puts most of the hub's logic beside
rows 1 and 2, between its south pins and the partitions, rather than beside
row 0 as planned. Holding the hub there failed timing (top_place_hub_region).

Not judged here: hold at the fast corner, clock tree, routing and its
overflow, and timing inside the partitions, which the abstract leaves out.
The figures rest on the partition's placed (not routed) timing view, so they
are estimates.
