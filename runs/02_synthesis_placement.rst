===============================================
Run 02: first synthesis and placement at 980 ps
===============================================

Commands: ``make ci-flow`` (synthesis, floorplan, placement, ``check-flow`` in both modes, ``signoff run --early``,
``check-floorplan``), then ``make timing`` and ``make picture``. Eight threads on cores 0 to 7.

.. image:: 02/placement.png
   :alt: placement

Size and NFRAG
--------------

The first synthesis with the stock ABC script gave 135,714 cells, 17,639 of them in each rotator, because ABC
built each two-input byte multiplexer from two or three cells. ``flow/synth.tcl`` maps those multiplexers to one
AO22 each, which brings a rotator to 8,666 cells and the block to 99,484. The per-unit table is in the
specification (Synthesized size). NFRAG = 3 gave 85,062 cells and NFRAG = 5 gave 112,787, so no value comes
near the 50,000 target, and NFRAG stays 4 for the throughput goals. The instance target is open.

Timing
------

Four placements, each after an RTL change that its report called for:

.. list-table::
   :header-rows: 1

   * - placement
     - WNS at 980 ps
     - TNS at 980 ps
     - WNS at 940 ps
     - worst path
   * - 240 x 150 um, first
     - -414.9 ps
     - -189.8 ns
     - -454.9 ps
     - fragment queue head, operation decode, crossbar issue, window advance, 512 window selects
   * - group summary in the first operation, window select from the count
     - -161.7 ps
     - -5.30 ns
     - -201.7 ps
     - next-advance lookup, crossbar issue, head add, buffer read enable
   * - registered next advance, read length at the walk stage
     - -108.2 ps
     - -2.75 ns
     - -148.2 ps
     - queue read multiplexer into the 6 x 16 range-end multiply
   * - multiply in 4-bit slices, core 272.16 x 168.48 um, scan stitched
     - -22.6 ps
     - -0.06 ns
     - -62.7 ps
     - fragment queue ``fetch`` to ``write_room`` (-22.6), expander slot to a cache bank (-17.1)

::

   tns max -62.93
   wns max -22.65
   endpoint setup slack histogram (ps, endpoints)
      -40 to   -20       1
      -20 to     0       5
        0 to    20      35
       20 to    40      54

No timing repair runs before the clock tree, so no SLVT cell is in use yet.

Floorplan and checks
--------------------

The first placements used the planned 240 x 150 um core and reached 59.8% utilization, which the floorplan
check failed. The core now follows the synthesized area at 47%: 272.16 x 168.48 um, and the check reads 48.9%
after placement (22,428 um2 of cells and macros). 100,934 standard cells, taps included, and 20 macros.
11,760 flops are scan flops, in fifteen chains of 776 or 777 on ``core_clk`` and one of 113 on ``apb_clk``.

The global-route estimate has no overflow (M2 54%, total 35%) on the 240 x 150 um placement. It was not run again
on the larger core.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-flow func``
     - pass, 7 exceptions, no unconstrained endpoint
   * - ``check-flow shift``
     - pass, 9,501 endpoints behind clock gates with SE held high left to sign-off
   * - ``signoff run --early``
     - lock, placement, constrained, exceptions, sdc pass
   * - ``check-floorplan``
     - pass, utilization 48.9%

The first run of the larger core failed ``check-flow shift`` on eleven ``scan_out`` ports. Each is fed by a chain's
last flop behind a clock gate, which OpenSTA does not clock with SE held high. The check now treats such ports as
it treats the registers behind the gates.

Not checked: IR drop, hold (no clock tree), the hold buffers' room in the macro channels, and the M7 to M8 via
pitch.
