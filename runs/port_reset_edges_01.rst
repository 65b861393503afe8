port_reset_edges_01: the edge on which the port reset ends
==========================================================

The interface document stated that both ``mac_link_reset`` and
``mac_port_reset`` fall in the ninth cycle after the first cycle in which every
``mac_link_up`` is low. Simulation reports had them fall one cycle earlier on
every member count, so the count was measured again on commit ``5ea5cad`` and
read off the RTL.

The probe was a scratch copy of the bench, not committed, with one line added
at the start of ``port_reset_end`` in ``tb/lag_tx_env.sv``:

.. code-block:: text

   $display("port reset probe: 0 at bench cycle %0d, all links low first seen at cycle %0d, difference %0d",
            cycle, port_reset_due, cycle - port_reset_due);

Lines from the logs (lag_tx_tb core_reset, then lag_tx_members_tb at six
members):

.. code-block:: text

   port reset probe: 0 at bench cycle 91, all links low first seen at cycle 83, difference 8
   port reset probe: 0 at bench cycle 11472, all links low first seen at cycle 11464, difference 8
   port reset probe: 0 at bench cycle 91, all links low first seen at cycle 83, difference 8

``port_reset_due`` is the bench cycle whose falling-edge step first sees every
``mac_link_up`` low, which is the value that the design sampled on the rising
edge just before it (call that edge E). The port reset is judged one falling
edge after the rising edge that changed it, so a difference of 8 bench cycles
is a fall on edge E + 7. Every run used seed 1, 0.9 ns and three threads.

==================  ==========  =========  ===========  ==========
Top                 Run         Members    Port resets  Difference
==================  ==========  =========  ===========  ==========
lag_tx_tb           core_reset  8          6            8 each
lag_tx_tb           ring_reset  8          1            8
lag_tx_tb           link_down   8          1            8
lag_tx4_tb          core_reset  4          6            8 each
lag_tx_members_tb   link_down   6          1            8
==================  ==========  =========  ===========  ==========

All five runs ended in BENCH PASS. The RTL gives the same count, with one
register a step: the member samples the link on E, its link-down flag and
carried flag follow on E + 1, the corridor passes them on E + 2, the hub
registers them on E + 3 and raises its release on E + 4, the corridor passes
the release on E + 5, the member registers it on E + 6 and drops both resets
on E + 7.

The interface document, Link and port reset, now says that both are 0 from
the seventh rising ``clk`` edge after the first edge at which the conditions
hold at the pins, in edges as in Resets at the ports. No RTL, constraint,
layout or test changed. Other seeds were not run, and the bench still checks
only that the port reset ends within 64 cycles.
