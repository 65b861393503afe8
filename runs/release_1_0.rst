release_1_0: make signoff from a clean checkout of the release commit
=====================================================================

``make signoff SIGNOFF_JOBS=5`` was run on a clean clone of commit
``4fd3b40`` (release 1.0; the repository holds no tag for it). It rebuilt both levels from RTL to
GDS, ran the sign-off command on each level, then the project's own checks
and the hand-off views. It took 7,403 seconds (2 hours 3 minutes), with the
partition's sign-off beside the top's flow and the own checks beside the
top's sign-off, and a CI run (``ci_e86d608``) and a DRC-only run of the top
on the same machine. Every step passed and the target returned 0.

The layouts are those of the flows of commit ``3bbdb09``: the flows are
deterministic, and the final figures of both levels equal those of that
build line for line.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS lag_member: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lag_tx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` has nothing to judge in a clone that stands alone, as in CI. The
top's run took 6,200 seconds, most of it in DRC (404 of the die's 2,016
windows, as the command draws them).

=====================================  ==================  ==================
Figure                                 lag_member          lag_tx
=====================================  ==================  ==================
setup at SS, func                      +26.0 ps            +0.9 ps
hold at FF, both modes                 +8.4 ps             +6.4 ps
setup at SS, shift                     +285.9 ps           +68.8 ps
static IR drop VDD, VSS (share)        0.86%, 0.85% (1%)   1.63%, 1.53% (2%)
port skew at SS, clk (at most 45 ps)                       7.5 ps
mutants, all and control               29 of 30, 20 of 20  29 of 30, 18 of 20
coverage, lines and branches           99.6%, 99.0%        99.6%, 98.8%
die area (goal)                        15,956 um2          195,880 um2
                                       (15,650 to 16,150)  (at most 202,570)
cells, buffers and ties aside          13,921              52,057
bench throughput                       1024 bits per cycle 1024 bits per cycle
=====================================  ==================  ==================

The top's worst setup path runs from a credit report register to a member
pool in the hub (+0.9 ps at SS), and its worst hold is in the same module
(+6.4 ps at FF). The mutant survivors are ``lag_member`` 23 and ``lag_tx``
13, 101 and 106, each with its reason in ``function_03``.

The project's own checks
------------------------

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 4369 flops
   SCAN SHIFT PASS: 168 chains, 47703 flops
   Verdict: EQUIVALENT (exit 0) ... (top; the partition likewise)
   PASS flat timing func ss
   PASS flat timing func ff
   PASS flat timing shift ss
   PASS flat timing shift ff
   15 bench runs PASS (workload to ready_reset)
   PASS partition utilization: 61.9% (62% within 1 point): ...
   PASS IR drop of both levels on VDD: 2.49% (at most 3.0%): partition 0.86% and top 1.63%
   PASS IR drop of both levels on VSS: 2.38% (at most 3.0%): partition 0.85% and top 1.53%
   PASS clock skew across levels at SS: 54.8 ps (at most 90 ps) over 47077 registers, ...
   PASS clock skew across levels at FF: 39.9 ps (at most 90 ps) over 47077 registers, ...
   PASS re-spray latency per member: 0: 7, 1: 7, 2: 7, 3: 7, 4: 7, 5: 7, 6: 7, 7: 7 cycles (at most 10, equal for every member)

The floorplan, channel, M6 reservation, SLVT (2.1% and 11.5%) and latency
checks passed as well. ``make handoff`` wrote the views of both levels, and
every hand-off SDC read back within 0.00 ps of the source constraints'
worst port slack, in both modes at SS, TT and FF.

Against the README
------------------

Every figure of the README's table that the release run measures is the
same in the release run: the partition's sign-off figures, the top's setup
and hold (+0.9 and +6.4 ps, from the slack check of ``top_port_figures``
on the same layout), flat timing, the skew across levels, SLVT, utilization
and the bench. The top's IR drop (1.63% and 1.53%), its mutant scores and
its die area were first measured by this run and are now in the table.

Open
----

* One gcell edge beside the hub holds one wire more than its free tracks
  after the top's global route, which the detailed route clears
  (``top_route_overflow``). It stays in signoff/pending.
* Not run: gate-level simulation beyond the sign-off command's own
  ``gatesim`` check, and a second draw of DRC windows (``--seed``).
