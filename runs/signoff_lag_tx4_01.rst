signoff_lag_tx4_01: first whole sign-off run of the derivative lag_tx4
=====================================================================

``signoff run signoff/lag_tx4.toml -j 8 --out build/signoff/lag_tx4`` on the
layout of the flow of commit ``fbbc800`` (build/lag_tx4, outline 354.24 x
276.48 um), with the partition's hand-off folder from ``make member-handoff``
and the partition's own run ``signoff run signoff/lag_member.toml``
(SIGNOFF PASS lag_member, 29 passed) on the same GDS.

Verdict: **SIGNOFF FAIL lag_tx4 (not signed off): 25 passed; failed: bench,
coverage, mutants, gatesim, record.** Every layout, timing, power, IR, DRC,
LVS, equivalence, levels and goals item passed; the one cause of every miss
is one bench run.

Failing lines (excerpts of the run's output)::

  FAIL  bench        15 of 16 items passed, 538 s
        fail run/test=credit_timeout: BENCH FAIL, after: credit_timeout: the far end
        stops credit reports on member 3's link alone under full traffic, then sends
        reports on link 0 alone, then on every link
  ERROR mutants      0 of 1 items passed, 595 s
        error run: with no mutant on, run test=credit_timeout of lag_tx4_tb does not pass
  FAIL  gatesim      22 of 24 items passed, 919 s
        fail synth/test=credit_timeout: fails from seed1, seed2, seed3, ones
        fail final/test=credit_timeout: fails from seed1, seed2, seed3, ones

The bench log of the run shows, among its first errors::

  ERROR member 2 failed unexpectedly (mac_link_reset), cycle 45199
  ERROR member 3 failed unexpectedly (mac_link_reset), cycle 45199
  ERROR hub live mask 00000001 after the re-spray with reports on link 0 alone

Diagnosis, open: the run was written for eight members, where reports on
link 0 alone leave enough surviving members to carry the re-spray. At four
members, members 2 and 3 time out together, so the run's expectation of the
live mask does not hold as written. Whether the bench's expectation or the
design's behaviour at four members is wrong has not been decided; the same
failure at the synthesized and final netlists points to the run, not to the
layout. Coverage and mutants fail because they need every run to pass with
no mutant on.

Fix: not made. The run stays in the bench as a listed miss, and CI judges
only the derivative's design checks until it is settled.
