member_place_16rows: the partition in 16 rows
==============================================

The 15-row outline (member_place_outline_129p6) placed at 57.2%, which left
4.8 points below the specification's 62% for the growth that the clock tree,
hold buffers on the SRAM inputs and repair bring, usually 5 to 8 points. Its
tightest global-route spot also asked for 133% of the tracks. The outline
was therefore set to 16 rows of 8.64 um (129.168 um by 138.24 um), and the
top follows it by query (row pitch 146.88 um, die 366.336 um by 587.52 um).
Both levels were placed again from the RTL at commit cae512d.

================================  ==========  ==========
Figure                            15 rows     16 rows
================================  ==========  ==========
Partition setup WNS (ps)          37.0        46.0
Partition hold before tree (ps)   -14.8       -13.0
Partition utilization, placed     57.2%       53.6%
Partition cells                   16,296      15,954
Top setup WNS (ps)                27.8        40.6
Top hold (ps)                     22.4        23.8
Top die (um)                      366.336 x   366.336 x
                                  552.96      587.52
================================  ==========  ==========

.. code-block:: text

   PASS member utilization: 53.6% of 17856 um2 against 62% (placed; the routed figure binds)
   PASS member die and core grid: die 129.168 x 138.240 um on 0.432 x 8.64 um
   PASS top die and core grid: die 366.336 x 587.520 um on 0.432 x 8.64 um

Timing is with ideal clocks at SS with derates and the partition's
placement-stage view at the top, so every figure here is an estimate ahead of
the clock tree. The routed utilization, which binds, is not measured yet.
