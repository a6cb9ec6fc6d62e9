=================
Integration notes
=================

The gather datatype engine is delivered to the chip as one flat hard block, ``gather_engine``, in ASAP7. The
NIC places two of them, one per port. The die is 274.32 × 170.64 um and holds twenty SRAM macros and, in run 11,
115,013 cells. Data flows from west to east. The host interface connects on the west edge, the packet builder
on the east edge, APB on the north edge, and clock, reset and scan come in on the south edge. Stepping A0 runs
``core_clk`` at 980 ps and stepping B0 at 940 ps, from the same frozen database. Both are signed off for
release 1.0 (see `Steppings A0 and B0`_). The RTL after release 1.0 has a base database and a B0 database
that both pass sign-off (run 16, see `Known weaknesses and what was not run`_).

Ports, registers and their behaviour are specified in *Gather datatype engine interface*, and the internal
design in *Gather datatype engine* (the specification). This note gives what the chip needs on top of them.
Every figure names the run that made it. Run 11's base database is the A0 database at netlist freeze. Figures
that name run 10 were not measured again on it; the pins, their order and the grid were built by the same
scripts in both runs.

Pins
====

Pins follow the data, and the pin order is kept through the B0 rounds. West and east pins are on the
horizontal layers M4 and M6, north and south pins on the vertical layers M5 and M7, alternating between the two
layers along each edge. The counts and places below were read from the final database of run 10.

.. list-table:: Signal pins by edge (run 10, x and y from the south-west corner of the die)
   :header-rows: 1
   :widths: 9 38 8 17 28

   * - edge
     - ports, in order
     - pins
     - layers
     - place along the edge
   * - west
     - ``wr_*``
     - 130
     - 65 on M4, 65 on M6
     - y 111.12 to 123.04 um
   * - west
     - ``rd_*``, lane 63 at the north to lane 0 at the south, each keep bit beside its byte, ``rd_tvalid``,
       ``rd_tready``, ``rd_tlast`` and ``rd_tid`` between lanes 32 and 31
     - 587
     - 294 on M4, 293 on M6
     - y 56.65 to 110.99 um
   * - west
     - ``rreq_*``
     - 98
     - 49 on M4, 49 on M6
     - y 47.58 to 56.59 um
   * - east
     - ``tx_*``, lane 63 at the north to lane 0 at the south, each keep bit beside its byte, ``tx_tvalid``,
       ``tx_tready`` and ``tx_tlast`` between lanes 32 and 31
     - 579
     - 290 on M4, 289 on M6
     - y 2.12 to 168.54 um
   * - north
     - ``pclk``, ``presetn``, then ``apb_*``
     - 83
     - 42 on M5, 41 on M7
     - x 181.12 to 235.07 um
   * - south
     - ``clk``
     - 1
     - M7
     - x 137.17 um
   * - south
     - ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - 17 on M5, 17 on M7
     - x 181.12 to 235.02 um

That is 815 pins on the west edge, 579 on the east, 83 on the north and 35 on the south, 1,512 in all. The
west pins lie in the middle band between the cache macro rows, because the macros block M1 to M4 at the west
corners. Every pin shape is 0.3 um deep from the die edge and 0.024 um wide on M4 and M5, 0.032 um on M6 and
M7. Pins on one layer are at least two tracks apart. On the west edge, the densest, the closest pins are
0.144 um apart on M4 and 0.128 um on M6.

Timing at the ports
===================

``core_clk`` enters on ``clk`` and ``apb_clk`` on ``pclk``. They are asynchronous to each other. The block is
timed at SS (0.63 V, 100 C) with 5% OCV, 25 ps of setup and 8 ps of hold uncertainty, and hold is checked at
FF too.
Every input, the clock pins included, is driven by ``BUFx2_ASAP7_75t_L``, and every output drives 5 fF. A
weaker driver or a heavier load at the chip level is outside what was timed.

Port budgets
------------

The constraints give each interface an outside delay in both directions. The maximum below is the neighbour's
share of the period, and every minimum is 0.

