================================================
Run 03: first clock tree, stopped in hold repair
================================================

Command: ``make cts`` on the placed database of run 02, eight threads on cores 0 to 7. The SRAM clock pins (32,
the register files have two each) are taken off ``clk`` before the tree and joined to the nearest of the 1,158
leaf nets of the register tree after it. The SDC is then read again with propagated clocks, and timing is
repaired at both corners.

The tree builder made a register tree of ``clk_regs`` (4,793 sinks at the root) with separate trees below the
clock gates: four rotator gates of 518 sinks each, and the byte gates of the accumulator with 8 sinks each. The
main tree has up to five levels and 323 buffers.

Setup at 980 ps, propagated clocks
----------------------------------

The tree cost about 190 ps on the worst paths, which now end at the rotators' select gate enables: a clock
gate's enable is checked against its own clock pin, which sits near the root, so it has less time than the
registers below it.

::

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -213.448 |    -5473.3   packer/rotator[3].lanes/select_gate/icg/ENA
       final |       4 |     140 |        7 |      0 |     7 |    +0.0% |    0.289 |        0.0

Setup repair met 980 ps with 140 resized cells (109 of them Vt swaps), 7 buffers and 7 pin swaps.

Hold
----

Hold repair started from 5,938 failing endpoints, WNS -63.9 ps and TNS -72.1 ns, mostly at the registers
behind the west inputs (``buffer/skid_beat``, ``queue/input_data``) and the input-buffer macros' read address. It
took TNS to -4.0 ns with about 2% of area in buffers, and then stopped converging: the worst endpoint stays at
-39.7 ps on a scan input (``buffer/window_low[383]/SI``) for hundreds of iterations.

::

           0 |       0 |       0 |            0 |    +0.0% | -63.945 | -72112.359 | buffer/buffer_macro[5].beats/macro/raddr_in[5]
        4030 |       0 |     140 |            0 |    +2.1% | -39.733 |  -3979.388 | buffer/window_low[383]$_DFF_P_/SI
        5930 |       0 |    1882 |            0 |    +2.6% | -39.733 |  -3918.794 | buffer/window_low[383]$_DFF_P_/SI

The run was stopped there, because 1,700 more buffers had moved TNS by 60 ps and the worst endpoint not at all.
No database of the tree was written.

We first took the chain order for the cause, as follows. Run 04 found another one. The stitch orders each chain by location, so one chain runs through flops
behind different clock gates, whose branches the tree does not balance against each other. A scan input fed
from a flop on an earlier branch then misses hold. Ordering each chain by clock gate first, or a lockup latch
between gated groups, would remove most of these. Not yet done.

Not run yet: clock skew and insertion delay by ``scripts/clock_report.py``, global and detailed routing.
