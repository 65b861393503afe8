release_1_2: make signoff on a clean checkout of 0914483
========================================================

``make signoff SIGNOFF_JOBS=6`` was run on a clean clone of commit
``0914483`` (release 1.2) and ended with exit 0 in 10,452 seconds. It rebuilt
the released partition and both tops from their sources (the partition's
synthesis reads ``rtl/`` with the ECO patch reversed), made the first-error
capture ECO on the partition's routed database (``make member-eco``), wrote
the ECO'd partition's hand-off views and both tops' merged GDS and views on
them, and ran the sign-off command with ``--release`` on the ECO'd partition
(``signoff/lag_member_eco.toml``, with its frozen check) and on both tops,
whose level is the ECO'd partition. It then ran the project's own checks:
equivalence, scan shift, flat timing, the bench at both tops, the targets
check and the hand-off read-back.

The partition's sign-off ran beside the tops' flows, and the two tops'
sign-off runs side by side beside the own checks. While their routing checks
ran together, the machine's free memory fell to about 1 GB of 47 GB, and a
separate sign-off run of the working tree (``lag_tx``, only the checks that
its earlier run had not finished) was stopped to make room. That run gave no
result, and the release run's own ``lag_tx`` run judged those checks.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS lag_member: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS lag_tx4: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS lag_tx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` has nothing to judge in a clone that stands alone, as in CI. The
partition's run is that of the ECO'd layout and carries the frozen check
(ports, pins, pin order, outline, placement and clock tree: 0 changes beyond
the generated except list). ``record`` passed at every level against the
rows of ``runs/signoff.csv`` on that commit, 20 of 20 figures each. The
``lag_tx`` rows are those of release 1.1, and its figures on the ECO'd
partition lie within 2% of them (power 541.5 mW against 540.8 mW). The
``lag_tx`` run took 7,539 s to its last check (DRC, 404 of 2,016 windows).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, this run
     - Release 1.1 and the working build
   * - ``lag_member`` base ``6_final.def``
     - ``3a80ffb229b2f2b8...``
     - equal
   * - ``lag_tx`` ``6_final.def``
     - ``8e1812ecb2febfbb...``
     - equal
   * - ``lag_tx4`` ``6_final.def``
     - ``be9c349da94ff38e...``
     - equal
   * - ``lag_member`` ECO'd ``6_final.def``
     - ``29f2c2576123b912...``
     - equal to the working build (no ECO in 1.1)
   * - ``lag_member`` LEF, base and ECO'd
     - ``848e76a20e105083...``
     - equal to release 1.1's

The ECO stage rebuilt from committed files gave the same database as the
working build, so its figures are those of ``eco_lag_member_02``: 495 cells
added, 98 removed, none moved, 58 resized, 794 nets rerouted and 198 spare
cells in 22 groups. ``make member-eco-compare`` listed 704 Liberty arcs that
moved by more than 1 ps, in 1,389 tables of 8,672 at each corner.

Figures
-------

=================================  ===================  ===================  ===================
Figure                             lag_member (ECO'd)   lag_tx               lag_tx4
=================================  ===================  ===================  ===================
setup at SS, func                  +26.6 ps             +0.9 ps              +19.1 ps
hold at FF, both modes             +8.5 ps              +6.4 ps              +0.3 ps (shift)
static IR drop VDD, VSS (share)    0.86%, 0.85% (1%)    1.63%, 1.53% (2%)    1.67%, 1.70% (2%)
mutants, all and control           29 of 30, 20 of 20   29 of 30, 18 of 20   30 of 30, 20 of 20
coverage, lines and branches       99.6%, 99.0%         99.6%, 98.8%         99.6%, 98.8%
cells at synthesis                 13,943               52,231               31,674
bench throughput                   1024 bits per cycle  1024 bits per cycle  512 bits per cycle
power (sign-off's own estimate)    64.1 mW              541.5 mW             270.4 mW
=================================  ===================  ===================  ===================

The ``lag_tx`` survivors are 13 (all) and 101 and 106 (control), as in
release 1.1, whose reasons are in ``function_03``. The partition's survivor
is 23 (``mutant_member23_proof``).

The project's own checks
------------------------

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... three times: the ECO'd partition, lag_tx, lag_tx4
   SCAN SHIFT PASS: 16 chains, 4415 flops
   SCAN SHIFT PASS: 168 chains, 48071 flops
   SCAN SHIFT PASS: 104 chains, 26914 flops
   PASS flat timing func ss, func ff, shift ss, shift ff (lag_tx and lag_tx4)
   15 bench runs PASS on lag_tx, and the same 15 on lag_tx4
   PASS partition utilization: 62.3% (62% within 1 point)
   PASS IR drop of both levels on VDD: 2.49% (lag_tx), 2.53% (lag_tx4), at most 3.0%
   PASS IR drop of both levels on VSS: 2.38% (lag_tx), 2.54% (lag_tx4)
   PASS clock skew across levels at SS: 53.8 ps (lag_tx), 39.6 ps (lag_tx4), at most 90 ps
   PASS clock skew across levels at FF: 39.4 ps (lag_tx), 28.1 ps (lag_tx4)
   PASS re-spray latency per member: 7 cycles on every member at both tops
   check-targets and make handoff passed at both tops (no FAILED line in the run)

Flat timing gave +2.0 ps setup at SS and +1.2 ps hold at FF in both modes at
``lag_tx``, and +17.3 ps setup, +2.7 ps hold (func) and +0.5 ps hold (shift)
at ``lag_tx4``, the figures of ``tops_eco_01``. The hand-off's 48 port slack
rows at each top read back with 0.00 ps of difference from the source
constraints. The tops' merged GDS files of this run differ from the working
build's in their header bytes (the stream's date), and were not compared
further.

Against the README
------------------

The release 1.1 figures of the README's table for ``lag_tx`` and ``lag_tx4``
equal those of this run, which adds power (not in the table). The partition's figures move from the
released layout's to the ECO'd layout's: setup +26.6 ps (+26.0 before), hold
+8.5 ps (+8.4), utilization 62.3% (61.9%) and 13,943 cells at synthesis
(13,937).

Not run
-------

- The base partition's own sign-off, since release 1.2 hands off the ECO'd
  partition. The base layout's DEF equals release 1.1's, which was signed
  off there.
- A review draw with another seed at any level.