.. list-table:: Outside delays in ``func`` (the block keeps the rest of the period)
   :header-rows: 1
   :widths: 44 16 40

   * - ports
     - clock
     - outside delay
   * - ``wr_valid``, ``wr_data`` in, ``wr_ready`` out
     - ``core_clk``
     - 470 ps
   * - ``rreq_ready`` in, ``rreq_valid``, ``rreq_data`` out
     - ``core_clk``
     - 420 ps
   * - ``rd_t*`` in, ``rd_tready`` out
     - ``core_clk``
     - 420 ps
   * - ``tx_tready`` in, ``tx_t*`` out
     - ``core_clk``
     - 380 ps
   * - ``apb_*``
     - ``apb_clk``
     - 4 ns
   * - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 20% of the period (196 ps at A0, 188 ps at B0)
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``apb_clk``
     - 2 ns (20% of 10 ns)
   * - ``rst_n``
     - none
     - bounded by a maximum delay of 980 ps from the pin (940 ps at B0), no hold check
   * - ``presetn``
     - none
     - bounded by a maximum delay of 10 ns from the pin, no hold check

In ``shift`` every port has 2 ns each way, 20% of the 10 ns shift period, against the clock of its side.

The delays count from the mean clock arrival at the block's registers, not from the ``clk`` or ``pclk`` pin.
The constraints name as the reference the register clock pin nearest that mean at every corner, so an input
budget of 470 ps means that the data must reach the pin within 470 ps of the clock edge as it arrives at the
block's registers. The chip meets these budgets when its tree delivers the clock to the neighbouring registers
at the block's mean arrival in the table below. Sign-off holds the registers on port paths close to that
mean. In run 11 they were within 19.6 ps of it at SS. The B0 budgets have the same outside delays at 940 ps,
so the block keeps 40 ps less inside.

The two reset pins assert asynchronously. Their paths to the reset synchronizers and to the gates that force the
handshake outputs low are bounded by one period of their own clock, outside delay included, so the neighbour
sees ``wr_ready``, ``rreq_valid``, ``rd_tready`` and ``tx_tvalid`` fall within one cycle of the assertion.

Clock insertion delay
---------------------

For balancing at the chip level, ``clk`` and ``pclk`` are sinks with the insertion delays below. The earliest
and latest arrivals cover every register and macro clock pin (``make clock-report`` on the final extraction).
The mean is the sign-off's mean arrival over the registers, which is the reference of the port budgets.

.. list-table:: Clock insertion delay, run 11 (A0 database, final extraction)
   :header-rows: 1
   :widths: 16 12 18 18 16 20

   * - clock
     - corner
     - earliest (ps)
     - latest (ps)
     - spread (ps)
     - mean at registers (ps)
   * - ``core_clk``
     - SS
     - 414.0
     - 603.5
     - 189.5
     - 473.9
   * - ``core_clk``
     - TT
     - 309.6
     - 461.8
     - 152.2
     - 357.6
   * - ``core_clk``
     - FF
     - 251.6
     - 383.1
     - 131.5
     - 292.7
   * - ``apb_clk``
     - SS
     - 121.7
     - 165.0
     - 43.2
     - 141.9
   * - ``apb_clk``
     - TT
     - 90.7
     - 122.2
     - 31.4
     - 105.5
   * - ``apb_clk``
     - FF
     - 73.3
     - 98.0
     - 24.7
     - 85.1

The B0 rounds hold every clock net and clock cell, so B0 keeps this tree: in run 12 ``make check-frozen``
found none of the 2,452 clock nets redrawn and none of the 2,937 clock cells or 11,784 clock sinks changed.
The insertion delays above therefore hold for B0 too; its registers and macros see the same clock wires and cells, and only the loads of the 115 swapped cells' pins differ, none of them a clock pin. Clock-pin slew inside the block was 53.7 ps at TT in run 11.

Latency
=======

