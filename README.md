# Temagami-LAG

Temagami-LAG is the transmit side of one bonded switch port in ASAP7 at 900 ps
(1.11 GHz). Two 512-bit flit streams from the switch core are sprayed over
eight 100G member links. Every member keeps each flit in a replay buffer of
SRAM until the far end acknowledges it, and a failed member's unacknowledged
flits are sprayed again over the survivors. The top level `lag_tx` holds the
hub and the corridor of the spine, and eight mirrored copies of the hardened
partition `lag_member`, each with nine 256x64 and one 256x32 SRAM macro.

![Placed top level](doc/images/lag_tx_placed.png)

The placed top level: four pairs of partitions stacked on the spine, with the
hub and corridor placed along the spine (run `top_place_40chains`).

## Targets and results

Figures are from a clean build of commit `9b3ce6b` by `.ci/run` (layout
runs `member_place_9b3ce6b` and `top_place_9b3ce6b` in `runs/runs.csv`) and
from the sign-off command's bench and mutant checks recorded in
`runs/function_01.rst`. Layout figures are at placement, with ideal clocks
and the SRAMs' typical-only timing derated by 10%, so they are estimates until
the clock tree and routing exist.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 900 ps at SS with 5% OCV, 27 ps setup uncertainty | partition +56.9 ps, top +7.4 ps setup slack at placement | `member_place_9b3ce6b`, `top_place_9b3ce6b` |
| Hold at FF, 8 ps uncertainty | not run (no clock tree yet) | |
| Throughput at least 1022 bits per cycle | 1024.00 | bench `test=workload` |
| Re-spray read latency at most 10 cycles, equal for every member | 7 cycles on every member, spread 0 | bench `test=link_down` |
| Credit return latency at most 7 cycles | 5 cycles on every member | bench `test=registers` |
| Partition utilization 62% on the routed partition | 53.9% placed; routed not measured | `member_place_9b3ce6b` |
| Channels between partitions at most 10 um | 8.64 um | floorplan check |
| Layers: partition M1-M6, top M1-M7, one M6 track in three reserved | held at both levels | floorplan check |
| SLVT at most 32% of cells | partition 9.5%, top 7.7% at placement | `member_place_9b3ce6b`, `top_place_9b3ce6b` |
| Static IR drop at most 3% per rail (1.0% partition, 2.0% top) | not run | |
| Planned size: 33,000 cells per partition, 38,000 in the spine | 14,215 and 52,050 at synthesis | `member_place_9b3ce6b`, `top_place_9b3ce6b` |
| Mutants: 26 of 30 and 14 of 20 at each level | partition 28 and 19, top 27 and 17 | `function_01` |

## State

The design is not signed off. The RTL of both levels, the testbench, the
two protocol models, the constraints of both modes and the flow through
placement at full size are in place. CI runs the sign-off command's lock,
design, bench and mutant checks at both levels, the flow at full size through
placement, the command's early checks on each placed level, the project's
floorplan and scan check, and a four-state simulation. Open items stand in
`signoff/pending` with their figures.

Not yet done: the clock trees, routing, GDS, the partition's timing views at
the typical and fast corners, a whole `signoff run` at either level, flat
timing across both levels, IR drop, equivalence of the placed netlists, and
RTL freeze. The partition synthesizes to 42% of the planned cells, so its
outline was shortened from 19 to 16 rows of 8.64 um before RTL freeze (run
records `member_place_outline_129p6` and `member_place_16rows`); the top's
hub and corridor come to 137% of the planned 38,000 cells. Neither was padded
or cut.

`signoff` is the project's sign-off command and a tool that the project
needs; only its SIGNOFF PASS counts as signed off. The tools that run each
step, and their versions, are listed in `tools/README.rst`.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the specification: function, pipeline, memories, credits, failure, floorplan, clocks, power and budgets |
| `doc/interface.rst` | ports, handshakes, ring frames and registers, and the outcome wherever requests meet |
| `doc/design_review.rst` | faults found in the plan, their fixes, and the test or run that covers each |
| `doc/models.rst` | the two protocol models, what they check, leave out and found |
| `doc/integration.rst` | notes for chip integration |
| `runs/` | one table of the layout runs (`runs/runs.csv`) and a record of each run that decided something |
| `tools/README.rst` | which tool runs each step, and their versions |

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD, Verilator,
Python 3 and the team's synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, with the ASAP7 platform under `$FLOW_HOME`. The
protocol models need `rumur` (Debian package rumur).

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI: sign-off's function checks at both levels, the flow at full size, the early sign-off checks on each placed level, the floorplan check and the four-state simulation |
| `make place` | synthesis, floorplan and placement of the partition, its abstract, then the top |
| `make top-check` | the floorplan and scan check of both placed levels |
| `make bench` | every testbench run in the simulator |
| `make bench-members` | the runs at 4 and 6 members |
| `make bench-xcheck` | the four-state check that no control output is unknown after reset |
| `make model` | the two protocol models (outside CI) |
| `signoff run signoff/lag_tx.toml` | the sign-off command on the top; `signoff/lag_member.toml` for the partition |

`build/` holds every generated file and is never committed.
