top_eco_clock_01: clock trunk balance on the routed top (not kept)
==================================================================

In the routed top of commit 9025064 the taps of rows 0 and 1 arrive about
55 ps after those of rows 2 and 3 at SS. The tree stage places the trunk
with equal wire to every tap, but the router does not keep the trunk's
double-width rule on this kit. It writes every trunk wire at the least
width, without the rule's spacing (its warning is in
``tools/log_excerpts.rst``).

In the extracted parasitics the wire from the root buffer to the branch of
rows 0 and 1 measures 3,985 ohm along its path, against 1,951 ohm to the
branch of rows 2 and 3. The first runs south through the crowded hub and
takes 18 um of M3 and 22 um of M5 on the way, where the other stays on M7.

The trial script ``flow/top/eco_clock.tcl`` (commit e2405b3, removed in
the next commits) read the tap arrivals on extracted wires, put buffers
ahead of the two taps of the earlier branch until the gap at SS was closed
to within half a buffer, routed the changed nets, and ran the route stage's
own repair on extracted parasitics. It added three ``BUFx12f`` (49.8 ps at
SS against a gap of 52.3 ps).

==============================  ==================  ==================
Figure (flow)                   routed top          with the balance
==============================  ==================  ==================
Tap outputs, rows 0 to 3, SS    333, 342, 280, 278  346, 351, 331, 329
Tap outputs, rows 0 to 3, FF    226, 231, 180, 179  240, 240, 212, 211
Spread of the groups, SS / FF   75.9 / 59.2 ps      34.3 / 36.9 ps
Setup WNS / TNS at SS (ps)      -37.1 / -368.1      -72.9 / -429.6
Hold WNS at FF (ps)             -17.0               -2.2
Cells (no taps or fillers)      88,519              90,387
==============================  ==================  ==================

The tree was better balanced, but the worst setup moved to ``mac_ready`` of
member 3 in row 1. The port budgets count from the mean clock arrival of the
top's registers, and with rows 2 and 3 later that mean moved later, while
rows 0 and 1, whose partitions capture ``mac_ready`` through their drain's
clock gate, stayed where they were. The shift of the clocks also cost 1,865
hold buffers in the repair. The balance was therefore not kept. It should
come back together with a boundary register on ``mac_ready`` in the
partition, after which the port paths no longer span the two branches'
difference, or with a trunk that the router cannot take through the hub.
