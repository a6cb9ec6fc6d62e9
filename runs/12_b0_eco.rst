===================================================
Run 12: B0 timing ECO at 940 ps on run 11's base
===================================================

Commands: ``make eco`` six times on run 11's base database (``postroute/6_final``), eight threads on cores 0
to 7: round 1 at commits 36e1cdc and 02615d9, round 2 at commits 2ca96bd, 0026b27 (runs 2b and 2c, the first
with the stage as then uncommitted) and bbf990f (run 2d). Then ``signoff run signoff/gather_engine_eco.toml
-j 12 --record --out build/signoff/b0`` on run 2d's ``eco/6_final``, ``make check-frozen``, ``make own-scripts
DB=eco`` and ``make views-eco RUN=12``. The base was not rebuilt: its stage keys were unchanged from run 11.
The gcd trials of the stage ran on one core beside them.

Plan from the histogram
-----------------------

Run 11's base, read at 940 ps with its extraction at the start of the round, has these crossbar endpoints
within the round's 10 ps margin (``eco: wall`` lines of the stage log):

.. list-table:: Crossbar endpoints by setup slack at 940 ps, SS, before the round
   :header-rows: 1

   * - slack (ps)
     - -20 to -15
     - -15 to -10
     - -10 to -5
     - -5 to 0
     - 0 to 5
     - 5 to 10
   * - endpoints
     - 8
     - 25
     - 27
     - 31
     - 60
     - 60

Over the whole block, 414 endpoints lie within 10 ps, and 1,560 cells lie on their worst paths. The round
ranks those cells by the number of worst paths through them. Taking a cell's delay as the parameter of every
arrival time behind it, total negative slack moves with as many endpoints as have their worst path through the
cell ("A Framework for Block-Based Timing Sensitivity Analysis", Section 2). The first eight cells each carry
164 or 167 worst paths. They form the refill path of the input buffer into the interval cache
(``buffer/_06839_``, then ``cache/place16606``, ``cache/_11171_`` and five more).

Round 1
-------

The round tried the twelve most shared cells at SLVT, one size up, and both. Three changed:

::

   buffer/_06839_     INVx2_ASAP7_75t_L   -> INVx3_ASAP7_75t_SL   TNS -1,197.1 -> -742.4 ps
   cache/place16606   BUFx5_ASAP7_75t_SL  -> BUFx6f_ASAP7_75t_SL  TNS -742.4 -> -740.6 ps
   cache/_11171_      OA21x2_ASAP7_75t_L  -> OA21x2_ASAP7_75t_SL  TNS -740.6 -> -734.9 ps

The first of them removed 38% of the total negative slack by itself. WNS stayed at -19.5 ps, since the worst
endpoint (a crossbar accumulator bit, ``beat_bytes[3].lane_byte[54].stored_byte[0]``) does not pass through
these cells. ``repair_timing`` then worked through the 258 endpoints inside the margin with Vt swaps, size-ups
and pin swaps: 185 changes, 143 of them Vt swaps, 42 size-ups and 3 pin swaps. Hold repair found nothing to
repair. On the extraction of the unchanged nets, with the changed nets estimated from placement, the round
read setup +10.0 ps (the margin) and hold +6.7 ps, with no pin over the slew limit. The clock-gate enables of
the crossbar held out longest. ``beat_bytes[3].lane_byte[3].byte_gate/icg/ENA`` stayed at -5.5 ps for about
300 iterations. Its clock arrives at 365.3 ps at SS, 142.8 ps before that of its launching register
``packer/x1_write_start[2]`` (508.1 ps), so its path has that much less than a period (probe on the base at
940 ps with its extraction).

::

   touched 157 of 115033 base instances (0.14%, limit 4.0%): 0 added, 0 removed, 157 resized, 0 moved
   SLVT 938 of 115013 cells (0.82%, limit 32.0%)
   157 new, resized or moved cells, 108 of them swapped in place, 141 nets routed again

A Vt swap keeps every pin and routing-layer shape, so 108 cells kept their wires, and only the 141 nets of the
49 resized cells lost theirs.

