signoff_lag_member_05: the partition judged again for the derivative
===================================================================

``signoff run signoff/lag_member.toml -j 5`` on the partition rebuilt from
commit ``6ac5113`` (``make member-final member-abstract member-handoff``).
The partition's RTL and flow are those of release 1.0, and its routed DEF
equals release 1.0's (sha256 ``3a80ffb2...``, as in lag_tx4_d1_rebuild). The
run serves as the level run of ``lag_tx4``'s sign-off. It took 25 minutes.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1275 s
   PASS  drc          3 of 3 items passed, 1287 s
   PASS  gatesim      24 of 24 items passed, 1359 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lag_member: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of release 1.0: setup +26.0 ps at SS, hold +8.4 ps
at FF, IR drop 0.86% on VDD and 0.85% on VSS, mutants 29 of 30 and 20 of 20,
coverage 99.6% of lines and 99.0% of branches, 13,937 cells at synthesis.
