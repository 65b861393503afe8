top_route_15rows: the top on the 15-row partitions
==================================================

The partition's outline went from 16 to 15 rows, so the top's row pitch fell
to 138.24 um and the die to 366.336 x 552.96 um, with the same hub and
corridor. The tree stage met setup at SS (+7.5 ps, the MAC ready inputs
now met with the new views) and left -8.9 ps of hold at FF. The global route
closed with three overflowing edges as before, but the share of the die that
the detailed route could not fill grew tenfold.

In the global router's estimate, 5% of the die asked for more than the
detailed route can fill with both outlines, up to 122% near (222.3, 153.9)
um with 4,928 tracks over 115% on the 16-row partitions, and up to 147% near
(148.2, 159.6) um with 47,867 tracks over 115% on the 15-row ones (its
messages are in ``tools/log_excerpts.rst``).

The detailed route then left 134,653, 73,164, 55,720 and about 50,000
violations after its first four iterations (the first route had 2,606 after
its third), mostly shorts on M3, M5 and M7, and it was stopped. Of the
18,574 markers written, 17,000 lie between x = 120 and 180 um and y = 80
and 240 um: the west half of the spine beside the west partitions of rows 0
and 1, where the hub's cells are densest (about 2,000 cells in each 20 x 40
um bin). The scan chains in clock order are 76.4 mm of links against 55.7 mm
in placement order, about 1% of the top's wire, which does not explain it.

The global route now keeps 15% of every layer in hand
(set_global_routing_layer_adjustment M2-M7 0.15), so that it spreads the
hub's wires before the detailed route sees them.

With the 15% in hand the detailed route reached no violations in its fifth
iteration, 17 minutes on 6 threads, and the repair on extracted parasitics
took hold at FF from -116.7 ps to met. The figures below are from the run
after the scan order fix of run ``top_cts_scan_order`` (the run before it
gave 83 overflowing edges, -42.3 ps and -10.9 ps).

==============================  ==================  ==================
Figure                          full capacity       15% in hand
==============================  ==================  ==================
Tracks over 115% of capacity    47,867              about 20,000
Worst spot                      147% (148.2, 159.6) 134% (131.1, 156.2)
Global route overflow           3 edges             20 edges
Router violations               about 50,000        0
                                (stopped)
Setup WNS / TNS at SS (ps)      not reached         -49.8 / -359.5
Hold WNS at FF (ps)             not reached         +2.0
Slew violations (flow report)   not reached         87
Cells (no taps or fillers)      85,465 at the       88,840
                                global route        (12,478 um2)
==============================  ==================  ==================

Slack is on extracted parasitics after the final stage. The setup misses
are the MAC ready inputs only. Once routed, the taps of rows 0 and 1 arrive
about 40 ps after those of rows 2 and 3 at SS (299 and 307 ps against 266
and 264 ps), because the branch to rows 0 and 1 was routed partly on M2 to
M5 through the crowded hub, and the groups spread over 70.5 ps at SS and
59.8 ps at FF. The slew misses are long nets of the setup repair on the
global routes and inputs of the west partitions of rows 0 and 1, in the
crowded corner. The specification asks for no overflow, and 20 edges
remain.
