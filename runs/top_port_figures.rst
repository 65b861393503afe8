top_port_figures: the flow's port figures against sign-off's
============================================================

The flow of commit ``5127a36`` read -37.1 ps of setup at SS and -17.1 ps of
hold at FF at the top's ports, where the whole run ``signoff_lag_tx_03``
read -68.6 ps of setup and hold met. The flow timed both corners in one
session. The constraints count every port budget from a reference register
near the mean clock arrival, which the sign-off command's helper chooses in
the session that reads them, so the flow's reference was chosen over both
corners at once, and the register behind it sat on the other branch of the
trunk at SS (617 ps at sign-off, 573 ps in the flow).

The final stage now times the routed top in one session for each mode and
corner (``flow/top/corner_figures.tcl``), as sign-off does, and takes its
slack and port figures from those sessions. The stage's own session gives
only the cell counts. The sign-off command's slack and electrical checks
were then run on the same layout with
``signoff run signoff/lag_tx.toml --only slack,electrical,clocks -j 4`` and
an output folder of their own:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 548 s
   FAIL  slack        36 of 37 items passed, 548 s
           fail pending/setup/func/SS: nothing fails under the pending row lag_tx:slack:setup/func/SS: remove the row

The one failing item is the row for the old miss, read when the run
started. Every slack item passed, and the row is removed. The clocks check
of the same run was still in the timing audit after 50 minutes and was
stopped, to leave memory to the top's whole run, which judges it.

=====================================  ==============  ==============
Figure, flow of commit 3bbdb09         flow            sign-off
=====================================  ==============  ==============
setup at SS, worst                     +2.0 ps         +0.9 ps
hold at FF, worst                      +5.5 ps         +6.4 ps
port setup at SS, worst                +49.7 ps        +39.3 ps
port hold at FF, worst                 +5.5 ps         +8.1 ps
=====================================  ==============  ==============

Both read the same worst port paths: ``in1_valid`` into the enable of the
clock gate of ``in1``'s first skid entry for setup, and ``in1_data[370]``
into that entry's register for hold. Setup on that path differs by 10.4 ps,
against 31.5 ps before. The rest was not traced to its end. Two differences
between the sessions are known: the flow's reports show no credit for the
clock path that launch and capture share (``clock reconvergence
pessimism 0.00``), where sign-off's show one (21.1 ps on its worst setup
path), and sign-off chose ``u_hub.u_in0_skid.g_entry[1].stored[327]`` as its
reference register. The flow's port figures are used to close the port
paths with that 10 ps in mind.

The row ``lag_tx_flow_hold_FF`` of signoff/pending is removed, since the
flow's hold at FF is met at every port.
