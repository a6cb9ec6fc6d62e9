# Gather datatype engine

The gather datatype engine of a 400G HPC NIC turns a send work request into host reads and packed 64-byte output
beats. The driver compiles each noncontiguous datatype into a list of 64-bit interval entries (offset, length,
repeat, stride). The engine walks the list, issues host reads and packs the fragments, four per beat, into an
AXI4-Stream packet. It is implemented in ASAP7 on OpenROAD-flow-scripts at 980 ps for stepping A0, to be raised to
940 ps for stepping B0 by timing ECO rounds on the frozen database.

![final layout](runs/08/final.png)

The picture shows the final database of run 08 (after the first ECO round) with routing and fill: cache banks at the west corners, the input
buffer and the fragment queue macros in rows along the north and south edges, control in the west band and the
crossbar east of it.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, A0, `func` at SS | 980 ps, setup and hold met | setup WNS -53.5 ps, TNS -0.98 ns (65 endpoints; run 07 before the ECO: -44.2 ps, 56 endpoints); hold +16.8 ps (sign-off, final extraction), open | 08 |
| core clock, A0, `func` at FF | hold met | setup +259.4 ps, hold -1.9 ps on one SRAM write-data pin (sign-off; run 07: +2.3 ps), open | 08 |
| `shift` at SS and FF | 10 ns, setup and hold met | setup +7,498 ps and +7,678 ps, hold +16.8 ps and -1.9 ps (sign-off), open | 08 |
| core clock, A0, after the clock tree | setup and hold met | setup +0.3 ps at SS; hold +11.0 ps at SS, +9.0 ps at FF (placement parasitics) | 06 |
| core clock, B0 | 940 ps after ECO | placed -62.7 ps (ideal clocks, run 02); after the tree -39.7 ps, TNS -8.3 ns (run 06); routed -84.2 ps, TNS -12.4 ns at SS before the ECO (run 07), -93.5 ps, TNS -9.1 ns after its first round (final extraction) | 08 |
| throughput, 16-byte fragments | 522 Gb/s at 980 ps | 522.4 Gb/s (RTL) | 01 |
| throughput, 8-byte fragments | 261 Gb/s at 980 ps | 261.2 Gb/s (RTL) | 01 |
| throughput, 129-byte contiguous fragments | one beat a cycle | 120 beats in 122 cycles (RTL) | 01 |
| latency, read data to output | 10 core cycles | 5 cycles (RTL) | 01 |
| mutants caught | 85% | 86.7% (26 of 30) with the extra next-cycle run; 83.3% by the design's own twelve runs, which bind at a release | 08 |
| line and branch coverage | 90% | 99.8% and 99.7% | 08 |
| clock insertion and spread, core_clk | none stated | 297 to 532 ps at SS (spread 235 ps), 186 to 334 ps at FF, over all registers and macro clock pins | 08 |
| clock insertion and spread, apb_clk | none stated | 123 to 165 ps at SS, 75 to 99 ps at FF | 08 |
| clock-pin slew, port registers' arrival | 60 ps at TT; within 30 ps of the mean | 45.2 ps; port skew 20.6 ps (sign-off) | 08 |
| data-pin slew | 320 ps at every corner | 23 pins over at SS, 14 at TT, 13 at FF (run 07: 250 at SS), open | 08 |
| placed instances | about 50,000 | 112,462 cells and 20 macros, open | 08 |
| starting utilization | 47% | 47.3% at the floorplan; 53.3% of the core after the ECO | 08 |
| SLVT share | 32% of cells | 0.5% | 08 |
| core and die area | none stated | core 272.16 x 168.48 um (45,854 um2), die 274.32 x 170.64 um | 08 |
| global routing overflow, M1 to M7 | none | none (M2 52% of its reduced capacity, total 32%) | 06 |
| router violations | none | none (run 07: eight passes; run 08's ECO: four passes); sign-off's routing check passes | 08 |
| DRC and LVS | clean | both pass, with the 5.4 um mesh | 08 |
| static IR drop | 2% per rail | VDD 1.78% (12.5 mV), VSS 1.76% (12.3 mV) with the M8 and M9 mesh at 5.4 um (run 07 with 21.6 um: 3.55% and 3.48%) | 08 |
| power on the workload | none stated | 187.5 mW at TT over the 1,595 ns workload run (macros 144.5, clock 17.1, leakage 2.7), sign-off estimate | 08 |

Runs are recorded in `runs/` (table in `runs/index.rst`). Open items stand in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 4e35bdd (the range-end multiply in 4-bit slices), the last change that a placed
timing report called for. From here on an RTL change needs a reason from a report, a review or a failing test.
Coverage runs in CI from the freeze on.

## Status

Not signed off. Run 08 is the first ECO round (`make eco`) on run 07's fully routed database, with the whole
`signoff run` on its result in both modes at SS, TT and FF (record in `runs/08_eco_round_1.rst`). Routing, DRC,
LVS, the static drop (1.78% and 1.76% with the M8 and M9 mesh at 5.4 um), equivalence, the RTL comparison,
crossings, gate simulation, clocks, power and the mutant score pass. Open: setup at SS by 53.5 ps on 65
endpoints, hold at FF by 1.9 ps on one SRAM write-data pin, and 23 pins over the slew limit at SS (250 before
the round). The round's repair judged every net that it examined or created by its pins alone (the resizer
uses wire load models when no estimate is loaded, EST-0027), so it missed the long SRAM write-data wires and
built a long-wire buffer with 36 loads that now carries the worst path. The next round needs one parasitic
source for the whole repair (see the run record); it has not been written or run. Scan shift
through all 16 chains and the four-state simulation pass on the final netlist.

