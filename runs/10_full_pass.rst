==============================================================================
Run 10: full route of run 09's netlist, a reworked ECO round, whole sign-off
==============================================================================

Commands: ``make route`` and ``make finish`` on run 09's global-route database (its stage keys held), then
``make eco``, all with eight threads on cores 0 to 7, at commit 6092adb; then ``signoff run
signoff/gather_engine.toml -j 8 --record --out build/signoff/run10`` on the ECO's ``eco/6_final`` and the
own scripts (``make targets scan-shift fourstate-final clock-report timing-final``) beside it.

What called for this run
------------------------

Run 09 rebuilt the flow with repair margins up to global routing; its detailed route, ECO and sign-off had not
run, so the figures of the README were still run 08's, from a flow that no longer stands. Two faults of run
08's ECO round were also open: the resizer judged every net that it changed by its pins alone, and the router
of the round worked over the whole block.

Changes to the ECO before the run
---------------------------------

Each was tried first on the flow's gcd example for this kit, routed with the flow in a scratch folder outside
the repository (about 4 minutes to route), since a trial on this block costs hours.

- The router's whole-block work after a fresh read. On gcd, routed clean, the first pass of a new route
  session on the untouched database found four M1 spacing violations, all on the clock root net
  ``clknet_0_clk``, which carries the tree's non-default rule (double spacing). Routed again in the same
  session as the first route, it found none; with the non-default rules lifted after the read, none either.
  Here 588 clock nets carry such a rule and they cross every part of the block. ``flow/eco.tcl`` now lifts
  the rules for the route and puts them back after it (commit 7903c0d). Why the read-back wires count as
  violations against their rule was not traced. The router's own checker over the whole die
  (``drt::check_drc``) still reports five markers on gcd in every state, also right after the first route in
  the same session, and no later pass removes them; those are the kind that run 08 counted (1,698 on this
  block), and they do not drive the router's passes.
- New buffers in the setup repair. On gcd, once ``global_route -start_incremental`` has loaded the routed
  database's guides, the resizer builds a new buffer's tree from the global routes, and a net whose pins lie
  in one global-route cell has none: ``RSZ-0074`` stops the repair. Without the global router started, the
  first netlist edit crashes the program (``GlobalRouter::addDirtyNet``). The setup repair now runs without
  buffering (sizing, Vt swap, pin swap, cloning; commit 4c5d213). Run 08's round inserted no setup buffers.
- One estimate source for the changed nets. With the extraction read and no estimate source, the resizer
  drops a changed net's extracted wire and judges it by pins alone (EST-0027); on gcd a net whose load was
  resized read 0 fF of wire after the change. With ``est::set_parasitics_src placement`` after the extraction
  is read, unchanged nets keep their extracted wires and each changed net is estimated from placement (0.142
  fF against 0.109 fF extracted). The whole ECO script ran on gcd: its reading after the repair (setup -786.5
  ps, hold +6.6 ps at the example's own clock, which it misses by far) came within 2.4 ps and 0.9 ps of the
  extraction after its route (-788.9 ps, +5.7 ps); 55 nets were routed again and the route was clean after
  two passes (commit 6092adb).

The same gcd trials also showed ``repair_design`` running without end, and past 40 GB, when the slew limit is
set far below what the cells can reach (12 ps and 25 ps on gcd), with either estimate source.

Detailed routing
----------------

The router ran to the end on run 09's global-route database, in six passes and 2 hours 6 minutes (2 hours 13
minutes for the step), at 42.0 GB at its peak, and left no violation. The first two passes repeat run 09's to
the violation.

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - minutes
   * - 0
     - 36,791
     - 30.9
   * - 1
     - 4,616
     - 42.8
   * - 2
     - 3,217
     - 30.8
   * - 3
     - 105
     - 17.9
   * - 4
     - 1
     - 3.7
   * - 5
     - 0
     - 0.1

Fill, the final report with its extraction and the GDS of ``make finish`` took about 10 minutes.

ECO round
---------

``make eco`` read the extraction of the routed database: setup +20.7 ps, hold +3.1 ps, TNS 0, and seven pins
over the slew limit (all in ``operations``, see below). The margins that the clock tree and global routing now
repair with (run 09) held: before the round, setup was met with 20.7 ps to spare, where run 07 read -44.2 ps
at the same point.

