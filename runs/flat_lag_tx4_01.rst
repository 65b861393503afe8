flat_lag_tx4_01: flat timing and the targets check on the derivative
===================================================================

Runs: ``make TOP_LEVEL=lag_tx4 flat-timing check-targets`` and
``make TOP_LEVEL=lag_tx4 flat-timing-doc`` on the routed ``lag_tx4`` of
commit ``6ac5113`` with the partition from its hand-off folder, each level's
final netlist and SPEF read flat, clocks propagated. check-targets was run
again once the sign-off reports of both levels existed (signoff_lag_member_05
and signoff_lag_tx4_02); its first pass failed only on the missing partition
report (``build/signoff/lag_member/report.json: No such file or directory``).

Flat timing found 4 partitions in 2 rows under the ``u_port`` prefix. The
tables are doc/timing_tables_lag_tx4.rst and doc/timing_latency_lag_tx4.rst.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Failing endpoints
   * - func SS
     - +17.0 ps
     - +15.4 ps
     - 0
   * - func FF
     - +245.3 ps
     - +2.5 ps
     - 0
   * - shift SS
     - +66.8 ps
     - +12.4 ps
     - 0
   * - shift FF
     - +480.4 ps
     - +0.3 ps
     - 0

Hold per row: partitions 0 to 3 +12.8 ps at func FF, spine registers of row 0
+2.5 ps (func) and +0.3 ps (shift) at FF, of row 1 +7.8 ps. Re-spray read
slack at SS is +17.0 ps in every member, its hold at FF +13.9 ps. The worst
shift hold (+0.3 ps) is a scan input into the hub's ingress skid buffer,
which sign-off also reads (+0.3 ps, ``scan_in[0]``).

check-targets, every line passing::

  PASS top partition grid: 4 partitions, origins on 0.432 x 8.64 um
  PASS top channels: channels between partitions [8.64] um, at most 10.0 um
  PASS top SLVT share: 7.8% (at most 32%): 3839 SLVT of 49168 cells, fill, decap and taps left out
  PASS IR drop of both levels on VDD: 2.53% (at most 3.0%): partition 0.86% and top 1.67%
  PASS IR drop of both levels on VSS: 2.54% (at most 3.0%): partition 0.85% and top 1.70%
  PASS clock skew across levels at SS: 40.5 ps (at most 90 ps) over 26384 registers
  PASS clock skew across levels at FF: 28.4 ps (at most 90 ps) over 26384 registers
  PASS re-spray latency per member: 0: 7, 1: 7, 2: 7, 3: 7 cycles (at most 10, equal for every member)

The M6 reservation lines (676 partition and 1,441 top tracks, aligned) and
the partition's utilization (61.9%) pass as at release 1.0.
