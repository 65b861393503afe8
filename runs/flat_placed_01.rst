flat_placed_01: flat timing on the placed databases
===================================================

Flat timing was brought up on netlists written from each level's placed
database (``make flat-timing FLAT_SOURCE=placed`` at commit ``6497a4a``, the
partition placed at 11:33 and the top at 11:29), since neither level is
routed yet. The run links ``lag_tx`` with eight copies of ``lag_member``
(248,501 cells with the hierarchy kept) and takes about ten seconds a session
on two threads.

The first run kept the clocks propagated, as for the final data. With no
clock tree, ``clk`` drives every register of a level from one net, and the
clock slew gave each register a clock-to-output of over 3 ns.

.. code-block:: text

   3361.7 3361.7 v g_member[0].u_member/u_ring_node.valid_address$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
          -2619.3   slack (VIOLATED)

The placed stand-ins now keep ideal clocks. Parasitics estimated from
placement could not stand in for the SPEFs either, because the SPEF that the
layout tool writes with its estimate has capacitances 10^9 times too large
(6.67e6 pF on a net of 6.67 fF), which the timer refuses. The stand-ins
therefore have no wire parasitics.

=====================  =========================  ====================
Figure (func, SS)      propagated, no tree        ideal clocks
=====================  =========================  ====================
Setup WNS (ps)         -10,152.6                  96.4
Setup failing          77,130                     0
Hold WNS (ps)          -7,678.2                   17.4
=====================  =========================  ====================

With ideal clocks, setup is met at both corners in both modes. At FF, hold
misses by up to 13.8 ps at the 604 SRAM inputs of each partition, which have
no hold buffers before the clock tree, and in ``shift`` mode eleven scan
inputs also miss by 0.6 ps. Every partition and every re-spray stage has
constrained paths, and the correction stage inside the partition is the
tightest at SS (206.1 ps).

Nothing here measures the clock trees, the wires, the cross-level hold margin
or the clock skew across levels, which all wait for the final data.
