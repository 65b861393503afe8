eco_lag_member_01: first-error capture as an ECO on the released partition
==========================================================================

Run: ``make member-eco eco-report`` on commit ``aef44e6`` with 4 threads, from
the released routed partition (``build/lag_member/6_final``, the layout of
release 1.1), then ``signoff run signoff/lag_member_eco.toml --only
logic,layout,decks,timing -j 4``. The function checks wait for the bench's
change and are not part of this record.

Patch
-----

The new RTL was synthesized with the partition's own script (4,421 registers
against 4,375 and 13,953 instances against 13,947, the ten SRAMs included).
Synthesis restructures logic that the change does not touch, so the two
netlists were not compared gate by gate. Both were simulated on 49,152
patterns of matched leaf values (register outputs, ports and SRAM outputs by
name, at one-bit probabilities from 1/32 to 31/32), and every register's data
pin and every output port was compared. The result: 46 new registers, 20
changed (``u_ring_node.read_data`` bits 0 to 10 and 16 to 23, the bits where
``ERROR_CAPTURE`` has fields, and ``u_ring_node.valid_address``), none
removed, no output port changed. A change that random patterns miss would
fail the sign-off's equivalence proof, which passed.

The fan-in cones of those 66 registers, 249 cells of the new netlist, were
copied into the database under ``eco_`` names, the new registers as scan
flops. The changed registers' data pins moved to the copied cones, and the
sweep then removed 98 released cells that drove nothing, the old read
multiplexer and address decode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added (``frozen`` figure ``cells_added``)
     - 493: 249 cone cells, 46 flops, 198 spare cells
   * - cells removed (``cells_removed``)
     - 98: 39 OA332x1, 13 AO32x1, 10 INVx1, 8 NAND2x1, 6 OA211x2, 5 OA331x1,
       4 AO21x1 and 13 others
   * - cells moved, cells resized
     - 0, 0
   * - nets rerouted (``nets_rerouted``)
     - 809 by the sign-off's count; the route stage took the wires out of
       599 nets whose pins changed, and 98 nets went with the swept cells
   * - fill cells displaced
     - 2,292 of 179,195, the rest restored under their names and places
   * - cells, utilization
     - 19,469 to 19,864, 61.9% to 62.3%

Placement, clock and scan
-------------------------

Every released cell was locked while the new cells were legalized from the
mean place of their placed neighbours. 34 cells went more than 12 rows from
that place (at most 7.0 um), because the band beside the register block is
full. Only 14 clock leaves of ``clk`` are ungated, so each new flop joined the
leaf with the sink nearest to it, at most four to a leaf, and moved halfway
toward that sink before legalization. The new flops joined ``clk`` chains 0 to
14 ahead of the nearest flop of the nearest chain with room, taking over its
scan input and any hold buffers on it. The longest chain grew from 287 to 290
flops (lengths 287, 287, 290 x 12, 289 and 72 on ``ring_clk``).

Each joined leaf on the released layout and on the ECO's, with extracted
parasitics and both corners loaded: sinks (released + new), load, the largest
clock-pin slew at the slow corner, the worst setup and hold slack of the
released sinks' paths (launched or captured), and that of the new flops. The
worst setup comes from the slow corner and the worst hold from the fast one.

