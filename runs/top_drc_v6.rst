top_drc_v6: cut pitch of the spine's M5 to M8 supply vias
=========================================================

The top's whole run ``signoff_lag_tx_03`` failed DRC on one rule:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 10888 s
           fail rule/V6.S.1-2-3: 680 of 'Min. spacing between V6 : 45nm' at (172.27, 331.30) in lag_tx, ...

Every marker lay in the spine, in the via stacks that join the top's M5
straps to its M8 mesh. Their connection (``add_pdn_connect -layers {M5 M8}``)
had no cut pitch, so the power grid generator placed its V6 cuts closer than
the deck's 45 nm. The M6 to M7 arrays over the partitions already had a
pitch of their own. The connection now places its cuts at 78 nm (commit
``a800ccf``).

DRC alone was judged on the layout of commit ``3bbdb09`` with
``signoff run signoff/lag_tx.toml --only drc -j 4`` and an output folder of
its own, before the whole run:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3776 s
           fail pending/rule/V6.S.1-2-3: nothing fails under the pending row lag_tx:drc:rule/V6.S.1-2-3: remove the row
           note: the deck ran on 404 of the die's 2016 windows; --seed draws others
           note: 248028 markers lie in 16 rules that stock blocks break too, and are not judged

The one failing item is the row for the old miss, read when the run
started, and the row is removed.

=======================  ==================  ==================
Figure                   signoff_lag_tx_03   commit 3bbdb09
=======================  ==================  ==================
V6.S.1-2-3 markers       680                 0
windows judged           not recorded        404 of 2,016
=======================  ==================  ==================

The run judged a sample of windows, as the command does, so a marker
outside them would show only in another draw (``--seed``).
