# Gather datatype engine

The gather datatype engine of a 400G HPC NIC turns a send work request into host reads and packed 64-byte output
beats. The driver compiles each noncontiguous datatype into a list of 64-bit interval entries (offset, length,
repeat, stride). The engine walks the list, issues host reads and packs the fragments, four per beat, into an
AXI4-Stream packet. It is implemented in ASAP7 on OpenROAD-flow-scripts at 980 ps for stepping A0, to be raised to
940 ps for stepping B0 by timing ECO rounds on the frozen database.

![final layout by unit](runs/13/floorplan.png)

The picture shows the A0 base database of run 13, the release run, drawn by `make floorplan-picture`, without
routing or the M8 and M9 mesh: cells coloured by unit, macros outlined and pins by interface. The cache banks
and the input-buffer and fragment-queue macros lie in rows along the north and south edges, control in the west
band and the crossbar east of it. The routed picture is in the run record (`runs/13/final.png`).

## Targets and results

Run 16's A0 base and B0 database of the RTL at this commit each give SIGNOFF PASS in a whole sign-off.
The `make signoff` run from a clean checkout, which signs this RTL off, has not been made, so this RTL is not yet
signed off. Release 1.0 (tag `v1.0`), made at commit 1280a0b from the RTL frozen at commit 4e35bdd, is the last design
signed off, and every layout figure in the first table is its own. The second table gives the figures of this
commit's RTL and of run 16's A0 base and B0 database.

Every figure of the first table comes from run 13, the release run: one `make signoff RUN=13
SIGNOFF_FLAGS=--release` from an empty build folder, whose sign-offs, views and own scripts ran at commit
1280a0b (`runs/13_release_run.rst`). A0 figures are from its base database, B0 figures from its ECO database. Both databases equal those of runs 11
(A0) and 12 (B0) in DEF and netlist byte for byte, so every figure equals theirs; the records of those runs
explain how each was reached. Timing figures are the sign-off's, on the final extraction. Runs are recorded in
`runs/` (table in `runs/index.rst`). Open items of this commit stand in `signoff/pending`.

