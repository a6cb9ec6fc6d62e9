=====================================================
Run 13: release run, from an empty build folder
=====================================================

Command: ``make signoff RUN=13`` in a fresh clone at ``/work/release_clone``, with ``build`` a link to an
empty folder. The flow runs on cores 0 to 7 with eight threads, as for every base stage since run 04. Each line
of the make log was stamped with the time as it was written.

The run went in two parts, since it is longer than the machine's working period:

- First part, at commit 51048c7, from 09:03:38 UTC on 2026-12-25: synthesis to the routed base before the
  post-route repair (``finish``), in 5 hours 33 minutes. The end of the working period stopped the post-route
  repair that followed, after about ten minutes.
- Second part, at commit 1280a0b, from 15:15:01 to 18:10:15 UTC on the same day, in the same clone and build
  folder: ``make signoff RUN=13 SIGNOFF_FLAGS=--release``. The stage keys of synthesis to ``finish`` were
  equal, so those stages did not run again; the target ran the post-route repair, the ECO stage, both
  sign-offs, the frozen-structure check, the views and the own scripts on both databases, in 2 hours 55
  minutes, and ended with status 0.

The commits between 51048c7 and 1280a0b change the bench's cache run and its vectors, the documents, the run
records and the ``signoff`` target of the Makefile (``SIGNOFF_FLAGS``). No stage input changed: the stage
keys hold the hashes of every input, and they matched. Both sign-off verdicts, the views and the own scripts'
reports therefore come from one ``make signoff`` on commit 1280a0b, which reused the stages that the first
part had built from the same inputs.

Verdicts
--------

.. list-table:: Sign-offs of the release run, both with ``--release`` and ``signoff/pending`` empty
   :header-rows: 1

   * - database
     - verdict
     - time, seven threads
     - figures
   * - base, A0, 980 ps (``signoff/gather_engine.toml``)
     - ``SIGNOFF PASS``: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 60 minutes, cores 8 to 14, beside the ECO stage
     - setup +20.5 ps, hold +5.0 ps, power 187.97 mW, bench 522.4 and 261.2 Gb/s, latency 5 cycles
   * - ECO, B0, 940 ps (``signoff/gather_engine_eco.toml``)
     - ``SIGNOFF PASS``: 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 59 minutes, cores 0 to 7, after the ECO stage
     - setup +10.4 ps, hold +5.0 ps, power 193.44 mW, touched 0.0999%, bench 544.7 and 272.3 Gb/s

Each sign-off's ``report.json`` gives ``"release": true`` and ``"verdict": "PASS"``. Its ``record`` group
compares the figures with ``runs/signoff.csv`` (runs 11 and 12) within a tolerance, and passed (18 of 18 and 19
of 19 items); every figure is equal to the recorded one, to the digits that the file holds. With ``SIGNOFF_FLAGS=--release`` the target's two sign-offs are the release runs, so no
separate ``signoff run --release`` followed.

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

.. list-table:: Second part: stage times from the stamped make log
   :header-rows: 1

   * - step
     - from and to (UTC)
     - minutes
     - runs 11 and 12, minutes
   * - post-route repair (``flow/postroute.tcl``), final report 353 s, GDS 15 s
     - 15:15:01 to 16:01:27
     - 46.4 (script 40.3)
     - 54 (run 11)
   * - ECO stage (``flow/eco.tcl``), final report 372 s, GDS 18 s, beside the base's sign-off
     - 16:01:27 to 16:30:11
     - 28.7 (script 22.2)
     - 26 (run 12, round 2d, alone)
   * - base's sign-off, cores 8 to 14
     - 16:01:27 to 17:01:41
     - 60.2
     - 66 (run 11, whole, beside another)
   * - ECO database's sign-off, cores 0 to 7
     - 16:30:11 to 17:29:35
     - 59.4
     - 50 (run 12, whole, twelve threads)
   * - ``make check-frozen``
     - 17:29:55 to 17:30:05
     - 0.2
     -
   * - ``make views`` (base, then ECO)
     - 17:30:05 to 17:43:19
     - 13.2
     -
   * - ``make own-scripts DB=base``
     - 17:43:19 to 17:57:06
     - 13.8
     -
   * - ``make own-scripts DB=eco``
     - 17:57:06 to 18:10:15
     - 13.2
     -

The peak memory of the two scripted stages is not in the log, since ORFS prints its summary line only for its
own steps; the final reports peaked at 5.1 GB.

Against the plan: the whole target took 8 hours 28 minutes of stage time (5 h 33 min, then 2 h 55 min), close
to the eight hours planned from runs 11 and 12 and 2 hours 58 minutes over the five and a half hours of the
release plan. The ten minutes of the stopped post-route repair are not counted; that stage ran again from its
start in the second part.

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
- ``6_final.spef`` differs only in its ``*DATE`` line, and ``6_final.gds`` only in the time stamps of its
  library and structure records.

