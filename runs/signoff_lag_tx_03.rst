signoff_lag_tx_03: whole sign-off run of the top, to the end
============================================================

``signoff run signoff/lag_tx.toml -D layout=COPY -D member=COPY -D
member_run=build/signoff/lag_member_v2 -j 5 --record`` was started at 20:12
on a copy of the top built by the flow of commit ``5127a36`` (the M9 mesh of
``9025064`` and the shift-mode ECO stage), with copies of the views of the
partition of ``signoff_lag_member_02``. With ten times the default patience
the timing audit of 3,050 ports finished, and the whole run ended after
3 hours 2 minutes, DRC (415 of the die's 2,072 windows) being the last. The
figures are in ``runs/signoff.csv``.

.. code-block:: text

   FAIL  slack        35 of 38 items passed, 1755 s
           fail pending/hold/func/FF: nothing fails under the pending row lag_tx:slack:hold/func/FF: remove the row
           fail pending/hold/shift/*: nothing fails under the pending row lag_tx:slack:hold/shift/*: remove the row
           fail setup/func/SS: -0.068643 ns (at least 0), mac_ready[6] to g_member[6].u_member/mac_ready; 28 of 30437 endpoints miss
   FAIL  ir           2 of 3 items passed, 3835 s
           fail pending/*: nothing fails under the pending row lag_tx:ir: remove the row
   PASS  routing      6 of 6 items passed, 6940 s
   FAIL  sdc          21 of 22 items passed, 6989 s
           fail pending/*: nothing fails under the pending row lag_tx:sdc: remove the row
   PASS  mutants      2 of 2 items passed, 8967 s
   FAIL  drc          3 of 4 items passed, 10888 s
           fail rule/V6.S.1-2-3: 680 of 'Min. spacing between V6 : 45nm' at (172.27, 331.30) in lag_tx, ...
   FAIL  levels       0 of 1 items passed, 0 s
           fail lag_member: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL lag_tx (not signed off): 20 passed; failed: ir, drc, slack, clocks, electrical, sdc, constrained, exceptions, levels; ...

The run reads ``signoff/pending`` when it starts. Seven of its nine failed
checks failed only on rows for misses of the first layout that this one no
longer has (slew, hold at FF, shift-mode hold, IR drop, and the audit's
time-out behind sdc, exceptions, constrained and clocks), and those rows are
removed. Three misses are the layout's own.

=================================  =====================================
Check                              State
=================================  =====================================
lock, size, design, structure      pass
placement, grid, macros, routing   pass, 0 router violations
crossings, equiv, rtl, lvs         pass (lvs traces metal to pins only)
bench, coverage, mutants, power    pass: 99.6% lines, 98.8% branches;
                                   29 of 30 and 17 of 20 mutants
parasitics, corners, gatesim       pass
electrical                         pass but for the stale slew row
ir                                 pass: 1.23% VDD, 1.31% VSS (2.0%)
sdc, exceptions, constrained,      pass but for the stale time-out rows
clocks
slack                              setup at SS -68.6 ps on 28 port
                                   paths; hold met in both modes at
                                   every corner (+7.2 ps)
drc                                680 V6 spacing markers in the top's
                                   supply via stacks in the spine
levels                             the partition's run had judged its
                                   GDS at a path outside the project
=================================  =====================================

The setup misses are the eight ``mac_ready`` inputs (down to -68.6 ps), 14
ingress data inputs into the hub's skid registers (down to -29.8 ps), 4
paths into the credit pools from the re-spray control (down to -4.5 ps) and
2 partition write inputs (down to -5.2 ps). Sign-off counts the port budgets
from a register on the late branch of the trunk (``top_eco_clock_01``).

The V6 markers lie in the spine, where the top's M5 to M8 via stacks join
its cells' M5 straps to the M8 mesh. The connection has no cut pitch of its
own, so its V6 cuts stand closer than 45 nm, as sign-off's hint says; the
M6 to M7 arrays over the partitions already have one.

For ``levels``, the partition's run ``signoff_lag_member_02`` had judged its
layout in a folder outside the project, and sign-off matches the GDS by the
run that judged it. The partition was judged again from a copy inside the
project (``signoff_lag_member_03``), and ``levels`` alone was run again on
the same copies (``signoff_lag_tx_03_levels``).

The three control survivors of the mutant draw are an inverted bit of the
re-spray marks in partition 6, ``acknowledge_ring`` stuck at 0 in partition
0's ring node, and ``request`` stuck at 1 in the hub's ring node. The run's
score is within its bar, and each survivor waits for a better test.
