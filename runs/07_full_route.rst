===================================================
Run 07: full route, first ECO attempt, power mesh
===================================================

Commands: ``make route`` and ``make finish`` from the global-route database of run 06, eight threads on
cores 0 to 7, at commit 01c2442. The clock-tree script was held at run 06's content (the flop-only leaf rule
of commit 235684c was taken back out) so that ``make`` rebuilds exactly this database. The ECO attempt ran at
commit 38c6dcd. The checks of this record ran on cores 8 to 14 beside the sign-off.

Detailed routing
----------------

The router ran to the end this time. It needed eight passes and 1 hour 51 minutes, at 41.0 GB at its
peak, and left no violation. The flow's antenna check found none either (the kit has no antenna rules).

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - minutes
   * - 0
     - 37,348
     - 25.6
   * - 1
     - 4,179
     - 37.6
   * - 2
     - 3,056
     - 26.2
   * - 3
     - 90
     - 15.5
   * - 4 to 6
     - 9, 8, 8
     - 2.7
   * - 7
     - 0
     - 3.2

The first two passes repeat run 06 exactly, so the router is deterministic at eight threads. From the end of
routing to the GDS took about 10 minutes. Global routing is run 06's (no overflow, M2 at 52% of its reduced
capacity), see :doc:`06_first_full_pass` for its congestion map.

.. image:: 07/final.png
   :alt: final layout of run 07 with routing and fill

Timing ECO, stopped
-------------------

``make eco`` (``flow/eco.tcl``) reads the final database with the flow's own extraction, which on run 06 gave
exactly the sign-off's figures (-33.0 ps, TNS -453.7 ps, hold +1.6 ps). On the fully routed database it read:

::

   worst slack max -44.2
   worst slack min 2.3
   tns max -478.1

Repair on the extracted parasitics then inserted 50 buffers on 43 nets over the slew limit, resized 137 cells
(103 of them by a Vt swap), cloned two and added 12 hold buffers, reaching +20.0 ps against the 20 ps setup
margin on the repair's own estimate. New and changed nets have no wire load in that estimate, which is why
the margin is there. Detailed placement moved only new and resized cells: 175 cells changed and 470 nets lost
their wires.

The router did not confine itself to those nets. Each pass swept the whole block, about 30 minutes a pass at
45 GB (a swap file kept the machine from running out of memory):

::

   [INFO DRT-0199]   Number of violations = 5769.
   [INFO DRT-0199]   Number of violations = 1460.
   [ERROR DRT-1231] Pin registers/base_high\[22\]$_SDFF_PN0_/SI does not have access point

The third pass stopped on a scan input beside a new cell, on a net that the ECO had not touched, as the
sign-off notes warn. The script removed that net's wires and started the router again, which begins from its
first pass. The ECO was stopped there, after 1 hour 25 minutes, because its end and a sign-off run after it
no longer fitted in the session. The whole sign-off ran on the routed database without the ECO instead.

Two things are left for the next attempt. The router's whole-block passes need a cause (the 5,769 violations
of the first pass were not read one by one), and a restart after DRT-1231 should not repeat the whole route.

Power mesh
----------

Static drop in run 06 was 3.55% on VDD at the north input-buffer macro. A study on copies of run 06's routed
database, with the grid built again by ``pdngen`` and the sign-off's own IR script and power list, gave:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - run 06, M8 and M9 at 21.6 um
     - 24.9 mV, 3.55%
     - 24.3 mV, 3.48%
   * - M8 and M9 at 10.8 um
     - 18.1 mV, 2.59%
     - 13.5 mV, 1.93%
   * - M8 and M9 at 5.4 um, 1.1 um apart
     - 12.5 mV, 1.78%
     - 12.3 mV, 1.76%
   * - 5.4 um mesh and 18-cut M6 to M7 vias
     - 11.1 mV, 1.58%
     - 11.3 mV, 1.61%

Solving run 06's grid layer by layer put 8.5 mV on M8 between M9 stripes, 3.5 mV on M7 and 5.5 mV in the M6
to M7 vias and M6 over the macro. The 5.4 um mesh needs no routing track, so ``flow/power_mesh.tcl`` builds
it on the routed database after the ECO, and stops if any supply shape below M8 changes. On run 07's database
it left all 118,443 of them as they were. The ECO stage did not reach it, so the sign-off below still has the
21.6 um mesh.

Own checks on the final database
--------------------------------

- ``make targets``: 112,398 cells and 20 macros (FAIL against about 50,000), 0.4% SLVT (425 cells), 47.3%
  starting utilization, all as in run 06.
- ``make scan-shift``: PASS, 16 chains, the longest 777 flops, 1,696 bits through the final netlist.
- ``make fourstate-final``: PASS, no control output is X or Z after both resets.
- ``scripts/clock_report.py`` with the final extraction, over every register and macro clock pin:

