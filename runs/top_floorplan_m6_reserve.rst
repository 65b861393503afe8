top_floorplan_m6_reserve: supply stacks on the reserved M6 tracks
=================================================================

The first top floorplan put its M5 to M8 supply stacks wherever the straps
crossed, and the floorplan check found their M6 metal on or beside the
reserved tracks (one in three, at multiples of 0.192 um):

.. code-block:: text

   FAIL top supply clear of reserved tracks: 9432 own supply shapes on M6
   within 0.032 um of a reserved track

Each stack's M6 pad is as tall as the M8 strap is wide (1.6 um), so every
stack covered about eight M6 tracks, three of them reserved. Single-row
stacks on M8 straps centred midway between two reserved tracks (a pitch of
19.2 um, 100 periods) cleared the regular stacks, but pdngen added one extra
M8 strap below each partition row, and its 648 shapes fell anywhere.

The fix is in the stacks themselves: one cut row high, aligned to the M6
tracks (``-ongrid M6``) with their M6 metal at minimum width
(``-min_width_layers M6``), and the top's M6 tracks made only on the two free
positions of each period. Every M6 pad then sits on a free track with
0.032 um to the reserved ones.

=====================================  =======  =======
Step                                   Shapes   Check
=====================================  =======  =======
Stacks at every crossing               9,432    FAIL
M8 centres midway between reserved     648      FAIL
Single-row stacks on free M6 tracks    0        PASS
=====================================  =======  =======

These floorplans were made with a development abstract of the partition
(outline and pins only, in the build folder), before the partition's own
abstract existed. The partition's supply pins turned out to be on M5, so the
same narrow stacks now join them to M8, and M7 carries no supply. Later
partition abstracts from a routed partition will obstruct its M6; the stacks
onto its M5 pins then need free M6 above the pins, which the partition's
layout has to leave.
