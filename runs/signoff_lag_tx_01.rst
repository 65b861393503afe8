signoff_lag_tx_01: whole sign-off run of the top, not finished
==============================================================

``signoff run signoff/lag_tx.toml -D layout=COPY -j 4 --record`` was started
at 15:36 on a copy of the top built by the flow of commit ``0872f87`` (run
``top_route_15rows``), with the partition of run ``member_final_15rows``
and its whole run (``signoff_lag_member_01``) under ``build/signoff``. The
copy keeps the run from reading a layout that a later flow run replaces. The
run had not finished after 2 hours 30 minutes, when this pass closed: drc,
mutants, levels and the record were still running. Its figures are therefore
not in ``runs/signoff.csv``.

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 578 s
   PASS  equiv        6 of 6 items passed, 600 s
   PASS  lvs          7 of 7 items passed, 2268 s
   PASS  bench        16 of 16 items passed, 2462 s
   FAIL  electrical   7 of 13 items passed, 2678 s
           fail slew/func/SS: 75 pins over; worst rebuffer4433/A 1.02 ns (at most 0.32)
   FAIL  slack        31 of 36 items passed, 2690 s
           fail setup/func/SS: -0.040177 ns (at least 0), mac_ready[3] to g_member[3].u_member/mac_ready; 8 of 30437 endpoints miss
           fail hold/func/FF: -0.00217 ns (at least 0), u_hub.u_respray_queue.g_entry[1].stored[43]$_DFF_P_/QN to u_hub.u_pick.g_source[2].stored[43]$_DFF_P_/D; 2 of 30432 endpoints miss
           fail hold/shift/SS: -0.057107 ns (at least 0), scan_in[8] to u_hub.u_respray_queue.g_entry[0].stored[49]$_DFF_P_/SI; 1 of 30600 endpoints miss
   PASS  rtl          7 of 7 items passed, 3518 s
   PASS  power        4 of 4 items passed, 4217 s

=================================  =====================================
Check                              State
=================================  =====================================
lock, design, size, structure      pass
placement, grid, macros            pass
crossings, equiv, rtl, lvs         pass (lvs traces metal to pins only)
bench, coverage, power             pass
parasitics, corners                pass
slack                              fail: setup at SS, hold at FF, hold in
                                   shift mode at every corner
electrical                         fail: slew at every mode and corner
routing, gatesim                   pass
ir                                 fail: 20.7% on VDD, 17.1% on VSS
sdc, exceptions, constrained,      error: the timing audit at func SS had
clocks                             not finished after 60 minutes
drc, mutants, levels, goals,       not finished in this run
record
=================================  =====================================

The same commit's CI passed the early sdc, constrained and exceptions checks
on the placed top, and the mutant check at the top (``ci_44cc24e``). The
equivalence failure of the first whole run, on a layout from before commit
``0872f87``, is gone: the scan reorder no longer moves logic.

The IR drop is far over the top's 2.0%, with the worst points inside the
partitions of rows 0 and 3 (145 mV on VDD in partition 1). The cause is not
yet found; the per-segment voltages are in the run's ir/NET.voltage.csv. The
timing audit's time-out can be given more patience in the configuration.

Every failing item is listed in ``signoff/pending`` with its figure. The
setup misses are all on ``mac_ready``, which has no boundary register in the
partition, with rows 2 and 3 clocked about 35 ps early. The hold misses and
the slew misses are for an ECO on the routed database.
