=====================================================
Run 13: release run, from an empty build folder
=====================================================

Command: ``make signoff RUN=13`` in a fresh clone of commit 51048c7 at ``/work/release_clone``, with
``build`` a link to an empty folder, started at 09:03:38 UTC on 2026-12-25. The flow runs on cores 0 to 7
with eight threads, as for every base stage since run 04. Each line of the make log was stamped with the time
as it was written.

State: in progress. The stages below ran in the run's first part, from synthesis to the routed base before
the post-route repair (``finish``), in 5 hours 33 minutes. The post-route repair started at 14:36:55, and the
end of the machine's working period stopped it. The run goes on from the same build folder. Each stage key
holds the hashes of its inputs, so a stage that has finished does not run again unless an input changed.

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

That is longer than the five and a half hours that the release plan allows, and longer than the machine's working period. The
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
   * - 5_2_route
     - 14:29:23
     - 10,555
     - 43,443
     - 11,183
   * - 5_3_fillcell, 6_1_fill, 6_1_merge
     - 14:30:00 to 14:36:55
     - 51
     - 1,265
     - 57
   * - 6_report
     - 14:36:38
     - 394
     - 5,142
     - 407

Same result as run 11
---------------------

Each stage's log was compared with run 11's, with the folder names and the time and memory figures taken
out. The logs of placement (3_3 to 3_5), of the clock tree (4_1, 10,336 lines, with every iteration of
the repair) and of global routing with its repair (5_1, 1,686 lines) are equal line for line to run 11's. The databases' hashes differ from run 11's, because the
netlist carries each cell's source file path (``src`` attributes), which names the clone's folder. The
synthesized netlists are equal once the folder name is taken out.

The router's passes left the same number of violations as run 11's second start, pass by pass:

.. list-table:: Detailed routing by pass
   :header-rows: 1

   * - pass
     - violations after it, run 13
     - minutes, run 13
     - violations after it, run 11
     - minutes, run 11
   * - 0
     - 39,402
     - 41.1
     - 39,402
     - 39.0
   * - 1
     - 4,625
     - 57.2
     - 4,625
     - 61.8
   * - 2
     - 3,388
     - 39.8
     - 3,388
     - 44.0
   * - 3
     - 124
     - 23.3
     - 124
     - 25.4
   * - 4 to 6
     - 2, 2, 0
     - 8.4
     - 2, 2, 0
     - 10.2

The step took 2 hours 56 minutes, against 3 hours 6 minutes in run 11, at 43.4 GB at its peak. The 12 GB
swap file was in place, and no swap was in use at any of the reads taken during the step. Nothing else ran
beside it.

The routed base before the post-route repair (``base/6_final``) equals run 11's:

- ``6_final.def`` (161,359,002 bytes), ``6_final.v`` and ``6_final.sdc`` are equal byte for byte;
- ``6_final.spef`` differs only in its ``*DATE`` line, and ``6_final.gds`` only in the time stamp of its
  header.

Compared with ``cmp`` and ``diff`` against run 11's files, which were still in the working build folder.

Still to run
------------

The post-route repair, the ECO stage, both sign-offs, the frozen-structure check, the views and the own scripts
on both databases. These take about 3.5 hours at run 11's and run 12's times. The run goes on in the same
clone and build folder. Its later commits change the bench, its vectors, the documents, the run records and
the ``signoff`` target of the Makefile, and no stage input. The target then runs with ``SIGNOFF_FLAGS=--release``,
so both sign-offs judge the release bars. This record will give the commit at which the run ended.
