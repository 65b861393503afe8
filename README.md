# Temagami-LAG

Temagami-LAG is the transmit side of one bonded switch port in ASAP7 at 900 ps
(1.11 GHz). Two 512-bit flit streams from the switch core are sprayed over
eight 100G member links. Every member keeps each flit in a replay buffer of
SRAM until the far end acknowledges it, and a failed member's unacknowledged
flits are sprayed again over the survivors. The top level `lag_tx` holds the
hub and the corridor of the spine, and eight mirrored copies of the hardened
partition `lag_member`, each with nine 256x64 and one 256x32 SRAM macro.

![Routed top level](doc/images/lag_tx_routed.png)

The routed top level (run `signoff_lag_tx_03`): four pairs of partitions on
the spine, west copies mirrored, with the hub and corridor routed between
them.

## Targets and results

Layout figures come from the flows of commit `e4c415f` (partition) and
`5127a36` (top), the whole sign-off runs of both levels
(`runs/signoff_lag_member_02.rst`, `runs/signoff_lag_tx_03.rst`), flat
timing across both levels (`runs/flat_final_04.rst`) and the testbench runs
of `runs/function_02.rst`. Every SRAM path rests on the kit's typical-only
SRAM model with a 10% derate, so those figures are estimates.

| Target (the specification's) | Partition `lag_member` | Top `lag_tx` and flat | Run |
|---|---|---|---|
| 900 ps at SS with 5% OCV, 27 ps setup uncertainty | +27.1 ps, signed off | -68.6 ps top (28 port paths), -46.1 ps flat | `signoff_lag_member_02`, `signoff_lag_tx_03`, `flat_final_04` |
| Hold at FF, 8 ps uncertainty, both modes | +7.2 ps, signed off | met at the top in both modes; flat -2.0 ps on 6 `mac_ready` paths | as above |
| Throughput at least 1022 bits per cycle | 1024.00 | | bench `test=workload` |
| Re-spray read latency at most 10 cycles, equal for every member | 7 on every member, spread 0 | | bench `test=link_down` |
| Credit return latency at most 7 cycles | 5 | | bench `test=registers` |
| Partition utilization 62%, routed | 58.9% (15 rows, the shortest that keeps the long side on the spine) | | `signoff_lag_member_02` |
| Channels at most 10 um | | 8.64 um | `make check-targets` |
| Partition M1-M6, top M1-M7, one M6 track in three reserved | held, 0 router violations | held, 0 router violations; the global route's repair step leaves an overflow of 49 | `signoff_lag_tx_03` |
| SLVT at most 32% of cells | 5.5% | 18.4% | `make check-targets` |
| Static IR drop, 3% per rail (1.0% partition, 2.0% top) | 0.86% VDD, 0.84% VSS | 1.23% VDD, 1.31% VSS; sums 2.09% and 2.15% | `signoff_lag_member_02`, `signoff_lag_tx_03` |
| Clock skew across levels (own bound, 90 ps) | | 153.0 ps at SS, 110.2 ps at FF | `flat_final_04` |
| Mutants, 26 of 30 and 14 of 20 | 28 and 20 | 29 and 17 | `signoff_lag_member_02`, `signoff_lag_tx_03` |
| Coverage, 90% of lines and branches | 99.6% and 99.0% | 99.6% and 98.8% | as above |
| Planned size, 33,000 cells per partition and 38,000 in the spine | 14,205 at synthesis | 52,321 at synthesis | `runs/signoff.csv` |

## State

The partition is signed off: its whole `signoff run` gives SIGNOFF PASS at
the targets above (`runs/signoff_lag_member_02.rst`). The top is not signed
off. Its whole run (`runs/signoff_lag_tx_03.rst`) ran to the end in both
modes and at every corner. Setup at SS misses by -68.6 ps on 28 port paths,
and DRC finds 680 V6 spacing markers in the spine's supply via stacks. Hold
is met in both modes, the static IR drop is within the top's share, and the
timing audit behind the sdc, exceptions, constrained and clocks checks
passes. Every miss stands in `signoff/pending` with its figure, and the main
causes are these.

* Setup at SS fails on 28 port paths: the eight `mac_ready` inputs, 14
  ingress data inputs into the hub's skid registers, and a few paths between
  the hub and the partitions. `mac_ready` is the one partition input without
  a boundary register (it enables the drain's clock gate), and the router
  keeps the clock trunk at its least width and takes the branch toward rows
  0 and 1 through the hub, which clocks those rows about 55 ps after rows 2
  and 3. A balance of the trunk by buffers closed that gap but cost setup on
  `mac_ready` (`runs/top_eco_clock_01.rst`), so it waits for a boundary
  register on `mac_ready`.
* Flat timing across both levels misses setup on the same paths and hold at
  FF by 2.0 ps on `mac_ready`, and the clock skew across levels is over its
  bound, from the same unequal branches.
* The top's M5 to M8 supply via stacks in the spine have no cut pitch of
  their own, so their V6 cuts stand closer than the deck's 45 nm.
* The global route's incremental step after the setup repair leaves an
  overflow of 49 in the spine, which the detailed route then clears.

This pass fixed the top's static IR drop (from 20.7% to 1.23%,
`runs/top_ir_grid.rst`), the scan inputs' shift-mode hold on the routed top
(an ECO stage, `runs/top_eco_shift_01.rst`), and the slew misses.

RTL freeze is declared at tag `rtl-freeze` (see below). Both levels have GDS,
LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC, built by `make handoff`.
`signoff` is the project's sign-off command and a tool that the project needs;
only its SIGNOFF PASS counts as signed off. The tools that run each step, and
their versions, are listed in `tools/README.rst`.

### RTL freeze

The RTL was frozen at the commit tagged `rtl-freeze`, with the RTL files of
`2216bf4`. From then on an RTL change needs a reason from a report, a review
or a failing test. The outlines are fixed with it.

| Level | Die and core (um) | Utilization |
|---|---|---|
| `lag_member` | 129.168 x 129.60, core equal to the die | 58.9% routed |
| `lag_tx` | 366.336 x 552.96, core equal to the die | 72.6% routed, partitions as macros (`signoff_lag_tx_03`) |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the specification: function, pipeline, memories, credits, failure, floorplan, clocks, power and budgets |
| `doc/interface.rst` | ports, handshakes, ring frames and registers, and the outcome wherever requests meet |
| `doc/timing.rst` | flat timing across both levels, the re-spray read slack and latency of every member |
| `doc/design_review.rst` | faults found in the plan, their fixes, and the test or run that covers each |
| `doc/models.rst` | the two protocol models, what they check, leave out and found |
| `doc/integration.rst` | notes for chip integration and the hand-off views |
| `runs/` | the run table (`runs/runs.csv`), the sign-off figures (`runs/signoff.csv`) and a record of each run that decided something |
| `tools/README.rst` | which tool runs each step, and their versions |

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD, KLayout, Verilator,
Python 3 and the team's synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, with the ASAP7 platform under `$FLOW_HOME`. The
protocol models need `rumur` (Debian package rumur).

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI: sign-off's lock, design, bench, coverage and mutant checks at both levels, the flow at full size through routing and GDS with the routed gate (`scripts/check_flow.py`), the early sign-off checks on each placed level, the floorplan and scan check, equivalence, the scan shift and the four-state simulation |
| `make member-final member-abstract` | the partition from RTL to GDS, and its LEF and timing views |
| `make top-final` | the top from RTL to GDS, with the partitions merged |
| `make handoff` | the hand-off views of both levels under `build/handoff/` |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level, and the project's own checks |
| `make flat-timing`, `make check-targets` | flat timing across both levels, and the targets that the sign-off command does not measure |
| `make scan-shift`, `make equivalence` | a shift through every scan chain, and equivalence of each routed netlist with its RTL |
| `make bench`, `make bench-members`, `make bench-xcheck` | the testbench runs, the runs at 4 and 6 members, and the four-state check after reset |
| `make model` | the two protocol models (outside CI) |

`build/` holds every generated file and is never committed.
