ci_9b3ce6b: CI on a clean clone
===============================

`.ci/run` was run on a fresh clone of commit 9b3ce6b with an empty HOME, in
27 minutes. Every step passed.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 139 s
   PASS  mutants      2 of 2 items passed, 557 s          (lag_member)
   PASS  exceptions   3 of 3 items passed, 487 s          (lag_tx, early)
   PASS  constrained  19 of 19 items passed, 489 s
   PASS  sdc          21 of 21 items passed, 493 s
   PASS top scan chains: 40 of 40 chains traced, longest 326 flops, 12751 of 12751 scan flops
   PASS unknown control outputs after reset
   9 passed, 0 failed

======================  ==============  ==============
Figure                  lag_member      lag_tx
======================  ==============  ==============
Synthesis cells         14,215          52,050
Registers               4,374           12,761
Setup WNS at SS (ps)    56.9            7.4
Hold (ps)               -13.0 (no tree) 24.2
Utilization, placed     53.9%           (partitions fixed)
SLVT share of cells     9.5%            7.7%
======================  ==============  ==============

The top's setup slack fell from 22.0 ps (top_place_40chains) to 7.4 ps with
the release fix's RTL and a fresh synthesis, with no change to the pool or
pick logic; the worst paths move by this much between syntheses of the same
logic. Nothing here is routed, and the partition's hold is before its clock
tree and hold repair.