::

   | clock | corner | sinks | macro pins | insertion min (ps) | insertion max (ps) | spread (ps) | setup skew (ps) | hold skew (ps) |
   | core_clk | slow | 11669 | 20 | 294.4 | 529.7 | 235.3 | 259.8 | -233.4 |
   | apb_clk | slow | 115 | 0 | 122.2 | 164.7 | 42.4 | 101.2 | -59.0 |
   | core_clk | fast | 11669 | 20 | 184.4 | 332.6 | 148.2 | 176.8 | -154.0 |
   | apb_clk | fast | 115 | 0 | 74.4 | 98.3 | 23.9 | 71.9 | -36.2 |

- ``scripts/report_stage.tcl`` with the final extraction (``make timing-final``):

.. list-table::
   :header-rows: 1

   * - period
     - setup WNS, TNS at SS
     - setup WNS at FF
     - hold WNS at SS and FF
   * - 980 ps
     - -44.2 ps, -0.5 ns (run 06: -33.0 ps)
     - +256.7 ps
     - +17.0 ps and +2.3 ps
   * - 940 ps (B0 headroom)
     - -84.2 ps, -12.4 ns (run 06: -73.0 ps)
     - +216.7 ps
     - +17.0 ps and +2.3 ps

The full route cost 11 ps of setup against run 06's two passes. The worst path runs through the rotator's
select buffer ``packer/rotator[0].lanes/place14035`` (BUFx2, 252 ps), whose input is among the slew misses,
so it is one of the paths that the ECO's slew repair buffers.

Whole sign-off
--------------

``signoff run signoff/gather_engine.toml -D final=build/flow/results/asap7/gather_engine/base/6_final -j 8
--record`` on the final database of the full route, 53 minutes, both modes at SS, TT and FF. It wrote
``runs/signoff.csv``. The pending rows for routing, DRC, LVS and mutants dated from run 06, and the command
fails a row under which nothing fails, so those four read FAIL here. The rows were removed after this run, and
it was not run again:

::

   SIGNOFF FAIL gather_engine (not signed off): 21 passed; failed: mutants, routing, drc, lvs; open: ir, slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  routing      fail pending/*: nothing fails under the pending row gather_engine:routing: remove the row
   FAIL  drc          fail pending/*: nothing fails under the pending row gather_engine:drc: remove the row
   FAIL  lvs          fail pending/*: nothing fails under the pending row gather_engine:lvs: remove the row
   FAIL  mutants      fail pending/*: nothing fails under the pending row gather_engine:mutants: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - run 06 (two router passes)
     - run 07 (full route)
   * - router violations (sign-off's count)
     - 3,597
     - 0
   * - DRC markers judged (101 of 504 windows)
     - 90
     - 0
   * - LVS shorts
     - 173
     - 0
   * - setup WNS, TNS, func at SS
     - -33.0 ps, -0.45 ns (53 endpoints)
     - -44.2 ps, -0.48 ns (56 endpoints)
   * - setup WNS, func at FF
     - +263.7 ps
     - +256.7 ps
   * - hold WNS at SS and FF (both modes)
     - +15.9 ps, +1.6 ps
     - +17.0 ps, +2.3 ps
   * - setup WNS, shift at SS and FF
     - +7,494 ps, +7,673 ps
     - +7,498 ps, +7,677 ps
   * - pins over the slew limit at SS
     - 211
     - 250
   * - static drop VDD, VSS
     - 3.55%, 3.48%
     - 3.55%, 3.48%
   * - clock-pin slew at TT, port skew on core_clk at SS
     - 45.0 ps, 22.2 ps
     - 44.1 ps, 20.7 ps
   * - power on the workload at TT
     - 187.5 mW
     - 187.5 mW (macros 144.5, clock 17.1, leakage 2.7)
   * - mutants caught
     - 25 of 30
     - 26 of 30

The mutant score rose because the new next-cycle run of the bench catches the landing-bypass mutant of the
fragment queue. That run is declared as an extra bench run, since the design's list holds its twelve, so the
command notes that the design's own runs alone give 83.3%, which is what binds at a release.

Routing, DRC and LVS pass on the full route. The worst setup path runs from
``packer/rotator[0].lanes/selected_lane[1]`` to ``packer/merge/beat_bytes[0].lane_byte[42].stored_byte[6]``
at SS in ``func``. The worst hold is +2.3 ps at FF in both modes. The SRAM figures rest on the
typical-only macro models, so they are estimates.

What failed or went unchecked
-----------------------------

- The ECO stage did not finish, so setup, slew and the static drop stay open with run 07's figures.
- The 5.4 um mesh is measured only on copies of run 06's database, not in a final database, and its DRC was
  not run.
- The flop-only SRAM clock leaf rule is not in this run.
