history: figures and state of earlier releases
==============================================

The project's front page carries the figures of the latest signed-off
release. The figures and notes below were on it at earlier points, each with
the run that made it, and are kept here unchanged.

Release 1.0
-----------

Every figure in this table comes from ``make signoff`` on a clean checkout of
the release commit ``4fd3b40`` (release 1.0), which rebuilt both levels and ran
the sign-off command at each level and the project's own checks (run
``release_1_0``), unless the run column names another. The layouts equal
those of the flows of commit ``3bbdb09``. Every SRAM path rests on the kit's
typical-only SRAM model with a 10% derate, so those figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 22 28 22

   * - Target (the specification's)
     - Partition ``lag_member``
     - Top ``lag_tx`` and flat
     - Run
   * - 900 ps at SS with 5% OCV, 27 ps setup uncertainty
     - +26.0 ps
     - +0.9 ps top, +2.0 ps flat
     - ``release_1_0``
   * - Hold at FF, 8 ps uncertainty, both modes
     - +8.4 ps
     - +6.4 ps top, +0.7 ps flat
     - ``release_1_0``
   * - Port budgets (ingress 360 ps, MAC 450 ps, ring 4 ns)
     - met
     - worst port path +39.3 ps setup at SS, +8.1 ps hold at FF
     - ``top_port_figures``
   * - Throughput at least 1022 bits per cycle
     - 1024
     - 1024
     - ``release_1_0`` (bench ``test=workload``)
   * - Re-spray read latency at most 10 cycles, equal for every member
     - 7 on every member, spread 0
     -
     - ``release_1_0`` (bench ``test=link_down``)
   * - Credit return latency at most 7 cycles
     - 5
     -
     - ``release_1_0`` (bench ``test=registers``)
   * - Partition utilization 62%, routed
     - 61.9% (123.12 x 129.60 um)
     -
     - ``release_1_0`` (``make check-targets``)
   * - Die area goals (15,650 to 16,150 um2; at most 202,570 um2)
     - 15,956 um2
     - 195,880 um2 (354.24 x 552.96 um)
     - ``release_1_0``
   * - Channels at most 10 um
     -
     - 8.64 um
     - ``release_1_0`` (``make check-targets``)
   * - Partition M1-M6, top M1-M7, one M6 track in three reserved
     - held, 0 router violations
     - held, 0 router violations; one gcell edge over its free tracks after
       global route
     - ``release_1_0``, ``top_route_overflow``
   * - SLVT at most 32% of cells
     - 2.1%
     - 11.5%
     - ``release_1_0`` (``make check-targets``)
   * - Static IR drop, 3% per rail (1.0% partition, 2.0% top)
     - 0.86% VDD, 0.85% VSS
     - 1.63% VDD, 1.53% VSS; sums 2.49% and 2.38%
     - ``release_1_0``
   * - Clock skew across levels (own bound, 90 ps)
     -
     - 54.8 ps at SS, 39.9 ps at FF
     - ``release_1_0`` (``make flat-timing``)
   * - Mutants, 85% of all and 70% of control
     - 29 of 30, 20 of 20
     - 29 of 30, 18 of 20
     - ``release_1_0``
   * - Coverage, 90% of lines and branches
     - 99.6% and 99.0%
     - 99.6% and 98.8%
     - ``release_1_0``
   * - Planned size (plan of record 33,000 cells per partition and 38,000 in
       the spine, corrected to 14,200 and 52,300 from the synthesis counts
       when the limits were set, Temagami-LAG specification, section
       Planned sizes)
     - 13,937 at synthesis
     - 52,231 at synthesis
     - ``runs/signoff.csv``

State at release 1.0
--------------------

Both levels of release 1.0 were signed off. ``make signoff`` on a clean
checkout of the release commit gave SIGNOFF PASS for ``lag_member`` and for
``lag_tx``, and the scan shift, equivalence, flat timing, bench, targets and
hand-off checks all passed (run ``release_1_0``). The partition's outline is
123.12 x 129.60 um, with ``mac_ready`` registered at its boundary, and the
top's die 354.24 x 552.96 um.

One item stayed open in ``signoff/pending`` with its figure: one gcell edge
beside the hub holds one wire more than its free tracks after the top's
global route, which the detailed route clears with no violation (run
``top_route_overflow``).

Closed in the pass before release 1.0, each with its run record: the
partition's utilization (``member_outline_285``), the boundary register on
``mac_ready`` (``function_mac_ready``), the clock trunk and the balance of the
clock groups on routed wires (``top_clock_trunk``), the ingress port paths
(``top_ingress_band``), the flow's port figures at each corner in its own
session (``top_port_figures``), the V6 spacing of the spine's supply vias
(``top_drc_v6``) and most of the global route's overflow
(``top_route_overflow``).

RTL freeze was declared at commit ``f243120``. Both levels have GDS, LEF,
Liberty at SS, TT and FF, netlists, SPEF and an SDC per mode and corner with
the port delays resolved, built by ``make handoff`` (Temagami-LAG
integration).

Four-member derivative before release 1.1
-----------------------------------------

``lag_tx4`` is the port at four members (512 bits per cycle), a wrapper
``rtl/lag_tx4.sv`` that sets ``MEMBERS`` to 4 on ``lag_tx``, built as a third
level on the released partition's hand-off views (``make member-handoff``,
then ``make TOP_LEVEL=lag_tx4 ...``) in ``build/lag_tx4``. Its outline is
fixed at 354.24 x 276.48 um (97,940.28 um2), with two pairs on the 99.36 um
spine of the release, two rows and an 8.64 um south channel. It was fixed at
the first placed and routed trial that met timing with no global-route
overflow (run ``lag_tx4_outline``), and the specification's section
Four-member derivative gives its floorplan, clock trunk, bumps and planned
size (31,700 cells, corrected from the plan's 28,000 by the first synthesis,
31,678).

