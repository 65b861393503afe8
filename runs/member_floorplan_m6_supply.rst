member_floorplan_m6_supply: supply lines on M6
==============================================

The first power grid had rails on M1 and M2, straps on M5, and minimum-width
(0.032 um) M6 lines on the free M6 tracks (y = 0.128 + 0.192 n), all from
pdngen, with the kit's VIA56 between M5 and M6. On the full partition pdngen
inserted no M5 to M6 via at any crossing, and then dropped every M6 line as
unconnected:

.. code-block:: text

   [WARNING PDN-0110] No via inserted between M5 and M6 at (0.6120, 0.1120) -
   (0.7320, 0.1440) on VSS
   (1001 such warnings, and no M6 supply shape in the DEF)

The same happened with generated vias and with 0.024 um M5 straps, while a
0.288 um M6 strap, which would cover blocked tracks, connected. The kit's
via and its generate rule overhang the cut by 0.011 um along M5, so the via
is 0.054 um tall on M5 and does not fit inside the 0.032 um crossing.

Fix: pdngen now builds the rails and the M5 straps only, and the floorplan
script draws the M6 lines itself (VDD and VSS on neighbouring free tracks,
every 5.376 um, inset 0.432 um from the edges) with a via of its own whose
M5 and M6 shapes both stay within the crossing (0.046 by 0.032 um). The
lines are also the supply pins, beside the M5 straps.

.. code-block:: text

   supply lines: 62 on M6 with 1984 vias to M5
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The router's rule check found no violation (its message is in
``tools/log_excerpts.rst``). The connection and rule checks ran on the
floorplan alone. Placement
timing is unchanged (member_place_01). Static IR drop has not been run.
