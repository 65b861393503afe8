eco_lag_member_02: the partition ECO with its own clock leaf and the boundary held
==================================================================================

Run: ``make member-eco eco-report member-eco-compare`` on commit ``1107501``
with 6 threads, from the released routed partition, then ``signoff run
signoff/lag_member_eco.toml -j 6 --record`` (the whole sign-off, below). The
patch is that of ``eco_lag_member_01`` (249 cone cells, 46 new flops, 20
registers rewired, 98 released cells swept). This run changes how the new
flops are clocked and stitched, and adds a last stage for the outputs.

Cause
-----

The layout of ``eco_lag_member_01`` passed its own sign-off checks, but its
views failed the top. Flat timing of ``lag_tx`` on it missed setup at SS by
6.2 ps, from ``u_decode.respray_valid`` of member 6 through the partition's
output to the corridor, and 786 timing arcs of the partition's Liberty had
moved by more than 1 ps. Three causes were found:

- A scan link. A new flop placed in the register block took over the scan
  input of a flop next to ``u_decode.respray_data[119]``, so that output
  register's QN net ran to the new flop. Its load went from 5.6 to 10.0 fF
  and the output arc from 389 to 433 ps.
- The clock leaves. Four new sinks on most of the 14 ungated leaves delayed
  their other sinks, boundary registers among them, and the hold requirement
  of inputs such as ``wr_peer_credit[5]`` rose by up to 8.2 ps.
- A cone input. The read multiplexer reads ``u_health.live``, which also
  drives ``status_live``, and that port's arc moved by 30 ps.

Fix
---

- The new flops take a leaf buffer of their own (``eco_clock_leaf``, the
  released leaves' BUFx8 at SLVT) at their mean place, fed from
  ``clknet_4_3__f_clk``, the net that feeds the nearest ungated leaf. No
  released leaf gains a sink.
- A register that drives an output port, when a copied cone reads it, is
  read through a BUFx2 of its own placed on the register (one here,
  ``eco_tap_0`` on ``u_health.live``).
- No new flop enters a scan link whose flop ahead drives an output port.
- A last stage (``7_4_boundary``) compares every output port's setup slack,
  worst over SS and FF with extracted parasitics, with the released layout's.
  The wiring of the new cones still couples into some output nets near the
  spine edge. Where a port lost more than 2 ps, the buffers and inverters
  between its register and the pin take the next faster threshold of the
  same footprint, one at a time from the register side, and a swap that costs
  the port more than 5 ps of hold is undone.

The clock nets of the change, on the released and the ECO'd layout: sinks
(released + new), load, the largest clock-pin slew at SS, the worst setup and
hold slack of paths through the released sinks (the new cones included), and
that of the new flops. The feeding net itself went from 3.80 to 5.26 fF and
its slew from 18.2 to 21.8 ps.

.. list-table::
   :header-rows: 1

   * - Leaf
     - Sinks
     - Load, fF
     - Slew, ps
     - Setup, ps
     - Hold, ps
     - New flops setup / hold, ps
   * - ``clknet_eco_leaf``
     - 0 + 46
     - - / 31.76
     - - / 51.3
     - - / -
     - - / -
     - 103.6 / 22.0
   * - ``clknet_leaf_10_clk``
     - 57 + 0
     - 35.01 / 35.21
     - 56.3 / 56.6
     - 44.8 / 35.7
     - 16.8 / 18.3
     - - / -
   * - ``clknet_leaf_11_clk``
     - 57 + 0
     - 33.46 / 34.56
     - 53.7 / 55.3
     - 46.6 / 26.0
     - 20.2 / 23.0
     - - / -

The largest changes of the boundary stage (slack in ps; 57 ports were
repaired with 58 swaps, 48 to LVT and 10 to SLVT, and the largest hold loss
was 4.1 ps):

.. list-table::
   :header-rows: 1

   * - Port
     - Released setup
     - Before the stage
     - After
     - Released hold
     - Hold after
     - Swap
   * - ``respray_data[254]``
     - 51.7
     - 39.0
     - 53.3
     - 77.3
     - 78.2
     - ``_15031_`` to LVT
   * - ``respray_sequence[1]``
     - 48.9
     - 43.3
     - 60.6
     - 75.5
     - 72.3
     - ``rebuffer1377`` to LVT
   * - ``respray_data[433]``
     - 56.5
     - 49.4
     - 60.1
     - 73.4
     - 74.0
     - ``_15210_`` to SLVT
   * - ``respray_valid``
     - 86.0
     - 81.8
     - 92.5
     - 58.8
     - 56.9
     - ``_15305_`` to LVT

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco_lag_member_01``
     - This run
   * - cells added, removed, moved, resized (frozen figures)
     - 493, 98, 0, 0
     - 495, 98, 0, 58
   * - nets rerouted (frozen figure)
     - 809
     - 794
   * - spare cells
     - 198 in 22 groups
     - 198 in 22 groups
   * - fill cells displaced
     - 2,292
     - 2,295
   * - longest ``clk`` chain
     - 290
     - 290 (lengths 287, 287, 289, 290 x 12 and 72 on ``ring_clk``)
   * - Liberty arcs moved over 1 ps at some table point
     - 786
     - 704
   * - partition LEF
     - equal to release 1.1's
     - equal to release 1.1's
   * - flat setup at SS, ``lag_tx`` / ``lag_tx4``
     - -6.2 ps / +17.2 ps
     - +2.0 ps / +17.3 ps
   * - flat hold at FF, ``lag_tx`` / ``lag_tx4``
     - not recorded
     - +1.2 ps / +2.7 ps (+0.5 ps in shift)
   * - utilization
     - 62.3%
     - 62.3%

Release 1.1's flat timing gave +2.0 ps setup and +0.7 ps hold at ``lag_tx``
(``flat_final_05``) and +17.0 ps setup and +2.5 ps hold (+0.3 ps in shift) at
``lag_tx4`` (``flat_lag_tx4_01``), so the boundary is held at both tops. The
Liberty list still holds 704 arcs, most of them table points at loads far
above the tops' (the largest, -132 ps on ``respray_sequence[3]``, is a swapped
cell at the table's largest load). The largest shift toward setup is +11.9
ps on the ``scan_en`` setup arc in shift mode, where the new flops' scan
enables joined its net.

The whole sign-off of this layout is recorded in ``signoff_lag_member_eco_01``.

.. image:: ../doc/images/lag_member_eco_cells.png

The ECO's cells in red (cones, flops, tap and leaf buffers) and the spare
groups in blue, on the released cells (grey) and SRAMs (dark). The spine
edge is on the left.

What was not done
-----------------

The boundary stage holds output ports only. Input ports' setup arcs moved by
up to 7.9 ps (``wr_peer_credit[6]``) and are covered only by the tops' flat
timing. No timing repair was needed on the new paths, so none ran.