The figures below come from the layout of the flow of commit ``6ac5113``,
judged by the runs named. The release 1.1 run gave the same figures (run
``release_1_1``), except the mutants, which were 30 of 30 and 20 of 20 from
run ``signoff_lag_tx4_03`` on.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Target (the specification's)
     - ``lag_tx4``
     - Run
   * - 900 ps at SS, hold at FF, both modes
     - +19.1 ps setup, +2.5 ps hold (func), +0.3 ps hold (shift)
     - ``signoff_lag_tx4_02``
   * - Flat timing across both levels
     - +17.0 ps setup at SS, +2.5 ps hold at FF, +0.3 ps shift hold
     - ``flat_lag_tx4_01``
   * - Throughput at least 511 bits per cycle
     - 512
     - ``signoff_lag_tx4_02`` (bench)
   * - Re-spray read latency, credit return latency
     - 7 on members 0 to 3, spread 0; 5
     - ``signoff_lag_tx4_02``, ``flat_lag_tx4_01``
   * - Cells (limit 56,000)
     - 31,674 at synthesis
     - ``signoff_lag_tx4_02``
   * - Static IR drop (2.0% top, 3% with the partition)
     - 1.67% VDD, 1.70% VSS; sums 2.53% and 2.54%
     - ``signoff_lag_tx4_02``, ``flat_lag_tx4_01``
   * - Clock skew across levels (own bound, 90 ps)
     - 40.5 ps at SS, 28.4 ps at FF
     - ``flat_lag_tx4_01``
   * - SLVT at most 32%, channels at most 10 um
     - 7.8%, 8.64 um
     - ``flat_lag_tx4_01`` (``make check-targets``)
   * - Global-route overflow, router violations
     - 0 edges, 0
     - ``lag_tx4_outline``
   * - Mutants, coverage
     - 27 of 30 and 20 of 20; 99.6% and 98.8%
     - ``signoff_lag_tx4_02``
   * - Scan shift, 104 chains
     - 26,730 flops, all intact
     - ``scan_shift_lag_tx4``
   * - Equivalence of the routed netlist
     - equivalent
     - ``make TOP_LEVEL=lag_tx4 equivalence`` on the checkout of that flow
   * - Hand-off views read back
     - within 0.00 ps at every mode and corner
     - ``lag_tx4_handoff``
   * - Supply bumps
     - 63 on its own die (``make bumps-check``)
     - commit ``fbbc800``

The whole sign-off run of ``lag_tx4`` with ``--record`` (run
``signoff_lag_tx4_03``) gives SIGNOFF PASS lag_tx4, and wrote the level's
rows into ``runs/signoff.csv``. With the bench checks of run
``mutants_seed7`` its mutants are 30 of 30 and 20 of 20. Run 02, before those
rows, passed every check but ``record``. Its first run failed on the bench's
``credit_timeout``, which assumed eight members in two places, and the
testbench was fixed (run ``lag_tx4_credit_timeout``).

Release 1.1
-----------

Release 1.1 is commit ``7ef6190``. Its ``make signoff`` on a clean checkout
(run ``release_1_1``, 12,007 s) gave SIGNOFF PASS for ``lag_member``,
``lag_tx`` and ``lag_tx4``, and passed every own check. The review draw with
seed 7 (run ``review_seed7``) scored 23 of 30 of all mutants at ``lag_tx4``
against the 85% bar, with nine survivors listed there. At ``lag_tx`` new
bench checks kill its four recorded survivors, and the same draw on the
checkout of those checks still scores 24 of 30, with three survivors that
want a test and four that change nothing at the ports in legal use (run
``mutants_seed7``).

The released ``lag_tx``, rebuilt from the derivative's checkout, gives the
layout of release 1.0 (run ``lag_tx4_d1_rebuild``).

RTL freeze and outlines
-----------------------

The RTL was frozen at commit ``f243120``, with the RTL files of ``2216bf4``.
From then on an RTL change needs a reason from a report, a review or a
failing test. Up to release 1.1 one had been made: ``mac_ready`` is
registered at the partition boundary (commit ``34e5289``), with the top's
setup miss on it as the reason. The outlines were reopened once, with that
change, to bring the routed partition to 62% (run ``member_outline_285``),
and are fixed again at these figures.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Level
     - Die and core (um)
     - Utilization
   * - ``lag_member``
     - 123.12 x 129.60, core equal to the die
     - 61.9% routed
   * - ``lag_tx``
     - 354.24 x 552.96, core equal to the die
     - 71.5% routed, partitions as macros (flow of ``3bbdb09``)