| target | limit | release 1.0, A0 at 980 ps (run 13) | release 1.0, B0 at 940 ps (run 13) |
|---|---|---|---|
| `func` at SS | setup and hold met | setup +20.5 ps, TNS 0; hold +23.7 ps | setup +10.4 ps, TNS 0; hold +23.7 ps |
| `func` at TT and FF | setup and hold met | TT setup +183.5, hold +14.5 ps; FF setup +254.3, hold +5.0 ps | TT setup +160.2, hold +14.5 ps; FF setup +221.6, hold +5.0 ps |
| `shift` at SS, TT and FF | 10 ns, setup and hold met | setup +7,462.8, +7,602.9 and +7,662.2 ps; hold +23.7, +14.5 and +5.0 ps | setup +7,485.5, +7,613.8 and +7,666.5 ps; hold +23.7, +14.5 and +5.0 ps |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with `--release` (29 passed) | SIGNOFF PASS with `--release` (30 passed) |
| instances touched by the ECO | at most 4% of the base's | 0 (the base) | 115 of 115,033 (0.10%): Vt swaps in place; none added, removed, moved or sized |
| SLVT share | 32% of cells | 0.72% (824 cells) | 0.82% (939 cells) |
| throughput, 16-byte fragments | 522 Gb/s at A0, 545 Gb/s at B0 | 522.4 Gb/s (sign-off bench) | 544.7 Gb/s (sign-off bench at 940 ps) |
| throughput, 8-byte fragments | 261 Gb/s at A0 | 261.2 Gb/s (sign-off bench) | 272.3 Gb/s (sign-off bench at 940 ps) |
| throughput, 129-byte contiguous fragments | one beat a cycle | 120 beats in 122 cycles (RTL bench, run 01) | same RTL and netlist |
| latency, read data to output | 10 core cycles | 5 cycles (sign-off bench) | 5 cycles |
| mutants caught | 85% | 86.7% (26 of 30) by the design's own twelve runs; control logic 19 of 20 | the same, at 940 ps |
| line and branch coverage | 90% | 99.8% and 99.7% | the same |
| clock insertion, core_clk | none stated | SS 414.0 to 603.5 ps (spread 189.5), TT 309.6 to 461.8, FF 251.6 to 383.1, over all registers and macro clock pins; mean at the registers 473.9, 357.6 and 292.7 ps | the same tree: no clock net, clock cell or sink changed (`make check-frozen`) |
| clock insertion, apb_clk | none stated | SS 121.7 to 165.0 ps, TT 90.7 to 122.2, FF 73.3 to 98.0 | the same tree |
| clock-pin slew, port registers' arrival | 60 ps at TT; within 5% of the period of the mean (49 ps at A0, 47 ps at B0) | 53.7 ps; port skew 19.6 ps at SS | the same |
| data-pin slew, capacitance, fanout | 320 ps at every corner; library limits | none over at SS, TT or FF (worst slew 276.1 ps at SS) | the same |
| placed instances | about 50,000 estimated; plan corrected after the first synthesis to about 115,000 (103,500 to 126,500) | 115,033: 115,013 cells and 20 macros | same count |
| starting utilization | 47% | 47.3% at the floorplan | same outline and cells |
| core and die area | die at most 46,811 um2 | core 272.16 x 168.48 um (45,854 um2), die 274.32 x 170.64 um (46,810 um2) | same |
| global routing overflow, M1 to M7 | none | none (M2 51.39%, total 32.29%) | no route: every wire is the base's |
| router violations | none | none (seven passes; the post-route repair's route six) | no route |
| DRC and LVS | clean | both pass (DRC on 101 of 504 windows) | both pass (the same 101 windows) |
| static IR drop | 2% per rail | VDD 1.78% (12.5 mV), VSS 1.76% (12.3 mV) | VDD 1.83% (12.8 mV), VSS 1.81% (12.7 mV) at 940 ps |
| power on the workload | none stated | 188.0 mW at TT over the 1,595 ns workload run, sign-off estimate | 193.4 mW at TT over the workload run at 940 ps, sign-off estimate |

The RTL of this commit, by `signoff run` with `--only design,bench,coverage,mutants` on
`signoff/gather_engine.toml` (980 ps) and `--only bench,goals` on `signoff/gather_engine_eco.toml` (940 ps),
its synthesis in run 14, and run 16's base and B0 database, each judged by the whole `signoff run ... --record`
with the sign-off files of this commit (`runs/16_gate_slvt.rst`). Run 16 went on from run 14's detailed route,
whose stage keys equal this commit's. Timing figures are the sign-off's, on the final extraction.

| target | limit | A0 at 980 ps (run 16) | B0 at 940 ps (run 16) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| `func` at SS | setup and hold met | setup +22.4 ps, TNS 0; hold +25.1 ps | setup +1.3 ps, TNS 0; hold +25.1 ps |
| `func` at TT and FF | setup and hold met | TT setup +173.0, hold +13.9 ps; FF setup +252.8, hold +4.7 ps | TT setup +144.0, hold +13.9 ps; FF setup +212.8, hold +4.3 ps |
| `shift` at SS, TT and FF | 10 ns, setup and hold met | setup +7,456.5, +7,607.3 and +7,658.0 ps; hold +25.1, +13.9 and +4.7 ps | setup the same; hold +25.1, +13.9 and +4.3 ps |
| instances touched by the ECO | at most 4% of the base's | 0 (the base) | 149 of 117,823 (0.13%): Vt swaps in place; none added, removed, moved or sized |
| SLVT share | 32% of cells | 1.1% (1,341 cells) | 1.3% (1,490 cells) |
| throughput, 16-byte fragments | 522 Gb/s at A0, 545 Gb/s at B0 (B0 goal 544.6) | 522.4 Gb/s (sign-off bench) | 544.7 Gb/s (sign-off bench at 940 ps) |
| throughput, 8-byte fragments | 261 Gb/s at A0 (B0 goal 272.0) | 261.2 Gb/s (sign-off bench) | 272.3 Gb/s (sign-off bench at 940 ps) |
| one-beat entries across work requests | one beat a cycle | 144 beats in 144 cycles over three work requests (short run) | same RTL and netlist |
| latency, read data to output | 10 core cycles | 5 cycles (sign-off bench) | 5 cycles |
| mutants caught | 85% | 86.7% (26 of 30); control logic 95% (19 of 20) | the same, at 940 ps |
| line and branch coverage | 90% | 99.8% and 99.7% | the same |
| bench runs | 12, all pass | 12 of 12 at 980 ps | 12 of 12 at 940 ps |
| clock-pin slew, port registers' arrival | 60 ps at TT; within 5% of the period of the mean (49 ps at A0, 47 ps at B0) | 40.5 ps; port skew 31.6 ps at SS | the same tree: no clock net, clock cell or sink changed |
| placed instances | about 115,000 (103,500 to 126,500) | 117,823: 117,803 cells and 20 macros | same count |
| synthesized cells | about 100,000 | 102,732 (release 1.0: 99,671) | the same netlist |
| DRC, LVS, routing | clean | all pass (routing: 0 of 119,352 signal nets open, 0 violations) | all pass; no route, every wire is the base's |
| static IR drop | 2% per rail | VDD 1.78% (12.5 mV), VSS 1.76% (12.3 mV) | VDD 1.83% (12.8 mV), VSS 1.81% (12.7 mV) |
| power on the workload | none stated | 188.2 mW at TT, sign-off estimate | 193.7 mW at TT at 940 ps, sign-off estimate |

## RTL freeze

The RTL is frozen at commit 8a5ce45. An RTL change needs a reason from a report, a review or a failing test,
and coverage runs in CI.

## Netlist freeze

The netlist of this RTL is frozen at commit 35a9d0a, whose flow built run 16's base database from the RTL frozen
at commit 8a5ce45. From then on the RTL, the A0 scripts, the macro placement, the clock tree and the power grid
stay as they are, and B0 is built only by timing ECO rounds on a copy of the base (`make eco`). `make signoff`
rebuilds both databases. The ECO script (`flow/eco.tcl`) and its settings serve this base as they served
release 1.0's, so no ECO or metal-change script is left out of the build. The netlist of release 1.0 was frozen
at commit 14bc231, and `make signoff` at tag `v1.0` rebuilds both of its databases.

## Status

Not yet signed off. Run 16's A0 base and B0 database (`runs/16_gate_slvt.rst`) each give SIGNOFF PASS in a
whole sign-off, with `signoff/pending` empty. Run 16 went on from run 14's detailed route in the stage cache,
whose keys equal this commit's; the `make signoff` run from a clean checkout, which signs this RTL off, has not
been made. The RTL mends four faults of release 1.0, each with a bench phase that failed before its mend
(`doc/verification.rst`):

- The core samples a committed copy of the table base, loaded only by the CTRL write that raises ENABLE and
  changed by neither reset, so a core reset or an APB reset alone never hands it a torn or cleared base.
- STATUS.CORE_RESET is the synchronized in-reset level, so it reads 0 after an APB reset alone.
- Read-data beats are checked at their transfer, so a TAG or KEEP error reaches ERROR within a few `pclk`
  cycles while the output is stalled.
- The cache records each list's end, and the expander reads the next list's first entry in the cycle after the
  current list's last, so one-beat entries keep one beat a cycle across work requests.

In run 16's sign-offs, A0 has +22.4 ps setup and +4.7 ps hold, and port skew is 31.6 ps (bar 49 ps). The B0 round
made 149 Vt swaps in place (0.13% of the base's instances) and needed no route. B0 has +1.3 ps setup at SS, on the
window gate's check, and +4.3 ps hold at FF. That B0 margin is thin. The own scripts pass on both databases, and
the views of both were written (see the run record).

The B0 sign-off configuration holds B0's own throughput goals (544.6 and 272.0 Gb/s), and run 16's B0 database
meets them (544.7 and 272.3 Gb/s).

Release 1.0 was signed off by the release run (run 13), which rebuilt both databases from an empty `build/`
and judged both with `--release`: SIGNOFF PASS for the base (29 passed) and for the ECO database (30 passed),
with `signoff/pending` empty. B0 differs from A0 only in 115 Vt swaps in place. The release run took 8 hours
28 minutes of stage time in two parts, against the five and a half hours that the release plan allows, which
is open and not met. Known weaknesses and what was not run are listed in `doc/integration.rst`.

## Flow

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place` | OpenROAD-flow-scripts stages, each redone only when the content of its inputs changes |
| `make cts`, `grt`, `route`, `finish` | clock tree, global route, detailed route, fill and GDS; the tree and global route repair with the margins of `CTS_SETTINGS` and `ROUTE_SETTINGS`, the latter in `flow/grt_post.tcl`; `DRT_LAST_ITERATION=N` stops the router after pass N |
| `make postroute` | post-route repair of the routed database, the base flow's last stage (`flow/postroute.tcl`: a clock gate whose gating check the extraction reads as missed moved halfway toward its enable's driver (`flow/gate_move.tcl`); every clock gate within 45 ps of its check, so that would miss at 940 ps, swapped to SLVT; repair on the extraction, changed nets estimated from placement; legalization of the changed cells; pass-by-pass route of the changed nets with the clock rules lifted), final report and GDS; its `6_final` is the base database |
| `make eco` | B0 timing ECO round at 940 ps on a copy of the base database (`flow/eco.tcl`): the constraints read after the extraction, as sign-off reads them; the most shared drivers on the failing paths first, then Vt swaps within a margin; swaps to a master of another layout taken back; the base's extraction read again after each repair, which is exact since every wire stays; clock nets and cells held; a route only for nets that lost their pins' shapes, with the clock wires fixed; its `6_final` is the ECO database |
| `make check-frozen` | compares the ECO database with the base: macros, supply shapes, clock wires and cells, the touched count by kind against 4% and the SLVT share (`scripts/check_frozen.py`) |
| `make views` | hand-off views of both databases in `build/views/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, and `handoff.txt` naming the database, its run (`RUN=N`), verdict and disturbed instances; listed in `doc/views.rst`) |
| `make ci-flow` | the flow through placement, both modes' flow checks, `signoff run --early` and the floorplan check |
| `make timing`, `congestion`, `picture` | placed timing at 980 and 940 ps, a global-route estimate, the layout picture |
| `make signoff` | every stage to the base and the ECO database; the ECO stage alone, then both databases' sign-offs side by side (seven threads each), the frozen-structure check, the views and the own scripts below on each database; `SIGNOFF_FLAGS=--release` runs both sign-offs with the release bars |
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
| sim/ | simulation models of the kit's clock-gate cells (LVT and SLVT) for the project's own runs |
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
