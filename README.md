# Gather datatype engine

The gather datatype engine of a 400G HPC NIC turns a send work request into host reads and packed 64-byte output
beats. The driver compiles each noncontiguous datatype into a list of 64-bit interval entries (offset, length,
repeat, stride). The engine walks the list, issues host reads and packs the fragments, four per beat, into an
AXI4-Stream packet. It is implemented in ASAP7 on OpenROAD-flow-scripts at 980 ps for stepping A0, to be raised to
940 ps for stepping B0 by timing ECO rounds on the frozen database.

![final layout](runs/06/final.png)

The picture shows the final database of run 06 with routing and fill: cache banks at the west corners, the input
buffer and the fragment queue macros in rows along the north and south edges, control in the west band and the
crossbar east of it.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, A0, `func` at SS | 980 ps, setup and hold met | setup WNS -33.0 ps, TNS -0.45 ns (53 endpoints); hold +15.9 ps (sign-off, final extraction), open | 06 |
| core clock, A0, `func` at FF | hold met | setup +263.7 ps, hold +1.6 ps (sign-off) | 06 |
| `shift` at SS and FF | 10 ns, setup and hold met | setup +7,494 ps and +7,673 ps, hold +15.9 ps and +1.6 ps (sign-off) | 06 |
| core clock, A0, after the clock tree | setup and hold met | setup +0.3 ps at SS; hold +11.0 ps at SS, +9.0 ps at FF (placement parasitics) | 06 |
| core clock, B0 | 940 ps after ECO | placed -62.7 ps (ideal clocks, run 02); after the tree -39.7 ps, TNS -8.3 ns; routed -73.0 ps, TNS -11.9 ns at SS (final extraction) | 06 |
| throughput, 16-byte fragments | 522 Gb/s at 980 ps | 522.4 Gb/s (RTL) | 01 |
| throughput, 8-byte fragments | 261 Gb/s at 980 ps | 261.2 Gb/s (RTL) | 01 |
| throughput, 129-byte contiguous fragments | one beat a cycle | 120 beats in 122 cycles (RTL) | 01 |
| latency, read data to output | 10 core cycles | 5 cycles (RTL) | 01 |
| mutants caught | 85% | 83.3% (25 of 30), open | 06 |
| line and branch coverage | 90% | 99.8% and 99.7% | 06 |
| clock insertion and spread, core_clk | none stated | 292 to 531 ps at SS (spread 238 ps), 182 to 332 ps at FF, over all registers and macro clock pins | 06 |
| clock insertion and spread, apb_clk | none stated | 122 to 164 ps at SS, 74 to 98 ps at FF | 06 |
| clock-pin slew, port registers' arrival | 60 ps at TT; within 30 ps of the mean | 45.0 ps; port skew 22.2 ps (sign-off) | 06 |
| placed instances | about 50,000 | 112,398 cells and 20 macros, open | 06 |
| starting utilization | 47% | 47.3% at the floorplan; 53% of the core after routing | 06 |
| SLVT share | 32% of cells | 0.4% | 06 |
| core and die area | none stated | core 272.16 x 168.48 um (45,854 um2), die 274.32 x 170.64 um | 06 |
| global routing overflow, M1 to M7 | none | none (M2 52% of its reduced capacity, total 32%) | 06 |
| router violations | none | 4,179 after two passes (router stopped); sign-off's own check counts 3,597, open | 06 |
| DRC and LVS | clean | DRC: 7 of 10 items fail (90 markers in 101 windows); LVS: 173 shorts, open | 06 |
| static IR drop | 2% per rail | VDD 3.55% (24.9 mV), VSS 3.48% (24.3 mV), open | 06 |
| power on the workload | none stated | 187.5 mW at TT over the 1,595 ns workload run (macros 144.5, clock 17.1, leakage 2.7), sign-off estimate | 06 |

Runs are recorded in `runs/` (table in `runs/index.rst`). Open items stand in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 4e35bdd (the range-end multiply in 4-bit slices), the last change that a placed
timing report called for. From here on an RTL change needs a reason from a report, a review or a failing test.
Coverage runs in CI from the freeze on.

## Status

Not signed off. Run 06 took the block from placement to the GDS and ran the whole `signoff run` on it in both
modes at both corners, for a first figure from every check (record in `runs/06_first_full_pass.rst`). The
router was stopped after two of its passes (`make finish DRT_LAST_ITERATION=1`) so that fill, the final
database and the GDS could be judged in one session; its 4,179 leftover violations make the routing, DRC and
LVS checks fail. Setup misses 980 ps by 33 ps at SS on 53 endpoints on the extracted wires, hold is met at both
corners in both modes, the static drop is 3.5% against 2% per rail, and 211 pins exceed the slew limit. Scan
shift through all 16 chains and the four-state simulation pass on the final netlist, and the gate simulations,
equivalence, the RTL comparison, crossings and power checks pass. The block is about twice the planned
instance count at NFRAG = 4 (see the specification, Synthesized size). Every open item is in
`signoff/pending` with its figure.

## Flow

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place` | OpenROAD-flow-scripts stages, each redone only when the content of its inputs changes |
| `make cts`, `grt`, `route`, `finish` | clock tree, global route, detailed route, fill and GDS; `DRT_LAST_ITERATION=N` stops the router after pass N |
| `make ci-flow` | the flow through placement, both modes' flow checks, `signoff run --early` and the floorplan check |
| `make timing`, `congestion`, `picture` | placed timing at 980 and 940 ps, a global-route estimate, the layout picture |
| `make signoff` | every stage to the GDS, then `signoff run` and the own scripts below on the routed design |
| `make targets` | placed instances, starting utilization and SLVT share (`scripts/check_targets.py`) |
| `make scan-shift`, `fourstate-final` | scan shift through every chain and the four-state simulation, on the routed netlist |
| `make clock-report` | insertion delay and skew over every register and macro clock pin at SS and FF |
| `make timing-final` | setup and hold at SS and FF with the final extraction, at 980 and 940 ps |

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