The transmit scheduler's cut-through timer counts on an output beat leaving within 10 ``clk`` cycles of the
read-data beat that completes it. The engine meets that bound for most lists, but not for chained fragments of
a few bytes, which spread one read-data beat over many operation groups (contiguous 1-byte fragments take 20
cycles). The timer may be used only for the entries for which *Gather datatype engine interface*, section
Performance, gives the bound.

Supply and power
================

The block has two supply nets, ``VDD`` and ``VSS``. M8 and M9 carry power only and form a mesh that is also the
block's supply pins. Signals use M1 to M7, and no chip-level signal may cross the block, since the abstract
blocks every routing layer over it. The chip's grid connects to the M9 stripes from above.

.. list-table:: Supply pins (run 10)
   :header-rows: 1
   :widths: 10 10 12 16 14 12 26

   * - net
     - layer
     - stripes
     - direction
     - length
     - width
     - centres
   * - ``VDD``
     - M9
     - 50
     - north to south
     - 168.5 um
     - 1.6 um
     - x 6.48 to 271.08 um, every 5.4 um
   * - ``VSS``
     - M9
     - 50
     - north to south
     - 168.5 um
     - 1.6 um
     - x 3.78 to 268.38 um, every 5.4 um
   * - ``VDD``
     - M8
     - 31
     - west to east
     - 272.16 um
     - 1.6 um
     - y 6.48 to 168.48 um, every 5.4 um
   * - ``VSS``
     - M8
     - 31
     - west to east
     - 272.16 um
     - 1.6 um
     - y 3.78 to 165.78 um, every 5.4 um

``VDD`` and ``VSS`` stripes alternate 2.7 um apart on each layer, with 1.1 um between neighbours. Run 10 built
this mesh on its routed database. From run 11 on it is built with the rest of the grid at the floorplan, at the
same pitch and width, so the A0 database carries it from the floorplan on.

Static drop
-----------

The block's share of the static drop is 2% per rail, 14 mV of the 0.7 V typical supply, counted from its M9
pins to the cells. The chip's grid adds its own drop from the bumps to those pins, so the chip must budget its
share on top of the block's 2%. Sign-off measures the drop with both nets fed at the M9 pins, at the power of
the workload below.

.. list-table:: Static drop (run 11 sign-off, TT)
   :header-rows: 1
   :widths: 20 20 20 20

   * - rail
     - drop
     - share
     - limit
   * - ``VDD``
     - 12.5 mV
     - 1.78%
     - 2%
   * - ``VSS``
     - 12.3 mV
     - 1.76%
     - 2%

Power
-----

Power was measured on the final netlist with its extraction, at TT, over the bench's sustained workload
(contiguous 16-byte fragments at one output beat a cycle with ``tx_tready`` high, 1,595 ns at 980 ps).

.. list-table:: Power on the workload (run 11 sign-off, TT, 980 ps)
   :header-rows: 1
   :widths: 50 20

   * - part
     - power
   * - SRAM macros
     - 144.5 mW
   * - clock tree
     - 17.4 mW
   * - combinational cells
     - 14.2 mW
   * - sequential cells
     - 11.9 mW
   * - **total**
     - **188.0 mW**
   * - of which leakage
     - 2.7 mW

At 0.7 V the total is about 268 mA per block. The macro share rests on the typical-only macro models and the
planned macro power, so it is an estimate. Power at SS and FF, at 940 ps, and with the engine idle was not
measured.

Resets and modes
================

Each clock domain has its own reset, and either can be asserted alone. Both assert asynchronously at the pin
and release inside the block on the second rising edge of their own clock after the pin rises, so the chip
may release them without synchronizing. The control state then resets synchronously, which means that the
clock of each domain must run while its reset is held and until the reset ends. A low pulse of one cycle of the
domain's own clock is enough for either reset, because the pin asserts the synchronizer and forces the
handshake outputs low at once, and the internal reset lasts until the second edge after the pin rises. The
testbench holds ``rst_n`` for more than 20 ``clk`` cycles and ``presetn`` for three ``pclk`` edges. An APB
master released by the same ``presetn`` must wait two ``pclk`` cycles before its first access, because an
access that starts before the reset ends is never completed.

