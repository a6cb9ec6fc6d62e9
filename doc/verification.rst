============
Verification
============

The testbench ``tb/gather_engine_tb.sv`` is written from the specification and the interface document. Its
vectors in ``tests/cases/`` come from the reference model through ``model/make_cases.py``, and CI checks that
they equal what the model writes. Twelve runs cover the cases listed in the specification, and all pass on the
RTL. They take about one second together in Verilator, plus the build. A thirteenth, the next-cycle run, is
declared in ``signoff/gather_engine.toml`` as an extra bench run, because ``design.json`` may list no more than
twelve. The sign-off bench check (``signoff run signoff/gather_engine.toml --only bench``) runs only the twelve,
and all of them pass.

Host latency
============

The bench's host answers each read after a random latency, which we count from the edge that transfers the
request to the first edge that can take the response's first beat. One cycle is the shortest that the interface
allows, with the first beat valid in the cycle after the request. The random run with seed 2 and a second pass
of the directed run use a fast host, which answers three reads in four after one cycle and the rest at random
over its range. The expander runs far ahead of the data, so a read finds the host idle mostly when the engine
was idle before it. In these two parts some work requests therefore wait for an idle engine, one in three at
random in the random run and every one in the directed pass, which repeats the directed lists from the cache.
The bench counts the reads that are answered in the cycle after their request and fails a fast part that has
none.

.. list-table:: Host latency of each run
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - latency (cycles)
     - reads answered after one cycle
   * - workload, short
     - 13
     - 0
   * - latency
     - 21, and 14 idle cycles before every beat
     - 0
   * - random, seed 1
     - 5 to 61
     - 0
   * - random, seed 2
     - 1 to 61, three reads in four at 1
     - 8 of 87
   * - directed, first pass
     - 9 to 31
     - 0
   * - directed, second pass
     - 1 to 31, three reads in four at 1
     - 22 of 85
   * - cache
     - 9 to 41
     - 0
   * - pages
     - 7 to 31
     - 0
   * - errors, core_reset, apb_reset, control
     - 7 to 25
     - 0
   * - next_cycle
     - 1
     - every read

The next-cycle run times single packets exactly. Its host answers every read in the cycle after the request, and
both ready inputs stay high. A list of 31 fragments of 8 bytes from lane 16 ends with a group of three at
lane 48, which takes bytes from two beats, and a list of one 64-byte fragment follows it, so that fragment's
group advances the window by two beats. After a warm-up the two lists are requested in 24 pairs, and the second
request of pair n is offered n cycles after the first is taken, which moves the second list's first group
against the end of the first list's groups one cycle at a time. The previous group completes the previous
packet, so it issued three cycles before that beat left. The window moves one beat a cycle, and the completing
beat takes five cycles with the buffer empty and the output ready. The one-beat packet must therefore leave at
the later of two cycles after the previous beat and five cycles after its read data. The RTL meets that cycle
in all 24 pairs.

Results
=======

.. list-table:: RTL verification figures (sign-off bench and coverage on the frozen RTL, fast-host bench)
   :header-rows: 1
   :widths: 40 20 20 20

   * - check
     - limit
     - result
     - status
   * - bench runs
     - 12 at most
     - 12 of 12 pass
     - pass
   * - line coverage
     - 90%
     - 99.8% (892 of 894)
     - pass
   * - branch coverage
     - 90%
     - 99.7% (364 of 365)
     - pass
   * - mutants caught
     - 85%
     - 86.7% (26 of 30) with the next-cycle run, 83.3% with the twelve design runs alone; control logic 19 of 20
     - pass, except at a release
   * - group rate sweep, 16 to 2,048 bytes
     - one beat a cycle
     - 1.0000 at every length, gap and lane
     - pass
   * - four-state simulation of the RTL
     - no control output unknown
     - none unknown
     - pass

Netlist checks of run 06 (``signoff run`` on the final database, after two router passes):

.. list-table:: Netlist verification figures, run 06
   :header-rows: 1
   :widths: 40 40 20

   * - check
     - result
     - status
   * - gate simulation, synthesized and final netlist
     - 24 of 24 items: every bench run from three random starts and from all ones
     - pass
   * - equivalence, final against synthesized netlist
     - 6 of 6 items, with ``scan_en`` = 0
     - pass
   * - final netlist against the RTL
     - 7 of 7 items; 18 of 38,792 compare points (``cache.refill_read_address``) rest on 20,000 random
       cycles instead of a proof
     - pass
   * - clock-domain crossings
     - 7 of 7 items, with the five schemes of the specification's Registers and crossings listed
     - pass
   * - scan shift through the final netlist (``make scan-shift``)
     - 16 chains, 1,696 bits
     - pass
   * - four-state simulation of the final netlist (``make fourstate-final``)
     - no control output unknown after both resets
     - pass

