=============================================================================================
Run 11: A0 rebuild with constants tied, SRAM clocks on register leaves, mesh at the floorplan
=============================================================================================

Commands: ``make grt`` from synthesis, then ``make finish``, eight threads on cores 0 to 7, at commit 067c38e
(flow) with the bench of commit 319d928. The probes of this record ran on cores 12 to 14 under a memory cap.

What called for this run
------------------------

Run 10 reached a routed base database with setup and hold met, and left three things open for A0 closure:
eight pins over the slew limit at SS, a clock tree whose ``core_clk`` insertion spread over 230 ps, and an M8
and M9 mesh that was built again after routing. Each of the three changes below alters a stage before routing,
so the whole flow ran again from synthesis.

Slew at SS: constant gates
--------------------------

The eight pins of run 10 were all in ``operations``. We read them on run 10's databases at each stage, on the
SS libraries:

::

   operations/_10826_/Y   AO22x1_L at (158.6, 146.6) um from placement on, its only load
                          queue_macro[0] wdata_in[63] at (156.4, 19.8) um, 127 um of M5
   slew at SS             placement estimate 353.5 ps   extraction 471.0 ps   (limit 320 ps)
   net capacitance        placement estimate 27.5 fF    extraction 35.7 fF

So the miss was already in the placed database, and not a matter of the estimate against the extraction. A
verbose ``repair_design`` on the placed database (debug level ``repair_net`` 3) never visited these nets,
although ``report_check_types`` listed them. The reason is that their drivers are constant:

::

   operations/_10826_/A2 sim=0   operations/_10826_/B1 sim=0   operations/_10826_/Y sim=0
   operations/_10826_/A2 <- operations/_10700_ (AO21x1), whose A2 <- expander/_17308__38 (TIELOx1)

The other seven drivers, ``_06049_`` included, read ``sim=0`` on their output too.

Synthesis keeps each unit as a module. The run expander drives some bits of ``write_ops`` with constants
that abc proved (tie cells in ``expander``), and the fragment queue, mapped as a module of its own, kept
the gates that those bits feed. In run 10, 105 gates in ``operations`` (36 AND2, 30 AO21, 21 AO22 and 18 AND3)
had a constant output with the SDC's case analysis lifted, so in every mode. The resizer skips a driver whose
value is constant, while the slew check still counts it. A constant net also carries no timing path
(``report_checks -through operations/_10826_/Y`` finds none), so nothing drew these gates toward their single
load, and placement left them beside their inputs. ``repair_design`` at every stage, from placement to the
post-route repair, therefore passed them.

Two fixes in synthesis were tried in a scratch folder first. ``opt_hier`` with ``opt -full`` after the coarse
synthesis, with and without ``setundef -zero`` ahead of it, left the fragment queue at 6,140 cells (from 6,257)
and the AO22 on ``wdata_in[63]`` in place, since those constants appear only after abc. The fix therefore went
into the flow after the floorplan (``flow/tie_constants.tcl``, sourced before the scan swap): every
combinational gate with a constant output, with the case analysis on ``scan_en`` lifted, gives its net to a tie
cell of the same value; the gates left without loads are removed back through their inputs, and
``repair_tie_fanout`` then gives each load a tie cell of its own, which placement puts beside it. On run 11's
floorplan it tied 105 outputs and removed 168 cells, and a second pass found no constant output left.

On run 11's placed database, with placement parasitics, no pin in ``operations`` is over the limit (run 10's
placed database had nine there, up to 369.2 ps). Leaving out the scan-enable pins, which the tree stage
buffers, ten pins remain over it, all repair buffers' inputs in ``buffer`` at up to 332.9 ps. Before the repair
at global routing the slowest pin was a rotator's multiplexer input:

::

   packer/rotator[3].lanes/rotate16[320]$_MUX_.mux/B1  320.00  402.33  -82.33 (VIOLATED)

After that repair the slowest data pin on the estimate was ``scan_in_buffer_8/A`` at 275.4 ps.

Clock tree: SRAM read clocks on gate-feeding leaves
---------------------------------------------------

