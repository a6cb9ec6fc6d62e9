=====================================================
Run 13: release run, from an empty build folder
=====================================================

Command: ``make signoff RUN=13`` in a fresh clone of commit 51048c7 at ``/work/release_clone``, with
``build`` a link to an empty folder, started at 09:03:38 UTC on 2026-12-25. The flow runs on cores 0 to 7
with eight threads, as for every base stage since run 04. Each line of the make log was stamped with the time
as it was written.

State: in progress. The stages below ran in the first session. A session ends all of its runs when it stops,
so the run stops after the last stage that ends in time. It is then resumed from the same build folder, where
each stage key holds the hashes of its inputs, so a finished stage is not run again unless an input changed.

Plan
----

At run 11's and run 12's times, the whole target takes about eight hours:

.. list-table:: Planned stage times, from runs 11 and 12
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis, floorplan, placement
     - 19
   * - clock tree
     - 64
   * - global route and its repair
     - 59
   * - detailed route
     - 186
   * - fill and final database
     - 10
   * - post-route repair
     - 54
   * - ECO stage, beside the base's sign-off
     - 26
   * - sign-offs: base beside the ECO, then the ECO database's
     - about 80 from the end of the post-route repair
   * - views and own scripts on both databases
     - about 30

That is longer than the five and a half hours that the release plan allows, and longer than a session. The
base stages are frozen (RTL, A0 scripts, macro placement, clock tree and power grid), so no stage was made
shorter. The router runs at eight threads, as it did for the signed-off base. On the flow's gcd example, one
and four router threads gave the same DEF. That has not been tried at this size, so the router's thread count
stays as it was.

``make signoff`` starts the base's sign-off on cores 8 to 14 while the ECO stage runs on cores 0 to 7. The ECO
database's sign-off follows on cores 0 to 7. Commit 51048c7 made this change to the target; no stage key
depends on it.

Stages
------

.. list-table:: Stage times of the release run (ORFS log summary lines)
   :header-rows: 1

   * - step
     - ended (UTC)
     - seconds
     - peak memory (MB)
     - run 11, seconds
   * - 1_synth (with 1_1 and 1_2)
     - 09:06:23
     - 162 (18 for 1_synth)
     - 970
     - 142
   * - 2_1 to 2_4 floorplan
     - 09:07:51
     - 81
     - 1,520
     - 73
   * - 3_1 to 3_5 placement
     - 09:22:48
     - 891
     - 2,271
     - 873
   * - 4_1_cts
     - 10:29:11
     - 3,980
     - 3,456
     - 3,854
   * - 5_1_grt
     - 11:33:27
     - 3,854
     - 5,026
     - 3,535

Same result as run 11
---------------------

Each stage's log was compared with run 11's, with the folder names and the time and memory figures taken
out. The logs of placement (3_3 to 3_5), of the clock tree (4_1, 10,336 lines, with every iteration of
the repair) and of global routing with its repair (5_1, 1,686 lines) are equal line for line to run 11's. The databases' hashes differ from run 11's, because the
netlist carries each cell's source file path (``src`` attributes), which names the clone's folder. The
synthesized netlists are equal once the folder name is taken out.
