flat_final_03: flat timing on the top routed with 15% of every layer in hand
============================================================================

``make flat-timing`` at commit ``6fe7555`` timed the partition's final
database of 13:13 (15 rows) and the top's of 15:28, routed with 15% of every
layer in hand. Every loaded driver had parasitics. The four sessions took
2 minutes 51 seconds on two threads, and every session fails, since no miss
is accepted.

=====================  ==================  ==================  ==========
Figure                 flat_final_02       flat_final_03       top alone
=====================  ==================  ==================  ==========
Setup WNS, func SS     -19.6 (10 ends)     -13.0 (7 ends)      -49.8
Hold WNS, func FF      -13.2 (134 ends)    -8.0 (3 ends)       2.0
Hold WNS, shift SS     -2.3 (4 ends)       -79.2 (2 ends)
Re-spray setup, SS     24.0                20.0
Re-spray hold, FF      2.5                 2.1
Skew across levels     258.1 SS, 197.9 FF  252.1 SS, 191.2 FF
=====================  ==================  ==================  ==========

Every setup and ``func`` hold miss left is a ``mac_ready`` path into a
partition's drain. Rows 0 and 1 are clocked about 33 ps after rows 2 and 3 at
SS, because the top's branch buffer towards rows 0 and 1 still takes 90.9 ps
against 56.9 ps towards rows 2 and 3 (late and early in the worst setup
path). The ingress skid buffers' hold misses of the last run are gone.

.. code-block:: text

   hold -79.2 open u_hub.u_respray_queue.g_entry[0].stored[49]$_DFF_P_/SI
   FAIL clock skew across levels at SS: 252.1 ps (at most 90 ps) over 47149 registers,
        insertion 421.9 to 674.0 ps, mean 501.4 ps in the partitions and 535.8 ps in the top

In ``shift`` mode one scan input of the hub's re-spray queue misses hold by
79.2 ps at SS and 81.0 ps at FF, behind the late clock of the queue: 132 of
the queue's and capture registers are clocked after 600 ps at SS. The
re-spray read meets setup and hold in every partition.

``make check-targets`` on the same databases passes everything it measures
but the skew across levels and the IR drop sum. The partition's sign-off
report gives 0.86% on VDD and 0.84% on VSS, and the top's report holds no IR
figure yet.
