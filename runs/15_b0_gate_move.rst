=========================================
Run 15: the window gate moved further, B0
=========================================

Command: ``make signoff SIGNOFF_FLAGS=--record`` at commit 00543fc, which rebuilt only the post-route repair
from run 14's detailed route (kept in the stage cache, since no input of the earlier stages changed), then the
ECO stage again with ``make eco`` at commit ab7f9da, and both sign-offs side by side at commit 97b3c27, as
``make signoff`` runs them. The flow runs on cores 0 to 7 with eight threads.

In run 14 the B0 round ended at -7.7 ps on the gating check of the input buffer's lower window gate
(``buffer/low_gate/icg``), with every cell of its enable path at SLVT already, so Vt swaps could not mend it.
The post-route repair had moved the gate halfway toward its enable's driver. This run moves it three quarters
of the way (``flow/postroute.tcl``, ``gate_move 0 0.75``), which on run 14's probe of the global-route
database gave the check 20 ps more than half did, at the cost of more hold in the gated branch.

Post-route repair
-----------------

From 23:40 to 01:02 UTC (82 minutes, with the final report)::

   before                  worst slack max -42.7   min -1.6    tns max -106.0
   gate_move: buffer/low_gate/icg (ENA slack -3.5 ps) from (156.38, 74.25) toward buffer/_11609_ at (121.82, 127.17)
   gate_move: buffer/low_gate/icg legalized at (130.25, 114.48)
   after the move          worst slack max -42.7   min -50.8   tns max -102.5
   after the repair        worst slack max +22.3   min +4.8    tns max 0.0
                           (extraction, with the changed nets estimated from placement)
   postroute: 436 new, resized or moved cells, 880 nets routed again
   postroute: pass 0 leaves 930 violations ... pass 3 leaves 0 violations

.. list-table:: Post-route repair, gate moved by half (run 14) and by three quarters (run 15)
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - worst hold after the move (FF)
     - -21.6 ps
     - -50.8 ps (``buffer/window_low[487]`` SI)
   * - endpoints missing hold; hold buffers
     - 48; 33
     - 491; 280
   * - setup repair
     - 29 cells resized (8 up, 21 Vt)
     - the same 29
   * - cells changed; nets routed again
     - 69; 151
     - 436; 880
   * - route passes to no violation
     - three (651, 243, 0)
     - four (930, 345, 1, 0)
   * - peak memory of the route
     - about 45 GB
     - 47.2 GB

The route of the changed nets came close to the machine's memory (47.2 GB at its peak), so nothing else ran
beside it. On the final extraction the base's hold at FF reads +0.6 ps, where the repair, with the changed nets
estimated from placement, read +4.8 ps. It is still met.

B0 ECO
------

The first ``make eco`` (at commit 00543fc, started by ``make signoff``) read the base at 940 ps::

   eco: the base database, on its extraction
   worst slack max -17.6   worst slack min 0.6   tns max -386.4

The setup repair by Vt swaps reached +2.7 ps. With the hold margin of 5 ps, the hold repair then found 158
endpoints, nearly all left by the base's own hold repair between 0 and 5 ps, and after about 50 buffers it
stopped the stage::

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'buffer/_07722_/Y'.

``buffer/_07722_`` drives one load, the D pin of ``buffer/window_low[462]``, and the repair found no load on it
to buffer. The round is to mend what its own swaps break, not to rework the base's hold, so the hold margin
is now 1 ps, and a hold repair stopped by RSZ-3009 leaves the attempt that follows to judge hold on the
extraction (commit ab7f9da). The B0 sign-off started by the same ``make signoff`` had no database; it was
stopped, and its partial results are not used.

