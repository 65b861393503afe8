signoff_lag_member_eco_01: whole sign-off of the ECO'd partition
================================================================

Run: ``signoff run signoff/lag_member_eco.toml -j 6 --record`` on commit
``1107501`` with the bench of ``e205053``, on the layout of
``eco_lag_member_02``, in 2,843 s while other runs shared the machine. The
configuration judges ``build/lag_member_eco`` with the new RTL's synthesis as
``files.synth``, and its ``[frozen]`` table holds the layout to the released
routed partition (``build/lag_member/6_final.def``, SHA-256 ``3a80ffb2...``)
with ports, pins, pin order, outline, placement and clock tree kept.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 260 s
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed, 2265 s
   PASS  mutants      2 of 2 items passed, 2829 s
   PASS  drc          3 of 3 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lag_member: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``release_1_1``)
     - This run
   * - setup slack, func SS
     - +26.0 ps
     - +26.6 ps
   * - hold slack, func and shift FF
     - +8.4 ps
     - +8.5 ps
   * - static IR drop, VDD
     - 0.86%
     - 0.86%
   * - utilization
     - 61.9%
     - 62.3%
   * - cells at synthesis
     - 13,937
     - 13,943
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30 (96.7%), 20 of 20
   * - coverage, lines and branches
     - 99.6%, 99.0%
     - 99.6%, 99.0%
   * - cells added, removed, moved, resized
     -
     - 495, 98, 0, 58
   * - nets rerouted
     -
     - 794
   * - clock-pin slew at TT, clock skew
     -
     - 45.2 ps, 21.3 ps

The mutants check's one survivor is 23, ``rtl/lag_ring_node.sv:60``, the
core reset stuck at 1 in ``rst_n && request_core`` of the member's ring node.
It is listed here and has no bench check yet.

The figures were recorded into ``runs/signoff.csv`` under ``lag_member``, so
the rows now describe the ECO'd partition. The levels check is not
applicable, since the partition has no hardened block of its own.
