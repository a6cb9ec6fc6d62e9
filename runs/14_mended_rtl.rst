==============================
Run 14: A0 from the mended RTL
==============================

Command: ``make grt``, ``make route`` and ``make postroute``, then the steps of ``make signoff`` one by one, in
``/work/main`` with ``build`` a link to an empty folder at the start. Synthesis to global route ran at commit
8a5ce45 (the RTL as frozen now) and later commits that change no input of those stages; detailed route and the
post-route repair at commit b15ef5c, whose ``flow/gate_move.tcl`` is the only change of the flow from release
1.0. The flow runs on cores 0 to 7 with eight threads.

The RTL mends four faults of release 1.0: the table base that the core samples, STATUS.CORE_RESET after an
APB reset, the timing of read-data errors on held beats, and the two idle cycles at list changes. Only the
last two touch the core's timing paths. The read-data checks add three flops beside the pins, and the list
ends add a per-slot record in the cache and a pending request context in the expander.

Synthesis
---------

.. list-table:: Synthesized cells by unit (``build/reports/synth_units.txt``)
   :header-rows: 1

   * - unit
     - cells, run 14
     - flops, run 14
     - cells, release 1.0
     - flops, release 1.0
   * - ``buffer`` (input buffer)
     - 8,511
     - 2,233
     - 8,377
     - 2,230
   * - ``cache`` (interval cache)
     - 12,960
     - 1,432
     - 11,353
     - 1,208
   * - ``expander`` (run expander)
     - 10,781
     - 1,369
     - 9,445
     - 1,346
   * - ``registers`` (APB registers)
     - 620
     - 188
     - 505
     - 133
   * - other units
     - 69,860
     - 6,949
     - 69,991
     - 6,949
   * - total
     - 102,732
     - 12,171
     - 99,671
     - 11,866

The release 1.0 column was synthesized again on this machine from tag ``v1.0`` and equals run 11's count
(99,671 cells). The list ends cost 1,607 cells in the cache and 1,336 in the expander, most of them in the
multiplexers that read a slot's end for the fetch, the pending request and the request being taken. The units
whose RTL did not change have 131 cells fewer together, in the fragment queue and the byte merge, with the same
flops, because their synthesis is not the same when other modules change.

Placement
---------

The floorplan is release 1.0's (die 274.32 × 170.64 um), and the instances take 47.0% of the core after the
floorplan, against 47.3% in run 11. Global placement took 21 minutes, against 15 for the whole placement in
run 13; the mutant check ran on cores 8 to 14 at the same time. ``make check-flow`` (both modes), ``make early``
and ``make check-floorplan`` (1,884 passed, utilization 49.6% after placement) pass on the placed database.

Placed timing with placement parasitics and ideal clocks (``make timing``):

::

   980 ps   tns max -1946.47   wns max -66.34
   940 ps   tns max -8259.63   wns max -106.34

The worst path runs from the expander's queue read pointer through the work queue's base multiplexer into the
adder of the first prep stage (``expander/prep1_start[63]``), a path of release 1.0's RTL that the repair
after the clock tree has closed before. The tag at ``v1.0``, placed on this machine with the same flow, read
-174.6 ps, so placement alone moves the worst slack by this much between netlists. The picture shows the
placed database (``runs/14/placement.png``); the macro rows and the cell spread are those of release 1.0.

.. image:: 14/placement.png

The sign-off's logic checks on the placed netlist, with ``-D final`` set to ``3_place`` (``signoff run
signoff/gather_engine.toml --only size,structure,crossings,rtl``), pass: size (102,732 synthesized cells, within 1.5 times the planned 100,000),
structure (the 12 listed constant outputs), crossings (7 of 7, with the committed table base as the held data
that the core samples) and the comparison with the RTL, in which 18 of 39,728 compare points
(``cache.refill_read_address``) rest on 20,000 random cycles, as in release 1.0. The gate simulation
(``--only gatesim``) passes every bench run on the synthesized and the placed netlist, from three random
starts and from all ones (24 of 24 items).

Clock tree
----------

The tree step ran the flow of release 1.0 unchanged, in 91 minutes (5,466 s, against 3,980 s in run 13); the
CI check ran on the same cores for 39 minutes of it.

