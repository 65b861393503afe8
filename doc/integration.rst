===========================
Temagami-LAG integration
===========================

The port is delivered as one hard macro, ``lag_tx``, which contains eight
copies of the hardened partition ``lag_member``. A four-member derivative,
``lag_tx4``, is described at the end. The chip places it 64
times. These notes give what the chip needs to place, power, clock, test and
connect it. Ports and registers are specified in the interface document
(Temagami-LAG interface), and the design in the specification
(Temagami-LAG specification).

Views
=====

``make handoff`` builds the hand-off views of both levels into
``build/handoff/lag_member`` and ``build/handoff/lag_tx``, with a
``MANIFEST`` of their SHA-256 sums and the commit they were built from. The
tool that runs each step is listed in the tools README.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - ``lag_tx`` with the partitions and macros merged
   * - LEF
     - abstract of ``lag_tx``, and of ``lag_member`` for the top's own use
   * - Liberty
     - one timing view per corner (SS, TT and FF), written from the routed
       design one corner per session, without a driving cell on the clock
   * - netlist
     - routed Verilog of ``lag_tx`` and ``lag_member``, with scan stitched
   * - SPEF
     - extracted parasitics of both levels, from the kit's one set of
       extraction rules, which serves every corner
   * - SDC
     - one file per level, mode (``func``, ``shift``) and corner, named
       ``LEVEL_MODE_CORNER.sdc`` (for example ``lag_tx_func_slow.sdc``)
   * - ``readback.rst``
     - the check of the hand-off SDC against the source constraints

The timing views of the top rest on the kit's typical-only SRAM models with a
10% derate, so every SRAM path in them is an estimate.

Hand-off constraints
--------------------

The project's constraints count every port budget from the mean clock
arrival at the registers, which they find in the routed design through the
sign-off command's helper. The hand-off SDC needs neither. It is written by
``make handoff-sdc`` from the routed netlist and SPEF of each level, one
corner per session, and says so in its first lines. Every port delay is a
number that counts from the clock edge at the port and already contains the
clock arrival of the reference register at that corner. The late arrival is
used for input ``-max`` and output ``-min`` delays, the early arrival
otherwise. The timer credits the clock path that the reference register
shares with the register behind each output, so each output delay also
contains the credit of its own worst path, and output delays differ slightly
from port to port. A hand-off SDC therefore holds for its own corner and
routed layout only.

Each written SDC is read back in a session of its own, on the same netlist
and SPEF and at the top with the partition by its Liberty. Every port's worst
setup and hold slack must agree with the source constraints within 0.5 ps, or
the target fails. The comparison of the worst port slacks is written to
``build/handoff/readback.rst``.

Partition abstract
==================

One netlist and one abstract of ``lag_member`` serve all eight copies. East
copies are placed in ``R0`` and west copies in ``MY``, so every copy has its
spine edge toward the spine. In ``R0`` the spine edge is the west edge of the
abstract and carries every pin except the MAC pins, on M4 and on the free M6
tracks. The MAC pins are on the east (outer) edge. The sizes of the outline
and of the port are given in the specification (Floorplan).

The origin of every copy lies on the 8.64 um vertical and 0.432 um horizontal
grid of the port, and the port's track offsets are zero, so every copy lands
on the rows and the routing tracks.

Layers and the M6 reservation
=============================

The port routes signals on M1 to M7 and uses M8 and M9 for power only. Every
third M6 track over the whole port, starting with the track at ``y = 0`` of
the port, is left free for the chip's SerDes buses, which the chip routes
east to west over the port. The chip places the port with its origin on a
multiple of 8.64 um in ``y`` and 0.432 um in ``x``, so those tracks line up
with its own. The chip routes over the port only on the reserved M6 tracks,
and connects to it on M8 and M9 only for power.

Power
=====

The port has one supply, ``VDD`` and ``VSS``. The top's mesh on M8 and M9
connects down through M7 straps to the partitions' minimum-width M6 lines,
which are the partitions' supply pins. The chip feeds the port from a bump
grid at 40 um pitch, each bump over two or three of the 1.8 um M9 straps of
its net, which lie every 6 um per net. The port's static IR
drop is at most 3% per rail, shared as 1.0% in the partition and 2.0% at the
top, from the M8 and M9 mesh down. The chip's own drop above M9 is not part
of that budget.

Clocks
======

``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, the ingress ports, the ring
and the scan ports enter at the south edge, within the spine's span. The
member MAC ports leave on the east and west edges beside their partitions.

