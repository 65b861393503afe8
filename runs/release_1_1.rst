release_1_1: make signoff on a clean checkout of 7ef6190
=======================================================

``make signoff SIGNOFF_JOBS=6`` was run on a clean clone of commit
``7ef6190`` (release 1.1) and ended with exit 0 in 12,007 seconds. It rebuilt every level from RTL to GDS
(``lag_member``, ``lag_tx`` and ``lag_tx4``, the derivative on the
partition's hand-off folder), ran the sign-off command on each level with
``--release``, and ran the project's own checks and the hand-off views. The
partition's sign-off ran beside the tops' flows, and the two tops' sign-off
runs side by side beside the own checks, taking up to 39 GB of the machine's
47 GB.

A first attempt on ``a850554`` passed `--release --record` to the sign-off
command, which refused it at every level (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``). The
derivative's rows were then written by a whole run of its own
(signoff_lag_tx4_03), make signoff passes ``--release`` alone, and the run
was made again on ``7ef6190``.

The layouts are those of this checkout's builds: the final DEF of each level
has the same SHA-256 as in the working build (``lag_member`` 3a80ffb2...,
``lag_tx`` 8e1812ec..., the release 1.0 layouts, and ``lag_tx4`` be9c349d...).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS lag_member: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lag_tx4: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS lag_tx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` has nothing to judge in a clone that stands alone, as in CI.

The ``lag_tx`` run took 9,217 seconds to its last check (DRC, 404 of 2,016
windows), longer than the 6,200 of release 1.0 because the derivative's run
shared the machine.

=================================  ===================  ===================  ===================
Figure                             lag_member           lag_tx               lag_tx4
=================================  ===================  ===================  ===================
setup at SS, func                  +26.0 ps             +0.9 ps              +19.1 ps
hold at FF, both modes             +8.4 ps              +6.4 ps              +0.3 ps (shift)
static IR drop VDD, VSS (share)    0.86%, 0.85% (1%)    1.63%, 1.53% (2%)    1.67%, 1.70% (2%)
mutants, all and control           29 of 30, 20 of 20   29 of 30, 18 of 20   30 of 30, 20 of 20
coverage, lines and branches       99.6%, 99.0%         99.6%, 98.8%         99.6%, 98.8%
cells at synthesis                 13,937               52,231               31,674
bench throughput                   1024 bits per cycle  1024 bits per cycle  512 bits per cycle
=================================  ===================  ===================  ===================

The project's own checks
------------------------

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 4369 flops
   SCAN SHIFT PASS: 168 chains, 47703 flops
   SCAN SHIFT PASS: 104 chains, 26730 flops
   Verdict: EQUIVALENT (exit 0) ... (four times: each top and the partition with it)
   PASS flat timing func ss, func ff, shift ss, shift ff (lag_tx and lag_tx4)
   15 bench runs PASS on lag_tx, and the same 15 on lag_tx4
   PASS IR drop of both levels on VDD: 2.49% (lag_tx), 2.53% (lag_tx4), at most 3.0%
   PASS IR drop of both levels on VSS: 2.38% (lag_tx), 2.54% (lag_tx4)
   PASS clock skew across levels at SS: 54.8 ps (lag_tx), 40.5 ps (lag_tx4), at most 90 ps
   PASS clock skew across levels at FF: 39.9 ps (lag_tx), 28.4 ps (lag_tx4)
   check-targets and make handoff passed at both tops (no FAILED line in the run)

Against the README
------------------

The figures of the README's derivative table that this run measures
(setup, hold, IR, skew, mutants, coverage, cells, throughput, scan shift,
equivalence) equal those of this run. The partition's and ``lag_tx``'s
figures equal those of release 1.0, except ``lag_tx``'s control mutants
(18 of 20 as in 1.0) drawn with the later bench.