.. list-table:: After the tree, with placement parasitics
   :header-rows: 1

   * - item
     - run 14
     - run 11
   * - balance
     - 282 branches, means 489.3 to 517.2 ps, 320 buffers
     - 282 branches, means 499.8 to 524.9 ps, 563 buffers
   * - splits
     - 1,678 scan inputs and 379 macro inputs given a cell of their own
     - 1,865 scan inputs and 378 macro inputs
   * - setup repair
     - 2,264 endpoints to repair; 48 buffers, 1,157 cells resized (940 by a Vt swap); stopped with
       ``RSZ-0062`` at -16.2 ps after 41 minutes
     -
   * - hold repair
     - 6,325 endpoints inside the 10 ps margin; stopped with ``RSZ-0064`` after 35 minutes, most of them at
       ``operations/queue_macro[0]`` ``ren_in`` (-11.1 ps, then met), 17 hold buffers kept
     - stopped with ``RSZ-0064`` inside its margin after most of 64 minutes at one scan input
   * - result
     - setup -17.2 ps, TNS -0.03 ns; hold +4.6 ps
     - setup -1.0 ps; hold +8.6 ps

::

   worst slack max -17.2
   worst slack min 4.6
   tns max -26.6

The setup repair ended at the enable of the input buffer's lower clock gate (``buffer/low_gate/icg/ENA``), a
gating check that sizing did not move. The global route repair works on the same margins, and in run 11 it
took setup from -107.9 ps after the route estimate to +45.0 ps.

Global route
------------

The global route has no overflow, with a little more demand than run 11's:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              648679        346771           53.46%             0 /  0 /  0
   M3             1005498        427146           42.48%             0 /  0 /  0
   M4              904255        387117           42.81%             0 /  0 /  0
   Total          5491362       1783264           32.47%             0 /  0 /  0

.. list-table:: Global route and its repair (global-route parasitics)
   :header-rows: 1

   * - item
     - run 14
     - run 11
   * - before repair
     - setup -86.4 ps, TNS -4.56 ns; hold -34.4 ps
     - setup -107.9 ps, TNS -1.37 ns; hold -18.8 ps
   * - design repair
     - 297 buffers on 197 nets for slew, 60 cells resized
     - 449 buffers on 280 nets
   * - setup repair
     - 542 endpoints; 24 buffers, 418 cells resized (302 by a Vt swap); stopped with ``RSZ-0062`` at -25.6 ps
       after 26 minutes, with 3 endpoints left
     - setup to +45.0 ps
   * - hold repair
     - 1,878 endpoints inside the 15 ps margin; stopped with ``RSZ-0064`` after 33 minutes, most of them at
       ``operations/queue_macro[1]`` ``ren_in``; 12 hold buffers kept
     - hold to +15.0 ps with 251 hold buffers
   * - after repair and legalization
     - setup -26.0 ps, TNS -0.06 ns; hold -7.8 ps (``queue_macro[1]`` ``ren_in``); 72 minutes
     - setup -4.8 ps, TNS under 0.01 ns; hold +13.7 ps; 59 minutes
   * - overflow
     - none; M2 53.46%, total 32.47%
     - none; M2 51.39%, total 32.29%

::

   grt_post: after repair
   worst slack max -26.0
   worst slack min -7.8
   tns max -56.7

The setup repair stopped where the tree's repair did, at the clock-gating check of the input buffer's lower
window gate (``buffer/low_gate/icg/ENA``). That gate's enable carries the crossbar's late ``window_advance``
by design, and its clock is taken early in its branch. On the tree database at SS with placement parasitics:

::

   Startpoint: buffer/window_count[1]$_SDFF_PN0_
   Endpoint: buffer/low_gate/icg (rising clock gating-check end-point clocked by core_clk)
                         359.7  359.7   clock network delay (propagated)
                  90.1   21.0 1040.4 v buffer/low_gate/icg/ENA (ICGx2_ASAP7_75t_L)
                         153.4 1133.4   clock network delay (propagated)
                         -53.2 1055.2   library setup time

The launching register's clock arrives 206 ps after the gate's, and the path is already on SLVT cells, so
sizing has little left. The last driver also reaches the gate through 15.5 fF of wire. In the global-route
database the gate stands at (156.4, 74.3) um, at the root of its branch, and that driver
(``buffer/_11609_``, on net ``buffer/load_low``) at (121.8, 127.2) um, 88 um away.

The hold miss is one endpoint, the read enable of a fragment-queue macro, where the repair found no buffer
that keeps setup at or above zero. In run 11 the same gating check was met, so this is a matter of where this
netlist's placement put the gate against its logic. In run 11, global-route parasitics read setup -4.8 ps
after the repair, and the extraction of the routed database -7.3 ps before the post-route repair.

Window gate: probes before the post-route repair
------------------------------------------------

Each probe worked on a copy of the global-route database in memory, at SS with placement parasitics for every
net, and wrote nothing back. That estimate reads the gating check at -28.1 ps, as the tree database did, but
reads 271 hold misses at FF where the global-route parasitics read one, so its hold figures are pessimistic and
serve only to compare the probes with one another.

