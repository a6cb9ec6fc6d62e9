======================================================================
Run 09: a rebuild from an empty build folder, with repair margins
======================================================================

Commands: ``make place``, ``make cts`` and ``make grt`` from an empty build folder on a new machine, eight
threads on cores 0 to 7. The probes of this record ran on cores 8 to 14. The run stops at global routing:
detailed routing (about two hours here), the ECO and a sign-off run after it did not fit in the session, so
this run has no sign-off figure. The router's first passes were read (see below).

What called for this run
------------------------

The build folder of runs 06 to 08 was gone, so every stage had to run again. Since the clock tree and global
routing had to run anyway, they run with repair margins that the earlier runs measured, in place of the
second ECO round that run 08 called for:

.. list-table::
   :header-rows: 1

   * - estimate
     - read
     - the next, better estimate read
     - margin now
   * - placement parasitics, after the tree (run 06)
     - setup +0.3 ps
     - global route: -54.3 ps
     - setup 50 ps after the tree
   * - global-route parasitics (runs 06 and 07)
     - setup +0.1 ps, hold +10.0 ps
     - full route, extracted: -44.2 ps, hold +2.3 ps at FF
     - setup 45 ps and hold 15 ps at global route
   * - global-route parasitics (run 08's data pins)
     - within 320 ps, where the repair left them
     - extracted: 490 ps on ``operations/_10530_/Y``, 1.53 times
     - slew aimed at 65% of the limit, capacitance at 80%

The margins stand as stage settings in the ``Makefile`` (``CTS_SETTINGS`` and ``ROUTE_SETTINGS``), so they
key only the stages that use them.

Placement
---------

Synthesis, floorplan and placement took 17 minutes. The placed timing is run 02's to the digit, so the flow
rebuilds the same placement from the committed files on another machine:

::

   tns max -62.93
   wns max -22.65

Clock tree
----------

``flow/cts_post.tcl`` now repairs setup first, then splits off the inputs that hold repair must pad on
shared nets (``flow/cts_scan_split.tcl``), then repairs hold with setup kept at or above zero, in place of
one repair call for both. The split now takes macro inputs inside the hold margin, not only those below zero.

The first attempt repaired setup and hold in one call with the setup margin in force, the second in two
calls, and the third also moved the split after the setup repair. All three were stopped in hold repair,
where it sat at -9.2 ps on
``cache/gen_bank[4].bank/macro/wd_in[12]`` for thousands of iterations while its area grew (+1.6% to
+2.3%), which read as a repair that would not end. A probe on the tree database (``4_0_tree.odb``, before any
repair) shows why that input is hard: its last gate is shared by the setup path at SS and the hold path at
FF, the macro's clock comes 73 ps after the launching register's at FF, and each delay cell costs about 2.4
times as much setup at SS as it gains hold at FF:

::

   start:                 hold -31.3 ps  setup  +98.0 ps
   + HB1xp67:             hold -16.6 ps  setup  +65.3 ps
   + HB2xp67:             hold  -0.6 ps  setup  +24.0 ps
   + HB3xp67:             hold +22.5 ps  setup  -37.7 ps

The fourth attempt, with hold buffers capped at 5% of the instances, ran to its end: the repair left that
input after about 4,000 iterations and converged, and the cap was not reached. So the first three attempts
were stopped too early; the cap is kept as a bound.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - minutes
   * - setup repair, margin 50 ps
     - from 722 endpoints inside the margin to +50.2 ps; 28 buffers, 603 cells resized (462 by a Vt swap),
       24 pin swaps
     - 15
   * - input split
     - 1,711 scan inputs and 178 macro inputs given a buffer of their own
     - under 1
   * - hold repair, margin 10 ps
     - from 5,941 endpoints inside the margin to +10.0 ps; 1,877 hold buffers, 45 cells resized
     - 28
   * - after legalization (the flow's report)
     - setup +9.6 ps, hold +9.0 ps, TNS 0
     -
   * - whole stage
     -
     - 52

Hold repair took back most of the setup margin (from +50.2 to +9.6 ps): its delay cells sit on paths whose
setup was only inside the margin, and it may spend setup down to zero. Run 06 ended this stage at +0.3 ps.

Global routing
--------------

The flow's own repair after global routing is replaced by ``flow/grt_post.tcl``
(``SKIP_INCREMENTAL_REPAIR=1``), which runs the same steps as the flow, slew and capacitance, then setup,
then hold, each followed by legalization and an incremental global route, with hold repair keeping setup at
or above zero and its buffers capped at 1% of the instances.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - minutes
   * - before repair (global-route parasitics, worst over both corners)
     - setup -51.7 ps, TNS -0.54 ns; hold -21.5 ps; worst slew 383.7 ps
       (``packer/rotator[0].lanes/rotated[61]`` multiplexer)
     -
   * - slew and capacitance, at 65% and 80% of the limits
     - 308 slew misses: 396 buffers on 257 nets, 69 cells resized
     - 3
   * - setup repair, margin 45 ps
     - from 562 endpoints inside the margin to +45.0 ps; 10 buffers, 443 cells resized (347 by a Vt swap),
       one clone, 18 pin swaps
     - 18
   * - hold repair, margin 15 ps
     - from 1,682 endpoints inside the margin; stopped at +8.3 ps on its own count with ``RSZ-0064``
       (unable to repair all hold checks within the margin), 12 hold buffers, 2 cells resized
     - 21
   * - after repair and legalization
     - setup +27.9 ps, hold +7.5 ps at FF, TNS 0; 5 pins over the slew limit, the worst
       ``operations/_10826_/Y`` at 351.8 ps
     -
   * - whole stage
     -
     - 50

``scripts/report_stage.tcl`` on the result with global-route parasitics (``REPORT_PARASITICS=global_route``,
a setting added in this run, which stops on any other value than ``placement`` or ``global_route``; seen to
stop on ``bogus``):

.. list-table::
   :header-rows: 1

   * - period
     - setup WNS at SS
     - setup WNS at FF
     - hold WNS at SS and FF
   * - 980 ps
     - +27.9 ps, TNS 0
     - +258.5 ps
     - +30.5 ps and +7.5 ps
   * - 940 ps (B0 headroom)
     - -12.1 ps, TNS under 0.05 ns
     - +218.5 ps
     - +30.5 ps and +7.5 ps

Run 06 ended this stage at +0.1 ps and hold +10.0 ps on the same estimate, and -39.6 ps at 940 ps. The worst
path at SS now runs from ``expander/write_count[2]`` to ``operations/write_room`` through a hold cell,
``expander/hold27823`` (HB4xp67, 163 ps at SS): hold repair, which may spend setup down to zero, took the
setup margin from +45.0 to +27.9 ps.

Global routing itself, before the repair: no overflow on M1 to M7, M2 at 52.19% of its reduced capacity,
32.43% in all, 1,243,655 um of wire (run 06: 52.17%, 32.49%, 1,245,856 um). ``scripts/check_targets.py`` on
the result: 114,065 cells and 20 macros (FAIL against about 50,000; run 06 after the tree: 111,972), 0.8% SLVT (881 cells), 47.3% starting utilization.

.. image:: 09/global_route.png
   :alt: layout of run 09 after global routing

Detailed routing, first passes
------------------------------

``make route DRT_LAST_ITERATION=1`` was started on this database to read the router's first passes
against run 07's. The first pass left 36,791 violations in 31.5 minutes at 38.6 GB (run 07: 37,348 in 25.6
minutes), most of them on M2 as before (end-of-line keep-out 10,764, recheck 8,956, shorts 2,003):

::

   [INFO DRT-0199]   Number of violations = 36791.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    295      0    213      0     66      0     26      0
   EOL                  0      0   1825      0    203      0    146      0     14      0      3      0      0
   Metal Spacing       29      0    711      0   1661      0    504      0     90      0     24      0      2
   Recheck             22      0   8956      0   5090      0    960      0    201      0     72      0      5
   Short                0      5   2003     51    426     15    454     39    211     18    180      7     22
   eolKeepOut           0      0  10764      0    715      0    679      0     66      0     18      0      0

The second pass left 4,616 in 46.1 minutes, at a peak of 41.1 GB (run 07: 4,179 in 37.6 minutes), again
mostly end-of-line keep-out on M2 (1,776). So the new netlist routes about as run 07's did, some 10% slower.
The stage was stopped after these two passes, when the session ended; no routed database was kept.

Other findings
--------------

- ``operations/_10530_``, the driver with the worst slew at sign-off in runs 07 and 08, carries no timing
  path: a plain ``report_checks -through`` its output finds none, even unconstrained. Its AO21 has a
  constant input, so the static timer propagates a constant to ``queue_macro[1]``'s ``wdata_in[29]``; the
  paths to the other write-data bits of that macro are timed (``wdata_in[28]``: +494 ps at placement). The
  slew limit applies to the net all the same.
- The stage keys hashed the scripts whole, comments included, so a corrected comment cost a rebuild. The
  comments of ``flow/cts_post.tcl`` and ``flow/grt_post.tcl`` were corrected after their stages had started;
  their code is what ran. The keys now leave out lines that begin with '#' (a key whose input file is
  missing stops the build, seen once on a missing file), and the keys of this run were written again in that
  form after its stages, with their stamps, so that ``make`` does not build them again.

What is left
------------

Detailed routing, fill, the ECO and the whole sign-off on this netlist. Whether the margins hold once
extracted is not known until then.
