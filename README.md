# Gather datatype engine

The gather datatype engine of a 400G HPC NIC turns a send work request into host reads and packed 64-byte output
beats. The driver compiles each noncontiguous datatype into a list of 64-bit interval entries (offset, length,
repeat, stride). The engine walks the list, issues host reads and packs the fragments, four per beat, into an
AXI4-Stream packet. It is implemented in ASAP7 on OpenROAD-flow-scripts at 980 ps for stepping A0, to be raised to
940 ps for stepping B0 by timing ECO rounds on the frozen database.

![final layout by unit](runs/10/floorplan.png)

The picture shows the final database of run 10 drawn by `make floorplan-picture`, without routing or the M8
and M9 mesh: cells coloured by unit, macros outlined and pins by interface. The cache banks and the input-buffer
and fragment-queue macros lie in rows along the north and south edges, control in the west band and the
crossbar east of it. The routed picture is in the run record (`runs/10/final.png`).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, A0, `func` at SS | 980 ps, setup and hold met | setup +21.2 ps, TNS 0; hold +18.8 ps (sign-off, final extraction; run 08: -53.5 ps) | 10 |
| core clock, A0, `func` at FF | hold met | setup +253.9 ps, hold +6.9 ps (sign-off; TT: +183.0 ps and +12.2 ps) | 10 |
| `shift` at SS and FF | 10 ns, setup and hold met | setup +7,481 ps and +7,694 ps, hold +18.8 ps and +6.9 ps (sign-off) | 10 |
| core clock, A0, after the clock tree | setup and hold met | setup +9.6 ps, hold +9.0 ps over both corners (placement parasitics) | 09 |
| core clock, B0 | 940 ps after ECO | placed -62.7 ps (ideal clocks, run 02); at global route -12.1 ps (estimate, run 09); routed -18.8 ps, TNS -0.2 ns at SS (final extraction, after the post-route repair) | 10 |
| throughput, 16-byte fragments | 522 Gb/s at 980 ps | 522.4 Gb/s (RTL) | 01 |
| throughput, 8-byte fragments | 261 Gb/s at 980 ps | 261.2 Gb/s (RTL) | 01 |
| throughput, 129-byte contiguous fragments | one beat a cycle | 120 beats in 122 cycles (RTL) | 01 |
| latency, read data to output | 10 core cycles | 5 cycles (RTL) | 01 |
| mutants caught | 85% | 86.7% (26 of 30) by the design's own twelve runs, the next-cycle host run among them; control logic 19 of 20 (`signoff run --only design,bench,coverage,mutants`) | 11 |
| line and branch coverage | 90% | 99.8% and 99.7% | 10 |
| clock insertion and spread, core_clk | none stated | 302 to 532 ps at SS (spread 230 ps), 190 to 332 ps at FF, over all registers and macro clock pins | 10 |
| clock insertion and spread, apb_clk | none stated | 123 to 165 ps at SS, 74 to 98 ps at FF | 10 |
| clock-pin slew, port registers' arrival | 60 ps at TT; within 30 ps of the mean | 46.6 ps; port skew 26.6 ps at SS (sign-off) | 10 |
| data-pin slew | 320 ps at every corner | 8 pins over at SS, none at TT or FF (run 08: 23 at SS), open | 10 |
| placed instances | about 50,000 estimated; plan corrected after the first synthesis to about 115,000 (103,500 to 126,500) | 114,086: 114,066 cells and 20 macros | 10 |
| starting utilization | 47% | 47.3% at the floorplan | 10 |
| SLVT share | 32% of cells | 0.8% (881 cells) | 10 |
| core and die area | none stated | core 272.16 x 168.48 um (45,854 um2), die 274.32 x 170.64 um | 10 |
| global routing overflow, M1 to M7 | none | none (M2 52.19% of its reduced capacity, total 32.43%) | 09 |
| router violations | none | none (six passes; the post-route repair's route two passes); sign-off's routing check passes | 10 |
| DRC and LVS | clean | both pass, with the 5.4 um mesh | 10 |
| static IR drop | 2% per rail | VDD 1.78% (12.5 mV), VSS 1.76% (12.3 mV) with the M8 and M9 mesh at 5.4 um (run 07 with 21.6 um: 3.55% and 3.48%) | 10 |
| power on the workload | none stated | 187.6 mW at TT over the 1,595 ns workload run, sign-off estimate (run 08: 187.5 mW) | 10 |

Runs are recorded in `runs/` (table in `runs/index.rst`). Open items stand in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 4e35bdd (the range-end multiply in 4-bit slices), the last change that a placed
timing report called for. From here on an RTL change needs a reason from a report, a review or a failing test.
Coverage runs in CI from the freeze on.

## Status

Not signed off. The figures in the table come from run 10 (`runs/10_full_pass.rst`) unless their row names
another run: the routed base database of run 10, after its post-route repair, met setup and hold at SS, TT and
FF in both modes, and the whole `signoff run` passed everything but the slew check (8 pins over the limit at
SS). At 940 ps (B0) that database missed setup by 18.8 ps, TNS -0.2 ns.

Run 11 (`runs/11_a0_rebuild.rst`) rebuilds the base database from synthesis with three changes. Gates with a
constant output, which hierarchical synthesis leaves where one unit drives a constant into the next and which
the resizer skips, are tied off after the floorplan; they were the cause of all eight slew pins. The SRAM
clock pins hang only on leaves that drive registers, which took the `core_clk` spread at the tree stage from
230 to 139 ps on the same estimate. The M8 and M9 mesh is built at the floorplan. The post-route repair is now
`make postroute`, and `make eco` is the B0 round. Run 11 has reached detailed routing; its post-route repair,
the whole sign-off and netlist freeze have not run yet. The mutant score now passes on the design's own twelve
runs, and the instance count lies within 10% of the plan as corrected after the first synthesis (see the
specification, Synthesized size). Every open item is in `signoff/pending` with its figure.

## Flow

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place` | OpenROAD-flow-scripts stages, each redone only when the content of its inputs changes |
| `make cts`, `grt`, `route`, `finish` | clock tree, global route, detailed route, fill and GDS; the tree and global route repair with the margins of `CTS_SETTINGS` and `ROUTE_SETTINGS`, the latter in `flow/grt_post.tcl`; `DRT_LAST_ITERATION=N` stops the router after pass N |
| `make postroute` | post-route repair of the routed database, the base flow's last stage (`flow/postroute.tcl`: repair on the extraction, changed nets estimated from placement; legalization of the changed cells; pass-by-pass route of the changed nets with the clock rules lifted), final report and GDS; its `6_final` is the base database |
| `make eco` | B0 timing ECO round at 940 ps on a copy of the base database (`flow/eco.tcl`: shared drivers of the crossbar's wall first, then sizing and Vt swap within a margin; only changed cells move; clock nets and cells held; touched nets routed pass by pass and the clock wires compared with the base); its `6_final` is the ECO database |
| `make check-frozen` | compares the ECO database with the base: macros, supply shapes, clock wires and cells, the touched count by kind against 4% and the SLVT share (`scripts/check_frozen.py`) |
| `make views` | hand-off views of both databases in `build/views/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode; listed in `doc/views.rst`) |
| `make ci-flow` | the flow through placement, both modes' flow checks, `signoff run --early` and the floorplan check |
| `make timing`, `congestion`, `picture` | placed timing at 980 and 940 ps, a global-route estimate, the layout picture |
| `make signoff` | every stage to the base and the ECO database, then both sign-offs side by side (seven threads each), the frozen-structure check, the views and the own scripts below on each database |
| `make own-scripts DB=base` or `DB=eco` | the own scripts below on one database, reports in `build/reports/base` or `build/reports/eco`; each of them takes `DB` too (base by default) |
| `make targets` | placed instances, starting utilization and SLVT share (`scripts/check_targets.py`); `make targets-test` shows the check failing on bad inputs |
| `make floorplan-picture` | picture of the final database by unit, with macros and pins and without routing (`scripts/floorplan_picture.py`, klayout through `$PYTHON_EXE`) |
| `make scan-shift`, `fourstate-final` | scan shift through every chain and the four-state simulation, on the routed netlist |
| `make clock-report` | insertion delay and skew over every register and macro clock pin at SS, TT and FF |
| `make timing-final` | setup and hold at SS and FF with the final extraction, at 980 and 940 ps |
| `make b0-headroom` | setup slack histogram at 940 ps over the crossbar and all `core_clk` endpoints, failing paths' drivers and the SLVT share, for planning the B0 rounds (`scripts/b0_headroom.tcl`) |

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