The second ``make eco`` ran from 01:25 UTC. Its route waited from 01:49 to 02:34 until the A0 sign-off
below had finished, since the two together do not fit in memory (run 14)::

   eco: 6 of 12 shared drivers changed
   [INFO RSZ-0046] Found 6 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: attempt 1: 11 changes to a master of another layout taken back and their cells held; on the extraction setup -12.9 ps, TNS -68.7 ps, hold 1.0 ps
   eco: attempt 2: 0 changes to a master of another layout taken back and their cells held; on the extraction setup 4.9 ps, TNS 0.0 ps, hold 1.0 ps
   eco: after the repair, on the extraction and the changed nets' estimates
   worst slack max 4.9   worst slack min 1.0   tns max 0.0
   eco: touched 150 of 118197 base instances (0.13%, limit 4.0%): 6 added, 0 removed, 144 resized, 0 moved
   eco: SLVT 1455 of 118183 cells (1.23%, limit 32.0%)
   eco: 150 new, resized or moved cells, 144 of them swapped in place, 14 nets routed again

The route of the 14 nets around the six hold buffers resumed at 02:34 and ended clean after two passes (20
violations, then none), at 47.8 GB at its peak, and the stage ended at 03:21 with its report and GDS. The
moved window gate's check no longer binds: the worst of the round is the input gate's check below. The
frozen-structure check (``make check-frozen``) passes::

   PASS clock wires: 0 of 2265 clock nets redrawn, 0 missing; 0 without wires in the base
   PASS clock cells: 0 of 2779 with another master, place or orientation, or removed
   PASS clock sinks: 0 of 12089 with another master, place or orientation, or removed
   touched: 6 added, 0 removed, 144 resized, 0 moved
   PASS touched: 150 of 118197 base instances (0.13%, limit 4%, 4727 instances)
   PASS slvt: 1455 of 118183 cells (1.23%, limit 32%)

A0 sign-off
-----------

The first A0 sign-off ran from 01:16 to 02:34 UTC beside the second ECO stage, whose route waited for it. Every check that finished
passed, but the timing audit of ``func`` at SS was stopped at its time-out of 60 minutes, so the ``sdc``,
``exceptions``, ``clocks`` and ``constrained`` checks failed as not run (SIGNOFF FAIL, 24 passed). Both
sign-off configurations now set ``patience = 5`` (commit 97b3c27).

