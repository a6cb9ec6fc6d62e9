=======================================================
Run 16: clock gates near their check at SLVT, A0 and B0
=======================================================

Command: ``make postroute`` and ``make eco`` at the flow of commit 35a9d0a, which rebuilt only the post-route
repair from run 14's detailed route (kept in the stage cache, since no input of the earlier stages changed) and
the ECO stage, then both sign-offs side by side with ``--record``, ``make check-frozen``, the views and the own
scripts, as ``make signoff`` runs them. The flow runs on cores 0 to 7 with eight threads.

Run 14's B0 round ended at -7.7 ps on the gating check of the input buffer's lower window gate
(``buffer/low_gate/icg``), and run 15's further gate move broke port skew. Two things change here. First, the
post-route repair gives SLVT to every clock gate whose check has less than 45 ps of slack at 980 ps, after the
gate move. At SS an SLVT ICGx2 needs about 10 ps less setup time on its enable, and its gated branch arrives
about as much earlier, so the window's port registers move toward the mean instead of away from it. Second,
the post-route repair and the ECO round read the constraints after the extraction. The constraints pick the
reference register of the port delays by its clock arrival when they are read, and run 15's round had read
them before the extraction, so it timed ``rd_tvalid`` against an earlier reference than sign-off does.

Probe
-----

A probe of run 14's base at 940 ps, loaded in the new order, found the reference register at 483.3 ps at SS
(476.2 ps in the old order) and 29 gates below 5 ps of slack. Swapping them to SLVT in the session gave::

   before  buffer/input_gate/icg  ENA  -20.2     after  -13.3
   before  buffer/low_gate/icg    ENA   -6.0     after   +1.0
   before  buffer/high_gate/icg   ENA   -1.0     after  +12.5
   worst slack -20.5, TNS -463.8 ps              worst slack -20.5, TNS -424.5 ps

The same probe measured the port registers' clock arrival against the mean at SS (registers at the end of a
path from an input, or at the start of one to an output): 40.5 ps from the mean at ``buffer/window_low[90]``
before the swap and 32.3 ps after it. Sign-off's figure for run 14 was 40.6 ps.

Post-route repair
-----------------

From 05:51 to 07:07 UTC (76 minutes, with the final report)::

   before                  worst slack max -42.7   min +1.8    tns max -106.0
   gate_move: buffer/low_gate/icg (ENA slack -3.5 ps) from (156.38, 74.25) toward buffer/_11609_ at (121.82, 127.17)
   gate_move: buffer/low_gate/icg legalized at (139.10, 100.98)
   postroute: 30 clock gates to SLVT
   after the move and swaps worst slack max -42.7  min -15.2   tns max -103.6
   after the repair        worst slack max +22.3   min +4.8    tns max 0.0
   postroute: 91 new, resized or moved cells, 246 nets routed again
   postroute: detailed route ends with 0 violations after 5 passes, 0 given up

The gate moves to the same place as in run 14. The 30 gates are the three input-buffer gates and 27 byte gates
of the packer's merge stage, with 21.1 to 44.9 ps of slack, and the moved window gate at -3.5 ps.

.. list-table:: Post-route repair, run 14 and run 16
   :header-rows: 1

   * - figure
     - run 14
     - run 16
   * - worst hold after the move (FF)
     - -21.6 ps
     - -15.2 ps
   * - endpoints missing hold; hold buffers
     - 48; 33
     - 41; 25
   * - setup repair
     - 29 cells resized (8 up, 21 Vt)
     - 29 cells resized (8 up, 21 Vt), pins swapped on 2 instances
   * - cells changed; nets routed again
     - 69; 151
     - 91; 246
   * - route passes to no violation
     - three (651, 243, 0)
     - five (830, 321, 2, 2, 0)
   * - peak memory of the route
     - about 45 GB
     - 47.5 GB

B0 ECO
------

``make eco`` ran from 07:07 to 07:37 UTC::

   eco: the base database, on its extraction
   worst slack max -17.6   worst slack min 4.7   tns max -378.5
   eco: attempt 1: 11 changes to a master of another layout taken back and their cells held; on the extraction setup -12.9 ps, TNS -58.8 ps, hold 4.8 ps
   eco: attempt 2: 0 changes to a master of another layout taken back and their cells held; on the extraction setup 1.3 ps, TNS 0.0 ps, hold 4.3 ps
   eco: touched 149 of 117823 base instances (0.13%, limit 4.0%): 0 added, 0 removed, 149 resized, 0 moved
   eco: SLVT 1490 of 117803 cells (1.26%, limit 32.0%)
   eco: 149 new, resized or moved cells, 149 of them swapped in place, 0 nets routed again

Every change is a Vt swap in place, so the round needs no route and its timing on the base's extraction is
exact. The frozen-structure check (``make check-frozen``) passes::

   PASS clock cells: 0 of 2779 with another master, place or orientation, or removed
   PASS clock sinks: 0 of 12089 with another master, place or orientation, or removed
   PASS touched: 149 of 117823 base instances (0.13%, limit 4%, 4712 instances)
   PASS slvt: 1490 of 117803 cells (1.26%, limit 32%)

Sign-offs
---------

A first B0 sign-off, started beside the A0 one at 07:37 UTC, passed its slack check with nothing failing, and
so failed that check on the pending row for B0 setup, under which nothing failed any more. It was stopped,
the row was removed from ``signoff/pending``, which is now empty, and the B0 sign-off ran again.

