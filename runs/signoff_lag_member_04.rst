signoff_lag_member_04: the partition at 285 sites with mac_ready registered
=========================================================================

The partition was rebuilt from the RTL of commit ``34e5289`` (``mac_ready``
registered at the boundary) and the outline of commit ``cb08a9b`` (285 sites,
123.12 x 129.60 um), and judged with
``signoff run signoff/lag_member.toml -j 4 --record`` on the working tree of
commit ``347dab6``. The testbench files in that tree carried changes in
progress for the derived bench cases, so the bench figures of this run are
taken again by the release run from a clean checkout. The run took 24
minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 278 s
   PASS  clocks       16 of 16 items passed, 932 s
   PASS  ir           2 of 2 items passed, 1236 s
   PASS  drc          3 of 3 items passed, 1252 s
   PASS  mutants      2 of 2 items passed, 1436 s
           note: survivor 23 (all): rtl/lag_ring_node.sv:60: u_aging.rst_n stuck at 1 in 'rst_n && request_core', in the logic of u_registers.reg_request
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS lag_member: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  =====================  =====================
Figure                                 signoff_lag_member_02  signoff_lag_member_04
=====================================  =====================  =====================
outline (um)                           129.168 x 129.60       123.12 x 129.60
die area (um2), goal 15,650 to 16,150  16,740                 15,956
utilization, routed                    58.9%                  61.9%
setup at SS, func                      +27.1 ps               +26.0 ps
hold at FF, both modes                 +7.2 ps                +8.4 ps
static IR drop VDD, VSS (1.0%)         0.86%, 0.84%           0.86%, 0.85%
mutants, all and control               28 of 30, 20 of 20     29 of 30, 20 of 20
coverage, lines and branches           99.6%, 99.0%           99.6%, 99.0%
cells at synthesis                     14,205                 13,937
=====================================  =====================  =====================

The worst setup path now runs from the raw SRAM data register to the poison
flag of the re-spray decoder (+26.0 ps), and the worst hold is a ring input
(+8.4 ps). No ``mac_ready`` path is among the worst. The utilization is
measured by ``make check-targets`` on the routed DEF of the same build (cells
3,115 um2, taps 98 um2 and macros 6,671 um2 over the core of 15,956 um2).
