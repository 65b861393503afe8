top_place_hub_region: hub registers held beside row 0
=====================================================

The plan places the hub beside row 0, at the south end of the spine. Left
free (top_place_01), the placer puts most of the hub beside rows 1 and 2.
This trial held every ``u_hub`` register in an inclusive region over the
spine from the south edge to the channel above row 0 (99.36 x 146.88 um),
on the same floorplan and netlist, and placed again.

.. code-block:: text

   slack      levels startpoint                             endpoint
   -371.5     6      u_hub.u_pick.g_source[0].stored[146]   g_member[0].u_member/wr_data[119]
   -312.6     5      u_hub.u_pick.g_source[1].stored[250]   g_member[1].u_member/wr_data[223]
   -151.1     8      u_hub.u_in1_skid.read_pointer          u_hub.u_pick.g_source[1].stored[86]

==========================  ============  ============
Figure (SS, placed)         Free          Hub region
==========================  ============  ============
Setup WNS (ps)              +32.5         -371.5
Setup TNS (ps)              0             -12,688
Failing endpoints           0             162
Hold WNS (ps)               +20.1         +19.0
Buffers added by repair     4,028         5,381
==========================  ============  ============

Of the 162 failing endpoints, 125 are partition write inputs fed from the
hub's three source registers (539 bits each), which reach every row's write
multiplexers and the corridor register. With the registers pinned south,
those wide buses stretch to rows 1 and 2, and the multiplexer trees move
with them. These paths are short in logic (4 to 8 gates), so the fault is
wire, not depth.

The region was dropped: the placer's own position of the hub, between the
ingress pins and the corridor register, meets timing with 77 ps to spare on
the goal. The plan's picture of the hub beside row 0 is taken as a sketch,
and the documents should show the hub where it is placed.
