==============================================
Run 04: clock tree with balanced gated branches
==============================================

Command: ``make cts`` on the placed database of run 02, eight threads on cores 0 to 7. The stage took 38 minutes,
30 of them in timing repair.

.. image:: 04/clock_tree.png
   :alt: layout after the clock tree

Diagnosis of run 03
-------------------

We rebuilt the tree of run 03 in a scratch session and read the path at the endpoint where hold repair had
stopped. The launching register is free and the capturing one sits below the window's clock gate, 57 ps later
at the fast corner:

::

   clkbuf_leaf_175_clk_regs/Y (BUFx24_ASAP7_75t_L)          233.8
   buffer/window_count[0]$_SDFF_PN0_/CLK                    234.1
   buffer/window_count[0]$_SDFF_PN0_/QN                     271.4
   buffer/window_low[383]$_DFF_P_/SI                        271.6   data arrival
   buffer/low_gate/icg/GCLK (ICGx2_ASAP7_75t_L)             181.6
   clkbuf_leaf_13_buffer/low_gated_clk/Y                    289.4
   buffer/window_low[383]$_DFF_P_/CLK                       290.8
                                                            -32.4   slack (VIOLATED)

The tree builder treats the 281 clock gates as macros (``Clock net "clk" for macros has 281 sinks``) and
balances their clock pins, not the registers below them, against the 4,793 free registers on ``clk_regs``.
Each gated branch therefore reached its registers 11 to 47 ps later than the free registers at the slow corner.
The scan input shares its net with the window selects, whose setup is tight, and repair does not pad a net for
one load when the others have no setup to give. The chain order was not the cause.

Fixes
-----

* ``flow/cts_balance.tcl`` adds buffers ahead of every early branch, at the root of ``clk_regs`` for the free
  registers and at the clock pin of each early gate. Two rounds added 350 buffers, and the branch means at the
  slow corner now lie between 480.8 and 504.3 ps (late arrival, derate included).
* ``flow/cts_scan_split.tcl`` gives each failing scan input that shares a net with other loads a delay cell of
  its own (1,688 of them), which hold repair can then lengthen. A trial on the balanced tree left 581 scan
  inputs failing (TNS -5.0 ns) out of about 2,300.
* The HB delay cells are allowed during hold repair only.
* The SDC is read again after balancing, so that the port budgets count from the new mean arrival, and
  parasitics are estimated before it is read.

Results at 980 ps
-----------------

::

   [INFO RSZ-0094] Found 89 endpoints with setup violations.
          0* | ... | -214.987 |    -5158.6 | ... | packer/rotator\[3\].lanes/select_gate/icg/ENA
       final | ... |    0.289 |        0.0 | ... | expander/group_read_left\[27\]$_DFFE_PP_/D
   [INFO RSZ-0046] Found 6087 endpoints with hold violations.
       final | ... |  10.000 |   0.000 | buffer/skid_beat[433]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 870 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - setup WNS at SS, 980 ps
     - +0.3 ps
     - +0.3 ps
   * - hold WNS at SS and FF
     - -39.7 ps, TNS -4.0 ns, stopped
     - +11.0 ps and +9.5 ps
   * - setup WNS and TNS at SS, 940 ps
     - not run
     - -39.7 ps, -7.8 ns
   * - standard cells
     - not written
     - 110,889 (SLVT 0.2%)

The worst setup path runs from ``expander/walk_chained`` to ``expander/group_read_left[27]`` (+0.3 ps), and the
worst hold path at the fast corner from ``operations/prefetch_entry[12].stored[17]`` to the next entry's scan
input (+9.5 ps). These figures use placement parasitics (``scripts/report_stage.tcl``).

Clock tree
----------

``scripts/clock_report.py`` over every register and macro clock pin, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - insertion min
     - insertion max
     - spread
   * - core_clk
     - SS
     - 11,669
     - 230.3 ps
     - 372.5 ps
     - 142.2 ps
   * - core_clk
     - FF
     - 11,669
     - 139.3 ps
     - 224.3 ps
     - 85.0 ps
   * - apb_clk
     - SS
     - 115
     - 107.8 ps
     - 147.2 ps
     - 39.4 ps

The spread of ``core_clk`` is still wide. Within the rotator branches the registers spread by up to 85 ps, and
the tree builder's own branches are not balanced further here.

Not done in this run: routing, the sign-off command and the scan shift simulation on a routed netlist.
