ci_44cc24e: CI through detailed routing on a clean clone
========================================================

``.ci/run`` was run on a clean clone of commit ``44cc24e`` with an empty
``HOME``. It was the first CI run that takes both levels through clock tree,
detailed routing and GDS, gates each routed level with
``scripts/check_flow.py``, and proves both routed netlists equal to their RTL.
Every step passed, 13 of 13, in 75 minutes 53 seconds. The machine was
running a whole sign-off run of the top with four cores beside it, so the
times are longer than on an idle machine.

.. code-block:: text

   == routed_tx
   lag_tx:slack:setup/func/SS                   -49.8 ps  listed
   lag_tx:slack:setup/func/FF                   161.9 ps  ok
   lag_tx:slack:hold/func/SS                     10.2 ps  ok
   lag_tx:slack:hold/func/FF                      2.0 ps  ok
   lag_tx:routing 0 router violations, 0 not listed
   PASS
   ...
   13 passed, 0 failed

   real	75m53.091s

=======================  ==========================================
Step                     Time, about
=======================  ==========================================
partition flow to GDS    5 minutes
top flow to GDS          43 minutes (detailed route and repair 33)
early sign-off, top      13 minutes
equivalence, both        8 minutes
=======================  ==========================================

The routed figures of both levels came out identical to those of the
session's own build (partition +20.3 ps setup and +5.9 ps hold, top -49.8 ps
and +2.0 ps), so the flow repeats exactly with its pinned thread counts.

The run is more than twice the 30 minutes aimed at, and the top's detailed
route sets it. Commit ``96f03ec`` then started the early sign-off checks in
the background as soon as each placed DEF exists, which takes them off the
critical path. That change was tested on a stand-in script, not by a second
run of the whole CI.
