flat_final_01: flat timing on the final databases
=================================================

``make flat-timing`` at commit ``72a5247`` timed the final netlists and SPEFs
of both levels, written by the flows of commit ``5b4b717`` (the partition at
11:54, the top at 12:34), with clocks propagated through both trees. Every
loaded driver had parasitics once the top's SPEF and the eight partition
copies were read. The four sessions took 2 minutes 42 seconds on two threads.
Every session fails, since no miss is accepted.

=====================  ===============  ===============  ===============
Figure                 flat_placed_01   flat_final_01    top alone
=====================  ===============  ===============  ===============
Setup WNS, func SS     96.4             -25.5            -56.9
Setup failing          0                23
Hold WNS, func FF      -13.8            -14.6            -14.6
Hold failing, func FF  4,832            389
Hold WNS, shift SS     12.8             -70.6
Skew across levels     ideal clocks     163.2 SS, 112.9 FF
=====================  ===============  ===============  ===============

The top alone is the top flow's own final figure, with the partition as its
Liberty view. It misses setup on the same ``mac_ready`` paths, by 56.9 ps,
where flat timing, which follows each path into the partition, finds 25.5 ps.

.. code-block:: text

    450.0  995.6 v input external delay
    2.7  998.3 v mac_ready[6] (in)
    ...
    0.0 1329.4 ^ g_member_6.u_member/u_drain.occupancy[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
    0.5 1355.3 ^ g_member_6.u_member/u_drain.occupancy[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
          -25.5   slack (VIOLATED)

The port delays count from the register nearest the mean arrival of both
levels, here one in partition 2 (545.6 ps at SS). Rows 2 and 3 are clocked
about 35 ps before rows 0 and 1 at SS, because the top's branch buffer towards
rows 0 and 1 takes about 90 ps and the one towards rows 2 and 3 about 64 ps
before derates (94.3 ps late and 60.7 ps early in the path above), although
both have the same wire by plan. The same offset gives the hold
misses of 1.5 to 2.9 ps on MAC credit and acknowledgment inputs of
partitions 0, 1 and 3 at FF, and the scan inputs into the hub's gated
registers miss hold by up to 70.6 ps in ``shift`` mode.

.. code-block:: text

   FAIL clock skew across levels at SS: 163.2 ps (at most 90 ps) over 47149 registers,
        insertion 419.7 to 582.9 ps, mean 499.0 ps in the partitions and 539.2 ps in the top
   FAIL clock skew across levels at FF: 112.9 ps (at most 90 ps) over 47149 registers,
        insertion 268.0 to 380.9 ps, mean 322.0 ps in the partitions and 343.2 ps in the top

The re-spray read has at least 50.7 ps of setup at SS in every partition,
with the correction stage inside the partition binding. Its hold at FF is
6.7 ps for rows 0 and 1 and -14.6 ps for rows 2 and 3, at the hub capture
registers behind the far corridor register, which the top alone shows as
well.

The fix belongs to the top's clock tree: equal delay on the two branches at
each corner, and the top's registers brought to the partitions' mean, before
any miss is accepted. The hub capture hold is the top's own repair. Nothing
here checks IR drop, which waits for a whole sign-off run at each level.
