lag_tx4_outline: floorplan and fixed outline of the four-member derivative
=========================================================================

Runs: the flow ``make TOP_LEVEL=lag_tx4 top-final`` on the partition's
hand-off folder, two placed and routed trials on the same die, the second
rebuilt from commit ``fbbc800`` (figures from build/lag_tx4/6_final.figures).

Floorplan: two pairs of partitions on the spine of the release's width
(99.36 um), west copies mirrored, ingress and ring pins at the south edge,
the hub between the south pins and the two rows, an 8.64 um south channel.
Die 354.24 x 276.48 um = 97,940.28 um2 (``DIEAREA ( 0 0 ) ( 354240 276480 )``
of 2_floorplan.def). Clock taps at y 79.2 and 217.44 um.

Synthesis: 31,678 cells, 9,264 registers (limit 56,000 cells; the plan's
28,000 is corrected to 31,700 from this figure).

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement density
     - First global route, final congestion total
     - Routed setup SS
     - Routed hold FF
     - Router violations
   * - 1
     - 0.6
     - 29 edges (horizontal, x 160-200 um, y 55-100 um, beside the hub)
     - +18.4 ps
     - +1.0 ps
     - 0
   * - 2
     - 0.45
     - 0 edges
     - +17.3 ps
     - +5.1 ps
     - 0

Trial 1 packed the hub and corridor into the lower half of the spine, and
the horizontal demand beside the hub overflowed, as the released top's one
edge there does. Trial 2 spreads the spine's cells (placement density 0.45,
a per-level setting in flow/top.mk); its routed layout has port setup +46.1 ps
(SS) and port hold +5.1 ps (FF), 49,168 cells, and passes
``make TOP_LEVEL=lag_tx4 top-routed-check``.

Outline fixed at 354.24 x 276.48 um: trial 2 is the first placed and routed
trial on this die that meets timing with no overflow, and the die does not
change from here.