The chip's clock must reach ``clk`` and ``ring_clk`` at the south edge. The
port's tree runs from there up the spine and is balanced inside the port, so
the chip sees one insertion delay per clock and corner. The table gives the
mean arrival at the registers from the port's clock pin, midway between early
and late, at the top and at the partitions' clock pins, and the partition's
own mean arrival from its clock pin. The figures come from the routed layouts
through ``make handoff-sdc`` and ``make handoff-tables``.

.. include:: handoff/clock_arrival.rst

The port's output delays in the hand-off SDC already contain these arrivals,
so a chip flow that times the port by its netlist should not add them again.

Resets
======

Both resets are asynchronous and synchronized inside the port, and each must
be held low for at least 40 ns. The logic behind the core ports leaves reset
on the fifth rising ``clk`` edge after the edge at which the synchronizer's
first flop captures ``rst_n`` high, and the first flit can be accepted on the
sixth. The ring leaves reset on the fifth rising ``ring_clk`` edge after the
capture of ``ring_rst_n``, and a frame may enter ``ring_in`` in the next
cycle. What each port shows during and after a reset is given in the
interface document (Temagami-LAG interface, Resets at the ports).

Port timing
===========

The port budgets at the die pins are given in the interface document
(Temagami-LAG interface, Top-level ports). The MAC must keep the ready rule of
the MAC interface, with its ready latency of two cycles (Temagami-LAG
interface, MAC interface). The MAC therefore accepts up to two beats after it
lowers ``mac_ready``.

Each partition is timed against budgets at its own boundary, which count from
the mean clock arrival at its registers. The share of each period left to the
top and to the partition, read from the partition's hand-off SDC, is:

.. include:: handoff/budgets.rst

The hold budget of -6 ps keeps 6 ps of hold margin for flat timing across the
levels. On the MAC edge the top's 450 ps count from its die pins, and the top
spends about 25 ps between those and the partition's edge in its port buffer
and the strip's wire, so the partition sees 475 ps outside.

The routed slack on each side of the boundary is the worst of the partition's
own timing against its budgets (inside) and of the top's timing with the
partition by its Liberty, over all eight copies (top). The top times its scan
ports in ``shift`` mode only, so the top's scan figures are from that mode.

.. include:: handoff/boundary_slack.rst

Configuration ring
==================

The ring is threaded in the order hub, members 0, 2, 4, 6, then 1, 3, 5, 7,
and returns to ``ring_out`` at the south pins. Each node adds one
``ring_clk`` register, and the ring's nodes and frames are given in the
interface document (Temagami-LAG interface, Configuration ring).

Scan
====

Full scan covers every flop except the synchronizer stages. The chains are
stitched by location after placement, each within one clock domain. Chain 39 of the top and chain ``40 + 16m + 15`` of member ``m`` shift
on ``ring_clk``, and the rest on ``clk``. The lengths below are taken from the
partition's chain file and the top's stitch report by
``make handoff-tables``.

.. include:: handoff/scan_chains.rst

To shift, the tester holds ``test_mode`` and ``scan_en`` at 1 and drives both
clocks at 100 MHz, and a load takes as many cycles as the longest chain has
flops. The ``shift`` hand-off SDC gives
the scan ports 2 ns of each 10 ns period outside the port, for the tester's
own paths.

Far-end contract
================

The MAC and the far end must keep the rules of the far-end contract
(Temagami-LAG specification, Far-end contract), or credits and
acknowledgments go out of step. The port-reset rules seen at the MAC ports
are in the interface document (Temagami-LAG interface, Link and port reset).
On ``mac_link_reset`` the MAC takes the link down and retrains it, and the
far end discards a flit cut short by a failure.

After every core reset, software must grant each channel its far-end buffer
through ``GRANT``, at most 8191 credits per channel, write the hub's
``CONTROL`` with ``[0]`` at 1 and an interval of at most 3, and enable each
member through its ``CONTROL``. A grant goes to the free pool, and only
rebalancing moves it into the members' pools, from which picks take their
credit. A ``GRANT`` whose response a ring reset dropped may or may not have
been performed. Before it is sent again, the channel's ``POOL`` registers are
read at rest (traffic stopped and every flit freed), because a grant applied
twice promises the far end more slots than its buffer has. After a failure
a member is enabled again through its ``CONTROL``, and goes live once its
link has retrained and its re-spray has ended, or at once when no member is
live.

