signoff_lag_member_03: the partition judged again inside the project, and the top's levels check
===============================================================================================

The top's whole run ``signoff_lag_tx_03`` failed ``levels``, because the
partition's run ``signoff_lag_member_02`` had judged the layout in a build
folder outside the project, and sign-off did not take it as the run of the
GDS that the top names. The partition's final DEF, netlist and GDS were
copied into the project's ``build/`` beside the views that the top's run had
used, and the partition was judged again with
``signoff run signoff/lag_member.toml -D layout=COPY -j 8 --record``. It
took 26 minutes and gave the same figures as ``signoff_lag_member_02``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 134 s
   PASS  ir           2 of 2 items passed, 904 s
   PASS  mutants      2 of 2 items passed, 1167 s
   SIGNOFF PASS lag_member: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's ``levels`` check alone was then run on the copies of
``signoff_lag_tx_03`` (run ``signoff_lag_tx_03_levels``, ``--only levels``,
a partial run that records nothing):

.. code-block:: text

   PASS  levels       1 of 1 items passed, 26 s
   SIGNOFF PARTIAL lag_tx (not signed off): 1 passed; not run: ...

A whole run from a clean checkout, as ``make signoff`` makes it, names the
partition's build and run at their default places inside the project, so
it needs no such copy.
