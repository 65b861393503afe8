signoff_lag_tx_02: whole sign-off run of the top with the new grids, stopped
============================================================================

``signoff run signoff/lag_tx.toml -j 5 --record`` was started at 19:43 on
a copy of the top built by the flow of commit ``9025064`` (new M9 mesh, on
the partition with split M6 supply lines), with the partition's views and
its run ``signoff_lag_member_02`` given by ``-D``. It ran beside a CI run and
a second whole run of the top (``signoff_lag_tx_03``), and the machine ran
out of memory 40 minutes in: the kernel stopped one of the routing check's
tile sessions (14 GB), so ``routing`` ended in an error. The run was then
stopped, and its figures are not in ``runs/signoff.csv``.

.. code-block:: text

   ERROR routing      5 of 6 items passed, 2374 s
           error rules: openroad exited with -9: ...; see .../routing/tile17-3.log
   FAIL  slack        32 of 37 items passed, 1406 s
           fail pending/hold/func/FF: nothing fails under the pending row lag_tx:slack:hold/func/FF: remove the row
           fail setup/func/SS: -0.068615 ns (at least 0), mac_ready[6] to g_member[6].u_member/mac_ready; 27 of 30437 endpoints miss
           fail hold/shift/SS: -0.027032 ns (at least 0), scan_in[8] to u_hub.u_pick.g_source[2].stored[91]$_DFF_P_/SI; 5 of 30600 endpoints miss
   FAIL  electrical   13 of 14 items passed, 1399 s
           fail pending/slew/*: nothing fails under the pending row lag_tx:electrical:slew/*: remove the row

What it judged before it stopped: the slew misses and the hold miss at FF in
func mode of ``signoff_lag_tx_01`` are gone, setup at SS misses by -68.6 ps
on port paths, and shift-mode hold still misses on a few scan inputs by up
to -27.0 ps. The shift-mode ECO stage followed (``top_eco_shift_01``), and
``signoff_lag_tx_03`` judged the layout with it. Since then at most one
whole run of the top goes at a time, and CI waits for its routing check.