What failed: the route redrew clock nets
----------------------------------------

The route stopped the first round. The first pass routed the 141 nets and left 4,337 markers spread over the
block. The violation-driven passes after it reached 0 markers in six passes (40 minutes, 47.7 GB peak), but
they ripped up and redrew 90 clock nets near the markers, among them nine byte-gate clocks of the crossbar and
the leaf net ``clknet_leaf_12_clk``. The stage compares every clock net's wire shapes before and after the
route, and it stopped there:

::

   Error: eco.tcl, 520 eco: the router redrew 90 clock nets: {packer/merge/beat_bytes\[0\].lane_byte\[29\].gated_clk} ...

Markers of this kind appear on every database read back into the router (run 08 found 1,698 on run 07's
database); where the 4,337 lie was not mapped in this run. The router rips up any net beside a marker, and holding the clock nets as special nets
made it crash on the flow's gcd example (see the comment in ``flow/eco.tcl``).

The cure: the router's reader marks a net as fixed when its wire is of type ``FIXED``. It then never rips up
the net or writes it back. The stage now encodes each clock net's wire again as ``FIXED`` before the route,
item by item, and as ``ROUTED`` after it, and it stops when any shape differs from the original. On gcd at
310 ps, the whole stage with this change routed 69 nets in two passes and left the six clock nets as they
were. A damaged encoder that moves every point by one database unit was caught on all six nets:

::

   caught: eco: encoding the wires as FIXED changed the shapes of 6 clock nets: clk clknet_2_1__leaf_clk ...

Round 1 again, routed
---------------------

The repair is deterministic at eight threads, and the second run repeated it change for change: the same
three shared cells, the same 157 touched instances, and the same estimate of +10.0 ps and +6.7 ps. This time
the clock wires held:

.. list-table:: Route of round 1's 141 nets, clock wires fixed
   :header-rows: 1

   * - pass
     - violations after it
     - minutes
   * - 0 (the nets without wires)
     - 4,337
     - 13.9
   * - 1
     - 1,787
     - 18.0
   * - 2
     - 12
     - 3.5
   * - 3
     - 0
     - 0.4

::

   eco: the wires of 2452 clock nets encoded as ROUTED, with the same shapes
   eco: detailed route ends with 0 violations after 4 passes, 0 given up
   eco: the wires of all 2452 clock nets are as in the base

The peak was 47.8 GB, with a swap file beside the 47 GB of memory. ``make check-frozen`` passed on the
routed database: all 20 macros in place, the 123,255 supply shapes as in the base, none of the 2,452 clock
nets redrawn, none of the 2,937 clock cells or 11,784 clock sinks changed, 157 instances touched (0.14%) and
SLVT at 0.82%.

The extraction did not bear the estimate out. ``make timing-final DB=eco`` and the sign-off agree:

.. list-table:: Round 1, before and after, ``func``
   :header-rows: 1

   * - figure
     - base at 940 ps
     - round 1's estimate
     - round 1 routed, extracted
   * - setup WNS at SS
     - -19.5 ps
     - +10.0 ps
     - -16.4 ps
   * - setup TNS at SS
     - -1.20 ns
     - 0
     - -0.54 ns (65 endpoints)
   * - hold WNS at SS
     - +23.7 ps
     - not read
     - +22.6 ps
   * - setup WNS at FF
     - +214.3 ps
     - not read
     - +219.0 ps
   * - hold WNS at FF
     - +4.9 ps
     - +6.7 ps (both corners)
     - +4.1 ps

The worst path after the route runs from the input buffer through the refill logic into an interval-cache
bank's write data (``buffer/input_beat[578]`` to ``cache/gen_bank[5].bank/macro/wd_in[49]``). On the base
it missed by 8.4 ps. The two shared cells on it got faster as planned (``buffer/_06839_`` 34.7 to 24.0 ps,
``cache/place16606`` 47.3 to 33.5 ps). But the wires of two of its nets came out slower after the route:

::

   net (driver, loads)                      wire delay to the path's load, base -> round 1
   cache/net16605  (place16606, 31 loads)   44.9 -> 53.8 ps   slew 146.1 -> 166.4 ps
   cache/net11903  (place11904, 130 loads)  50.0 -> 67.8 ps   slew 168.8 -> 213.4 ps

``place16606`` was resized, so its net was routed again, and the repair had judged that net by a placement
estimate. ``place11904`` and its 130 loads were not in the net list the round routed again. Its
capacitance stayed within 0.1 fF, but its wire to ``cache/_12990_`` changed. The violation-driven passes
rip up nets beside the markers, and there were markers all over the block, so nets that the round never
touched were redrawn too. The sign-off of this database was stopped after its timing items: ``slack``
failed on the 65 endpoints, and every other item that had finished (19 of them, ``frozen``, ``equiv``,
``electrical``, ``ir``, ``gatesim`` and ``lvs`` among them) passed; ``drc``, ``routing``, ``mutants`` and the constraint items had not finished.

Round 2: Vt swaps alone
-----------------------

Both faults of round 1 come from routing, so round 2 changes only what keeps every wire. A Vt swap in place
keeps the cell's pins, so the base's own extraction stays valid for every net, and no router pass is needed.
``ECO_SETUP_MOVES`` is now ``vt_swap``. The shared-driver trials follow it (SLVT at the same size only), and
a round that leaves every wire in place skips the detailed route. The round was run four times, each time
with one fault of the run before it mended.

.. list-table:: Round 2's runs
   :header-rows: 1
   :widths: 8 30 14 14 34

   * - run
     - change to the stage
     - round's reading, setup / hold
     - touched
     - outcome
   * - 2a (commit 2ca96bd)
     - Vt swaps only
     - +10.3 / +6.7 ps
     - 102
     - 8 swaps went to a master whose pins have another shape, so 16 nets would have been routed again; stopped
       before the route
   * - 2b
     - a swap to a master of another layout is taken back and its cell held, and the repair runs again (up to
       three times: 8, 5 and 1 taken back)
     - +4.5 / +6.7 ps
     - 108
     - no net to route, but the nets of the 108 swapped cells had lost their wires: the sign-off's
       ``parasitics`` failed on 371 nets without parasitics, and ``lvs`` on 371 open nets (``rreq_ready``:
       ``input1887/A on M1 ... does not reach port rreq_ready``); ``slack`` passed only because those nets had
       no wire load. Stopped after the first 20 items.
   * - 2c (commit 0026b27)
     - every signal net's wire detached before the repair and attached again after the global router's
       update; a net left without wires stops the round
     - +10.1 / +6.7 ps
     - 71
     - all 116,559 wires back in place, no net routed; ``make check-frozen`` passed. But ``make timing-final
       DB=eco`` read setup -17.5 ps at 940 ps (TNS -0.2 ns), hold +4.9 ps at FF; sign-off stopped after 11 items
   * - 2d
     - the base's extraction read again after each repair, and the repair run again while setup or hold is
       under zero (up to four times)
     - +4.5 / +6.7 ps on the extraction
     - 115
     - the B0 database: no net routed, every wire the base's; signed off below

Why run 2b lost its wires was not found. A plain ``replace_cell`` on the base database keeps them, with and
without the global router's incremental mode and with placement parasitics (probe on cores 8 to 14), so it
happens inside ``repair_timing``. In round 1 the same loss went unseen, because the router's first pass routes
every net without wires: the nets of all of round 1's swapped cells, and not only the 141 it listed, were
routed again. That fits ``cache/net11903``, whose wires changed although no cell on it changed footprint.

Why run 2c read +10.1 ps: the resizer estimates the nets of a cell that it changes from placement, and a
change taken back by ``replace_cell`` counts as a change too. The worst path of run 2c
(``packer/rotator[1].lanes/selected_lane[4]`` to ``packer/merge/beat_bytes[2].lane_byte[37].stored_byte[2]``,
-17.5 ps) holds no swapped cell. Two of its buffers drive the rotator's select lines (``place14516``, 101.7 ps,
and ``place14513``, 135.8 ps), and the likely cause is that their nets were read from placement after a swap
on them had been taken back. This was not traced net by net. Run 2d therefore reads the base's extraction
again after every repair, which is exact for a round of swaps in place, and judges the round on it.

