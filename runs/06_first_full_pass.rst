=====================================================
Run 06: scan enable tree, SRAM clock buffers, routing
=====================================================

Commands: ``make finish DRT_LAST_ITERATION=1`` from the placed database of run 02 (the placement stage did not
change), eight threads on cores 0 to 7, at commit a28aab7. The checks of this record ran on cores 8 to 14.

What called for this run
------------------------

``signoff run --only logic,timing`` on the routed database of run 05 (two router iterations) gave four faults
that needed a new clock tree:

::

   FAIL  equiv        fail macros: 14 of 2336 macro inputs differ from the synthesised netlist:
                      operations.queue_macro[1].operations.macro/rclk, ... cache.gen_bank[3].bank.macro/clk and 9 more
   FAIL  electrical   fail slew/func/SS: 12296 pins over; worst expander/entry_read_index[3]$_SDFFE_PP0P_/SE
                      706.2 ns (at most 0.32)
   FAIL  clocks       fail slew/func/TT: 129.23 ps (at most 60), core_error_event[0]$_SDFF_PN0_/CLK;
                      19 of 11764 pins over
   FAIL  rtl          fail registers: 3 of 12038 registers' next states differ from the RTL:
                      cache.lookup_slot[2], cache.lookup_slot[3], cache.lookup_slot[4]

- SRAM clocks. The pre-tree hook takes the SRAM clock pins off and the post-tree hook hangs them on the
  nearest leaf. 14 of the 32 pins had landed on leaves below the input buffer's clock gates
  (``buffer/high_gated_clk``, ``low_gated_clk``, ``input_gated_clk``), which gates the macro clock where the
  RTL does not. A pin now joins only a leaf that descends from its own source net through clock buffers.
- Clock slew. The leaf with 129 ps of slew drove two input-buffer macros' clock pins over a long wire. Each
  macro now gets a BUFx12f beside its clock pins, fed from the chosen leaf (20 buffers).
- scan_en. The port drove all 12,043 SE and clock-gate test pins on one net: 14.6 pF against a limit of
  92 fF. Placement left it alone because it is a constant in both modes. The pre-tree hook now lifts the
  constant and runs ``repair_design``, which builds a tree of 957 buffers. The same net was where the flow's
  antenna check spent its time after run 05's routing (a stack trace showed it in one net's wire graph).
- The rtl fault comes from the RTL, not the layout: see the RTL section below.

Global routing got layer adjustments of 0.5, 0.4, 0.3 and 0.15 on M2, M3, M4 and M5 to M7 in place of the
platform's 0.25 (``flow/grt_pre.tcl``), because run 05's first router pass left most of its 50,628 violations
on M2.

Clock tree
----------

With the SRAM clocks on ungated leaves, the first hold repair stalled at -13.7 ps on cache bank 4's
``wd_in[42]``, a write-data bus that reaches several banks. Macro inputs that miss hold on a shared net now get
a delay cell of their own before repair (151 inputs), as the scan inputs do (1,706). Hold repair then ended at
+10.0 ps after 31 minutes; the whole stage took 41 minutes.

``scripts/report_stage.tcl`` on the clock-tree database (placement parasitics):

.. list-table::
   :header-rows: 1

   * - period
     - setup WNS, TNS at SS
     - setup WNS at FF
     - hold WNS at SS and FF
   * - 980 ps
     - +0.3 ps, 0
     - +247.0 ps
     - +11.0 ps and +9.0 ps
   * - 940 ps (B0 headroom)
     - -39.7 ps, -8.3 ns
     - +207.0 ps
     - +11.0 ps and +9.0 ps

``scripts/check_targets.py``: 111,972 cells and 20 macros, 0.3% SLVT (286 cells). Of the cells, 11,764 are
flops, 6,180 taps, 10,626 buffers and 7,563 HB delay cells.

``scripts/clock_report.py`` (placement parasitics):

::

   | clock | corner | sinks | macro pins | insertion min (ps) | insertion max (ps) | spread (ps) |
   | core_clk | slow | 11669 | 20 | 149.3 | 379.1 | 229.8 |
   | apb_clk | slow | 115 | 0 | 107.8 | 147.2 | 39.4 |
   | core_clk | fast | 11669 | 20 | 88.2 | 226.8 | 138.6 |
   | apb_clk | fast | 115 | 0 | 65.4 | 86.5 | 21.2 |

Both ends of the core_clk spread are SRAM clock pins (``buffer/buffer_macro[0].beats/macro/rclk`` at
149.3 ps, ``buffer_macro[4]`` at 379.1 ps). The leaf search counts a net as a leaf when it drives any
sequential clock pin, and clock gates count, so some SRAMs hang on nets near the root that feed gates. The
spread of run 04 was 142 ps. The next tree should take only nets that drive flops.

Global routing
--------------

No overflow on M1 to M7. M2 carries 339,141 units against 459,293 in run 05, and M7 twice as much:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              650102        339141           52.17%             0 /  0 /  0
   M3             1005498        429197           42.69%             0 /  0 /  0
   M4              904255        401142           44.36%             0 /  0 /  0
   M5             1185598        286295           24.15%             0 /  0 /  0
   M6              864865        283058           32.73%             0 /  0 /  0
   M7              882467         45728            5.18%             0 /  0 /  0
   Total          5492785       1784561           32.49%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1245856 um