.. list-table::
   :header-rows: 1

   * - Leaf
     - Sinks
     - Load, fF
     - Slew, ps
     - Setup, ps
     - Hold, ps
     - New flops setup / hold, ps
   * - ``clknet_leaf_9_clk``
     - 57 + 4
     - 33.48 / 36.64
     - 52.9 / 57.8
     - 65.7 / 45.3
     - 18.2 / 16.6
     - 121.6 / 29.4
   * - ``clknet_leaf_11_clk``
     - 57 + 4
     - 33.46 / 37.26
     - 53.7 / 59.2
     - 46.6 / 30.7
     - 20.2 / 17.2
     - 124.4 / 31.8
   * - ``clknet_leaf_8_clk``
     - 52 + 4
     - 31.58 / 34.91
     - 50.7 / 56.6
     - 64.0 / 45.3
     - 19.1 / 22.8
     - 127.2 / 25.5
   * - ``clknet_leaf_7_clk``
     - 53 + 4
     - 32.58 / 36.34
     - 51.9 / 57.6
     - 134.5 / 101.7
     - 20.9 / 23.2
     - 116.9 / 28.3
   * - ``clknet_leaf_10_clk``
     - 57 + 4
     - 35.01 / 39.08
     - 56.3 / 62.6
     - 44.8 / 41.0
     - 16.8 / 17.1
     - 125.7 / 17.7
   * - ``clknet_leaf_13_clk``
     - 59 + 4
     - 35.46 / 39.77
     - 56.1 / 63.0
     - 192.5 / 168.9
     - 19.9 / 20.8
     - 584.0 / 19.4
   * - ``clknet_leaf_14_clk``
     - 56 + 4
     - 33.17 / 36.91
     - 52.5 / 58.0
     - 80.0 / 83.2
     - 18.2 / 18.2
     - 594.1 / 27.4
   * - ``clknet_leaf_6_clk``
     - 51 + 4
     - 31.17 / 35.05
     - 51.0 / 56.6
     - 103.7 / 45.8
     - 15.5 / 22.4
     - 626.8 / 23.9
   * - ``clknet_leaf_12_clk``
     - 57 + 4
     - 34.58 / 37.75
     - 54.6 / 59.2
     - 180.7 / 159.3
     - 16.6 / 17.7
     - 382.0 / 26.5
   * - ``clknet_leaf_15_clk``
     - 39 + 4
     - 29.74 / 33.61
     - 49.4 / 54.6
     - 47.0 / 37.4
     - 20.8 / 23.0
     - 371.8 / 29.8
   * - ``clknet_leaf_5_clk``
     - 60 + 4
     - 35.35 / 41.22
     - 56.6 / 64.4
     - 44.8 / 30.7
     - 15.4 / 19.4
     - 434.1 / 28.9
   * - ``clknet_leaf_16_clk``
     - 47 + 2
     - 28.29 / 34.12
     - 55.7 / 68.0
     - 61.1 / 52.4
     - 17.8 / 20.2
     - 538.0 / 42.3

No released sink's path went below +30.7 ps setup or +16.6 ps hold, so no
repair was needed. The sign-off reads clock-pin slew at the typical corner:
49.2 ps at most, against 60.

Spares
------

22 groups of nine cells stand on a grid over the logic band, at least 6 um
from the SRAMs, each a scan flop (SDFHx1), NAND2x1, NOR2x1, INVx1, BUFx2,
AO22x1, XOR2x1 and AOI21x1 with its own TIELOx1 driving every input, the
clock pin included. The block's cells are 92.1% RVT, 5.8% LVT and 2.1%
SLVT, so 20 groups are RVT, one LVT and one SLVT. Each spare is dont_touch,
on no chain and no tree, and named ``spare_NN_KIND``.

.. image:: ../doc/images/lag_member_eco_cells.png

The ECO's cells in red and the spare groups in blue, on the released cells
(grey) and SRAMs (dark). The spine edge is on the left.

Route
-----

The router took 10 s: global routing in incremental mode, then detailed
routing, which ended with 0 violations after 6 iterations, no antenna
violation and the M6 tracks unchanged.

Sign-off
--------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 117 s
   figures: cells_added=493 cells_removed=98 cells_resized=0 cells_moved=0 nets_rerouted=809
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  parasitics   3 of 3 items passed, 364 s
   pass setup/func/SS: 0.025989 ns (at least 0), u_replay.raw_data[389]$_DFF_P_/QN to u_decode.respray_poison$_DFF_P_/D
   pass hold/func/FF: 0.008516 ns (at least 0), ring_in_data[4] to u_ring_node.reg_address[4]$_DFFE_PP_/D
   pass port_skew/func/SS/clk: 0.009222 ns (at most 0.045), u_link.credit_count[15]$_DFF_P_/CLK at 0.1726, mean 0.1634
   pass slew/func/TT: 49.228 ps (at most 60), u_registers.respray_sram$_DFF_P_/CLK; 0 of 4421 pins over
   pass drop/VDD: 0.85971 % (at most 1)
   PASS  drc          3 of 3 items passed, 1300 s
   SIGNOFF PARTIAL lag_member (not signed off): 22 passed; not applicable: antenna; not run: lock, design,
   bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The layout's setup slack at the slow corner is +26.0 ps as in release 1.1, and
hold at the fast corner +8.5 ps against +8.4 ps.

Failures on the way
-------------------

- The first patch looked for a new register among the released cells, since
  the cones read new registers too. New flops are now created first.
- The first frozen check failed on two counts: fill cells are not judged by
  ``placement``, so the 2,292 displaced fill cells listed in ``except`` matched
  no change, and the spare flops count as new clock sinks. The list now holds
  the new flops, the spare flops and the swept cells, and
  ``make eco-except-check`` compares the committed list with what the ECO
  lists. It failed on the first placeholder list, as it must.
- New flops were first created with bare brackets in their names. The
  layout's writers then read them as bus bits, and the sign-off found 122 nets
  with partial parasitics. They now take the escaped names of the released
  registers.
- With the nearest leaf by its driver, two leaves reached 71 and 76 ps of slew
  at the slow corner. Choosing by the nearest sink and moving each flop halfway
  toward it brought the largest to 68 ps.
