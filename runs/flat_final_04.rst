flat_final_04: flat timing on the layouts with the new supply grids and the ECO stage
=====================================================================================

``make flat-timing`` timed the partition built by the flow of commit
``e4c415f`` (M6 supply lines split per M5 strap) and the top built by the
flow of commit ``5127a36`` (the M9 mesh of 9025064 and the shift-mode ECO
stage), the same databases as the sign-off runs ``signoff_lag_member_02``
and ``signoff_lag_tx_03``. Every loaded driver had parasitics. No miss is
accepted, so the sessions with a miss fail.

=====================  ==================  ==================  ==========
Figure                 flat_final_03       flat_final_04       top alone
=====================  ==================  ==================  ==========
Setup WNS, func SS     -13.0 (7 ends)      -46.1 (51 ends)     -37.1
Hold WNS, func FF      -8.0 (3 ends)       -2.0 (6 ends)       -17.1
Hold WNS, shift SS     -79.2 (2 ends)      +20.6
Hold WNS, shift FF     -81.0               -2.0 (6 ends)
Re-spray setup, SS     20.0                6.8
Re-spray hold, FF      2.1                 13.6
Skew across levels     252.1 SS, 191.2 FF  153.0 SS, 110.2 FF
=====================  ==================  ==================  ==========

The scan inputs' shift-mode misses are gone with the ECO stage. The hold
misses left at FF, in both modes, are the ``mac_ready`` paths into the drain
registers ``mac_valid`` and ``drained`` of partitions 0 to 2, by at most
2.0 ps.

Setup at SS got worse. Of the 51 ends, 39 lie in the partitions' drains
behind ``mac_ready`` (clock gate enables, occupancy, slot flags). The others
are 9 registers of the hub's credit pools and re-spray control, and 3 write
input registers of the partitions, all across the two branches of the top's
trunk. In this route the branch toward rows 0 and 1 is about 55 ps slower
than the other at SS, against about 33 ps in ``flat_final_03``
(``runs/top_eco_clock_01.rst``). The worst end is the drain of partition 6:

.. code-block:: text

   setup -46.1 open g_member[6].u_member/u_drain.occupancy[1]$_DFFE_PP_/D
   FAIL clock skew across levels at SS: 153.0 ps (at most 90 ps) over 47149 registers,
        insertion 436.0 to 589.1 ps, mean 529.6 ps in the partitions and 559.2 ps in the top

The re-spray read meets setup and hold in every partition, with 6.8 ps of
setup at SS in rows 2 and 3 at the hub's capture registers.

``make check-targets`` on the same databases passes utilization, grid,
channels, reserved tracks, SLVT share and the latency figures, and fails the
skew across levels at both corners. Its IR drop sum is given in
``signoff_lag_tx_03``.