Run 10's clock report gave ``core_clk`` insertion from 301.8 to 531.5 ps at SS. A probe on its final
database with its extraction read the latest clock arrival at every sink:

.. list-table:: Run 10, clock arrival at SS by kind of sink (final extraction)
   :header-rows: 1

   * - sinks
     - count
     - earliest
     - median
     - latest
   * - registers on the free tree
     - 4,793
     - 459.1 ps
     - 474.0 ps
     - 502.8 ps
   * - registers behind clock gates
     - 6,856
     - 442.0 ps
     - 475.0 ps
     - 517.9 ps
   * - SRAM clock pins on leaves that feed clock gates
     - 6
     - 346.8 ps
     - 415.2 ps
     - 418.0 ps
   * - SRAM clock pins on register leaves
     - 14
     - 507.7 ps
     - 522.4 ps
     - 531.5 ps

Both ends of the spread were SRAM clock pins. The early end held the read clocks of ``buffer_macro[0]`` to
``[3]`` and ``queue_macro[0]`` and ``[1]``. ``flow/cts_post.tcl`` hangs each SRAM on the nearest leaf that
drives registers, and counted a net as such a leaf when it drove any sequential cell's ``CLK`` pin, clock
gates included. Six macros thus hung on nets that feed clock gates, which end 60 to 130 ps ahead of the
registers at SS, because the gates and their own subtrees come after them. That was not intended: the
specification asks for a leaf that drives flops. The late end is intended. Every SRAM has a BUFx12f of its
own beside its clock pins, so that a leaf keeps its slew (run 05), and that buffer puts the macros 30 to 55
ps after the registers. Scan splits and repair add no clock cells.

The leaf search now leaves clock gates out. At the tree stage, with placement parasitics, all twenty SRAM
clock pins hang on register leaves, at 390 to 411 ps against 318 to 383 ps for the registers. The clock report
on run 11's tree database and, with the same estimate, on run 10's final database:

.. list-table:: ``core_clk`` insertion, placement parasitics (``scripts/clock_report.py`` without SPEF)
   :header-rows: 1

   * - database
     - SS
     - spread at SS
     - FF
     - spread at FF
   * - run 10, final
     - 149.3 to 379.1 ps
     - 229.8 ps
     - 88.2 to 226.8 ps
     - 138.6 ps
   * - run 11, after the tree
     - 271.7 to 410.7 ps
     - 139.0 ps
     - 163.7 to 246.2 ps
     - 82.5 ps

Run 11's earliest sink is a window register behind the window's clock gate (``buffer/window_high[137]``), and
its latest the read clock of ``buffer_macro[0]``. The insertion at each corner with the final extraction is
in the section on the routed database below.

Power grid at the floorplan
---------------------------

The M8 and M9 mesh at 5.4 um is now part of ``flow/pdn.tcl``, and ``flow/power_mesh.tcl`` is gone. Signals
route on M2 to M7 only, and the M7 to M8 vias land on the M7 straps, so nothing that placement or routing
sees changes: in runs 07 to 10 the rebuild on the routed database checked that every supply shape below M8
came back exactly as it was. The base database now carries its final grid from the floorplan on.

Names of the stages
-------------------

