top_ir_grid: the top's static IR drop
=====================================

The top's first whole sign-off run (``signoff_lag_tx_01``) read a static
drop of 20.7% on VDD and 17.1% on VSS, against the top's share of 2.0%.
Its voltage file had eight nodes far below all others, one for each
partition, each at the centre of the partition's outline, while the worst
top cell sat at 4.8%:

.. code-block:: text

   g_member\[1\].u_member,VDD,M1,98.6070,73.4340,0.555344
   g_member\[7\].u_member,VDD,M1,98.6070,488.1540,0.558570
   ...
   FILLER_20_1168,VDD,M1,63.6660,5.6700,0.666715

The analysis stands a hardened block on one node, and joins that node to the
centre of each of the block's pin shapes. The partition's supply pins were
its M6 lines, each one shape across the whole width, 0.032 um wide (about
12 ohm per um). So the analysis drew each partition's whole current, about
90 mA, in through the M7 straps and then along the thin lines to their
middle, which no current does in the partition itself: there each line
meets an M5 strap through a via every 4 um.

Two changes followed.

* The partition draws each M6 supply line as one piece per M5 strap, split
  midway between the straps (``flow/member/power.tcl``). The metal is the
  same, and the abstract now has a pin shape at every via, so the analysis
  of the top spreads each partition's current along its lines. The
  partition's own drop does not change (its run feeds every pin).
* The top's M9 carries a pair of 1.8 um straps every 6 um in place of
  1.6 um every 20 um (``flow/top/power.tcl``). The kit allows M9 at most
  2 um wide, so the mesh's conductance has to come from the number of
  straps. The sign-off run feeds every strap of a bump's net that lies
  under its 16 um pad (``signoff/lag_tx_bumps.py``).

The top was built again from synthesis on the new partition views by the
flow of commit 9025064. Placement, tree and route barely moved, and the
route stage's repair on extracted parasitics now ended with no pin over a
slew or load limit.

==============================  ==================  ==================
Figure (flow, final stage)      top_route_15rows    commit 9025064
==============================  ==================  ==================
Setup WNS / TNS at SS (ps)      -49.8 / -359.5      -37.1 / -368.1
Hold WNS at FF (ps)             +2.0                -17.0
Slew violations (flow report)   87                  0
Router violations               0                   0
Global route overflow           20 edges            none at first, 49
                                                    tracks after the
                                                    setup repair
Cells (no taps or fillers)      88,840              88,519
==============================  ==================  ==================

The hold miss at FF and the setup misses are all ``mac_ready`` inputs.

An analysis of the routed top of ``signoff_lag_tx_01`` outside the project,
with each partition's M6 pins split and the sign-off run's own power per
instance, read 2.5% with the first change alone and 1.2% with M9's
resistance lowered as the second change lowers it. The figures that count
are those of the whole sign-off run on the layout of commit 5127a36
(``signoff_lag_tx_03``), with the partition of ``signoff_lag_member_02``.

=======================  ==================  ==================
Static drop (sign-off)   signoff_lag_tx_01   signoff_lag_tx_03
=======================  ==================  ==================
Top, VDD                 20.7%               1.23%
Top, VSS                 17.1%               1.31%
Partition, VDD / VSS     0.86% / 0.84%       0.86% / 0.84%
Sum of levels, VDD       21.6%               2.09%
Sum of levels, VSS       17.9%               2.15%
=======================  ==================  ==================

Both levels are within their shares (1.0% and 2.0%), and the sums within
the specification's 3% per rail. The run fed 411 points on VDD and 405 on
VSS, three on each M9 strap under each bump.