- ``repair_design`` changed nothing: it judged the seven slew pins within the limit.
- Setup: no endpoint inside the 20 ps margin, so no repair.
- Hold: one endpoint inside the 5 ps margin, ``buffer/input_beat[217]``, given one hold buffer; after it
  the round's own reading was setup +20.7 ps and hold +7.0 ps.
- One new cell, two nets routed again. The route, with the clock rules of 588 nets lifted: the first pass
  left 19 violations in 12.5 minutes, the second none in 0.5 minutes (run 08: four passes, 95 minutes).
  The rules were put back before the database was written.
- The mesh (``flow/power_mesh.tcl``), the final report and the GDS followed; the stage took 36 minutes from
  start to GDS (run 08: two hours).

.. image:: 10/final.png
   :alt: final layout of run 10 after the ECO round, with routing and fill

Sign-off
--------

``signoff run signoff/gather_engine.toml -j 8 --record --out build/signoff/run10`` on ``eco/6_final`` took
1 hour 4 minutes. Verdict: ``SIGNOFF FAIL``; 26 checks passed, ``electrical`` open, and ``slack`` failed only
on its pending row: every slack item passed, so the command asked for the row ``gather_engine:slack`` to be
removed ("nothing fails under the pending row"). The row was removed after the run.

.. list-table::
   :header-rows: 1

   * - check
     - run 10
     - run 08
   * - setup at SS, ``func``
     - +21.2 ps, ``packer/x1_write_start[3]`` to the clock gate of
       ``packer/merge/beat_bytes[2].lane_byte[37]``
     - -53.5 ps, TNS -0.98 ns
   * - setup at TT and FF, ``func``
     - +183.0 ps and +253.9 ps, ``rreq_ready`` to ``read_port/skid_data_q[3]``
     - FF +259.4 ps
   * - hold at SS, TT and FF (both modes)
     - +18.8 ps, +12.2 ps (into the scan input of ``packer/merge/beat_bytes[2].lane_byte[0].stored_byte[5]``)
       and +6.9 ps (``buffer/skid_beat[217]`` to ``buffer/input_beat[217]``)
     - FF -1.9 ps
   * - ``shift`` at 10 ns
     - setup +7,481 ps at SS; hold as ``func``
     - setup +7,498 ps
   * - slew (320 ps)
     - 8 pins over at SS in both modes, none at TT or FF; the worst ``operations/_10826_/Y`` at 473.7 ps
     - 23 at SS, 14 at TT, 13 at FF
   * - capacitance
     - none over; the worst ``packer/merge/_11214_/Y`` 17.6 fF of 23.0
     - none over
   * - clock-pin slew at TT, ``core_clk`` port skew
     - 46.6 ps (at most 60), 26.6 ps at SS (at most 49)
     - 45.2 ps, 20.6 ps
   * - static drop
     - VDD 1.78% (12.5 mV), VSS 1.76% (12.3 mV)
     - the same
   * - power on the workload, TT
     - 187.6 mW
     - 187.5 mW
   * - routing, DRC, LVS, grid
     - pass; no open, short or rule violation in 115,630 signal nets
     - pass
   * - wire length, cell area
     - 1,037,580 um, 15,871 um2
     - 1,036,030 um, 15,648 um2

The other checks (lock, size, placement, structure, design, crossings, bench, coverage, equiv, gatesim,
power, parasitics, corners, ir, macros, mutants, rtl, clocks) pass as in run 08. The ``routing`` check notes
that nets with a non-default rule are held to the LEF's spacing, not to that rule's, so it does not see
whether the lifted rules were kept where the ECO's passes rerouted a clock net.

``signoff run signoff/gather_engine.toml --only slack,electrical -j 8 --out build/signoff/run10_slack``, run
after the row was removed on the same database (8 minutes), read: ``PASS slack 42 of 42 items``, ``electrical``
open on the eight slew pins, verdict ``SIGNOFF PARTIAL`` since the other groups were left out. The whole run
was not repeated.

Slew at SS
----------