The gate's clock comes from a leaf of the free tree (``clkbuf_leaf_68_clk`` at (167.3, 78.3) um) through a
balance buffer, and the gate drives one BUFx24 beside it, whose two loads stand at (180.1, 63.7) and
(121.3, 75.1) um. The branch's 512 registers lie on both sides of the gate, and its leaves clock at 531 to
552 ps, 190 ps after the gate. The gate stands at the root of its branch, 88 um from the enable's driver.

.. list-table:: Probes on the window gate (global-route database, placement parasitics, SS setup, FF hold)
   :header-rows: 1

   * - change
     - gating check, ps
     - effect on the gated branch
   * - none
     - -28.1
     -
   * - gate moved a third of the way toward the enable's driver
     - +3.7
     - worst hold -37.2 ps at a scan input of the branch
   * - gate moved halfway
     - +18.2
     - worst hold -51.5 ps (scan inputs); 147 of the 300 worst hold endpoints are the branch's
   * - gate moved three quarters of the way
     - +38.6
     - worst hold -78.2 ps, 828 endpoints of the branch under zero
   * - gate moved onto the driver's site
     - +58.5
     - worst hold -107.6 ps
   * - a BUFx6f on the enable, beside the gate
     - -44.8
     - none; the long wire stays on the driver and the buffer adds its delay
   * - gate, its balance buffer and the branch's first buffer moved halfway together
     - +16.0
     - leaves 34 ps later; 184 endpoints of the branch under zero
   * - gate replaced by an ICGx5 on each of the branch's 38 leaf nets, with a tree of BUFx6f in groups of
       eight for the enable (applied to the seven gates whose check read under 50 ps)
     - -17.3 at the worst new gate
     - the new gates clock 170 to 200 ps later than the old, but the enable's tree adds about 120 ps

Moving the gate trades its gating check against hold in its branch, about one for one. The move by half
meets A0's check with the least hold to mend, so the post-route repair moves a gate whose check the
extraction reads as missed halfway toward its enable's driver (``flow/gate_move.tcl``), estimates that gate's
nets again from placement, and leaves the branch's hold to its hold repair.

A netlist with a gate split in this way passes sign-off's equivalence check: on a copy of the placed database
with the window gate's 512 registers split between the gate and a second ICG by x, ``signoff run
signoff/gather_engine.toml --only equiv`` passed 6 of 6 items in 58 s. The leaf-level split was not taken into
the flow, since its enable tree gave back most of what the later clock gained.

B0 is short on the same checks. On this estimate at 980 ps, the gating checks of the upper window gate
(``buffer/high_gate``, +9.4 ps), the input gate (``buffer/input_gate``, +27.8 ps) and the four rotators'
select gates (+36.8 to +45.8 ps) have less than the 40 ps that B0's period takes away, and their paths are on
SLVT cells already, so the B0 rounds' Vt swaps cannot mend them.

Detailed route
--------------

``make route`` ran the router of release 1.0 unchanged on cores 0 to 7, from 16:37 to 19:59 UTC: 3 hours
24 minutes (12,244 s), at 43.4 GB at its peak. The probes above ran beside it on cores 8 to 14, each a few
gigabytes, during its first two passes. It ended with no violation, 1,040,973 um of wire and 1,359,183 vias.

.. list-table:: Detailed routing by pass
   :header-rows: 1

   * - pass
     - violations after it, run 14
     - minutes, run 14
     - violations after it, run 13
     - minutes, run 13
   * - 0
     - 38,244
     - 45.4
     - 39,402
     - 41.1
   * - 1
     - 4,530
     - 67.4
     - 4,625
     - 57.2
   * - 2
     - 2,969
     - 48.1
     - 3,388
     - 39.8
   * - 3
     - 139
     - 28.9
     - 124
     - 23.3
   * - 4 and 5
     - 4, 0
     - 5.5
     - 2, 2, 0 (passes 4 to 6)
     - 8.4

Fill, final report and GDS of the routed database (``make finish``) took 9 minutes; the flow's own drop
analysis there read 1.79% on VDD and 1.89% on VSS at the slow corner.

Post-route repair
-----------------

