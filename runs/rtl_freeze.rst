rtl_freeze: RTL freeze and the frozen outlines
==============================================

The RTL was frozen at commit ``f243120``. No run of this pass
called for an RTL change, so the RTL files are those of commit ``2216bf4``.
The outlines were fixed with it. They were reopened once later, together
with the boundary register on ``mac_ready`` (commit ``34e5289``): the
partition was narrowed to 285 sites so that its routed utilization comes to
62%, and the top's die follows from it (``member_outline_285``).

=============  ===================================  ============================
Level          Die and core (um)                    Utilization, routed
=============  ===================================  ============================
lag_member     129.168 x 129.60 (15 rows)           58.9% (``member_final_15rows``)
lag_tx         366.336 x 552.96                     72.5% (``top_route_15rows``)
=============  ===================================  ============================

=============  ===================================  ============================
Level          Outline as reopened (um)             Utilization, routed
=============  ===================================  ============================
lag_member     123.12 x 129.60 (285 sites, 15 rows) 61.9% (``signoff_lag_member_04``)
lag_tx         354.24 x 552.96                      71.5% (flow of ``3bbdb09``)
=============  ===================================  ============================

The partition's utilization counts its cells, taps and the ten SRAMs over the
core, as its sign-off run does. The top's counts its own cells (12,478 um2),
taps (454 um2) and the eight partitions (133,921 um2) over the core of
202,569 um2, computed from the routed DEF with the cells' LEF sizes and
without fill or decap cells.

Known at freeze, and left for changes with a reason from a report:

* ``mac_ready`` was the one partition input without a boundary register. It
  enabled the drain's beat register in the same cycle, against the
  specification's rule that every partition port is registered. It is
  registered since commit ``34e5289`` (``function_mac_ready``).
* Mutant survivors of the lag_tx and lag_member RTL are listed in
  ``runs/function_02.rst``. Mutant lag_tx 13 removes a reset that no port can
  observe.