The post-route repair of the base flow is ``make postroute`` (``flow/postroute.tcl``, flow variant
``postroute``), and its ``6_final`` is the base database. The word ECO is kept for the B0 rounds (``make
eco``, flow variant ``eco``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 11
     - run 09 (the flow that run 10 routed)
   * - synthesis
     - 99,671 cells (no change)
     - 99,671 cells
   * - floorplan
     - 105 constant outputs tied, 168 cells removed
     - none
   * - placement repair
     - 72 slew misses, 143 buffers
     -
   * - clock tree, balance
     - 282 branches, means 499.8 to 524.9 ps, 563 buffers
     -
   * - clock tree, splits
     - 1,865 scan inputs and 378 macro inputs given a cell of their own
     -
   * - after the tree (placement parasitics)
     - setup -1.0 ps, hold +8.6 ps; hold repair stopped with ``RSZ-0064`` inside its 10 ps margin;
       64 minutes
     - setup +9.6 ps, hold +9.0 ps; 52 minutes (run 10)
   * - global route, before repair
     - setup -107.9 ps, TNS -1.37 ns; hold -18.8 ps
     - setup -51.7 ps, TNS -0.54 ns; hold -21.5 ps
   * - global route, repair
     - 449 buffers on 280 nets for slew; setup to +45.0 ps; hold to +15.0 ps with 251 hold buffers
     - 396 buffers on 257 nets; setup +45.0 ps; hold stopped at +8.3 ps with 12 hold buffers
   * - after repair and legalization
     - setup -4.8 ps, TNS under 0.01 ns; hold +13.7 ps; 59 minutes
     - setup +27.9 ps, hold +7.5 ps; 50 minutes
   * - global route congestion
     - no overflow; M2 51.39%, total 32.29%
     - no overflow; M2 52.19%, total 32.43%

The hold repair after the tree spent most of its 64 minutes at one scan input, ``buffer/input_beat[418]``,
whose data comes from a register on the free tree (``cache/hold_data[16]``) and whose clock runs through the
input buffer's clock gate: the link crosses branches, as the specification describes. It ended within its
margin but with fewer hold cells than run 09, so the hold repair after global routing did more (251 cells
against 12), and its cells and their legalization took setup from +45.0 ps to -4.8 ps. The post-route repair
sizes and swaps Vt with a 20 ps margin on the extraction; run 10's needed none.

Detailed routing
----------------

The first start of the router (17:41) was stopped in pass 2 so that the work could land in
time, and stopping it ended the route. ``make finish`` then ran the router again (20:43) from its first pass on the
kept global-route database. It repeated the first start's passes to the violation (39,402 and 4,625), and ran
to the end in seven passes and 3 hours 0 minutes (3 hours 6 minutes for the step, 44.5 GB at its peak, with a
12 GB swap file added and nothing else running), leaving no violation:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it, run 11
     - minutes, run 11
     - violations after it, run 10
     - minutes, run 10
   * - 0
     - 39,402
     - 39.0
     - 36,791
     - 30.9
   * - 1
     - 4,625
     - 61.8
     - 4,616
     - 42.8
   * - 2
     - 3,388
     - 44.0
     - 3,217
     - 30.8
   * - 3
     - 124
     - 25.4
     - 105
     - 17.9
   * - 4
     - 2
     - 6.0
     - 1
     - 3.7
   * - 5 and 6
     - 0
     - 4.2
     - 0
     - 0.1

Each pass took 35 to 45% longer than run 10's on about the same number of violations. The one change that the
router sees is the M8 and M9 mesh, now present from the floorplan on: its straps and their via stacks are in
every worker's region, where in run 10 they were added after routing. That is the likely cause; it was not
measured on its own, since a trial costs the whole route.

Fill, the final report with its extraction and the GDS took 10 minutes. The flow's own drop analysis on the
routed database, before the post-route repair, read 1.67% on each rail at the slow corner.

Post-route repair
-----------------

``make postroute`` (00:00 to 00:54) read the routed database with its extraction at both corners:

::

   before   worst slack max -7.3 ps   min +6.8 ps   tns -7.3 ps   (7 endpoints under the 20 ps margin's aim)
            report_check_types -max_slew -violators: no pin
   repair   2 buffers on 2 nets within the slew margin, 5 cells swapped to a faster Vt, no hold cell
   after    worst slack max +21.7 ps  min +6.8 ps   tns 0         0 pins over the slew limit
            (extraction, with the 23 changed nets estimated from placement)

The worst miss before the repair was ``operations/queue_macro[1]`` ``waddr_in[5]``, a macro input, and the
repair then worked through crossbar byte registers and byte-gate enables. Its route of the 23 changed nets
left 382 violations after the first pass and none after the sixth, in 33 minutes, at 46.3 GB at its peak:
as in run 10, each pass of the router covers the whole die, however few nets changed, so the pass costs about
as much memory as the full route. That is 1 GB short of the machine's memory with nothing beside it.

Netlist freeze
--------------

With this sign-off, A0 is signed off and the netlist is frozen at commit 14bc231, the flow that built this
run's base database. The RTL, the A0 scripts, the macro placement, the clock tree and the power grid are frozen
from here on; ``make postroute`` rebuilds the base from that commit, and the B0 rounds work on a copy of it.

Own scripts on the base database
--------------------------------

Each ran on the base database (``postroute/6_final``) with ``make own-scripts DB=base``, beside the two
sign-off runs:

::

   targets      PASS instances: 115,033 placed (115,013 cells, 20 macros) against about 115,000 (103,500 to 126,500)
                PASS slvt_share: 0.7% (824 of 115,013 cells) against at most 32%
                PASS utilization: 47.3% (21,695 um2 of cells and macros over 45,854 um2) against 47% +- 2 points
   scan shift   scan shift: PASS, 16 chains, longest 777, 1696 bits checked
   four-state   FOURSTATE PASS: no control output is X or Z after both resets
   timing 980   corner slow setup WNS 20.5 ps TNS 0.0 ns, hold WNS 23.7 ps TNS 0.0 ns
                corner fast setup WNS 254.3 ps TNS 0.0 ns, hold WNS 4.9 ps TNS 0.0 ns
   timing 940   corner slow setup WNS -19.5 ps TNS -1.2 ns, hold WNS 23.7 ps TNS 0.0 ns
                corner fast setup WNS 214.3 ps TNS 0.0 ns, hold WNS 4.9 ps TNS 0.0 ns

The scan-shift check first failed on this netlist: ``scan_out[0] is not driven from
packer/east/out_data[2]$_DFFE_PP_``. The netlist joins ``scan_out[0]`` to its output buffer through ``assign
scan_out[0] = net``, which the check's trace did not follow. The chain itself was whole. The trace now follows an
output port's assign, and the result above is from the corrected check.

The clock report (``make clock-report``, final extraction, every register and macro clock pin; TT is new in
this run):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion, run 11
     - spread, run 11
     - insertion, run 10
     - spread, run 10
   * - ``core_clk``
     - SS
     - 414.0 to 603.5 ps
     - 189.5 ps
     - 301.8 to 531.5 ps
     - 229.7 ps
   * - ``core_clk``
     - TT
     - 309.6 to 461.8 ps
     - 152.2 ps
     - not measured
     -
   * - ``core_clk``
     - FF
     - 251.6 to 383.1 ps
     - 131.5 ps
     - 189.6 to 331.6 ps
     - 142.0 ps
   * - ``apb_clk``
     - SS
     - 121.7 to 165.0 ps
     - 43.2 ps
     - 122.8 to 164.7 ps
     - 41.9 ps
   * - ``apb_clk``
     - FF
     - 73.3 to 98.0 ps
     - 24.7 ps
     - 74.3 to 97.9 ps
     - 23.6 ps

With the final extraction the ``core_clk`` spread fell by 40 ps at SS, not by the 91 ps that the tree stage's
estimate showed, and the whole tree arrives later: the early end moved from 301.8 to 414.0 ps. Run 10's early
end was the six SRAM read clocks on gate-feeding leaves, which now hang on register leaves; the earliest sink is
now a register behind a clock gate. The late end is again an SRAM clock pin behind its own BUFx12f. Where the
rest of the later arrival comes from (the balance buffers of the tree stage, 563 in this run, or the routed
clock wires) was not traced.

B0 headroom
-----------

``make b0-headroom`` on the base database at 940 ps, final extraction, SS:

.. list-table:: Setup slack at 940 ps over the crossbar's 6,681 endpoints (run 11; run 10 for comparison)
   :header-rows: 1

   * - slack
     - endpoints, run 11
     - endpoints, run 10
   * - at or below 0
     - 91
     - 42
   * - 0 to 20 ps
     - 251
     - 203
   * - 20 to 40 ps
     - 609
     - 463
   * - 40 to 80 ps
     - 2,186
     - 1,751

Over the crossbar, the failing endpoints are 65 accumulator bytes (worst -19.5 ps) and 26 byte-gate enables
(worst -16.2 ps); the window, ``x1``, output-stage and control registers all meet 940 ps. Over every
``core_clk`` endpoint, 171 fail (WNS -19.5 ps, TNS -1.17 ns), so 80 lie outside the crossbar: the drivers most
shared by the failing paths are in the input buffer (``refill_slot[1]``) and the interval cache, each on 77
failing paths. The failing paths have 778 distinct driving cells. SLVT is 0.72% of cells (824 of 115,013), so
the 32% limit leaves the rounds ample room for Vt swaps.

Sign-off
--------

``signoff run signoff/gather_engine.toml -j 7 --record --out build/signoff/run11`` and, beside it,
``signoff run signoff/gather_engine.toml -j 7 --release --out build/signoff/run11_release``, both on the base
database (00:55 to 02:05), with ``signoff/pending`` empty:

::

   SIGNOFF PASS gather_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gather_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (--release)

.. list-table:: Run 11 sign-off, base database, final extraction
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, ``func`` at 980 ps
     - +20.5 ps
     - +183.5 ps
     - +254.3 ps
   * - hold, ``func``
     - +23.7 ps
     - +14.5 ps
     - +5.0 ps
   * - setup, ``shift`` at 10 ns
     - +7,462.8 ps
     - +7,602.9 ps
     - +7,662.2 ps
   * - hold, ``shift``
     - +23.7 ps
     - +14.5 ps
     - +5.0 ps
   * - worst data-pin slew (limit 320 ps)
     - 276.1 ps, 0 over
     - 256.5 ps, 0 over
     - 255.8 ps, 0 over
   * - worst capacitance (limit 23.04 fF)
     - 14.48 fF, 0 over
     - 14.51 fF, 0 over
     - 14.56 fF, 0 over
   * - ``core_clk`` mean arrival at the registers
     - 473.9 ps
     - 357.6 ps
     - 292.7 ps
   * - ``core_clk`` port-register skew (limit 49 ps in ``func``)
     - 19.6 ps
     - 19.0 ps
     - 19.1 ps

TNS is 0 at every corner in both modes, and no fanout limit is broken. Clock-pin slew is 53.7 ps at TT (limit
60 ps; run 10: 46.6 ps). The static drop is 1.78% on ``VDD`` (12.5 mV, at ``buffer_macro[2]``) and 1.76% on
``VSS`` (12.3 mV), within 2%. Power on the workload is 188.0 mW at TT (macros 144.5, clock 17.4, combinational
14.2, sequential 11.9; leakage 2.7). DRC and LVS pass; the router's own checker left 88,275 markers over the
whole die that the sign-off's deck does not flag (``drc_stock_markers``; run 10: 86,408). Equivalence passes,
with 18 of 38,792 compare points (``cache.refill_read_address``) resting on 20,000 random cycles rather than a
proof. Mutants: 86.7% (26 of 30) on the design's own bench. ``runs/signoff.csv`` holds the recorded figures.

Pictures: ``runs/11/final.png`` (routed, ``scripts/layout_picture.tcl``) and ``runs/11/floorplan.png`` (``make
floorplan-picture``: cells by unit, macros outlined, pins by interface, no routing or mesh).

What has not run
----------------

The frozen-structure check needs a B0 database, which does not exist yet. The hand-off views of the base were
not written (``make views`` builds the B0 database first).

What failed
-----------

- ``opt_hier`` in synthesis did not remove the constant gates (see above), so the fix went into the flow
  after the floorplan.
- The router took 35 to 45% longer per pass than in run 10; the likely cause is named above, not measured.
- The scan-shift check misread an assign as a broken chain (see above).
- At 940 ps the base is worse than run 10's: 171 failing endpoints against 42, and the cache and input buffer
  now have failing paths too. The later clock arrival at the launching registers of those paths is a likely
  part of it; not traced.

Time for a rebuild
------------------

Run 11's stages, on eight threads: synthesis 2 minutes, floorplan 2, placement 14, clock tree 64, global route
with repair 59, detailed route 186, fill and report 10, post-route repair 54 (33 of them in the route of 23
nets), whole sign-off 66 (two runs side by side, seven threads each). The routes of the post-route repair and
of a B0 round each cost a whole-die pass of the router, whatever the number of changed nets. A rebuild of both
databases with both sign-offs, views and own scripts is therefore about nine hours on this machine, longer
than a session.

