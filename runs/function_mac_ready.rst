function_mac_ready: boundary register on mac_ready
==================================================

``mac_ready`` was the one partition input without a boundary register. It
enabled the drain's beat clock gate in the same cycle, and the partition's
timing view asked for it about 210 ps before the partition's clock at SS.
The top's whole run ``signoff_lag_tx_03`` read its worst setup there:

.. code-block:: text

   lag_tx:slack:setup/func/SS  -68.6 ps at SS on 28 of 30,437 endpoints: the eight mac_ready inputs down to -68.6 ps, ...

and flat timing (``flat_final_04``) read -46.1 ps of setup on 39
``mac_ready`` paths and -2.0 ps of hold on 6 of them.

The drain now registers ``mac_ready`` (``ready_registered``, reset to 0) and
loads a beat only after a cycle in which the register holds 1. The MAC sees
a ready latency of two cycles, so at most two beats leave after
``mac_ready`` falls, as the interface document now states (MAC interface).
The testbench's MAC model takes every beat presented and fails a beat sent
two cycles after ``mac_ready`` was low. Three runs were added:
``ready_drop`` (``mac_ready`` low ahead of every beat position on every
member), ``ready_toggle`` (toggled every cycle under full load) and
``ready_reset`` (low in the first cycle after each reset and each rejoin).
Each fails on a drain that loads from the unregistered ``mac_ready``:

.. code-block:: text

   beat 3 sent two cycles after mac_ready was low

All fifteen bench runs, the runs at 4 and 6 members and the four-state check
pass on the new RTL, and the sign-off command's bench check passes at both
levels. The three new runs are in ``make bench`` and not in the sign-off
bench, which takes twelve runs.

=====================================  =====================  =====================
Figure                                 before                 after
=====================================  =====================  =====================
top setup at SS on mac_ready           -68.6 ps (sign-off)    no longer a port path
                                                              of the drain's gate
partition setup at SS (whole run)      +27.1 ps               +26.0 ps
partition cells at synthesis           14,205                 13,937
throughput (bench workload)            1024.00                1024.00
=====================================  =====================  =====================

A reviewer with no part in the change was given the specification and the
change and tried to break it before the layouts were rebuilt. What it found
is in the design review (Closure review).
