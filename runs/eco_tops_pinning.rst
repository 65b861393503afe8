eco_tops_pinning: the released layouts held under the partition's ECO, and the tops' stage on it
================================================================================================

Runs on the work tree of commit ``aef44e6`` with the flow changes of this
record (``flow/member.mk``, ``flow/top.mk``, ``flow/handoff.mk``,
``scripts/checks.mk``, ``scripts/scan_shift/scan.mk``,
``scripts/handoff/compare_views.py`` and the two tops' sign-off
configurations), with 4 threads for synthesis, layout sessions and flat
timing. No whole sign-off run and no top layout from scratch was made.

Released layouts
----------------

rtl/ now holds the first-error capture, so the partition's synthesis reads
``build/lag_member/base_rtl/rtl``, a copy of rtl/ with
``eco/lag_member_error_capture.patch`` reversed. All 18 files of the copy
equal those of commit ``7ef6190``. The partition's synthesis stamp now lists
the copy and the patch, so synthesis ran once and gave the same netlist, and
no later stage of the partition ran. ``make member-abstract member-final``
then printed ``Nothing to be done``. With the copy as the source (the patch
already reversed), the rule stops:

.. code-block:: text

   4 out of 4 hunks FAILED
   FAIL: eco/lag_member_error_capture.patch does not reverse-apply to rtl/

The tops' synthesis read every file of rtl/. It now reads the hub's and
corridor's files, the ring node, clock gate and synchronizer, and
``lag_member.sv`` from the partition's copy. A first version left
``lag_member.sv`` out altogether. It was run in ``build/lag_tx``, gave
another netlist (52,204 cells against 52,239), and the floorplan and
placement of ``lag_tx`` ran again on it. Those files and their stamps were
put back from the build of the release 1.1 run on a clean checkout, and
every stamp was checked against its earlier hash. With ``lag_member.sv``
read from the copy, both tops synthesized into scratch folders give
netlists byte-identical to the released ones. In each top's folder the synthesis stamp changed only by
the files left out and the copy's path (same hash for ``lag_member.sv``), so
synthesis ran once more and gave the same netlist. Each later stamp was then
made alone and compared: all nine of each top (floorplan to final, GDS merge
and views) are unchanged, and ``make TOP_LEVEL=... top-final top-views``
runs no stage.

================================  ==================================================================
File                              SHA-256 after these runs (equal to release 1.1)
================================  ==================================================================
lag_member 1_synth.v              ``2d8d3c302bb9fe3171153bdf6a389e6bad463ca6afa943f371365e40e62624ff``
lag_member 6_final.def            ``3a80ffb229b2f2b89b66b97b2ab06ccbffe5347ea9bc7495589e400cfcfb9809``
lag_tx 1_synth.v                  ``8e306d888a8598d4500f0352da3e395a8a74c732dec2a1ef25489a97260940f2``
lag_tx 6_final.def                ``8e1812ecb2febfbbda0cf2406ca1a54d49b206e936f4238e6f6ebc76bcd8fcb3``
lag_tx4 1_synth.v                 ``2ed0df4244c674bbc4970162d041348777147799422b8af80fd67d54ccabce74``
lag_tx4 6_final.def               ``be9c349da94ff38ee316dfa8640b108df8c909e032aca6d0db7bae682191f9c3``
================================  ==================================================================

``make member-handoff`` reran its six timing sessions, because the checkout
is newer than the build. Every file of ``build/handoff/lag_member`` came out
equal, and only the commit line of its MANIFEST changed.

With ``MEMBER_VARIANT=eco`` a stage of the released top refuses to run:

.. code-block:: text

   FAIL: build/lag_tx/1_synth.inputs is a stage of the released lag_tx, which MEMBER_VARIANT=eco reads but never rebuilds

The tops' stage with the released partition standing in
--------------------------------------------------------

``make TOP_LEVEL=... top-member-eco``, then ``flat-timing``, ``scan-shift``,
``check-targets``, ``handoff`` and ``handoff-tables`` with
``MEMBER_VARIANT=eco``, were run for both tops with ``MEMBER_ECO_BUILD``
pointed at ``build/lag_member`` and the output folders moved under
``build/scratch_eco``. The targets check read the release 1.1 run's sign-off
reports and bench logs. Every product equals release 1.1:

- merged GDS digests (``scripts/layout_digest.py``) ``2036af4cb9df8e6a`` for
  lag_tx and ``7e76c44ced806132`` for lag_tx4, as the released GDS;
- the tops' LEF and Liberty at SS, TT and FF, byte for byte;
- the flat timing and latency tables, as in the results of Temagami-LAG
  timing across levels and its derivative's tables (only the run folder's
  name differs);
- the clock, budget, boundary slack and scan chain tables of Temagami-LAG
  integration (sections Clocks, Port timing, Scan and Four-member
  derivative), and the read-back tables of release 1.1;
- scan shift: 168 chains and 47,703 flops, 104 chains and 26,730 flops;
- check-targets: skew across levels 54.8 and 39.9 ps (lag_tx), 40.5 and
  28.4 ps (lag_tx4) at SS and FF, every item passed.

The tops' stage on the ECO'd partition
--------------------------------------

The same targets then ran on ``build/lag_member_eco`` as it stood
(6_final.def ``0a1951327899c256``, unchanged through the runs), into
``build/lag_tx_eco``, ``build/lag_tx4_eco``, ``build/handoff/lag_member_eco``,
``build/handoff/lag_tx_eco`` and ``build/handoff/lag_tx4_eco``. The bench logs
were release 1.1's. The ECO'd partition has had no sign-off run yet.

=========================================  ===================  ===================
Figure                                     lag_tx               lag_tx4
=========================================  ===================  ===================
Scan shift, chains and flops               168, 48,071          104, 26,914
Flat setup at SS, func (release 1.1)       -6.2 ps (+2.0)       +17.2 ps (+17.0)
Flat hold at FF, func and shift            +2.1, +2.1 ps        +2.6, +0.4 ps
Skew across levels at SS and FF            53.8, 39.4 ps        39.6, 28.2 ps
Partition utilization                      62.3%                62.3%
Hand-off read-back                         within tolerance     within tolerance
=========================================  ===================  ===================

Each partition shifts 4,415 flops in 16 chains, 46 more than released.
``lag_tx`` fails flat timing at func SS on one path, from
``g_member[6].u_member/u_decode.respray_valid`` through the partition's
output to ``u_corridor.g_far.far_return_flit[141]``:

.. code-block:: text

   FAIL flat timing func ss: flat timing: 1 endpoints with negative slack that no accepted miss lists (func, ss)

Both targets checks fail on the IR drop item alone, since
``build/signoff/lag_member_eco/report.json`` does not exist yet.

``make member-eco-compare`` finds the ECO'd LEF equal to the released one,
comment lines aside, and lists the timing arcs that moved by more than
1 ps in ``build/eco_views/arcs.rst``: 786 arcs in 1,496 tables (731
tables at SS, 432 at TT, 333 at FF), the largest +44.1 ps on the
clock-to-output of ``respray_data[119]`` at SS. On the stand-in it lists
none. On a copy of the released views with one SS arc moved by 2.5 ps, one TT arc by
0.6 ps, one FF table axis changed and one pin shape of the LEF moved, it
listed the SS arc and the two FF arcs on that axis and failed on the LEF.

The partition's equivalence (``make equivalence-member``) proves the
released netlist against the copy. With ``MEMBER_VARIANT=eco`` it proves
the ECO'd netlist against rtl/, which passed. With the released netlist
standing in for the ECO'd one it failed, as it must (no answer, exit 2).
``make TOP_LEVEL=lag_tx4 equivalence-top``, which synthesizes the top again
from the narrowed file list, gave the flow's netlist and proved it
equivalent. The same target was not run for ``lag_tx``.

Sign-off configurations
-----------------------

``signoff validate`` accepts ``signoff/lag_tx.toml`` and
``signoff/lag_tx4.toml``. ``signoff run signoff/lag_tx4.toml --only
slack,electrical`` on the ECO'd hand-off passed both groups, with setup
+19.1 ps and hold +0.3 ps, the figures of release 1.1 (the partition timed by
its views). An early run of ``lag_tx4`` made before the ECO'd hand-off
existed noted that the partition had no Liberty yet and left its paths
unjudged, so an early run of a top needs that hand-off built first.

Not run: ``make signoff``, the sign-off command on the ECO'd partition, on
``lag_tx`` or whole on ``lag_tx4``, the bench on the new RTL, and CI.
