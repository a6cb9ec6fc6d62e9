=========================================================
Run 08: first ECO round on the routed database, new mesh
=========================================================

Command: ``make eco`` at commit d989a02, on run 07's final database (``base/6_final``), eight threads on
cores 0 to 7, then ``signoff run signoff/gather_engine.toml -j 8 --record --out build/signoff/run08`` on the
ECO's ``eco/6_final`` (1 hour 3 minutes). The own scripts (``make targets``, ``scan-shift``,
``fourstate-final``, ``clock-report``) ran on cores 8 to 14 beside the sign-off, and ``timing-final`` on
cores 0 to 7 (its own pinning) while the sign-off ran. The ECO
stage took two hours from start to GDS.

Repair
------

The repair is run 07's attempt again, with the same result, since the stage is deterministic at eight
threads: from -44.2 ps, TNS -478.1 ps and hold +2.3 ps on the final extraction, 50 buffers on 43 nets over
the slew limit, 137 cells resized (103 of them by a Vt swap), two clones and 12 hold buffers; 175 cells
changed and 470 nets lost their wires.

Detailed route of the changed nets
----------------------------------

Run 07's attempt swept the whole block in each pass and restarted from its first pass after DRT-1231. The
stage now drives the router pass by pass (``detailed_route -single_step_dr`` and ``drt::step_dr``): one
incremental pass routes the nets without wires and keeps every other wire, then violation-driven passes
follow, and a pass that meets DRT-1231 is given up with its finished windows kept. None was given up in this
run.

.. list-table::
   :header-rows: 1

   * - pass
     - mode
     - violations after it
     - minutes
   * - 0
     - incremental
     - 5,769
     - 31.1
   * - 1
     - violations, offset 0
     - 1,892
     - 37.8
   * - 2
     - violations, offset -1
     - 8
     - 15.8
   * - 3
     - violations, offset -2
     - 0
     - 9.5

The peak was 46.8 GB, so a swap file stood by on the machine (it is not part of the repository).

Why the passes cover the whole block: the router's own checker, run on run 07's untouched database after a
fresh read (``drt::check_drc`` over the die, fillers removed), reports 1,698 markers that the router had not
left at the end of its route (1,148 end-of-line keep-out, 284 metal spacing, 126 corner spacing, 113
end-of-line spacing, 27 minimum width). The sign-off's DRC deck finds none of them. They lie all over the
block, so the first pass meets markers in nearly every window, and the later passes work in most windows
too. What in the round trip through the database makes them was not found.

Power mesh
----------

``flow/power_mesh.tcl`` then rebuilt M8 and M9 at 5.4 um, 1.1 um apart, and left all 118,443 supply shapes
below M8 as they were. The sign-off's DRC passes on the new mesh, and the static drop is now under the limit:

.. list-table::
   :header-rows: 1

   * - rail
     - run 07, mesh 21.6 um
     - run 08, mesh 5.4 um
   * - VDD
     - 24.9 mV, 3.55%
     - 12.5 mV, 1.78%, at buffer/buffer_macro[2]
   * - VSS
     - 24.3 mV, 3.48%
     - 12.3 mV, 1.76%, at buffer/buffer_macro[4]

These equal the study on run 06's database within 0.01 point.

.. image:: 08/final.png
   :alt: final layout of run 08 after the ECO round, with routing and fill

Whole sign-off
--------------