Repair with global-route parasitics took setup from -54.3 ps on 559 endpoints to +0.095 ps, and hold from
405 endpoints inside the margin to +10.0 ps with 411 hold buffers (15 minutes). ``scripts/report_stage.tcl``
on the result (placement parasitics): 980 ps, +0.4 ps at SS, hold +21.2 ps at SS and +9.0 ps at FF; 940 ps,
-39.6 ps and TNS -5.7 ns at SS.

.. image:: 06/global_route.png
   :alt: layout after global routing

Detailed routing, fill and GDS
------------------------------

The router ran two passes (``DRT_LAST_ITERATION=1``), 65 minutes and 41.5 GB at its peak, so that fill, the
final database and the GDS could be written and judged in the same session. The first pass left 37,348
violations in 25 minutes, against 50,628 in 33.5 minutes in run 05; the second left 4,179, against 7,671:

::

   [INFO DRT-0199]   Number of violations = 4179.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0     98      0     37      0     10      0      3
   EOL                  0    375      0     33      0     37      0      1      0      0      0
   Metal Spacing       12     94      0    622      0     73      0     10      0      2      0
   Recheck              5    249      0    199      0     23      0      0      0      0      0
   Short                0    151      2     99      1     55      0      2      0      1      0
   eolKeepOut           0   1683      0    130      0    163      0      9      0      0      0

The flow's antenna check after routing, which had not ended in run 05, now ends within the stage: the
scan-enable net was what held it. From the end of routing to the GDS took about 7 minutes.

.. image:: 06/final.png
   :alt: final layout with routing and fill

Own checks on the final database
--------------------------------

- ``make targets``: 112,398 cells and 20 macros (FAIL against about 50,000), 0.4% SLVT (425 cells), 47.3%
  starting utilization. The flow reports 24,433 um2 of cells and macros, 53% of the core, after routing.
- ``make scan-shift``: PASS, 16 chains of 776 to 777 flops (113 on ``pclk``), 1,696 bits through the final
  netlist.
- ``make fourstate-final``: PASS, no control output is X or Z after both resets.
- ``scripts/clock_report.py`` with the final extraction, over every register and macro clock pin:

::

   | clock | corner | sinks | macro pins | insertion min (ps) | insertion max (ps) | spread (ps) | setup skew (ps) | hold skew (ps) |
   | core_clk | slow | 11669 | 20 | 292.2 | 530.5 | 238.3 | 260.6 | -233.2 |
   | apb_clk | slow | 115 | 0 | 122.2 | 164.2 | 42.0 | 101.0 | -58.8 |
   | core_clk | fast | 11669 | 20 | 182.4 | 331.6 | 149.2 | 177.6 | -153.8 |
   | apb_clk | fast | 115 | 0 | 74.3 | 97.8 | 23.4 | 71.7 | -36.0 |

- ``scripts/report_stage.tcl`` with the final extraction (``make timing-final``):

.. list-table::
   :header-rows: 1

   * - period
     - setup WNS, TNS at SS
     - setup WNS at FF
     - hold WNS at SS and FF
   * - 980 ps
     - -33.0 ps, -0.5 ns
     - +263.8 ps
     - +15.9 ps and +1.6 ps
   * - 940 ps (B0 headroom)
     - -73.0 ps, -11.9 ns
     - +223.8 ps
     - +15.9 ps and +1.6 ps

Whole sign-off
--------------

``signoff run signoff/gather_engine.toml -j 8 --record`` on the final database, 55 minutes, both modes at SS,
TT and FF. It wrote ``runs/signoff.csv``. The pending rows for its misses were written after it, so its
verdict reads FAIL rather than OPEN:

::

   SIGNOFF FAIL gather_engine (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, electrical;
   open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: power_mw=187.49 period_ns=0.98 setup_slack_ns=-0.032985 hold_slack_ns=0.001583 core_area_um2=45854
            die_area_um2=46810 cell_area_um2=15639 wire_length_um=1.0363e+06 synth_cells=99671

Worst paths, from the sign-off timing reports:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - -33.0 ps, packer/x1_write_count[23] to packer/merge/beat_bytes[2].lane_byte[23].byte_gate/icg
     - +15.9 ps, merge byte register to merge byte register
   * - func, FF
     - +263.7 ps, rreq_ready to read_port/skid_data_q[6]
     - +1.6 ps, buffer/input_beat[263] to cache/gen_bank[4].bank/macro
   * - shift, SS
     - +7,494 ps, tx_tready to packer/east/skid_data[476]
     - +15.9 ps, as func
   * - shift, FF
     - +7,673 ps, tx_tready to packer/east/skid_data[476]
     - +1.6 ps, as func

Clocks now pass (clock-pin slew 45.0 ps at TT, port skew 22.2 ps), as do equivalence, the RTL comparison,
crossings, gate simulation, grid, macros, placement and power. Static drop is 3.55% on VDD and 3.48% on VSS at
the north input-buffer macro ``buffer_macro[6]``. Power on the workload is 187.5 mW at TT, 144.5 mW of it in
the macros, whose figures are the Liberty models' and the planned macro power. Every miss stands in
``signoff/pending`` with its figure.

Next run: the full route (no router stop), the SRAM clock leaf restricted to flop leaves (committed after
this run), a denser supply feed over the macro rows, then slew and setup repair on the extracted database as
a scripted ECO stage.
