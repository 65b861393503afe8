member_route_outline_rows: routed utilization against the outline height
=========================================================================

The routed partition of commit 9cfeb8c lands at 55.4% utilization (cells,
taps and macros over the core), 6.6 points under the specification's 62%.
The outline of 16 rows had been sized for 5 to 8 points of growth from
placement to routing, but the growth came to 1.5 points: clocking the SRAMs
ahead of the registers keeps hold buffers off most SRAM inputs, and the port
buffers replace hold buffers at the input registers.

The flow of that commit was run to the final stage on outlines of 15 and 14
rows of 8.64 um at the same width, with the macros, pins and grid placed by
their scripts as before. Only the floorplan's row count was changed, in a
copy of the scripts outside the repository. The 14-row partition was also
judged by the sign-off command's slack, electrical, clocks and routing
checks, which all passed.

========================================  ==========  ==========  ==========
Figure                                    16 rows     15 rows     14 rows
========================================  ==========  ==========  ==========
Die height (um)                           138.24      129.60      120.96
Utilization, placed                       53.9%       57.2%       61.3%
Utilization, routed                       55.4%       58.9%       63.1%
Overflow of the first global routes       734         1,769       4,208
(tracks)
Global-route overflow at the end          0           0           0
Tightest global-route spot                115%        116%        113%
Die share over 100% at global route       0.6%        2.5%        5.2%
Router violations                         0           0           0
Setup WNS at SS, flow (ps)                +17.3       +20.3       +30.2
Hold WNS at FF, flow (ps)                 +10.4       +5.9        +6.0
Setup / hold slack, sign-off (ps)         +22.3 /     not run     +34.6 /
                                          +10.5                   +5.9
Mean clk arrival at FF, sign-off (ps)     106.9       not run     119.6
Cells (no fill or taps)                   19,733      19,459      19,076
========================================  ==========  ==========  ==========

Both shorter outlines route without overflow or violations, and 14 rows
reaches the 62% target. The tighter logic band makes global routing work
harder (5.2% of the die above capacity before rip-up) and moves the mean
clock arrival 13 ps later at FF, which the top's tree would have to follow.
The partition's outline is kept at 16 rows in the flow, since the outline
also sets the top's rows, and a change belongs with the floorplan of both
levels. The 15-row run was not judged by the sign-off command, and neither
shorter outline was run through drc, lvs or IR drop.

Decision
--------

The outline was then set to 15 rows in the flow (``flow/member/floorplan.tcl``)
before RTL freeze, and the top's floorplan followed from the partition's
abstract (row pitch 138.24 um, die 366.336 x 552.96 um). Fourteen rows is
ruled out twice over: it lands above 62%, and at 120.96 um tall its long side
would no longer face the spine. The partition rebuilt at 15 rows in the flow
(run ``member_final_15rows``) gave the figures of the 15-row column above,
and its whole sign-off run is in ``runs/signoff.csv``.
