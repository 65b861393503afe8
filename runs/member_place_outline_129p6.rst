member_place_outline_129p6: a shorter outline
=============================================

Synthesis gave 42% of the planned cells (member_synth_01), and the planned
outline of 129.168 um by 164.16 um placed at 45.0% utilization
(member_place_01), against the specification's 62% for the routed
partition. The same netlist and scripts were run with the outline 15 rows
of 8.64 um tall (129.6 um) in place of 19, all else unchanged, in a scratch
folder. The logic band between the SRAM rows shrinks from 80 um to 45.6 um,
and the 1,199 spine-edge pins then reach past it into the setback beside
the SRAM rows.

==============================  ===============  ===============
Figure                          164.16 um tall   129.6 um tall
==============================  ===============  ===============
Setup WNS (ps)                  38.5             39.4
Setup TNS (ps)                  0.0              0.0
Hold WNS before the tree (ps)   -15.0            -13.9
Cells                           15,323           15,496
Utilization after placement     45.0%            56.9%
Tightest routing area           106%             122%
Die area over 100%              0%               1%
==============================  ===============  ===============

The global router's estimate on the shorter outline put the tightest area
at (31.9, 37.6) um at 122% of what the detailed route fills with ease, with
1% of the die over 100% (its message is in ``tools/log_excerpts.rst``).

The shorter outline keeps timing and remains routable by the estimate. The
clock tree, hold buffers and repair usually add 5 to 8 points, so it would
land near 62% when routed, where the planned outline lands near 50%. The
committed floorplan keeps the planned outline, because the top's row pitch
follows it; the change is for the floorplan owner and the top to decide.
Not checked: detailed routing of either outline.
