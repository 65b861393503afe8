lag_tx4_handoff: hand-off views of the derivative and their read-back
====================================================================

Run: ``make TOP_LEVEL=lag_tx4 handoff`` and ``make TOP_LEVEL=lag_tx4
handoff-tables`` on the routed ``lag_tx4`` built from commit ``6ac5113`` (the
partition from its hand-off folder). The first attempt stopped in the
read-back step, whose script still took its levels from a fixed list
(``unrecognized arguments: --levels lag_member lag_tx4``). The read-back and
table scripts now take the levels from make, and the tables count the port's
chains from the top's LEF (commit ``a98c833``). ``make handoff-tables`` for
``lag_tx`` regenerates doc/handoff unchanged.

The folder build/handoff/lag_tx4 holds lag_tx4.gds (partitions merged),
lag_tx4.lef (``MACRO lag_tx4``, 354.24 x 276.48 um, 2,128 signal pins),
Liberty at SS, TT and FF (``cell ("lag_tx4")``), the routed netlist, SPEF,
six SDC files and readback.rst, with a MANIFEST of their SHA-256 sums.

Each hand-off SDC is written with the port delays resolved to numbers, one
corner per session, and read back in a session of its own. Every port of both
levels reads back within 0.00 ps of the source constraints (tolerance
0.5 ps). The top's rows of the read-back:

.. code-block:: text

   
   ==========  =====  ======  ===============  ===========  =============  ===============
   Level       Mode   Corner  Ports and check  Source (ps)  Hand-off (ps)  Difference (ps)
   lag_tx4     func   SS      input setup      46.05        46.05          0.00
   lag_tx4     func   SS      input hold       25.84        25.84          0.00
   lag_tx4     func   SS      output setup     66.12        66.12          0.00
   lag_tx4     func   SS      output hold      120.11       120.11         0.00
   lag_tx4     func   TT      input setup      178.72       178.72         0.00
   lag_tx4     func   TT      input hold       15.13        15.13          0.00
   lag_tx4     func   TT      output setup     183.67       183.67         0.00
   lag_tx4     func   TT      output hold      78.91        78.91          0.00
   lag_tx4     func   FF      input setup      248.75       248.75         0.00
   lag_tx4     func   FF      input hold       5.14         5.14           0.00
   lag_tx4     func   FF      output setup     251.42       251.42         0.00
   lag_tx4     func   FF      output hold      56.01        56.01          0.00
   lag_tx4     shift  SS      input setup      783.86       783.86         0.00
   lag_tx4     shift  SS      input hold       22.89        22.89          0.00
   lag_tx4     shift  SS      output setup     5551.95      5551.95        0.00
   lag_tx4     shift  SS      output hold      106.43       106.43         0.00
   lag_tx4     shift  TT      input setup      822.94       822.94         0.00
   lag_tx4     shift  TT      input hold       13.91        13.91          0.00
   lag_tx4     shift  TT      output setup     5683.02      5683.02        0.00
   lag_tx4     shift  TT      output hold      66.19        66.19          0.00
   lag_tx4     shift  FF      input setup      844.44       844.44         0.00
   lag_tx4     shift  FF      input hold       2.96         2.96           0.00
   lag_tx4     shift  FF      output setup     5751.58      5751.58        0.00
   lag_tx4     shift  FF      output hold      43.46        43.46          0.00

The integration tables are doc/handoff_lag_tx4 (budgets, boundary slack,
clock arrival and scan chains), included by the integration notes' section
on the derivative.
