flat_sram_derate_01: flat timing with the SRAM hold check derated as in the partition
===================================================================================

The specification (SRAM timing) derates every SRAM timing arc by 10% at both
corners, and the partition's constraints set the SRAM cells' check derate to
1.10 early and late. The flat-timing script set ``-early 0.90 -cell_check``
on the same cells, under a comment that said it matched the partition. The
SRAM's 50 ps hold check was therefore timed as 45 ps in flat timing and as
55 ps in the partition's own sign-off, 10 ps optimistic on every hold path
into an SRAM, while the flat hold margins reported were +1.2 ps and +0.5 ps.

Fix
---

The flat-timing script sets the early check derate to 1.10 (commit
``bc0b254``). Each session now also writes the worst setup and hold slack
into the SRAM input pins of every partition copy, and the generated tables
show them. No other script sets an SRAM derate: the top's constraints derate
only the delays of cells named as typical-only, and name none.

Run
---

``make TOP_LEVEL=LEVEL MEMBER_VARIANT=eco flat-timing`` for ``lag_tx`` and
``lag_tx4``, side by side, with the scripts of ``bc0b254`` (2 threads per
session, both modes at SS and FF), on this checkout's rebuild of the
released layouts: the tops' routed DEFs ``8e1812ec...`` and ``be9c349d...``
and the ECO'd partition ``29f2c257...``, the SHA-256 of release 1.2. Every
driver had parasitics and no session had a miss. For the before column,
the func sessions at ``lag_tx`` and ``lag_tx4`` were run once more with the
previous script and a query of the same SRAM figures added by hand, which is
not committed.

Slack in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lag_tx`` before
     - ``lag_tx`` now
     - ``lag_tx4`` before
     - ``lag_tx4`` now
   * - hold into an SRAM pin, func FF
     - +32.6
     - +22.6
     - +32.6
     - +22.6
   * - hold into an SRAM pin, func SS
     - +122.5
     - +112.5
     - +122.5
     - +112.5
   * - setup into an SRAM pin, func SS
     - +94.8
     - +94.8
     - +94.8
     - +94.8
   * - setup, func SS
     - +2.0
     - +2.0
     - +17.3
     - +17.3
   * - hold, func FF
     - +1.2
     - +1.2
     - +2.7
     - +2.7
   * - hold, shift FF
     - +1.2
     - +1.2
     - +0.5
     - +0.5

The before figures of the whole design are those of ``release_1_2`` and
``tops_eco_01``. The worst SRAM hold path at FF is the address path of the
re-spray read (the stage ``sram_address`` of the re-spray table). It lost
exactly the 10 ps of the changed check, and no SRAM path limits either top.
Clock skew across levels, from the same runs' arrivals
(``scripts/check_targets.py --only clock_skew``), is 53.8 ps at SS and
39.4 ps at FF at ``lag_tx``, and 39.6 ps and 28.1 ps at ``lag_tx4``, as
before.

.. code-block:: text

   PASS flat timing func ss     (each top)
   PASS flat timing func ff
   PASS flat timing shift ss
   PASS flat timing shift ff
   func_ff: setup_worst 238.9 hold_worst 1.2 open_misses 0 sram_setup_worst 472.6 sram_hold_worst 22.6   (lag_tx)
   shift_ff: setup_worst 480.4 hold_worst 0.5 open_misses 0 sram_setup_worst 9572.6 sram_hold_worst 22.6 (lag_tx4)

The timing document's tables (``doc/timing_tables.rst`` and
``doc/timing_tables_lag_tx4.rst``) were copied from these runs' generated
tables.

Not run
-------

Flat timing on the partition before its ECO, ``make check-targets`` in full (its IR check reads
sign-off reports that this checkout does not hold) and the sign-off command.
No level's sign-off reads flat timing, so none is affected.

The placed stand-ins (``make TOP_LEVEL=lag_tx4 FLAT_SOURCE=placed
flat-timing``, ideal clocks and no wires, as in ``flat_placed_01``) were run
once with the new script to see that it still runs there. Setup is met in
both modes, and hold at FF fails at 2,088 endpoints in func (2,100 in shift)
by up to 16.7 ps, the SRAM inputs that have no hold buffers before the clock
tree, as ``flat_placed_01`` found with 13.8 ps under the old derate. The
placed stand-ins are a bring-up aid and are not part of CI or of ``make
signoff``.