Four-member derivative
======================

``lag_tx4`` is the port at four members, a separate hard macro for a 400G
bonded port. It contains four copies of the same ``lag_member``, taken from
that partition's hand-off folder unchanged, so one partition sign-off serves
both macros. Every view names the cell ``lag_tx4``, and both macros may stand
on one chip. ``make TOP_LEVEL=lag_tx4 handoff`` builds its views into
``build/handoff/lag_tx4`` with the same files as ``lag_tx`` (GDS with the
partitions merged, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per
mode and corner, and ``readback.rst``). Each hand-off SDC read back to the
source constraints' worst port slack within 0.00 ps (run
``lag_tx4_handoff``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - ``lag_tx4``
   * - Die
     - 354.24 x 276.48 um (97,940.28 um2), core equal to the die
   * - Signal pins
     - 2,128: 1,328 at the south edge, 400 on each of the east and west
       edges
   * - Bumps
     - 63 at 40 um pitch (32 VDD, 31 VSS), from the level's own bump table
   * - Static IR drop
     - the same shares as ``lag_tx`` (1.0% partition, 2.0% top), at sign-off
       1.67% on VDD and 1.70% on VSS at the top (run ``signoff_lag_tx4_02``)
   * - Scan
     - 104 chains, 40 of the top and 16 of each member
   * - Ring
     - hub, members 0, 2, 1, 3, then ``ring_out``

The ports keep their names, budgets and rules, with the widths at four
members given in the interface document (Temagami-LAG interface, Ports at
four members). The clock enters at the south edge as in ``lag_tx`` and runs
up the spine on M7 to one tap per row. Its mean arrival from the clock pin
is:

.. include:: handoff_lag_tx4/clock_arrival.rst

The partition budgets are those of ``lag_tx`` (the partition's hand-off SDC
is the same file). The routed slack on each side of the boundary, over all
four copies, is:

.. include:: handoff_lag_tx4/boundary_slack.rst

The chains, with member ``m``'s at port bits ``40 + 16m`` and up, are:

.. include:: handoff_lag_tx4/scan_chains.rst

Error capture ECO
=================

Release 1.2 adds ``ERROR_CAPTURE`` to every member (Temagami-LAG
specification, Error capture) as a functional ECO on the released
partition. The outline, the pins, the LEF and the routed layouts of both
tops are those of release 1.1, so nothing is placed or routed again at the
chip. ``make MEMBER_VARIANT=eco member-handoff`` writes the ECO'd
partition's views to ``build/handoff/lag_member_eco`` under the usual file
names, and ``make TOP_LEVEL=LEVEL top-member-eco`` with ``MEMBER_VARIANT=eco
handoff`` writes each top's views on it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Change in release 1.2
   * - partition LEF, pins, outline
     - unchanged, equal to release 1.1's (``make member-eco-compare``)
   * - partition GDS, netlist, SPEF
     - changed: 495 cells added and 98 removed, the rest in place
   * - partition Liberty
     - changed: 704 timing arcs moved by more than 1 ps at some table point,
       listed by ``make member-eco-compare``. At the loads of the tops every
       output stays within 2 ps of its released setup slack.
   * - partition chain file
     - changed: 46 flops in the ``clk`` chains, which now hold 287 to 290
       flops
   * - tops' routed DEF, LEF, SDC, bumps and grid
     - unchanged
   * - tops' merged GDS, netlist and SPEF of the partition copies, Liberty
     - changed, since they carry the partition

Integration redoes three things with the new partition views: the GDS merge
of every partition copy, flat timing across both levels with the new
partition netlist and SPEF, and the scan patterns, which must take the new
chain lengths. The tops' flat timing on the ECO'd partition is recorded in
run ``flat_sram_derate_01``.

Spare cells stand in 22 groups over the partition's logic band for a later
metal-only fix. Each group holds a scan flop (SDFHx1), NAND2x1, NOR2x1,
INVx1, BUFx2, AO22x1 (the library has no usable 2:1 multiplexer), XOR2x1 and
AOI21x1, with a TIELOx1 on every input, the clock included. Outputs are
open, the cells are dont_touch and on no chain or tree, and each is named
``spare_NN_KIND`` (for example ``spare_07_ao22``). The groups lie at:

.. include:: handoff_eco/spare_cells.rst

Status
======

The sign-off status of each level, with every check not yet met and its
figure, is kept in the README.
