top_ingress_band: a placement band for the ingress skid registers, tried and taken out
=====================================================================================

The top's whole run ``signoff_lag_tx_03`` read 14 ingress data inputs
missing setup into the hub's skid registers by up to 29.8 ps. The hub is
placed along rows 1 and 2, and the placer put the skid registers beside it,
about 150 um from the ingress pins at the south edge.

The first attempt held the 2,160 skid entry registers (787 um2) in an
inclusive region across the spine from the south edge, at half density
(15.9 um tall), so that the first ingress register stood beside its pin.
Placement read +20.6 ps of worst setup against +39.3 ps without the band.
But the inputs then had almost no wire, and with the input hold budget of 0
counted from the mean clock arrival the skid registers needed about 55 ps of
hold delay at FF:

.. code-block:: text

   Found 2499 endpoints with hold violations.
   0 | ... | -55.837 | -88838.575 | u_hub.u_in0_skid.g_entry\[0\].stored\[470\]$_DFF_P_/D
   Inserted 7536 hold buffers.

Most of them went into the band and the south channel beside it, about 4,600
hold buffers among the registers, and the global route overflowed at the
band's corners on the spine edges. A band at a quarter density (31.9 um)
was worse.

=====================================  ==========  ===========  ==============
Figure                                 no band     band, half   band, quarter
=====================================  ==========  ===========  ==============
hold buffers at the tree stage         4,833       7,536        5,837
global route overflow, final           66          4,436        20,896
tightest area                          116%        333%         1,243%
=====================================  ==========  ===========  ==============

The band was taken out (commit ``00761f6``). A register stage in the RTL
would have the same hold problem at the pins and an extra cycle of ready
latency at the ingress, so it was not tried. The skid registers stay beside
the hub, where the wire from the pins gives the hold delay, and the setup
miss went with the balanced trunk (``top_clock_trunk``) and the flow's
port timing at each corner in its own session (``top_port_figures``): the
flow of commit ``3bbdb09`` reads +49.7 ps of worst port setup at SS and
+5.5 ps of port hold at FF, and the 360 ps budget is unchanged.
