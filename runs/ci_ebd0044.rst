ci_ebd0044: CI on a clean clone of ebd0044
==========================================

``.ci/run`` on a fresh clone of commit ``ebd0044`` with an empty HOME:
17 of 17 steps passed in 1,044 seconds (tools, flow_member, routed_member,
derivative_tx4, place_top, flow_top, routed_tx, floorplan_check,
equivalence, scan_shift, four_state, bench_runs, function_member,
function_tx, function_tx4, early_member, early_tx).

The derivative's steps in this run are its design checks (lock, design),
the partition's hand-off, its placement and its floorplan and scan check.
Its bench, coverage, mutants, early sign-off, equivalence and scan shift are
not in CI (runs/signoff_lag_tx4_01.rst gives the bench miss that holds them).
