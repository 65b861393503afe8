ci_807d4ff: CI on a clean clone of 807d4ff
==========================================

``.ci/run`` on a fresh clone of commit ``807d4ff`` with an empty HOME:
19 of 19 steps passed in 2,350 seconds (tools, flow_member, routed_member,
derivative_tx4, scan_shift_tx4, place_top, flow_top, routed_tx,
floorplan_check, equivalence, scan_shift, four_state, bench_runs,
function_member, function_tx, function_tx4, early_member, early_tx4,
early_tx). A release run in another clone and a whole sign-off run of
``lag_tx4`` ran on the machine at the same time, so the time is longer than
the 1,044 seconds of ci_ebd0044.

New against ci_ebd0044: the derivative's function checks run in full (lock,
design, bench, coverage and mutants), its early sign-off checks judge its
placed DEF, and its placed netlist shifts through every chain::

  scan shift on a netlist written from build/lag_tx4/3_place.odb
  SCAN SHIFT PASS: 104 chains, 26730 flops
  SIGNOFF PARTIAL lag_tx4 (not signed off): 4 passed; not applicable: lock; ...

``lock`` has nothing to compare in a clone that stands alone, as in every CI
run. The derivative's equivalence and its route are not in CI; they are run
by ``make signoff``.
