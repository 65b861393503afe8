member_route_01: the partition routed, with port buffers and routed repair
==========================================================================

The first routed partition (commit 9bc643b) passed the sign-off command's
slack, clocks and routing checks, with +25.8 ps of setup slack at SS and
+5.9 ps of hold slack at FF. Global routing ended without overflow and the
router without violations. The electrical check failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 189 s
           fail port_buffers: 33 ports meet logic with no buffer or pad between:
           mac_ack_valid, mac_credit_valid, mac_ready, respray_req_done, ...

Every switching port now gets a buffer before the clock tree (635 inputs
and 761 outputs). The input buffers also add delay ahead of the port
registers, so the clock-tree stage needed 1,336 hold buffers instead of
2,010.

With the port buffers, hold at FF after the final extraction was -2.0 ps,
on ``scan_in[6]`` to ``u_replay.raw_data[251]/SI``, although the repair on
the global routes had left +5 ps. The global routes read the clock and data
wires shorter than extraction does, so hold repair now runs once more on
extracted parasitics after detailed routing and routes the changed nets
again (425 more hold buffers, 168 resized cells).

=====================================  ============  ============  ============
Figure, final extraction               9bc643b       port buffers  and routed
                                                                   repair
=====================================  ============  ============  ============
Setup WNS, SS (ps)                     +21.1         +17.3         +17.3
Hold WNS, SS (ps)                      +21.8         +17.4         +29.7
Hold WNS, FF (ps)                      +4.0          -2.0          +10.4
Global route overflow                  0             0             0
Router violations                      0             0             0
Cells (no fill or taps)                18,793        19,308        19,733
Utilization (cells, taps, macros)      55.2%         55.2%         55.4%
Sign-off setup / hold slack (ps)       +25.8 / +5.9  not run       +22.3 / +10.5
Sign-off electrical                    FAIL          not run       PASS
=====================================  ============  ============  ============

The sign-off command (slack, electrical, clocks, routing) gave a register
clock skew of 27.1 ps, a port skew of 13.4 ps against the mean arrival and a
largest clock slew of 42.4 ps at TT. The mean clock arrival of ``clk`` is
172.6 ps at SS, 129.2 ps at TT and 106.9 ps at FF. SRAM figures are
estimates from the typical-only model. The utilization stays 6.6 points
below the specification's 62%, because the outline was not changed.