On the routed database of run 05, whose SRAM clock pins hung partly on gated leaves, the RTL comparison had
also flagged ``cache.lookup_slot[4:2]``, with twelve bits of ``cache.group_slot_q`` (the group index, a constant
that synthesis removes) without a partner. With the clock fixed it passes on run 06 without an RTL change.

The uncovered branch is the victim search finding no candidate (``interval_cache.sv``, the else at line 227).
The specification leaves at least 26 candidates at every lookup, so it cannot be reached. It is not excluded,
because both figures stand above 90% with it.

Surviving mutants
=================

Four mutants survive the whole sign-off of run 07, and a fifth survives the design's own twelve runs. The
first four below were worked through by hand and change nothing at the ports, but the sign-off command could
not prove them equivalent, so they stay listed. The fifth came with the registered
next advance of the fragment queue. It changes no data at the ports, only the cycle in which a group issues
when that group starts a read, lands in the cycle that the group before it loads, and advances the window by
two beats. The host must answer its read in the cycle after the request, and the expander must leave exactly
one cycle free before it.

The next-cycle run was written for this case. We ran it in Verilator on the RTL, where it passes, and on a copy
of the RTL outside the repository with ``land_mask[move_entry]`` at 0 in ``advance_move``, where it fails at the
eighth pair (packet 17 leaves at cycle 683, one cycle after its expected cycle). In the whole sign-off of
run 07 the mutant check caught it with this run, for 26 of 30. The run is declared as an extra bench run,
because the design's list already holds twelve, and the command counts only those twelve at a release, where
the score stays 83.3%.

Before that change the score was 86.7% (26 of 30), with the other four surviving.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why the ports cannot see it
   * - fragment queue, write enable of the third macro stuck at 1
     - Whenever the real enable is low the write mask is all zero, so the macro rewrites its word unchanged.
   * - inverted clock at one byte gate of the accumulator (beat 2, lane 59)
     - The byte flop takes on the falling edge the value it would take on the next rising edge. Only the east
       output stage reads the accumulator, in a send cycle, and room accounting credits that send before a
       group can be issued into the slot, so the rewrite lands at least one edge after the read.
   * - lost reset of one slot's refill beat count
     - The count is read only for a slot allocated after the reset, and allocation clears it.
   * - one bit of the input buffer's count stuck at 0 in its empty flag
     - By induction the read-data register is empty only while the count is at most one, so a count of four
       with the buffer looking empty does not occur.
   * - byte merge, ``count != 0`` stuck at 1
     - With a count of zero the run mask is already empty.
   * - fragment queue, the landing bypass of the next advance stuck off (``land_mask[move_entry]`` at 0)
     - The stale advance is used only when the group after the head lands in the cycle that the head loads, and
       the head issues in the next cycle. Within one read the expander writes a group every cycle and the
       crossbar issues at most one, so this would need the read's first group to issue four cycles after it was
       written. Its data reaches the window five cycles after that write at the earliest. The landing group
       therefore starts a new read, and its advance is 1 or 2. A stale zero only moves the window shift from
       the head's issue to the next cycle, and the number of shifts stays right. That delays the group only if
       the host answers its read in the cycle after the request and the group advances two beats.

Known limits
============

* The bench's cache check is conservative near two edges. A request whose packet is still open at acceptance
  may hold its slot, and a fill that ended after acceptance may still count as filling, so a wrong victim
  chosen exactly there would not be caught.
* The rate sweep covers chained entries only and leaves 4 KiB boundaries out. Sparse and overlapping entries
  run at one fragment a cycle by construction, and the short run measures that across list changes.
* The four-state simulation of the RTL runs on Yosys's elaborated output, because Icarus does not read some of
  the RTL's constructs. In that form a multiplexer spreads an unknown more than an ``if`` does, so the check
  is stricter than the RTL's own semantics.
* The specification does not state that one beat a cycle holds across entries and work requests when the
  expander sets the pace. The short run assumes it and the RTL meets it.