Run 2d (commit ``bbf990f``) read the extraction after each of its four repairs:

::

   eco: attempt 1: 8 changes to a master of another layout taken back and their cells held; on the extraction setup -17.5 ps, TNS -238.1 ps, hold 6.7 ps
   eco: attempt 2: 5 changes to a master of another layout taken back and their cells held; on the extraction setup -11.9 ps, TNS -146.2 ps, hold 6.7 ps
   eco: attempt 3: 1 changes to a master of another layout taken back and their cells held; on the extraction setup -2.4 ps, TNS -8.2 ps, hold 6.7 ps
   eco: attempt 4: 0 changes to a master of another layout taken back and their cells held; on the extraction setup 4.5 ps, TNS 0.0 ps, hold 6.7 ps
   eco: touched 115 of 115033 base instances (0.10%, limit 4.0%): 0 added, 0 removed, 115 resized, 0 moved
   eco: SLVT 939 of 115013 cells (0.82%, limit 32.0%)
   eco: the wires of 116559 nets attached again, 0 nets to route
   eco: no net lost its wires, so the detailed route is skipped and every wire stays as in the base

The stage took 26 minutes from start to GDS, against about 60 for round 1 with its route. ``make check-frozen``
passed: all 20 macros in place, the 123,255 supply shapes as in the base, no clock net redrawn, no clock cell
or sink changed, 115 instances touched (all Vt swaps in place, 0.10% against the 4% limit, 4,601 instances)
and SLVT at 0.82%.

The stage's +4.5 ps is read with the STA set-up of the flow; the project's own report (``scripts/report_stage.tcl``
on the final extraction, cores 12 to 14) and the sign-off both read +10.4 ps at SS. Where the 5.9 ps between
the two readings comes from was not traced.

.. list-table:: Before and after, ``func`` at 940 ps, final extraction
   :header-rows: 1

   * - figure
     - base (run 11)
     - B0 (run 12, round 2d)
   * - setup WNS at SS
     - -19.5 ps
     - +10.4 ps
   * - setup TNS at SS
     - -1.20 ns (171 endpoints)
     - 0
   * - hold WNS at SS
     - +23.7 ps
     - +23.7 ps
   * - setup WNS at FF
     - +214.3 ps
     - +221.6 ps
   * - hold WNS at FF
     - +4.9 ps
     - +5.0 ps (sign-off), +4.9 ps (own report)
   * - setup WNS at SS, 980 ps
     - +20.5 ps
     - +50.4 ps

What was tried and did not work, over both rounds: sizing and pin swaps with a route of their nets (round 1:
the route redrew clock nets, then unchanged nets, -16.4 ps); Vt swaps with the resizer's own reading (run
2c: -17.5 ps against +10.1 read); swaps to masters of another layout (taken back in every run of round 2).
The shared-driver trials gave most of the total negative slack at once (the first swap alone took it from
-1,197 to -816 ps in round 2), but not the worst endpoint, which the repair reached only on the extraction.

Sign-off of the B0 database
---------------------------

``signoff run signoff/gather_engine_eco.toml -j 12 --record --out build/signoff/b0`` on round 2d's database
(``eco/6_final``), started at the end of the stage:

::

   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_gbps=544.7 bench_gbps_short=272.3 ... power_mw=193.44 period_ns=0.94 setup_slack_ns=0.010375 hold_slack_ns=0.005011 ... touched_pct=0.099989
   SIGNOFF PASS gather_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: B0 sign-off figures (final extraction, 940 ps)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS, ``func``
     - +10.4 ps
     - +160.2 ps
     - +221.6 ps
   * - hold WNS, ``func``
     - +23.7 ps
     - +14.5 ps
     - +5.0 ps
   * - setup WNS, ``shift``
     - +7,485.5 ps
     - +7,613.8 ps
     - +7,666.5 ps
   * - hold WNS, ``shift``
     - +23.7 ps
     - +14.5 ps
     - +5.0 ps

