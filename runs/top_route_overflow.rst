top_route_overflow: the global route's overflow after the setup repair
=====================================================================

The flow of commit ``9025064`` ended its incremental global route after the
setup repair with an overflow of 49 on gcell edges in the spine, most of them
beside row 1. The first flows of this pass were worse: the repair started
from 15 failing ends and

.. code-block:: text

   Resized 18294 instances: 10938 up, 0 up match, 639 down, 6717 VT
   Incremental routing of 0 nets left an overflow of 2454.
   1817 gcell edges have more wires than free tracks.

The router's setup repair sizes every cell together before detailed
routing, also on paths that meet timing, and the 10,938 cells that grew were
moved apart by legalization into the crowded spine. The repair on the global
routes now changes only the cells of failing paths and moves no cells (its
options stand in a hook under tools/). It resizes 449 cells, 369 of them up.

The first global route also left a few edges over their free tracks beside
the south pins, where every M3 track at the edge held a pin. The pins now
stand two tracks apart.

=====================================  ====================  ====================
Figure (flow)                          before                commit 3bbdb09
=====================================  ====================  ====================
cells resized by the repair            18,294                449
first route, over the adjusted         66                    8
capacity (15% held back)
edges over their free tracks after     1,817                 1
the incremental route
setup at SS after the repair           +18.3 ps              +11.6 ps
router violations after detailed       0 (2 with the first   0
route                                  pins of this pass)
=====================================  ====================  ====================

One gcell edge beside the hub, at (143.6, 161.9) um, still holds one wire
more than its free tracks after both the first and the incremental route,
and the detailed route clears it with no violation. The specification asks
for no overflow, so this stays listed in signoff/pending.
