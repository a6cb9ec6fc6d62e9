# Gather datatype engine

The gather datatype engine of a 400G HPC NIC turns a send work request into host reads and packed 64-byte output
beats. The driver compiles each noncontiguous datatype into a list of 64-bit interval entries (offset, length,
repeat, stride). The engine walks the list, issues host reads and packs the fragments, four per beat, into an
AXI4-Stream packet. It is implemented in ASAP7 on OpenROAD-flow-scripts at 980 ps for stepping A0, to be raised to
940 ps for stepping B0 by timing ECO rounds on the frozen database.

![placement](runs/02/placement.png)

The picture shows run 02 after detailed placement: cache banks at the west corners, the input buffer and the
fragment queue in rows along the north and south edges, control in the west band and the crossbar east of it.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, A0 | 980 ps at SS, 0.63 V, 100 C, 5% OCV | placed, ideal clocks: WNS -22.6 ps, TNS -0.06 ns | 02 |
| core clock, A0, after the clock tree | setup and hold met | setup WNS +0.3 ps at SS; hold +11.0 ps at SS, +9.5 ps at FF (placement parasitics) | 04 |
| core clock, B0 | 940 ps after ECO | after global routing and repair at 980 ps: WNS -37.1 ps, TNS -4.4 ns at SS (placement parasitics) | 05 |
| throughput, 16-byte fragments | 522 Gb/s at 980 ps | 522.4 Gb/s (RTL) | 01 |
| throughput, 8-byte fragments | 261 Gb/s at 980 ps | 261.2 Gb/s (RTL) | 01 |
| throughput, 129-byte contiguous fragments | one beat a cycle | 120 beats in 122 cycles (RTL) | 01 |
| latency, read data to output | 10 core cycles | 5 cycles (RTL) | 01 |
| mutants caught | 85% | 83.3% (25 of 30), open | CI |
| clock insertion and spread, core_clk | none stated | 230 to 373 ps at SS, spread 142 ps | 04 |
| line and branch coverage | 90% | 99.8% and 99.7% | CI |
| placed instances | about 50,000 | 110,889 cells and 20 macros after the clock tree, open | 04 |
| starting utilization | 47% | 47.3% at the floorplan | 02 |
| SLVT share | 32% of cells | 0.2% after the clock tree | 04 |
| global routing overflow, M1 to M7 | none | none (M2 47%, total 30%) | 05 |
| core clock, A0, at global routing | setup and hold met | setup +0.1 ps, hold +10.0 ps after repair (global-route parasitics) | 05 |
| router violations | none | 7,671 after two detailed-routing iterations (50,628 after one), not finished | 05 |
| core and die area | none stated | core 272.16 x 168.48 um (45,854 um2), die 274.32 x 170.64 um | 02 |
| static IR drop | 2% per rail | not run | none |
| power on the workload | none stated | not run | none |

Runs are recorded in `runs/` (table in `runs/index.rst`). Open items stand in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 4e35bdd (the range-end multiply in 4-bit slices), the last change that a placed
timing report called for. From here on an RTL change needs a reason from a report, a review or a failing test.
Coverage runs in CI from the freeze on.

## Status

Not signed off. The RTL is frozen and passes all twelve bench runs, coverage, the group rate sweep and the
four-state simulation after reset (see `doc/verification.rst`). The clock tree meets 980 ps at both corners
after the gated branches are balanced (run 04), and global routing has no overflow with timing met after repair
(run 05). Detailed routing is not finished. Two iterations took 95 minutes and left 7,671 violations, mostly M2
end-of-line rules, so no clean GDS has been written and the whole sign-off has not run yet. The
scan shift and four-state simulations pass on the netlist of that routed database. The block is about twice the planned
instance count at NFRAG = 4 (see the specification, Synthesized size).

## Flow

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place` | OpenROAD-flow-scripts stages, each redone only when the content of its inputs changes |
| `make cts`, `grt`, `route`, `finish` | clock tree, global route, detailed route, fill and GDS |
| `make ci-flow` | the flow through placement, both modes' flow checks, `signoff run --early` and the floorplan check |
| `make timing`, `congestion`, `picture` | placed timing at 980 and 940 ps, a global-route estimate, the layout picture |
| `make signoff` | every stage to the GDS, then `signoff run` and the own scripts below on the routed design |
| `make targets` | placed instances, starting utilization and SLVT share (`scripts/check_targets.py`) |
| `make scan-shift`, `fourstate-final` | scan shift through every chain and the four-state simulation, on the routed netlist |
| `make clock-report` | insertion delay and skew over every register and macro clock pin at SS and FF |

The flow uses cores 0 to 7 with eight threads. `build/` is a link to `/var/cache/gather_engine/build`, which the
Makefile creates when it is missing.

## Layout of the repository

| path | contents |
|---|---|
| rtl/ | the design, one module per file |
| macros/ | own behavioural models of the three SRAM macros |
| sim/ | simulation model of the kit's clock-gate cell for the project's own runs |
| tb/, model/, tests/cases/ | testbench, reference model, vectors written by `model/make_cases.py` |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/, Makefile | OpenROAD-flow-scripts configuration and hooks |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | records of the decisive runs |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with the ASAP7 platform in
`/opt/orfs/flow`, Yosys, Verilator, Icarus Verilog and Python 3.

## Test command

    make ci

This checks that the vectors equal the model's output, runs the group rate sweep (`model/group_rate.py`) and
the four-state simulation of the RTL (`scripts/fourstate_sim.py`), then `signoff run signoff/gather_engine.toml
--only lock,design,bench,coverage,mutants`, and last `make ci-flow`. From an empty build it takes about 30
minutes, most of it in placement. Items in `signoff/pending` report as open rather than failed.
