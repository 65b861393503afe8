# Temagami-LAG

Temagami-LAG is the transmit side of one bonded switch port in ASAP7 at 900 ps
(1.11 GHz). Two 512-bit flit streams from the switch core are sprayed over
eight 100G member links. Every member keeps each flit in a replay buffer of
SRAM until the far end acknowledges it, and a failed member's unacknowledged
flits are sprayed again over the survivors. The top level `lag_tx` holds the
hub and the corridor of the spine, and eight mirrored copies of the hardened
partition `lag_member`, each with nine 256x64 and one 256x32 SRAM macro.
A four-member derivative, `lag_tx4` (512 bits per cycle), is built on the
same released partition as a third level.

![Routed top level](doc/images/lag_tx_routed.png)

The routed top level (release 1.0, commit `4fd3b40`): four pairs of
partitions on the spine, west copies mirrored, with the hub and corridor
routed between them.

## Targets and results

The figures are those of release 1.2, commit `0914483`, whose `make signoff`
on a clean checkout gave SIGNOFF PASS at all three levels (run `release_1_2`),
and of the sign-off rows in `runs/signoff.csv` that the run compared against.
The partition is the ECO'd layout of release 1.2. The layouts of `lag_tx` and
`lag_tx4` have the same SHA-256 as in release 1.1, and `lag_tx`'s as in
release 1.0, so a figure that the 1.2 record does not repeat names the run
that measured it. Flat timing was run again on the same layouts at commit
`bc0b254`, with the SRAM hold check derated as inside the partition
(`flat_sram_derate_01`). Run records are in `runs/` under their names.
Figures on SRAM paths are estimates, because the kit's SRAM model is typical
only and is derated by 10%.

| Target (the specification's) | `lag_member` | `lag_tx` | `lag_tx4` |
|---|---|---|---|
| Setup, 900 ps at SS with 5% OCV and 27 ps uncertainty | +26.6 ps | +0.9 ps | +19.1 ps |
| Hold at FF, 8 ps uncertainty, both modes | +8.5 ps | +6.4 ps | +0.3 ps (shift) |
| Flat timing across levels, setup at SS and hold at FF (`flat_sram_derate_01`) | | +2.0 ps, +1.2 ps; into SRAM pins +94.8 ps, +22.6 ps | +17.3 ps, +0.5 ps in shift; into SRAM pins +94.8 ps, +22.6 ps |
| Port budgets (ingress 360 ps, MAC 450 ps, ring 4 ns) | | worst port path +39.3 ps setup at SS, +8.1 ps hold at FF (`top_port_figures`) | |
| Throughput, at least 1022 bits per cycle (511 at four members) | 1024 bits per cycle | 1024 | 512 |
| Re-spray read latency at most 10 cycles, equal for every member | 7, spread 0 | 7 on members 0 to 7, spread 0 | 7 on members 0 to 3, spread 0 |
| Credit return latency at most 7 cycles | 5 | 5 | 5 |
| Partition utilization 62% routed, within one point | 62.3% | | |
| Die area (goals 15,650 to 16,150 um2 and at most 202,570 um2) | 15,956 um2, 123.12 x 129.60 um (`release_1_0`) | 195,880 um2, 354.24 x 552.96 um (`release_1_0`) | 97,940 um2, 354.24 x 276.48 um (`lag_tx4_outline`) |
| Channels at most 10 um | | 8.64 um (`release_1_0`) | 8.64 um (`flat_lag_tx4_01`) |
| Layers M1-M6 and M1-M7, one M6 track in three reserved | held (`release_1_0`) | held (`release_1_0`) | held (`flat_lag_tx4_01`) |
| No global-route overflow | none (`routed_gate_figures`) | one gcell edge over its free tracks, and a congestion total of 8 over the adjusted capacity in the first global route (`routed_gate_figures`) | none (`lag_tx4_outline`) |
| SLVT at most 32% of cells | 2.2% | 11.5% | 7.8% (`flat_lag_tx4_01`) |
| Static IR drop, 1.0% partition and 2.0% top, 3% in all | 0.86% VDD, 0.85% VSS | 1.63%, 1.53%; sums 2.49%, 2.38% | 1.67%, 1.70%; sums 2.53%, 2.54% |
| Clock skew across levels (own bound, 90 ps) | | 53.8 ps at SS, 39.4 ps at FF | 39.6 ps at SS, 28.1 ps at FF |
| Mutants, 85% of all and 70% of control | 29 of 30, 20 of 20 | 29 of 30, 18 of 20 | 30 of 30, 20 of 20 |
| Coverage, 90% of lines and branches | 99.6%, 99.0% | 99.6%, 98.8% | 99.6%, 98.8% |
| Cells at synthesis (planned size, cells limit) | 13,943 (14,200, 28,400) | 52,231 in the spine (52,300, 104,600) | 31,674 (31,700, 56,000) |

An empty cell is a figure that is not measured at that level. The release
1.0 and 1.1 tables, the derivative's figures before 1.1 and the earlier notes
on the state of the project are kept in the records `history`,
`release_1_1` and `release_1_0` in `runs/`.

## Releases

The repository holds no tags, so each release is cited by its commit.

| Release | Commit | What it holds | Runs that signed it off |
|---|---|---|---|
| RTL freeze | `f243120` (RTL files of `2216bf4`) | frozen RTL and outlines | `rtl_freeze` |
| 1.0 | `4fd3b40` | `lag_member` and `lag_tx`, signed off, hand-off views | `release_1_0`: SIGNOFF PASS for both levels |
| 1.1 | `7ef6190` | 1.0 and the four-member derivative `lag_tx4`, signed off, hand-off views | `release_1_1`: SIGNOFF PASS for `lag_member`, `lag_tx` and `lag_tx4` in `make signoff` on a clean checkout, every own check passed |
| 1.2 | `0914483` | 1.1 with the member register `ERROR_CAPTURE` added to `lag_member` by a functional ECO on its routed layout (495 cells added, 98 removed, none moved, 794 nets rerouted, 198 spare cells); outline, pins, LEF and both tops' layouts as released | `release_1_2`: SIGNOFF PASS for the ECO'd `lag_member` (with its frozen check), `lag_tx` and `lag_tx4` in `make signoff` on a clean checkout, every own check passed |

## RTL freeze

The RTL was frozen at commit `f243120`, with the RTL files of `2216bf4`, and
from then on an RTL change needs a reason from a report, a review or a
failing test (`rtl_freeze`). Two changes have been made since.

- `mac_ready` is registered at the partition boundary (commit `34e5289`),
  because the top missed setup on it (`function_mac_ready`). With it the
  outlines were reopened once to bring the routed partition to 62%
  (`member_outline_285`), and they are fixed again at 123.12 x 129.60 um for
  the partition and 354.24 x 552.96 um for `lag_tx`.
- `ERROR_CAPTURE` (release 1.2) records where the first uncorrectable read
  was. `UNCORRECTED` and `SIDEBAND_ERRORS` count uncorrectable codewords but
  say nothing of where they were, so a failing SRAM row or column cannot be
  told from scattered upsets. The change is made on the released partition's
  routed layout, and the outline, the pins and the layouts of both tops stay
  as released (Temagami-LAG specification, section Error capture).

## State

All three levels are signed off in release 1.2 (`release_1_2`), with GDS,
LEF, Liberty at SS, TT and FF, netlists, SPEF and an SDC per mode and corner
built by `make handoff`. The partition handed off is the ECO'd layout, made
by `make member-eco` on the released routed database (`eco_lag_member_02`):
495 cells added, 98 removed, none moved, 58 resized by threshold alone, 794
nets rerouted and 198 spare cells in 22 groups. Its LEF equals release
1.1's, and both tops keep release 1.1's routed DEFs. The integration notes
say which views changed and what integration redoes. These items are open.

- One gcell edge beside the hub holds one wire more than its free tracks
  after the top's global route, which the detailed route clears with no
  violation, and the first global route's congestion report totals 8 over
  the capacity that the layer adjustment leaves (`top_route_overflow`,
  `routed_gate_figures`). Both figures stand in `signoff/pending`, and the
  routed gate fails a flow that does worse than either.
- The review draw of mutants with seed 7 passes at `lag_tx`, 27 of 30 and
  20 of 20 in control logic on the bench of main (`mutants_seed7_tx_02`,
  where the pin check aimed at survivor 96 caught it). Its survivors 2, 5
  and 18 are argued and not proved (`mutants_seed7_proofs`). At `lag_tx4`
  the seed-7 draw was 25 of 30 on the release's bench; with the checks added
  after it on main it passes, 29 of 30 and 19 of 20, with survivors 7 and 100
  (`bench_seed7_02`).
- The partition's mutant survivor 23 (the member ring node's core reset) has
  no bench check, and the equivalence tool gave no answer on it in either
  direction (`mutant_member23_proof`).