``taskset -c 8-14 signoff run signoff/gather_engine.toml --record -j 7 --out build/signoff/full``, from 07:37
to 09:06 UTC, printed among its lines::

   PASS  slack        42 of 42 items passed, 892 s
   PASS  clocks       16 of 16 items passed, 5300 s
   SIGNOFF PASS gather_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``taskset -c 0-7 signoff run signoff/gather_engine_eco.toml --record -j 7 --out build/signoff/eco``, from 07:59
to 09:27 UTC, printed among its lines::

   PASS  frozen       6 of 6 items passed, 669 s
   PASS  slack        42 of 42 items passed, 877 s
   PASS  clocks       16 of 16 items passed, 5234 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS gather_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Two of the items in its ``report.json``::

   setup/func/SS: 0.00127 ns (at least 0), packer/previous_beat[1]$_SDFFE_PN0P_/QN to buffer/low_gate/icg/ENA
   port_skew/func/SS/core_clk: 0.031633 ns (at most 0.047), buffer/window_low[90]$_DFF_P_/CLK at 0.4822, mean 0.4506; 0 of 2647 port registers over

.. list-table:: Sign-off of run 16's databases, against run 14's base and run 15's B0 database
   :header-rows: 1

   * - figure
     - A0, run 16
     - B0, run 16
     - run 14 (A0) and run 15 (B0)
   * - verdict
     - SIGNOFF PASS (28 passed)
     - SIGNOFF PASS (29 passed)
     - A0 PASS; B0 FAIL
   * - setup, ``func`` at SS, TT and FF
     - +22.4, +173.0 and +252.8 ps
     - +1.3, +144.0 and +212.8 ps (SS: the window gate's check)
     - A0 +19.5, +169.3 and +248.7 ps; B0 -3.6 ps at SS
   * - hold, ``func`` at SS, TT and FF
     - +25.1, +13.9 and +4.7 ps
     - +25.1, +13.9 and +4.3 ps
     - A0 +25.0, +13.9 and +4.8 ps; B0 +1.0 ps at FF
   * - ``shift`` setup at SS, TT and FF
     - +7,456.5, +7,607.3 and +7,658.0 ps
     - the same
     - A0 +7,456.1, +7,608.3 and +7,658.0 ps
   * - port skew of ``core_clk`` at SS (bar 49 ps at A0, 47 ps at B0)
     - 31.6 ps (``buffer/window_low[90]``)
     - 31.6 ps
     - 40.6 ps; 76.5 ps
   * - clock-pin slew at TT
     - 40.5 ps
     - 40.5 ps
     - 40.5 ps
   * - touched by the ECO; SLVT share
     - 0; 1.1% (1,341 cells)
     - 149 of 117,823 (0.13%); 1.3% (1,490 cells)
     - B0 150 (0.13%)
   * - throughput goals
     - 522.4 and 261.2 Gb/s
     - 544.7 and 272.3 Gb/s
     - the same
   * - static IR drop, VDD and VSS
     - 1.78% and 1.76%
     - 1.83% and 1.81%
     - A0 the same; B0 1.83% and 1.81%
   * - power at TT on the workload run
     - 188.2 mW
     - 193.7 mW
     - 188.2 mW; 193.7 mW
   * - cell area; wire length
     - 16,268.5 um2; 1,041,099 um
     - the same
     - 16,269 um2; 1,041,110 um (run 14)

B0 holds at +1.3 ps at SS, on the window gate's check, and the round's own reading on the extraction was the
same +1.3 ps. That is thin. Hold at FF is +4.3 ps, on a path into a cache bank's address pins.
``--record`` wrote both databases' figures into ``runs/signoff.csv``.

Own scripts and views
---------------------

From 09:06 to 10:05 UTC, ``make views-base`` and ``make views-eco`` with ``RUN=16``, and the own scripts one by
one on each database (``DB=base`` and ``DB=eco``). All pass::

   base: PASS instances: 117,823 placed (117,803 cells, 20 macros) against about 115,000 (103,500 to 126,500)
   base: PASS slvt_share: 1.1% (1,341 of 117,803 cells) against at most 32%
   eco:  PASS slvt_share: 1.3% (1,490 of 117,803 cells) against at most 32%
   both: scan shift: PASS, 16 chains, longest 794, 1663 bits checked
   both: FOURSTATE PASS: no control output is X or Z after both resets
   base, 980 ps: corner slow setup WNS 22.4 ps TNS 0.0 ns, hold WNS 25.1 ps; corner fast hold WNS 4.7 ps
   base, 940 ps: corner slow setup WNS -17.6 ps TNS -0.4 ns
   eco, 940 ps:  corner slow setup WNS 1.3 ps TNS 0.0 ns, hold WNS 25.1 ps; corner fast hold WNS 4.3 ps
   core_clk slow: 11919 sinks and 20 macro pins, insertion 393.3 to 590.6 ps

The four-state simulation of the base failed at first: Icarus found no module ``ICGx2_ASAP7_75t_SL``, since the
project's simulation models held only the LVT gate. ``sim/ICGx2_ASAP7_75t_SL.sv`` now supplies it, and both
databases pass. The first base views were written before the documents were committed, and were written again
at commit c7416c8.

.. image:: 16/final.png

The routed B0 database of run 16 (``scripts/layout_picture.tcl``), without the supply grid.