Run 09 (`runs/09_repair_margins.rst`) rebuilt the flow from an empty build folder on a new machine: the
placement came out as run 02's to the digit. The tree and global routing now repair with margins that runs 06
to 08 measured between each estimate and the next (setup 50 ps after the tree, setup 45 ps, hold 15 ps and
slew at 65% of the limit after global routing; hold repair keeps setup at or above zero). After global routing
its estimate reads setup +27.9 ps and hold +7.5 ps at 980 ps, and -12.1 ps at 940 ps, against +0.1 ps, +10.0
ps and -39.6 ps in run 06. Its detailed route, ECO and sign-off have not run, so the figures above are still
run 08's.

The ECO's router runs pass by pass: one incremental pass for the nets without wires, then passes only where
violations are left (about 1.5 hours on this block, since the router's own checker finds some 1,700 markers
over the whole untouched route after a fresh read, which the sign-off's deck does not). The block is about
twice the planned instance count at NFRAG = 4 (see the specification, Synthesized size). Every open item is in
`signoff/pending` with its figure.

## Flow

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place` | OpenROAD-flow-scripts stages, each redone only when the content of its inputs changes |
| `make cts`, `grt`, `route`, `finish` | clock tree, global route, detailed route, fill and GDS; the tree and global route repair with the margins of `CTS_SETTINGS` and `ROUTE_SETTINGS`, the latter in `flow/grt_post.tcl`; `DRT_LAST_ITERATION=N` stops the router after pass N |
| `make eco` | timing ECO on the routed database with its extraction (`flow/eco.tcl`: repair, legalization of the changed cells, pass-by-pass route of the changed nets), then the M8 and M9 mesh at 5.4 um (`flow/power_mesh.tcl`), final report and GDS; its `6_final` is the design's final database |
| `make ci-flow` | the flow through placement, both modes' flow checks, `signoff run --early` and the floorplan check |
| `make timing`, `congestion`, `picture` | placed timing at 980 and 940 ps, a global-route estimate, the layout picture |
| `make signoff` | every stage to the GDS and the ECO, then `signoff run` and the own scripts below on the final database |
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