.. list-table:: What a reset of one domain shows at the ports
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``rst_n`` (core)
     - ``presetn`` (APB)
   * - at the assertion
     - ``wr_ready``, ``rreq_valid``, ``rd_tready`` and ``tx_tvalid`` fall without waiting for a clock
     - ``apb_pready`` falls, and no APB transfer completes
   * - traffic
     - held work requests and the open packet are dropped, and outstanding reads are forgotten
     - held work requests finish. New ones are taken until the core sees ENABLE fall, a few cycles after the
       assertion, and none after that until ENABLE is written again.
   * - registers
     - APB registers keep their values, and STATUS.CORE_RESET reads 1
     - every register returns to its reset value, so ENABLE falls
   * - after the reset
     - with ENABLE still high, ``wr_ready`` rises three ``clk`` cycles after the reset ends
     - an access in the first ``pclk`` cycle after the reset ends completes

The block relies on the chip for one connection. ``rst_n`` must also reset the host interface's read tracking
and the packet builder's input, so that no response to a read issued before the reset arrives after it and
the dropped packet is dropped downstream too. The full rules are in the interface document, section Resets.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 12 24 16 36

   * - mode
     - ``scan_en``
     - ``clk``
     - ``pclk``
     - port timing
   * - ``func``
     - low
     - 980 ps at A0, 940 ps at B0
     - 10 ns
     - the budgets above, ``scan_in`` ignored
   * - ``shift``
     - high
     - 10 ns from the tester
     - 10 ns
     - 2 ns each way on every port

``scan_en`` must be held low in functional operation. It drives the SE pins of every scan flop and the test
input of every clock gate, so in ``shift`` every clock gate is open. It is a constant in both modes, and its
transition between shift and capture is not timed.

Scan chains
===========

Full scan uses sixteen chains, and no chain mixes clocks. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. Every flop except the reset synchronizers is a scan flop. The chains are stitched after
placement, and the flow writes their order to ``build/reports/scan_chains.txt``.

.. list-table:: Scan chains (run 11, ``make scan-shift`` on the final netlist)
   :header-rows: 1
   :widths: 20 20 20

   * - chains
     - clock
     - flops in each
   * - 0 to 7
     - ``core_clk``
     - 776
   * - 8 to 14
     - ``core_clk``
     - 777
   * - 15
     - ``apb_clk``
     - 113

That is 11,760 scan flops. The shift simulation through all sixteen chains passed on run 11's final netlist
(1,696 bits checked).
No test patterns were generated, so fault coverage is not measured.

Steppings A0 and B0
===================

A0 ships at 980 ps. B0 is the faster bin at 940 ps, built by timing ECO rounds on a copy of the frozen A0
database. The rounds may only resize, swap Vt, buffer and move cells, on at most 4% of the instances. The
logic, ports, pins and their order, outline, macro placement, clock tree and power grid stay as in A0, so B0
has the same footprint, pins and supply as A0. Run 12's B0 database differs from A0 only in the Vt flavour of
115 cells, swapped in place: every wire, pin and supply shape is A0's. Only the timing views
differ.

.. list-table:: Steppings (final extraction)
   :header-rows: 1
   :widths: 10 12 40 38

   * - stepping
     - period
     - measured
     - status
   * - A0
     - 980 ps
     - setup +20.5 ps at SS and hold +5.0 ps at FF (sign-off, run 11), met at every corner in both modes
     - ``SIGNOFF PASS`` (run 11, whole run and ``--release``; run 13, the release run, with ``--release``)
   * - B0
     - 940 ps
     - setup +10.4 ps at SS and hold +5.0 ps at FF (sign-off, run 12), met at every corner in both modes; at
       980 ps the same database has +50.4 ps at SS
     - ``SIGNOFF PASS`` (run 12, whole run with ``--record``, and again with ``--release``; run 13, the release
       run, with ``--release``)

Both bins are signed off. B0 meets 940 ps with 10.4 ps to spare at SS, less than A0's 20.5 ps at 980 ps, and
its hold at FF is the same 5.0 ps. The chip can plan on 940 ps for B0 parts.