``make postroute`` (commit b15ef5c's ``flow/postroute.tcl`` with ``flow/gate_move.tcl``) ran from 20:08 to
21:11 UTC: 54 minutes of script, then 8 minutes of final report and GDS. On the extraction at both corners:

::

   before                  worst slack max -42.7   min -1.6    tns max -106.0
   gate_move: buffer/low_gate/icg (ENA slack -3.5 ps) from (156.38, 74.25) toward buffer/_11609_ at (121.82, 127.17)
   gate_move: buffer/low_gate/icg legalized at (139.10, 100.98)
   after the move          worst slack max -42.7   min -21.6   tns max -102.5
   after the repair        worst slack max +22.3   min +4.8    tns max 0.0
                           (extraction, with the changed nets estimated from placement)

The extraction read the window gate's check at -3.5 ps, where global-route parasitics had read -26.0 ps, so
the gate moved. The worst setup miss was a crossbar register (``packer/east/skid_data[66]``), and 26
endpoints missed. The repair resized 29 cells (8 up, 21 to a faster Vt), swapped the pins of one and mended
one slew miss. The move took the worst hold to -21.6 ps at scan inputs of the gated branch
(``buffer/window_low[487]`` SI); 48 endpoints missed hold, and 33 hold buffers took them to +4.8 ps, the worst
now the read enable of ``operations/queue_macro[1]`` inside the 5 ps margin. Its route of 151 nets around 69
new, resized or moved cells left 651 violations after the first pass, 243 after the second and none after the
third, with the clock nets' rules lifted and put back.

A0 sign-off
-----------

``taskset -c 8-14 signoff run signoff/gather_engine.toml --record -j 7 --out build/signoff/full``, with the
sign-off files of commit b15ef5c, from 21:17 to 22:23 UTC (65 minutes), ended::

   SIGNOFF PASS gather_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: A0 sign-off of run 14's base database, against release 1.0's (run 13)
   :header-rows: 1

   * - figure
     - run 14
     - release 1.0
   * - setup, ``func`` at SS
     - +19.5 ps (``packer/rotator[2]`` select to a byte-merge register)
     - +20.5 ps
   * - hold, ``func`` at FF
     - +4.8 ps (``operations/queue_macro[1]`` ``ren_in``)
     - +5.0 ps
   * - setup at TT and FF
     - +169.3 and +248.7 ps (``rd_tvalid`` to ``buffer/input_gate/icg`` ENA)
     - +183.5 and +254.3 ps
   * - clock-pin slew at TT; port skew of ``core_clk`` at SS
     - 40.5 ps; 40.6 ps (bar 49 ps)
     - 53.7 ps; 19.6 ps
   * - static IR drop, VDD and VSS
     - 1.78% and 1.76%
     - 1.78% and 1.76%
   * - power on the workload at TT
     - 188.2 mW
     - 188.0 mW
   * - cell area; wire length; timed endpoints
     - 16,269 um2; 1,041,110 um; 53,818
     - 15,955 um2; 1,033,120 um; 52,596
   * - bench goals
     - 522.4 and 261.2 Gb/s, latency 5 cycles
     - the same

The gating check of the moved window gate no longer binds at A0. With ``--record`` the run wrote its figures
to ``runs/signoff.csv``; the rows of ``gather_engine_eco`` there are still release 1.0's B0 figures (run 12),
restored after the stopped B0 run below had overwritten them with the four figures that it measured without a
database.

B0 ECO
------

``make eco`` ran on cores 0 to 7 beside the A0 sign-off, from 21:11 UTC. On the base's extraction at 940 ps:

::

   eco: the base database, on its extraction
   worst slack max -20.5   worst slack min 4.8   tns max -456.7
   eco: 5 of 12 shared drivers changed
   eco: after the repair, on the extraction and the changed nets' estimates
   worst slack max -7.7    worst slack min 4.8   tns max -11.8
   eco: touched 139 of 117830 base instances (0.12%, limit 4.0%): 2 added, 0 removed, 137 resized, 0 moved
   eco: SLVT 1448 of 117812 cells (1.23%, limit 32.0%)

The first repair pass left 2 of 192 failing endpoints, the worst the gating check of the moved window gate
(``buffer/low_gate/icg/ENA``, -13.5 ps), whose enable path is on SLVT cells already; after the round's later
passes it reads -7.7 ps on the extraction with the changed nets' estimates. Its two hold buffers then needed a route of 12 nets. The router's first pass
covers the whole die, at about 45 GB, and with the A0 sign-off beside it the machine ran out of memory: the
kernel stopped the ECO's OpenROAD at 21:53 (exit 137). There is therefore no B0 database. The B0 sign-off that
followed found no database and failed on every layout check (6 passed: its RTL checks, with bench goals of
544.7 and 272.3 Gb/s), and ``make check-frozen`` failed for want of the ECO database.

Even with the route completed, this round would not meet B0: the window gate's check stays short, and Vt swaps
in place cannot mend it. Moving the gate further at A0 gives its check more time but costs hold in its branch,
about one for one (the probe table above), and a new base also needs a new A0 sign-off.

Not run
-------

The B0 sign-off on a database, ``make check-frozen``, the B0 views and the own scripts on the B0 database: the
ECO stage did not finish, as above. The views of the base database were started after its sign-off and
stopped after two of their six steps had finished, so that this work could land; the own scripts of the base
(``make own-scripts DB=base``) were not run. The base's floorplan picture by unit (``runs/14/floorplan.png``)
and its routed picture (``runs/14/final.png``, ``scripts/layout_picture.tcl``) were made from it.

.. image:: 14/final.png