The second, ``taskset -c 8-14 signoff run signoff/gather_engine.toml --record -j 7 --out build/signoff/full``,
ran from 03:12 to 04:28 UTC (76 minutes), during the ECO stage's report and beside the B0 sign-off, and
ended::

   FAIL  clocks       14 of 16 items passed, 4574 s
         fail port_skew/func/SS/core_clk: 0.076549 ns (at most 0.049), buffer/window_low[90]$_DFF_P_/CLK at 0.5296, mean 0.453; 7 of 2647 port registers over
         fail port_skew/func/TT/core_clk: 0.055667 ns (at most 0.049), buffer/window_low[27]$_DFF_P_/CLK at 0.3998, mean 0.3441; 7 of 2647 port registers over
   SIGNOFF FAIL gather_engine (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The registers of the input buffer's lower window are among sign-off's port registers (2,647 in all), and
they are clocked through the moved gate. Moving it three quarters of the way put seven
of them 76.5 ps after the mean arrival at SS. In run 14, with the gate moved by half, the worst port register
was 40.6 ps from the mean. Every other check passed:

.. list-table:: A0 sign-off of run 15's base, against run 14's
   :header-rows: 1

   * - figure
     - run 15
     - run 14
   * - setup, ``func`` at SS, TT and FF
     - +17.1, +167.9 and +248.3 ps (SS: ``rd_tvalid`` to ``buffer/input_gate/icg`` ENA)
     - +19.5, +169.3 and +248.7 ps
   * - hold, ``func`` at SS, TT and FF
     - +11.1, +6.5 and +0.6 ps (FF: ``buffer/window_high[284]`` to ``buffer/window_low[412]`` SI)
     - +25.0, +13.9 and +4.8 ps
   * - port skew of ``core_clk`` at SS (bar 49 ps)
     - 76.5 ps, fails
     - 40.6 ps
   * - static IR drop, VDD and VSS; power at TT
     - 1.78% and 1.76%; 188.2 mW
     - the same
   * - cell area; wire length
     - 16,307 um2; 1,041,530 um
     - 16,269 um2; 1,041,110 um

``--record`` wrote the run's figures into ``runs/signoff.csv``. Those rows were put back to run 14's, since
the flow was then returned to run 14's move.

B0 sign-off
-----------

``taskset -c 0-7 signoff run signoff/gather_engine_eco.toml --record -j 7 --out build/signoff/eco``, from
03:21 to about 04:30 UTC, ended::

   FAIL  slack        41 of 42 items passed, 904 s
         fail setup/func/SS: -0.003552 ns (at least 0), rd_tvalid to buffer/input_gate/icg/ENA; 1 of 26190 endpoints miss, by 0.003552 ns in all
   FAIL  clocks       14 of 16 items passed, 4167 s
         fail port_skew/func/SS/core_clk: 0.076549 ns (at most 0.047), buffer/window_low[90]$_DFF_P_/CLK at 0.5296, mean 0.453; 7 of 2647 port registers over
         fail port_skew/func/TT/core_clk: 0.055667 ns (at most 0.047), buffer/window_low[27]$_DFF_P_/CLK at 0.3998, mean 0.3441; 7 of 2647 port registers over
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL gather_engine_eco (not signed off): 27 passed; failed: slack, clocks; not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed (6 of 6), and so did equivalence with the base netlist, DRC, LVS, routing and the
grid. The goals pass, B0's own among them: ``bench_gbps`` 544.7 (at least 544.6), ``bench_gbps_short`` 272.3
(at least 272.0), ``touched_pct`` 0.127 (at most 4). Hold is +1.0 ps at FF (``buffer/window_count[1]`` to
``buffer/window_low[1]`` D), power 193.7 mW at TT and IR drop 1.83% and 1.81%.

The setup miss is a port path. Sign-off launches ``rd_tvalid`` 420 ps after the clock arrival of one
register near the mean (``packer/merge/beat_bytes[3].lane_byte[32].stored_byte[6]``, 486.1 ps at SS). In the
ECO stage's session, a probe of run 14's base with the same order of commands launched it at 476.2 ps, so the
round saw this path about 10 ps better than sign-off does. The round's worst setup was +4.9 ps, and sign-off
reads -3.6 ps here. The
constraints choose that register (``at_mean_arrival``) when they are read, and the stage reads them before
the extraction; which register it used on this database was not probed. As above, ``--record`` wrote the
figures into ``runs/signoff.csv``, and those rows were put back to release 1.0's B0 rows.

Not run
-------

Both sign-offs fail on port skew, which the gate move alone causes, so the move is back at half (commit
1c76a66), and the stage cache holds run 14's post-route databases again. The flow at this commit therefore
builds run 14's base, which passes A0 sign-off, and B0 stays open (``signoff/pending``). Giving the window
gate's check more time without delaying the window's clock needs a shorter enable path to the gate or a gate
split by leaf with a faster enable tree than run 14's probe had; either needs a new base.

Own scripts on run 15's base: ``make targets`` passes (118,197 instances, SLVT 1.1%, utilization 48.0%) and
``make scan-shift`` passes (16 chains, 1,663 bits). Not run: the four-state simulation, clock report, final
timing and B0 headroom scripts on either database, the own scripts on the B0 database, and the views. The
views of the base were started after its sign-off and stopped when the sign-offs had failed. The probe of
the ECO database's port reference register was stopped unfinished.

With run 14's base back in the stage cache, its own scripts ran from 04:33 to 04:50 UTC (``make
own-scripts`` steps one by one, ``DB=base``), and all pass::

   PASS instances: 117,830 placed (117,810 cells, 20 macros) against about 115,000 (103,500 to 126,500)
   scan shift: PASS, 16 chains, longest 794, 1663 bits checked
   FOURSTATE PASS: no control output is X or Z after both resets
   980 ps: corner slow setup WNS 19.5 ps, hold WNS 25.0 ps; corner fast setup WNS 248.9 ps, hold WNS 4.8 ps
   940 ps: corner slow setup WNS -20.5 ps TNS -0.5 ns; corner fast hold WNS 4.8 ps
   core_clk slow: 11919 sinks and 20 macro pins, insertion 393.4 to 590.6 ps

Its views were not run.

.. image:: 15/final.png

The routed B0 database of run 15 (``scripts/layout_picture.tcl``), without the supply grid.
