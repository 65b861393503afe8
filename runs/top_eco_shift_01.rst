top_eco_shift_01: shift-mode hold repair on the routed top
==========================================================

The top repairs hold in shift mode once, at the clock tree stage. The first
whole sign-off run of the top (``signoff_lag_tx_01``) then found shift-mode
hold misses of -57 to -70 ps on ``scan_in[8]``, and in the routed top of
commit 9025064 the router's own repair reads -49.4 ps in shift mode, on 40
endpoints (its messages are in ``tools/log_excerpts.rst``).

A stage between the route and the final stage now repairs hold on the
routed database in a session of shift mode (``flow/top/eco.tcl``), with the
router's own repair on extracted parasitics.

The first try repaired every endpoint with a 6 ps margin. It met shift-mode
hold, but the 40 endpoints include the eight ``mac_ready`` inputs, whose
hold window is the same in both modes, and the repair added four or five
hold buffers to each, which func-mode setup at SS cannot afford. With the
margin it also buffered thousands of scan links that were already met.

The stage that was kept leaves every data pin other than a scan input out
of the session's hold checks, keeps the ``mac_ready`` nets untouched, and
repairs with the 2 ps margin of the clock tree stage. The router's check
after it is written to ``5_eco.drc.rpt`` for the routed gate.

==============================  ==============  ==============  ==============
Figure (flow, final stage)      route stage     first try       kept stage
==============================  ==============  ==============  ==============
Setup WNS / TNS at SS (ps)      -37.1 / -368.1  -158.3 / -1020  -37.1 / -368.6
Hold WNS at FF, func (ps)       -17.0           +8.2            -17.1
Hold WNS in shift mode (ps)     -49.4           +8.2            +7.3 (scan
                                                                inputs only)
Hold buffers added              none            2,964           788
Router violations after         0               0               0
Cells (no taps or fillers)      88,519          91,483          89,307
==============================  ==============  ==============  ==============

The stage takes under a minute. The remaining func-mode hold miss at FF is
``mac_ready`` of the partitions in rows 0 and 1, which the stage leaves to a
change of that port (see ``signoff_lag_tx_03``).
