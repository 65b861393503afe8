member_floorplan_m6_supply: supply lines on M6
==============================================

The first power grid had rails on M1 and M2, straps on M5, and minimum-width
(0.032 um) M6 lines on the free M6 tracks (y = 0.128 + 0.192 n), joined to
M5 by the kit's VIA56. On the full partition pdngen inserted no M5 to M6 via
at any crossing, and then dropped every M6 line as unconnected:

.. code-block:: text

   [WARNING PDN-0110] No via inserted between M5 and M6 at (0.6120, 0.1120) -
   (0.7320, 0.1440) on VSS
   (1001 such warnings, and no M6 supply shape in the DEF)

The same happened without a fixed via and with 0.024 um M5 straps. A 0.288
um M6 strap connects, but it covers blocked tracks. The grid therefore ends
on M5, and the supply pins are the M5 straps (0.12 um wide, 4.032 um pitch,
over cells and SRAMs alike). M6 carries signals only, on the two free
tracks in three.

The top has to reach these M5 pins from above. A minimum-width M6 line on a
free track meets the same via problem there, which is left open.