::

   SIGNOFF FAIL gather_engine (not signed off): 25 passed; failed: ir; open: slack, electrical; not applicable:
   frozen, antenna, rebuilt, levels, faults, record
   FAIL  ir           2 of 3 items passed, 828 s
           pass drop/VSS | 1.7597 % (at most 2), 12.3 mV at buffer/buffer_macro[4].beats/macro
           pass drop/VDD | 1.781 % (at most 2), 12.5 mV at buffer/buffer_macro[2].beats/macro
           fail pending/* | nothing fails under the pending row gather_engine:ir: remove the row

The ir row was removed after the run, and ``signoff run --only ir --out build/signoff/run08_ir`` was run
again on the same database:

::

   PASS  ir           2 of 2 items passed, 676 s

.. list-table::
   :header-rows: 1

   * - figure
     - run 07 (before the ECO)
     - run 08 (after one round)
   * - setup WNS, TNS, func at SS
     - -44.2 ps, -0.48 ns (56 endpoints)
     - -53.5 ps, -0.98 ns (65 endpoints)
   * - setup WNS, func at TT and FF
     - +149.7 ps, +256.7 ps
     - +169.8 ps, +259.4 ps
   * - hold WNS at SS, TT, FF (both modes)
     - +17.0 ps, +9.4 ps, +2.3 ps
     - +16.8 ps, +9.4 ps, -1.9 ps (one endpoint)
   * - setup WNS, shift at SS and FF
     - +7,498 ps, +7,677 ps
     - +7,498 ps, +7,678 ps
   * - pins over the slew limit at SS, TT, FF
     - 250, 210, 252
     - 23, 14, 13
   * - static drop VDD, VSS
     - 3.55%, 3.48%
     - 1.78%, 1.76%
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - power on the workload, TT
     - 187.5 mW
     - 187.5 mW
   * - clock-pin slew at TT, core_clk port skew
     - 44.1 ps, 20.7 ps
     - 45.2 ps, 20.6 ps

Setup got worse. The worst path now runs through a buffer that the ECO itself made:

::

     36   56.5223    0.0200    0.0329    0.9234 v packer/merge/wire26441/Y (BUFx12f_ASAP7_75t_R)
      9    9.7936    0.0459    0.2010    1.1244 v packer/merge/place12955/Y (BUFx3_ASAP7_75t_SL)
   ...
                                         1.3024   data arrival time
                                         1.2489   data required time
                                        -0.0535   slack (VIOLATED)

``wire26441`` is a long-wire buffer of the slew repair; it drives 36 loads, and at the far end the slew is 380
ps (``place12955/A`` is the worst TT and FF slew pin). The single hold miss at FF (-1.9 ps into an SRAM
write-data pin) was not traced to a cause: the hold margin of the repair (5 ps) or the reroutes of the
violation-driven passes. The worst SS slew pins, ``operations/_10530_/Y`` and four other AO21 and NOR drivers
of queue_macro[1]'s write data, are as in run 07: the ECO did not change them.

Why the repair missed them
--------------------------

A repair-only copy of the ECO script (load, timing set-up and repair, no write, no route) was run on run 08's
final database on cores 8 to 14, twice:

- With the extraction read as in ``flow/eco.tcl``, it reproduces the sign-off (-53.5 ps, hold -1.9 ps,
  TNS -984.5 ps). The resizer then warns ``EST-0027 no estimated parasitics. Using wire load models``
  before each repair: a net that it examines or changes is judged without its extracted wire. The net of
  ``operations/_10530_`` is one load, a fakeregfile write-data pin 130 um away (5.0 fF of pin, 32.9 fF of
  wire), so by pins alone it has no slew problem. The second round's repair on this database inserted 4
  buffers on 5 nets, resized 21 cells and added one hold buffer, reaching +20.1 ps and hold +5.3 ps on its own
  estimate, and still left the nine slew pins of the operations drivers and ``scan_out_buffer_14`` over the
  limit by the extraction. Run again as it stands, a second round would repeat both faults.
- With global-route parasitics in place of the extraction (``estimate_parasitics -global_routing`` on the
  guides stored in the database), the estimate read -15.4 ps, hold -7.4 ps and TNS -116.9 ps: 38 ps
  optimistic on setup against the extraction. The repair did not run in this form: with
  ``global_route -start_incremental`` after the estimate it stopped on ``EST-0104 inconsistent parasitics
  state``; with the estimate taken after the fillers were removed and no incremental start, ``repair_design``
  stopped on ``RSZ-0074`` (the stored guides of ``packer/merge/net12431`` reach 15 of its 16 pins). After a
  fresh ``global_route`` of the whole block the estimate was the same and ``repair_design`` stopped on the same
  net and message, so this source does not serve as it stands.

So the next round needs one parasitic source for the whole repair: either global-route parasitics with a setup
margin that covers the 38 ps, once the RSZ-0074 net is understood, or the extraction with the slew misses of the extracted view fixed by a
scripted step of its own (drivers sized up, or buffers at the far end of the long macro-data wires) before
the resizer runs. Neither has been written or run.

Own checks on the final database
--------------------------------

- ``make targets``: 112,462 cells and 20 macros (FAIL against about 50,000), 0.5% SLVT (515 cells), 47.3%
  starting utilization.
- ``make scan-shift``: PASS, 16 chains, the longest 777 flops, 1,696 bits through the final netlist.
- ``make fourstate-final``: PASS, no control output is X or Z after both resets.
- ``make clock-report``, with the final extraction, over every register and macro clock pin:

::

   | clock | corner | sinks | macro pins | insertion min (ps) | insertion max (ps) | spread (ps) | setup skew (ps) | hold skew (ps) |
   | core_clk | slow | 11669 | 20 | 296.8 | 531.7 | 234.9 | 260.0 | -234.8 |
   | apb_clk | slow | 115 | 0 | 122.6 | 165.1 | 42.5 | 101.2 | -59.1 |
   | core_clk | fast | 11669 | 20 | 185.8 | 334.2 | 148.5 | 176.9 | -154.8 |
   | apb_clk | fast | 115 | 0 | 74.5 | 98.5 | 24.0 | 71.8 | -36.3 |

- ``make timing-final`` (``scripts/report_stage.tcl``, final extraction):

.. list-table::
   :header-rows: 1

   * - period
     - setup WNS, TNS at SS
     - setup WNS at FF
     - hold WNS at SS and FF
   * - 980 ps
     - -53.5 ps, -1.0 ns
     - +259.4 ps
     - +16.8 ps and -1.9 ps
   * - 940 ps (B0 headroom)
     - -93.5 ps, -9.1 ns (run 07: -84.2 ps, -12.4 ns)
     - +219.4 ps
     - +16.8 ps and -1.9 ps

The flow's figures equal the sign-off's at both corners.
