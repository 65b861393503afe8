routed_gate_figures: listed misses held to their pending figures
================================================================

The routed gate (``scripts/check_flow.py``, run by ``make top-routed-check``
in CI) called a miss "listed" as soon as its key stood in
``signoff/pending``, and never compared the flow's count with the figure that
the row gives. With the row ``lag_tx_global_route_overflow`` present, a flow
that left 1,817 edges over their free tracks, as the flow before commit
``3bbdb09`` did (``top_route_overflow``), would have passed CI while the row
claimed one edge. Slack rows and router-rule rows were read the same way.

Fix
---

A row that the gate relies on now opens its reason with its figure
(``-3.5 ps``, ``2 router violations``, ``1 gcell edge``), and the gate fails
when the flow does worse or when the row gives no figure in that form.

The gate reads two overflow counts from the route logs, and its lines used to
call both "gcell edges over capacity". The router's warning gives the edges
that hold more wires than their free tracks. The congestion report's total
counts wires over the capacity that the layer adjustment leaves (15% of every
layer held back), which is not the same figure. Each is now judged against
its own figure in the row, and the gate's lines name which count they show.
The ``lag_tx`` row now states both figures of the released flow. It gave one
edge and said nothing of the congestion total of 8 in the first global route.

The partition's gate in CI was given no route log and did not judge the
overflow at all. ``make member-routed-check`` and ``make
member-eco-routed-check`` pass the route logs, and CI calls them.

Results
-------

Commit ``7301f0d``, on this checkout's rebuild of the released layouts (the
routed DEFs of ``lag_member``, the ECO'd ``lag_member``, ``lag_tx`` and
``lag_tx4`` have the SHA-256 of release 1.2: ``3a80ffb2...``,
``29f2c257...``, ``8e1812ec...``, ``be9c349d...``).

.. code-block:: text

   make top-routed-check
   lag_tx: 1 gcell edges over their free tracks in build/lag_tx/5_route.log  listed
   lag_tx: congestion total of 8 over the adjusted capacity in build/lag_tx/5_route.log  listed
   ... (1 edge after every later route in 5_route, 5_clock and 5_eco)
   PASS

   make TOP_LEVEL=lag_tx4 top-routed-check
   lag_tx4: congestion total of 0 over the adjusted capacity in build/lag_tx4/5_route.log  ok
   PASS

   make member-routed-check, make member-eco-routed-check
   lag_member: congestion total of 0 over the adjusted capacity in build/lag_member/5_route.log  ok
   PASS (both)

Bad inputs, each in ``tests/cases/``:

.. list-table::
   :header-rows: 1

   * - Input
     - Gate before
     - Gate now
   * - ``route_overflow_1817.log`` (congestion total and edges of 1,817) with
       the committed ``signoff/pending``
     - PASS, both counts "listed"
     - FAIL, 1817 against the row's 8 and 1817 against its 1
   * - the same log with ``pending_overflow_no_figure`` (a row without a
       figure)
     - PASS
     - FAIL, the row gives no figure in either form
   * - ``flow_figures_negative.txt`` (setup -12.5 ps at SS) and
       ``flow_drc_short.rpt`` with ``pending_flow_slack`` (rows of -5.0 ps
       and a rules row without a figure)
     - PASS
     - FAIL on the setup row and on the rules row; the hold miss of -1.5 ps
       within its row of -1.5 ps is listed

Open
----

The overflow at ``lag_tx`` stays a miss against the specification and stays
in ``signoff/pending`` with both figures. The gate's command lines for the
bad inputs are run by hand and are not part of CI.
