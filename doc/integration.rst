===========================
Temagami-LAG integration
===========================

The port is delivered as one hard macro, ``lag_tx``, which contains eight
copies of the hardened partition ``lag_member``. The chip places it 64
times. These notes give what the chip needs to place, power, clock, test and
connect it. Ports and registers are specified in the interface document
(Temagami-LAG interface), and the design in the specification
(Temagami-LAG specification).

Views
=====

``make handoff`` builds the hand-off views of both levels into
``build/handoff/lag_member`` and ``build/handoff/lag_tx``, with a
``MANIFEST`` of their SHA-256 sums and the commit they were built from. The
tool that runs each step is listed in ``tools/README.rst``. The SDC sources
the sign-off command's helper (``/opt/signoff/sdc.tcl``) for the mean clock
arrival that its port delays count from, so a chip flow without that command
must set those delays from the figures in the specification's budget
tables.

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
     - one set per mode, ``func`` and ``shift``

The timing views of the top rest on the kit's typical-only SRAM models with a
10% derate, so every SRAM path in them is an estimate.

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

Clocks, resets and test
=======================

``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, the ingress ports, the ring
and the scan ports enter at the south edge, within the spine's span. The
member MAC ports leave on the east and west edges beside their partitions.

The chip's clock must reach ``clk`` at the south edge. The port's tree runs
from there up the spine and is balanced inside the port. Both resets are
asynchronous and synchronized inside the port. Each must be held low for at
least 40 ns.

In ``shift`` mode the tester holds ``scan_en`` and ``test_mode`` at 1 and
drives 100 MHz on both clocks. The port has ``40 + 16 x 8 = 168`` chains of
at most about 400 flops, each within one clock domain. Chain 39, and chain
``40 + 16m + 15`` of member ``m``, shift on ``ring_clk``, and the rest on
``clk``.

Far-end contract
================

The MAC and the far end must keep the rules of the far-end contract
(Temagami-LAG specification, Far-end contract), or credits and
acknowledgments go out of step. The port-reset rules seen at the MAC ports
are in the interface document (Temagami-LAG interface, Link and port reset).
On ``mac_link_reset`` the MAC takes the link down and retrains it, and the
far end discards a flit cut short by a failure.

Software must grant each channel its far-end buffer through ``GRANT`` after
every core reset, at most 8191 credits per channel, and enable each member
through its ``CONTROL``. After a failure a member is enabled again through
its ``CONTROL``, and goes live once its link has retrained and its re-spray
has ended, or at once when no member is live.

Status
======

The sign-off status of each level, with every check not yet met and its
figure, is kept in the README.
