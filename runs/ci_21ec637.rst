ci_21ec637: CI with the top's ECO stage on a clean clone
=======================================================

``.ci/run`` was run on a clean clone of commit ``21ec637`` with an empty
``HOME``, with the top's whole sign-off run ``signoff_lag_tx_03`` on five
cores beside it. It is the first CI run with the partition's split supply
lines, the top's new M9 mesh, the shift-mode ECO stage and the routed gate
that reads the ECO stage's router check. Every step passed, 14 of 14, in
24 minutes 31 seconds.

.. code-block:: text

   == routed_tx
   lag_tx:slack:setup/func/SS                   -37.1 ps  listed
   lag_tx:slack:setup/func/FF                   178.1 ps  ok
   lag_tx:slack:hold/func/SS                     20.6 ps  ok
   lag_tx:slack:hold/func/FF                    -17.1 ps  listed
   lag_tx:routing 0 router violations, 0 not listed
   PASS
   ...
   14 passed, 0 failed

   real	24m31.122s

=======================  ==========================================
Step                     Time, about (end of step)
=======================  ==========================================
partition flow to GDS    2.5 minutes
top flow to GDS          19 minutes (to placement 2, tree to GDS 18)
function checks, top     20 minutes, beside the flows (mutants 20)
early sign-off, top      17 minutes, beside the flow
equivalence, both        2.5 minutes
=======================  ==========================================

Both levels' final figures, and the top's final DEF byte for byte, equal
those of the session's own build that the sign-off runs judged, so the flow
repeats exactly with its pinned thread counts. The top's flow took 19
minutes from synthesis to GDS, against 43 in ``ci_44cc24e`` on a machine
loaded alike, and the whole run is within the 30 minutes aimed at.

The hold miss at FF that the routed gate lists is the flow's own figure on
``mac_ready``. Sign-off finds that hold met, so it stands in signoff/pending
under the project's own key ``lag_tx_flow_hold_FF``.