- The sign-off's twelve bench runs took 37.7 s against the 40 s that the
  design files give them (`error_capture_bench`), and the checks added after
  release 1.2 add 4.3% of cycles at `lag_tx` (`bench_seed7_02`), so a loaded
  machine can push the bench check over its budget.
- The bench's white-box probe of the capture cycle runs in the simulator of
  `make bench` only, since the sign-off also simulates netlists that keep no
  internal names (`error_capture_bench`).
- No gate-level simulation is run beyond the sign-off command's own check
  (`release_1_0`).

## Building and testing

The project needs the sign-off command `signoff`, which judges every level
and whose SIGNOFF PASS alone counts as signed off. It also needs OpenROAD,
KLayout, Verilator, Python 3, `rumur` for the protocol models (Debian
package rumur) and the ASAP7 platform under `$FLOW_HOME`. The team's
synthesis, layout, simulation and equivalence tools, their versions and the
step that each runs are listed in `tools/`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI: function checks at every level, the flow at full size through routing and GDS with the routed gate, early sign-off checks on each placed level, floorplan and scan checks, equivalence and the scan shift |
| `make member-final member-abstract` | the released partition from its sources to GDS, and its LEF and timing views |
| `make member-eco`, `make eco-report` | the first-error capture ECO on the released partition's routed layout, its clock leaf report and picture |
| `make MEMBER_VARIANT=eco member-handoff`, `make TOP_LEVEL=LEVEL top-member-eco` | the ECO'd partition's hand-off views, and a top's merged GDS and views on them |
| `make top-final` | the top from RTL to GDS, with the partitions merged |
| `make handoff` | the hand-off views under `build/handoff/` (`TOP_LEVEL=lag_tx4` selects the derivative, as for every top target) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level, and the project's own checks |
| `make flat-timing`, `make check-targets` | flat timing across the levels, and the targets that the sign-off command does not measure |
| `make scan-shift`, `make equivalence` | a shift through every scan chain, and equivalence of each routed netlist with its RTL |
| `make bench`, `make bench-tx4`, `make bench-members`, `make bench-xcheck` | the testbench runs, the same on `lag_tx4`, the runs at 4 and 6 members, and the four-state check after reset |
| `make model` | the two protocol models (outside CI) |

The design is described in `doc/`: the Temagami-LAG specification,
interface, timing across levels, design review and integration notes, and
the protocol models. `build/` holds every generated file and is never
committed.
