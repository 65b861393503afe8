top_route_01: first route of the top
====================================

The first route started from the tree of run ``top_cts_balance`` with the
partition's views of 11:54 (routed, 170 ps of clock insertion at SS). The
stock sequence of repairs on the global routes added far more cells than
the placement had needed.

The repair found 27,488 nets into or over the partitions that it took to
need sharper edges, inserted 28,285 buffers for them, and then 11,069 hold
buffers for 629 ends (its messages are in ``tools/log_excerpts.rst``).

repair_design on the global routes buffers every net that crosses a
partition for slew, although no limit was broken at the placement or after
the tree, and hold repair spent 11,069 buffers on 629 ends. That run was
stopped. The route stage now repairs only setup on the global routes, and
hold stays with the tree stage. Fillers, with decaps of all three threshold
voltages, go in before the detailed route, since the router must see their
rails.

==============================  ==================
Figure                          top_route_01
==============================  ==================
Global route overflow           3 edges on M6
Router violations               0 (13 iterations)
Detailed route wall time        21 min on 4 threads
Cells (no taps or fillers)      90,342
Setup WNS / TNS at SS (ps)      -56.9 / -307.8
Hold WNS / TNS at FF (ps)       -14.6 / -1866.0
Group spread at SS / FF (ps)    66.8 / 55.1
==============================  ==================

Slack is on extracted parasitics. Every setup miss is a MAC ready input of
a partition. The hold misses at FF are between registers of different clock
gates (for example ``u_corridor.g_far.far_return_flit`` to
``u_hub.u_respray_queue.capture_flit``, -14.6 ps), once the routed branches
of the trunk differed by 27 ps. The three overflowing edges lie at the
spine edge of the west partitions in rows 0 and 1, on nets of the spine,
and the detailed route closed them. Nothing after the detailed route
repairs timing yet.