Seven of the eight pins are AO22x1 and AO21x1 drivers in ``operations``, each with a single load, a
write-data pin of ``queue_macro[0]`` or ``queue_macro[1]`` some 130 um away on the macros' west edge:

::

   operations/_10826_/Y   AO22x1   473.7 ps   5.0 fF of pin, 30.9 fF of wire   queue_macro[0] wdata_in[63]
   operations/_10962_/Y   AO22x1   428.2 ps   5.0 fF, 28.0 fF                  queue_macro[0] wdata_in[31]
   operations/_06385_/Y   AO22x1   421.4 ps   5.0 fF, 27.6 fF                  queue_macro[0] wdata_in[30]
   operations/_06392_/Y   AO22x1   410.6 ps   5.0 fF, 26.8 fF                  queue_macro[0] wdata_in[29]
   operations/_10530_/Y   AO21x1   408.9 ps   5.0 fF, 26.7 fF                  queue_macro[1] wdata_in[29]
   operations/_06056_/Y   AO22x1   406.0 ps   5.0 fF, 25.9 fF                  queue_macro[0] wdata_in[61]
   operations/_10544_/Y   AO21x1   397.9 ps   5.0 fF, 25.9 fF                  queue_macro[1] wdata_in[30]
   operations/_06049_/Y   (not read) 327.5 ps

The ECO's ``repair_design`` changed none of them. A probe on the final database with its extraction
(``replace_cell`` in a timing session, no routing) swapped the seven to AO22x2 and AO21x2: all seven then read
under the limit, with setup +21.2 ps and hold +6.9 ps unchanged; ``_06049_`` stays at 327.5 ps. The swap
changes the cells' pin shapes, so it needs the ECO's route of the touched nets; it has not been written into
``flow/eco.tcl`` or run. Why ``repair_design`` passes these nets was not found.

Own checks on the final database
--------------------------------

- ``make targets``: 114,066 cells and 20 macros (FAIL against about 50,000), 0.8% SLVT (881 cells), 47.3%
  starting utilization.
- ``make scan-shift``: PASS, 16 chains (fifteen of 776 or 777 flops, one of 113), 1,696 bits through the
  final netlist.
- ``make fourstate-final``: PASS, no control output is X or Z after both resets.
- ``make clock-report``, final extraction, every register and macro clock pin:

::

   | clock | corner | sinks | macro pins | insertion min (ps) | insertion max (ps) | spread (ps) | setup skew (ps) | hold skew (ps) |
   | core_clk | slow | 11669 | 20 | 301.8 | 531.5 | 229.7 | 258.2 | -229.8 |
   | apb_clk | slow | 115 | 0 | 122.8 | 164.7 | 41.9 | 101.4 | -58.8 |
   | core_clk | fast | 11669 | 20 | 189.6 | 331.6 | 142.0 | 175.2 | -150.7 |
   | apb_clk | fast | 115 | 0 | 74.3 | 97.9 | 23.6 | 72.2 | -36.0 |

- ``make timing-final`` (``scripts/report_stage.tcl``, final extraction), the B0 headroom at 940 ps:

::

   core_clk period 980.000000 ps
   corner slow setup WNS 21.2 ps TNS 0.0 ns, hold WNS 18.8 ps TNS 0.0 ns
   corner fast setup WNS 254.6 ps TNS 0.0 ns, hold WNS 6.9 ps TNS 0.0 ns
   core_clk period 940.000000 ps
   corner slow setup WNS -18.8 ps TNS -0.2 ns, hold WNS 18.8 ps TNS 0.0 ns
   corner fast setup WNS 214.6 ps TNS 0.0 ns, hold WNS 6.9 ps TNS 0.0 ns

What failed
-----------

- The first start of the detailed route was killed by the kernel's out-of-memory handler 49 minutes in, in
  its second pass: one of the gcd trials above (``repair_design`` at a 12 ps slew limit) ran beside it and
  grew to 48 GB. The route was started again from its beginning, which cost about 70 minutes. Trials after
  that ran with a memory cap (``ulimit -v``).
- The sign-off's verdict is FAIL on a pending row that the result made stale, not on a miss.

What is left
------------

The eight slew pins at SS (``gather_engine:electrical``), the instance count (``instances``), and the B0
clock: -18.8 ps and TNS -0.2 ns at 940 ps.