Hand-off views
==============

``make views`` writes GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF and SDC by mode for both the A0
and the B0 database, as described in *Hand-off views*, with a ``handoff.txt`` that names each database with
its stepping, commit, run, sign-off verdict and disturbed-instance count. The release run (run 13) wrote the
views of both databases in its ``make signoff`` at commit 1280a0b; its ``handoff.txt`` files name run 13,
``SIGNOFF PASS`` for each database, 0 disturbed instances for the base and 115 resized for B0. Its LEF,
Liberty, netlist and SDC views equal byte for byte those written from runs 11's and 12's databases. The SS, TT
and FF Liberty views differ as they should (the clock-to-output of ``rreq_valid`` at its smallest load is
293.3, 210.1 and 163.7 ps in the A0 views). The scan chain
order is not among the views.

Known weaknesses and what was not run
=====================================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - state
   * - RTL after release 1.0
     - The RTL mends the table base sampling, STATUS.CORE_RESET after an APB reset, the timing of read-data
       errors and the gap at list changes, as the interface document now states. No port, pin, register
       address or view format changes. Run 16 built its A0 base and B0 database, and both give ``SIGNOFF
       PASS``: A0 setup +22.4 ps and hold +4.7 ps, B0 setup +1.3 ps at SS on the input buffer's lower window
       gate and hold +4.3 ps, 149 Vt swaps in place (0.13%). Its post-route repair gives SLVT to the 30
       clock gates within 45 ps of their gating check. Run 16 went on from run 14's detailed route in the stage cache, so no release
       run of this RTL has been made, and the layout figures elsewhere in this note are release 1.0's
       (commit 1280a0b) unless they name run 16.
   * - sign-off verdict
     - Release 1.0, A0: ``SIGNOFF PASS`` on run 11's base database, whole, and again with ``--release``. B0: ``SIGNOFF PASS`` on run 12's ECO database, whole, with ``--record``, and again with ``--release``. The release run (run 13) rebuilt both databases from an empty build folder, equal to runs 11's and 12's, and both passed with ``--release`` in its ``make signoff``.
   * - slew at SS
     - Closed in run 11: no pin over the 320 ps limit at any corner (worst 276.1 ps at SS). Run 10's eight pins
       were gates with a constant output, which the flow now ties off after the floorplan.
   * - instance count
     - 115,033 placed instances (run 11) against the specification's estimate of about 50,000, corrected to
       about 115,000 after the first synthesis. The outline is fixed and not affected.
   * - B0 timing
     - +10.4 ps at SS on run 12's ECO database (sign-off), half of A0's margin at 980 ps. The ECO stage's own
       reading was +4.5 ps; the 5.9 ps between it and the sign-off's was not traced. Why the resizer dropped
       the wires of swapped cells' nets (run 12, round 2) was not found; the stage now holds them aside.
   * - SRAM models
     - The macros have one typical Liberty view, used at every corner with a 10% derate. Timing through the
       macros, the macro power and the static drop are estimates.
   * - extraction
     - The kit has one set of extraction rules, so one SPEF serves every corner.
   * - router markers
     - The router's own checker reports markers that the sign-off's DRC does not flag (1,698 in run 08 on run
       07's database, 4,337 on run 11's in run 12's first ECO round). The sign-off's DRC passes on runs 07, 08,
       10, 11 and 12. B0 was not routed again, so no router ran on it.
   * - clock rules in the ECO route
     - The route of run 10's repair round lifted the clock nets' non-default rules. Run 12's ECO holds the clock
       wires as fixed in any route, and its B0 database was not routed at all: ``make check-frozen`` finds all
       2,452 clock nets' wires as in the base.
   * - not run
     - Electromigration and current density, power at SS, FF, 940 ps and idle, the
       ``scan_en`` transition, test pattern generation, reset pulses shorter than those above. The release run (run 13) took 8 hours 28
       minutes of stage time in two parts, against the five and a half hours of the release plan.
