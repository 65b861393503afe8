member_outline_285: partition outline narrowed to 62% routed utilization
=======================================================================

The whole run ``signoff_lag_member_02`` judged a partition of 129.168 x
129.60 um (299 sites by 15 rows) that the routed cells, taps and macros
filled to 58.9%, against the specification's 62%. The targets check read
its utilization only as a ceiling, so it passed.

The outline stopped at 15 rows because 14 would turn the long side across
the spine, and its width was never narrowed. At 15 rows and the routed area
of that run (about 9,860 um2), 62% asks for a core near 15,900 um2, which is
285 sites of 0.432 um (123.12 um). The outline was reopened once for this,
together with the boundary register on ``mac_ready``
(``function_mac_ready``), and the top's die follows from it: two partitions
of 123.12 um, the 99.36 um spine and two 4.32 um strips give 354.24 um.

The targets check now holds the routed partition to 62% within one point.
On the routed DEF of the 299-site outline it fails:

.. code-block:: text

   FAIL partition utilization: 58.9% (62% within 1 point): cells 3091, taps 98 and 10 macros 6671 um2 over a core of 16740 um2

and on the rebuilt partition it passes:

.. code-block:: text

   PASS partition utilization: 61.9% (62% within 1 point): cells 3115, taps 98 and 10 macros 6671 um2 over a core of 15956 um2, fill and decap left out

=======================  ====================  ====================
Figure                   299 sites             285 sites
=======================  ====================  ====================
outline (um)             129.168 x 129.60      123.12 x 129.60
core (um2)               16,740                15,956
utilization, routed      58.9%                 61.9%
setup at SS (flow)       +27.1 ps              +17.1 ps
hold at FF (flow)        +7.2 ps               +8.2 ps
router violations        0                     0
top die (um)             366.336 x 552.96      354.24 x 552.96
=======================  ====================  ====================

The partition's whole run on the new outline is ``signoff_lag_member_04``
(SIGNOFF PASS, die area 15,956 um2 within the specification's 15,650 to
16,150 um2).
