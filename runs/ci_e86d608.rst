ci_e86d608: CI on the closure layouts
=====================================

``.ci/run`` was run on a clean clone of commit ``e86d608`` with an empty
``HOME``, beside the top's whole sign-off run of the release on five cores.
It is the first CI run with the new clock balance stage, the pins two tracks
apart, the limited setup repair on global routes and the bench runs beyond
the sign-off bench. Every step passed, 15 of 15, in 1,452 seconds (24
minutes 12 seconds).

.. code-block:: text

   == routed_tx
   lag_tx:slack:setup/func/SS                     2.0 ps  ok
   lag_tx:slack:setup/func/FF                   240.4 ps  ok
   lag_tx:slack:hold/func/SS                     20.4 ps  ok
   lag_tx:slack:hold/func/FF                      5.5 ps  ok
   lag_tx:routing 0 router violations, 0 not listed
   PASS
   PASS core_reset fails with the narrow training rule: the port reset still holds 2000 cycles after a core reset in which links 00000001 trained and dropped
   PASS core_reset fails with the in_reset training rule: the port reset still holds 2000 cycles after a core reset in which links 11111111 trained and dropped
   PASS  mutants      2 of 2 items passed, 966 s
   15 passed, 0 failed

The mutant check of the top (966 s, beside the flows) is the longest step.
