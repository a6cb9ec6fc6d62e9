=========================================
Run 05: global and first detailed routing
=========================================

Commands: ``make finish`` on the clock-tree database of run 04, eight threads on cores 0 to 7.

.. image:: 05/global_route.png
   :alt: layout after global routing

Global routing
--------------

Global routing met the capacity of every layer after three extra iterations, with no overflow on M1 to M7:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              980293        459293           46.85%             0 /  0 /  0
   M3             1312087        516247           39.35%             0 /  0 /  0
   M4             1010337        357722           35.41%             0 /  0 /  0
   M5             1054336        206145           19.55%             0 /  0 /  0
   M6              760435        208632           27.44%             0 /  0 /  0
   M7              771099         22248            2.89%             0 /  0 /  0
   Total          5888587       1770287           30.06%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1231658 um

With global-route parasitics setup read 82 ps short at 980 ps on 527 endpoints, in the accumulator's byte
gates and the expander's range product. Repair met it with 238 resized cells (187 of them Vt swaps) and 6
buffers, and hold repair added 285 hold buffers:

::

   [INFO RSZ-0094] Found 527 endpoints with setup violations.
          0* | ... |  -82.349 |    -3114.6 | ... | packer/merge/beat_bytes\[2\].lane...
       final | ... |    0.097 |        0.0 | ... | buffer/high_gate/icg/ENA
   [INFO RSZ-0046] Found 621 endpoints with hold violations.
       final | ... |  10.007 |   0.000 | buffer/window_high[324]$_DFF_P_/SI

After repair, ``scripts/report_stage.tcl`` reads the database with placement parasitics at both corners:

.. list-table::
   :header-rows: 1

   * - period
     - setup WNS, TNS at SS
     - setup WNS at FF
     - hold WNS at SS and FF
   * - 980 ps
     - +2.9 ps, 0
     - +246.2 ps
     - +11.0 ps and +9.6 ps
   * - 940 ps (B0 headroom)
     - -37.1 ps, -4.4 ns
     - +206.2 ps
     - +11.0 ps and +9.6 ps

The first attempt stopped in the flow's antenna repair. The kit's technology LEF has no antenna rules, yet the
check that follows the repair ran for over 20 minutes on the estimated wires without ending. We stopped it and
ran global routing again with the repair skipped (``ROUTE_SETTINGS`` in the Makefile). The scan shift
simulation passes on the globally routed netlist (16 chains, 1,696 bits), and so does the four-state
simulation after both resets.

Detailed routing
----------------

The first detailed route was stopped in its second iteration. The first iteration took 33.5 minutes on eight
threads, peaked at 37.9 GB and left 50,628 violations. The second had reached 37,995 after 12.5 minutes, at a
pace that would not have finished within the session.

::

   [INFO DRT-0199]   Number of violations = 50628.
   [INFO DRT-0267] cpu time = 04:13:56, elapsed time = 00:33:27, memory = 36415.68 (MB), peak = 37876.46 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 30% with 37995 violations.

To give the sign-off checks a first figure, we routed again with ``DETAILED_ROUTE_END_ITERATION=1`` on the
command line, which runs the first two iterations (95 minutes, peak 42.1 GB). The second iteration took the count
from 50,628 to 7,671, so the router converges, and a full route should take about two and a half hours here:

::

   [INFO DRT-0199]   Number of violations = 7671.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    135      0     38      0     12      0      1
   EOL                  0    713      0    128      0     83      0      4      0      0      0
   Metal Spacing       15    188      0   1121      0    116      0     16      0      3      0
   Recheck             15    337      0    232      0     26      0      0      0      0      0
   Short                0    447      7    207      0     78      0      3      0      0      0
   eolKeepOut           0   2979      0    420      0    332      0     15      0      0      0

The first iteration's violations lie mostly on M2, where the cells' pins are reached:

::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    363      0    156      0     59      0     31      0
   EOL                  0      0   3277      0    524      0    203      0     12      0      4      0      0
   Metal Spacing       32      0   1220      0   2489      0    543      0     80      0     36      0      0
   Recheck             27      0   9874      0   5888      0   1382      0    298      0     46      0      1
   Short                0      4   4144    148    869     21    445     24    106     17    156      2     21
   eolKeepOut           0      0  15465      0   1768      0    835      0     43      0     15      0      0

Global routing put 47% of M2's capacity to use against 20 to 39% on M4 to M6, and M2 also carries the
cells' pin access, so its end-of-line rules bind first. The next route should leave more of M2 to pin access,
with a larger M2 adjustment at global routing and a site of padding between cells at detailed placement, and
be judged at the first iteration's count.

.. image:: 05/detailed_route.png
   :alt: layout after two detailed-routing iterations

On that database the scan shift simulation passes through all 16 chains (1,696 bits), the four-state
simulation passes after both resets, and ``scripts/check_targets.py`` counts 111,564 cells and 20 macros with
0.4% SLVT.

Not done: the flow's antenna check after detailed routing was still running when the session ended, so fill,
the final database and the GDS were not written, and ``signoff run`` has not been run on a routed design.