Compared with ``cmp`` and ``diff`` against run 11's files, which were still in the working build folder. The
GDS files were compared record by record with the time stamps of the ``BGNLIB`` and ``BGNSTR`` records taken
out (a short Python reading outside the repository); they hold 19,144,704 records each, all equal.

Both databases equal runs 11 and 12
-----------------------------------

The second part's databases were compared in the same way with the working build folder's: the base database
(``postroute/6_final``) with run 11's, and the ECO database (``eco/6_final``) with run 12's round 2d.

.. list-table::
   :header-rows: 1

   * - database
     - DEF
     - netlist
     - SPEF
     - GDS
   * - base (A0), against run 11
     - equal, 161,435,914 bytes
     - equal
     - equal but for ``*DATE``
     - 19,151,115 records, equal but for time stamps
   * - ECO (B0), against run 12
     - equal, 161,436,191 bytes
     - equal
     - equal but for ``*DATE``
     - 19,150,453 records, equal but for time stamps

The views that ``make views`` wrote equal those in the working build folder (the base's written in run 12's
session from run 11's database, the ECO's from run 12's): LEF, the Liberty views at SS, TT and FF, the netlist
and both SDC files byte for byte; the SPEF and GDS as above. Each ``handoff.txt`` names commit 1280a0b, run 13
and its verdict: ``SIGNOFF PASS gather_engine: 29 passed`` with 0 disturbed instances for the base, and
``SIGNOFF PASS gather_engine_eco: 30 passed`` with ``0 added, 0 removed, 115 resized, 0 moved`` for the ECO.

The layout pictures drawn from the release run's databases (``scripts/layout_picture.tcl`` and ``make
floorplan-picture``'s script) equal runs 11's and 12's byte for byte. ``runs/13/final.png`` is the B0
database, and ``runs/13/floorplan.png`` the base by unit.

.. image:: 13/final.png
   :alt: final layout of the B0 database of run 13

Frozen structure and own scripts
--------------------------------

``make check-frozen`` (base against ECO database):

.. code-block:: text

   PASS macros: all 20 at their base location and orientation
   PASS supplies: 2 nets, 123255 special wire shapes as in the base
   PASS clock wires: 0 of 2452 clock nets redrawn, 0 missing; 0 without wires in the base
   PASS clock connections: 0 clock nets with other pins
   PASS clock cells: 0 of 2937 with another master, place or orientation, or removed
   PASS clock sinks: 0 of 11784 with another master, place or orientation, or removed
   touched: 0 added, 0 removed, 115 resized, 0 moved
   PASS touched: 115 of 115033 base instances (0.10%, limit 4%, 4601 instances)
   PASS slvt: 939 of 115013 cells (0.82%, limit 32%)

.. list-table:: Own scripts on both databases (``make own-scripts``)
   :header-rows: 1

   * - step
     - base (A0)
     - ECO (B0)
   * - ``targets``
     - pass: 115,033 instances, SLVT 0.7% (824), 47.3% starting utilization
     - pass: 115,033 instances, SLVT 0.8% (939), 47.3%
   * - ``scan-shift``
     - pass: 16 chains, longest 777, 1,696 bits
     - pass: the same
   * - ``fourstate-final``
     - pass: no control output X or Z after both resets
     - pass: the same
   * - ``clock-report``, ``core_clk`` insertion
     - SS 414.0 to 603.5, TT 309.6 to 461.8, FF 251.6 to 383.1 ps
     - the same
   * - ``timing-final`` at 980 ps
     - SS setup +20.5, hold +23.7; FF setup +254.3, hold +4.9 ps
     - SS setup +50.4, hold +23.7; FF setup +261.6, hold +4.9 ps
   * - ``timing-final`` at 940 ps
     - SS setup -19.5 ps, TNS -1.2 ns (the base is A0 only)
     - SS setup +10.4, hold +23.7; FF setup +221.6, hold +4.9 ps
   * - ``b0-headroom``, crossbar endpoints at 940 ps at or below 0 / 0 to 20 / 20 to 40 / 40 to 80 ps
     - 91 / 251 / 609 / 2,186
     - 0 / 72 / 399 / 1,995

Every figure equals the one in runs 11 and 12. The own scripts' hold at FF reads 4.9 ps where the sign-off
reads 5.0 ps (5.011 ps); the two round differently.

What the run did not meet, and what it showed
---------------------------------------------

- The release plan allows about five and a half hours. The run took 8 hours 28 minutes of stage time and did
  not fit one working period, so it ran in two parts on two commits whose stage inputs are equal. The sign-offs,
  views and own scripts all ran in the second part, on one commit.
- In the second part the ECO stage took 28.7 minutes beside the base's sign-off, against 26 minutes alone in
  run 12, and the ECO database's sign-off 59 minutes at seven threads.
- The target's line that prints the last three lines of both sign-off logs failed (``tail -3`` with two files
  is refused by the installed ``tail``), so the make log does not show the verdicts; the logs in
  ``build/reports`` hold them. The status of the target does not depend on that line. The commit after the release
  tag writes ``tail -n 3``; the tagged commit keeps the Makefile that the run used.

