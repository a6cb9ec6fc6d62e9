====
Runs
====

Runs 04 to 13 are made on the RTL of commit 4e35bdd, release 1.0's. Its netlist is frozen at commit 14bc231,
whose flow built run 11's signed-off base database (A0), and run 12 built the B0 database from it by timing
ECO rounds at 940 ps. Runs 14 to 16 are made on the RTL frozen at commit 8a5ce45, whose netlist is frozen at
commit 35a9d0a: run 16 built its signed-off base database and B0 database.

Each run that decided something has a record in this folder. Figures are at the slow corner (SS) at 980 ps
unless the column says otherwise. Placed and clock-tree figures use placement parasitics, and the SRAM figures
rest on the typical-only macro models with a 10% derate, so they are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold WNS (FF)
     - overflow
     - DRC
     - cells and macros area
   * - :doc:`01 <01_rtl_bench>`
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`02 <02_synthesis_placement>`
     - detailed placement
     - -22.6 ps
     - -0.06 ns
     - not timed (ideal clocks)
     - none (estimate)
     - not run
     - 22,428 um2
   * - :doc:`03 <03_clock_tree>`
     - clock tree, stopped in hold repair
     - +0.3 ps
     - 0
     - -39.7 ps, TNS -4.0 ns
     - not run
     - not run
     - not written
   * - :doc:`04 <04_clock_tree_balance>`
     - clock tree
     - +0.3 ps
     - 0
     - +9.5 ps
     - not run
     - not run
     - 110,889 cells
   * - :doc:`05 <05_routing>`
     - global route; detailed route stopped
     - +0.1 ps (global route)
     - 0
     - +10.0 ps (global route)
     - none
     - 7,671 (two iterations)
     - not read
   * - :doc:`06 <06_first_full_pass>`
     - GDS after two router passes; whole sign-off
     - -33.0 ps (sign-off, extracted)
     - -0.45 ns
     - +1.6 ps
     - none
     - 4,179 (two passes)
     - 112,398 cells, 24,433 um2
   * - :doc:`07 <07_full_route>`
     - GDS after a full route; whole sign-off; ECO stopped in its route
     - -44.2 ps (sign-off, extracted)
     - -0.48 ns
     - +2.3 ps
     - none
     - 0 (eight passes)
     - 112,398 cells
   * - :doc:`08 <08_eco_round_1>`
     - first ECO round on the routed database, 5.4 um mesh, GDS; whole sign-off
     - -53.5 ps (sign-off, extracted)
     - -0.98 ns
     - -1.9 ps
     - none
     - 0 (four ECO passes)
     - 112,462 cells
   * - :doc:`09 <09_repair_margins>`
     - rebuild from an empty build folder with repair margins; global route
     - +27.9 ps (global-route estimate, margin 45 ps)
     - 0
     - +7.5 ps (estimate)
     - none
     - not run
     - 114,065 cells
   * - :doc:`10 <10_full_pass>`
     - full route of run 09, ECO round with one estimate source, 5.4 um mesh, GDS; whole sign-off
     - +21.2 ps (sign-off, extracted)
     - 0
     - +6.9 ps
     - none
     - 0 (six passes; ECO two passes)
     - 114,066 cells
   * - :doc:`11 <11_a0_rebuild>`
     - rebuild with constants tied, SRAM clocks on register leaves and the mesh at the floorplan; detailed
       route, post-route repair, whole sign-off: ``SIGNOFF PASS`` (also with ``--release``); netlist freeze
     - +20.5 ps (sign-off)
     - 0
     - +5.0 ps (sign-off)
     - none
     - none
     - 115,033 instances, 47.3% at the floorplan
   * - :doc:`12 <12_b0_eco>`
     - B0 timing ECO at 940 ps on run 11's base: round 1 (sizing, routed) and round 2 (Vt swaps in place, no
       route); whole sign-off of the B0 database: ``SIGNOFF PASS`` (also with ``--release``)
     - +10.4 ps at 940 ps (sign-off)
     - 0
     - +5.0 ps (sign-off)
     - none (no route)
     - none (no route)
     - 115,033 instances, 115 Vt swaps (0.10%)
   * - :doc:`13 <13_release_run>`
     - release run, ``make signoff RUN=13`` from an empty build folder, in two parts: synthesis to the routed
       base at commit 51048c7, then (same stage keys) post-route repair, ECO, both sign-offs with
       ``--release``, views and own scripts at commit 1280a0b; A0 and B0 ``SIGNOFF PASS``; both databases
       equal runs 11's and 12's
     - +20.5 ps at 980 ps; +10.4 ps at 940 ps (sign-off)
     - 0
     - +5.0 ps (sign-off, both)
     - none (equal to run 11)
     - none, as runs 11 and 12
     - 115,033 instances; B0 115 Vt swaps (0.10%)
   * - :doc:`14 <14_mended_rtl>`
     - A0 from the RTL with the table-base, status, read-data and list-change mends; window gate moved by the
       post-route repair; A0 sign-off SIGNOFF PASS; B0 ECO stopped in its route (memory), -7.7 ps on its
       estimate at the window gate's gating check
     - +19.5 ps (sign-off, extracted)
     - 0
     - +4.8 ps
     - none
     - 0 (six passes; the post-route repair's route three)
     - 102,732 synthesized cells; 49.6% after placement
   * - :doc:`15 <15_b0_gate_move>`
     - run 14's route with the window gate moved three quarters of the way; B0 ECO (6 hold buffers, 144 Vt
       swaps); both sign-offs fail on port skew (76.5 ps), B0 also on setup at the input gate; move taken back
     - +17.1 ps (A0 sign-off); -3.6 ps (B0 sign-off)
     - 0; -3.6 ps (B0)
     - +0.6 ps (A0); +1.0 ps (B0)
     - none
     - 0 (post-route repair's route four passes, the ECO's two)
     - 16,307 um2 of cells (A0)
   * - :doc:`16 <16_gate_slvt>`
     - run 14's route; post-route repair with the window gate moved by half and 30 clock gates within 45 ps of
       their check at SLVT; constraints read after the extraction; B0 ECO of 149 Vt swaps in place, no route;
       A0 and B0 sign-off SIGNOFF PASS
     - +22.4 ps (A0 sign-off); +1.3 ps (B0 sign-off)
     - 0
     - +4.7 ps (A0); +4.3 ps (B0)
     - none (run 14's global route)
     - 0 (post-route repair's route five passes; no ECO route)
     - 16,268.5 um2 of cells; 117,823 instances
