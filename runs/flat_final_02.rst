flat_final_02: flat timing on the rebuilt top and 15-row partition
==================================================================

``make flat-timing`` at commit ``10fef8d`` timed the partition's final
database of 13:13 (15 rows, the flow of commit ``7d8a554``) and the top's of
14:26 (commit ``10fef8d``, with the clock trunk at double width, trimmed delay
chains and the scan ports' hold repaired in ``shift`` mode). Every loaded
driver had parasitics. The four sessions took 3 minutes 34 seconds on two
threads, and every session fails, since no miss is accepted.

=====================  ==================  ==================  ==========
Figure                 flat_final_01       flat_final_02       top alone
=====================  ==================  ==================  ==========
Setup WNS, func SS     -25.5 (23 ends)     -19.6 (10 ends)     -42.3
Hold WNS, func FF      -14.6 (389 ends)    -13.2 (134 ends)    -10.9
Hold WNS, shift SS     -70.6               -2.3
Re-spray setup, SS     50.7                24.0
Re-spray hold, FF      -14.6               2.5
Skew across levels     163.2 SS, 112.9 FF  258.1 SS, 197.9 FF
=====================  ==================  ==================  ==========

The re-spray read now meets setup and hold in every partition, and the hub
capture registers, which missed hold by 14.6 ps, pass. The scan ports' hold
in ``shift`` mode is mended to -2.3 ps.

The rows are still unequal. Rows 2 and 3 reach a mean insertion of about
500 ps at SS and rows 0 and 1 about 540 ps, because the top's branch buffer
towards rows 0 and 1 still takes 97.7 ps against 57.9 ps towards rows 2 and
3 (late and early in the worst setup path). The MAC ports carry that offset,
as setup misses on ``mac_ready`` into partitions 2 to 7 at SS and hold misses
of up to 13.2 ps on ``mac_ready`` and the MAC credit and acknowledgment
inputs of partitions 0 to 3 at FF.

.. code-block:: text

   FAIL clock skew across levels at SS: 258.1 ps (at most 90 ps) over 47149 registers,
        insertion 437.6 to 695.8 ps, mean 520.8 ps in the partitions and 557.4 ps in the top

Skew grew although the worst slack improved, because 150 of the hub's
re-spray queue and capture registers are now clocked after 600 ps at SS, up
to 695.8 ps. That may be deliberate skew for the capture hold, but it is
outside the bound that ``doc/timing.rst`` derives. The hold misses at FF in
the hub are now the ingress skid buffers (122 endpoints, down to -4.0 ps).

``make check-targets`` on the same databases passes the routed partition's
utilization (58.9% of 16,740 um2), the channels (8.64 um), the grid and
reserved tracks of both levels, the SLVT share (5.1% and 18.4%) and the
bench latencies (7 cycles for every partition, 5 for credits). It fails the
skew across levels and the IR drop sum, for which no sign-off report exists
yet.