Static drop at 940 ps: VDD 1.83% (12.8 mV), VSS 1.81% (12.7 mV), against 1.78% and 1.76% for A0 at 980 ps.
``frozen`` (logic, ports, clock tree, pins, pin order, outline against the base), ``equiv`` (the ECO netlist
against the frozen base netlist, scan included), ``parasitics``, ``lvs``, ``drc`` (101 of 504 windows, as for
A0) and ``electrical`` (no slew, capacitance or fanout pin over) passed. ``equiv`` notes that 18 of 38,792
compare points rest on 20,000 random cycles rather than a proof, as it did for A0.

It took 50 minutes, the constraint items the longest. Every item passed, the goals on ``period_ns`` (0.94)
and ``touched_pct`` (0.10 against 4) among them; power on the workload is 193.4 mW at 940 ps (A0: 188.0 mW at
980 ps). The B0 throughput at one beat a cycle is 544.7 Gb/s for 16-byte fragments (the sign-off's bench
figure; 545 Gb/s in the specification) and 272.3 Gb/s for 8-byte fragments. The logic is the base's, so the
bench figures are the same cycles.

Own scripts on the B0 database
------------------------------

``make own-scripts DB=eco`` ran on cores 0 to 7 beside the sign-off, and every step passed:

- ``make targets``: 115,033 placed instances (115,013 cells, 20 macros), SLVT 0.8% (939 cells), 47.3%
  starting utilization.
- ``make scan-shift``: 16 chains, the longest 777 flops, 1,696 bits through the B0 netlist.
- ``make fourstate-final``: no control output is X or Z after both resets.
- ``make clock-report``: ``core_clk`` SS 414.0 to 603.5 ps, TT 309.6 to 461.8, FF 251.6 to 383.1; ``apb_clk``
  SS 121.7 to 165.0 ps. These equal run 11's to 0.1 ps.
- ``make timing-final``: at 940 ps SS setup +10.4 ps and hold +23.7 ps, FF setup +221.6 ps and hold +4.9 ps; at
  980 ps SS setup +50.4 ps.
- ``make b0-headroom``: crossbar endpoints at 940 ps, against the base's histogram:

.. list-table:: Crossbar endpoints by setup slack at 940 ps, SS (6,681 endpoints)
   :header-rows: 1

   * - database
     - at or below 0
     - 0 to 20 ps
     - 20 to 40 ps
     - 40 to 80 ps
   * - base (run 11)
     - 91
     - 251
     - 609
     - 2,186
   * - B0 (run 12)
     - 0
     - 72
     - 399
     - 1,995

``make views-eco RUN=12`` wrote the B0 views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode)
in ``build/views/eco/``. Its ``handoff.txt`` was written before the sign-off had ended, so it named no verdict;
it was written again after (``bash scripts/handoff_note.sh``), as ``make signoff`` does in order.

Pictures: ``runs/12/final.png`` (the B0 database, ``scripts/layout_picture.tcl``); it matches run 11's, since
no wire moved.

.. image:: 12/final.png
   :alt: final layout of the B0 database of run 12

Time for a release run
----------------------

Round 2d's stage took 26 minutes, and a whole sign-off about an hour. With run 11's base stages (about 6.5
hours to the post-route repair) a ``make signoff`` from an empty build folder is therefore about eight hours,
against the five and a half hours that the release plan allows. The release run is run 13 (8 hours 28
minutes of stage time, in two parts).

Release bars on B0
------------------

``signoff run signoff/gather_engine_eco.toml --release -j 7 --out build/signoff/rel_eco12``, on cores 8 to 14
at commit 956a273 on the same database, with ``signoff/pending`` empty: ``SIGNOFF PASS``, 30 passed (antenna,
rebuilt, levels and faults not applicable), in 70 minutes. Its figures equal the recorded run's: setup
+10.4 ps, hold +5.0 ps, power 193.44 mW, touched 0.0999%, bench 544.7 Gb/s.
