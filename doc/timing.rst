=================================
Temagami-LAG timing across levels
=================================

Sign-off times each level alone. The top sees the partition only through its
Liberty view, and the partition sees the spine only through its port budgets
(the specification, section Partition timing budgets). Flat timing joins the
two: the top's netlist is linked with eight copies of the partition's netlist,
and every path from a spine register into a partition, or back, is timed
with both clock trees and both levels' wires. It is the check for the
cross-level hold margin and for the re-spray read path, which crosses the
boundary twice.

Flat timing
===========

``make flat-timing`` runs one session of the layout tool for each mode and
corner, as sign-off does for each level. Each session reads the final netlist
of ``lag_tx`` and of ``lag_member``, links ``lag_tx`` with the partition's
hierarchy kept, and reads the top's SPEF and the partition's SPEF once for
each of the eight instances, at the instance's path. The constraints are
those of the top (``constraints/lag_tx.sdc``) in the mode's setting, with
clocks propagated.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Setting
     - Value
   * - Modes
     - ``func`` and ``shift``
   * - Corners
     - SS (the kit's SS NLDM Liberty, LVT, RVT and SLVT) and FF (FF NLDM)
   * - SRAMs
     - typical view at both corners, with 10% derate on delays and on
       setup and hold checks, as inside the partition
   * - Parasitics
     - ``6_final.spef`` of each level
   * - Threads
     - 2

The timer's ``read_spef -path`` finds no instance whose name contains
brackets, so the run renames the eight partition instances from
``g_member[N].u_member`` to ``g_member_N.u_member`` in copies of the top's
netlist and SPEF under ``build/flat/``. The reports give the netlist's names
again.

A session fails when a loaded driver has no parasitics, or parasitics that
do not reach all of its loads. It also fails on any endpoint with negative
setup or hold slack that the list of accepted misses (``signoff/flat_timing.accepted``) does not name.
Without the file, no miss is accepted. Each line of the list gives the check
(``setup``, ``hold`` or ``*``), the mode, the corner, the endpoint pin and a
reason, in that order. Only ``*`` is a wildcard, because names contain
brackets. A line without a reason stops the run.

Each session writes its figures to ``build/flat/MODE_CORNER/``, among them
the worst setup and hold slack into the SRAM pins of every partition copy.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``summary.txt``
     - worst slack, total negative slack and failing endpoints for setup and
       hold, hold per row, and re-spray read slack by stage
   * - ``misses.txt``
     - every endpoint with negative slack, accepted or open
   * - ``setup.rpt``, ``hold.rpt``
     - the ten worst paths of each check, with the clock network expanded
   * - ``clock_arrival.txt``
     - early and late ``clk`` arrival at every register of both levels
       (``func`` only)
   * - ``annotation.rpt``
     - drivers without parasitics or with parasitics in part
   * - ``timing.log``
     - the session's log

``FLAT_SOURCE=placed`` times netlists written from each level's placed
database instead. These have no clock tree and no routing, so their clocks
are ideal and their wires carry no parasitics. Their figures check the
linking, the instance paths and the tables, and say little about closure.

Rows
----

Hold is reported by row as well as overall, because the top's clock tree
drives each row from its own tap (the specification, section Clock tree). A
row holds its two partitions and the spine registers placed beside it. A
spine register belongs to row ``k`` when it stands at or above the origin of
partition ``2k`` and below that of partition ``2k + 2``, with the south
channel counted into row 0. The placement is read from the top's DEF of the
same run. The hub spreads over rows 0 to 2, so its registers are counted in
those rows.

Re-spray read path
------------------

The re-spray read crosses the boundary twice, so its slack is reported for
each partition and stage. A stage that has no constrained path stops the run,
since it means that the netlist no longer has the path.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Paths
   * - request launch
     - into the registers that drive the partition's ``respray_req_*``
       inputs (hub request registers, corridor register for rows 2 and 3,
       matched register for rows 0 and 1)
   * - request into partition
     - through the partition's ``respray_req_*`` inputs to its input
       registers
   * - SRAM address
     - to the ten SRAMs of the partition (address, enables and write data)
   * - SRAM read data
     - from the ten SRAMs to the raw data register
   * - correction
     - into the registers that drive the partition's ``respray_*`` outputs
   * - return out of partition
     - through the ``respray_*`` outputs to the corridor or matched register
   * - hub capture
     - from the corridor or matched return register to the hub capture
       register

Near rows share the matched registers and far rows the corridor registers, so
a miss in those stages shows in every partition that they serve.

Clock skew across levels
========================

``make check-targets`` reads the ``clk`` arrivals of the ``func`` runs at SS
and FF. It takes each register's arrival as the mean of its early and late
arrival, and reports the least and greatest insertion delay, the skew over
every register of both levels, and the mean insertion of each level. Clock
gates and SRAMs are left out, as they are not sinks of the tree.

The bound follows from the sign-off clock check. On ASAP7 that check holds
every register on a port path within 5% of the period (45 ps at 900 ps) or
within 30 ps of the level's mean arrival. A register passes if either holds,
so the window is 45 ps on each side of the mean. The partition's port budgets
count from its own mean arrival, and the top's tree is balanced at each
corner to the partition's insertion delay, so both levels share one mean. Two
port registers at opposite edges of that window, one in each level, then
differ by 90 ps, which is the widest that a boundary path sees with both
levels passing sign-off. Flat timing holds every register of both levels to
that 90 ps (10% of the period) at SS and at FF. This is stricter than the
sign-off check, since it also takes in registers that are on no port path.

Note that a skew within 90 ps does not mean that boundary hold is met. The
partition keeps 6 ps of hold margin for the difference between the two
levels' insertion delays, and only the flat hold slack per row shows whether
that was enough.

Other targets
=============

``make check-targets`` also holds the routed design and the bench to the
targets that sign-off does not measure. Each check fails if its input is
missing or cannot be read.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - Limit
     - Measured on
   * - Partition utilization
     - 62%, held within one point (61% to 63%)
     - routed partition DEF: cells, taps and macros over the core, fill and
       decap left out
   * - Channels between partitions
     - at most 10 um
     - routed top DEF
   * - Partition grid and reserved M6 tracks
     - origins on 0.432 um by 8.64 um, blocked tracks in phase at both
       levels
     - routed DEFs of both levels
   * - SLVT share
     - at most 32% of cells at each level
     - routed DEFs, fill, decap and taps left out
   * - Static IR drop
     - sum of both levels at most 3% on each supply net
     - each level's sign-off report
   * - Clock skew across levels
     - at most 90 ps at SS and FF
     - flat timing, ``func`` mode
   * - Re-spray read latency
     - at most 10 cycles, spread 0, and equal for every partition where the
       bench prints it
     - bench logs of ``link_down`` and ``registers``
   * - Credit return latency
     - at most 7 cycles
     - bench log of ``registers``

Results
=======

The tables below are generated by ``scripts/flat/tables.tcl``, the generator
of ``make flat-timing-doc``, from the runs of ``make flat-timing`` with
``MEMBER_VARIANT=eco`` in run ``flat_sram_derate_01``. They time the layouts
of release 1.2: the top built by the flow of commit ``3bbdb09`` and the
partition after its error-capture ECO. Every figure on an SRAM path is an
estimate, as the SRAMs' view is typical only.

Port delays count from the mean clock arrival over the registers of both
levels. Flat timing meets setup and hold in both modes at SS and FF: the
worst setup is +2.0 ps at SS and the worst hold +1.2 ps at FF. The worst hold
into an SRAM pin is +22.6 ps at FF, on the address of the re-spray read.

Skew across levels is 53.8 ps at SS and 39.4 ps at FF, against the 90 ps
bound, with insertion from 504.1 to 557.9 ps at SS. The partitions' mean
insertion is 522.1 ps and the top's 538.5 ps at SS (333.6 ps and 340.3 ps at
FF). The SRAMs, which the partition clocks early, are left out of these
figures, as macros are.

.. include:: timing_tables.rst

The re-spray read latency of each partition is measured by the bench run
``link_down`` (``make bench``), which fails each link in turn and reads the
hub's latency register for it.

.. include:: timing_latency.rst

No miss is accepted, so every flat timing session with a miss fails.
