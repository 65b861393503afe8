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

Single-row stacks snapped to the free M6 tracks (``-ongrid M6``) looked
clean, but only because the check then read the M6 width as 0 and ignored
vias defined in the technology LEF. Read correctly, pdngen had put a
0.054 um square of M6 fill on each snapped stack to meet the minimum area,
0.021 um from the nearest reserved track, against 0.032 um of spacing.

In the fix, the M8 straps repeat every 17.28 um, eight times a partition
row. Every 8.64 um channel then holds one strap of each net, so pdngen adds
no straps of its own. Each strap centre lies midway between two reserved
tracks (0.096 um past a multiple of 0.192 um), and the stacks stay one cut
row high on that centre, so the M6 metal and its fill square end 0.053 um
from the reserved tracks.

=============================================  =======  =======
Step                                           Shapes   Check
=============================================  =======  =======
Stacks at every crossing                       9,432    FAIL
Single-row stacks, M8 centred between tracks   648      FAIL
Single-row stacks snapped to free tracks       10,184   FAIL
M8 every 17.28 um, stacks on its centre        0        PASS
=============================================  =======  =======

The first two floorplans were made with a development abstract of the
partition (outline and pins only, in the build folder), before the
partition's own abstract existed. The partition now has minimum-width M6
supply lines on free tracks, which M7 straps over each partition join to
the M8 mesh, so no top stack passes through a partition's M6. The M8
straps now cover 18.5% of the die, against 33% with the 9.6 um pattern,
and the IR drop analysis has to show that this is enough.
