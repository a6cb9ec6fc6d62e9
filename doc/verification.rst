============
Verification
============

The testbench ``tb/gather_engine_tb.sv`` is written from the specification and the interface document. Its
vectors in ``tests/cases/`` come from the reference model through ``model/make_cases.py``, and CI checks that
they equal what the model writes. Twelve runs, the most that ``design.json`` may list, cover the cases listed
in the specification and the next-cycle case below. The random test takes both of its seeds in one run
(``+test=random +seeds=1,2``). After the first seed the bench asserts both resets again, clears its own state
and loads the second seed's vectors, so each seed is judged as it would be in a run of its own, and a missing
or empty case file for either seed fails the run. The second seed's random draws differ from those of a run
with that seed alone, because only the vectors and the bench's main thread are seeded again. A single seed can
still be run with ``+seed=N``.

All twelve runs pass in the sign-off check ``signoff run signoff/gather_engine.toml --only
design,bench,coverage,mutants`` at commit 6bf8405, whose RTL is that of this commit. Each takes well under the
40 seconds that ``design.json`` allows, and all twelve take about 1.2 s together in Verilator, plus the build.

.. list-table:: Bench runs in the sign-off bench check
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - core cycles
     - Verilator time (s)
   * - ``+test=workload``
     - 1,628
     - 0.066
   * - ``+test=short``
     - 1,954
     - 0.076
   * - ``+test=latency``
     - 5,454
     - 0.148
   * - ``+test=random +seeds=1,2``
     - 2,827 (995 for seed 1)
     - 0.034
   * - ``+test=directed``
     - 1,893
     - 0.065
   * - ``+test=cache``
     - 8,689
     - 0.217
   * - ``+test=errors``
     - 6,066
     - 0.161
   * - ``+test=core_reset``
     - 2,281
     - 0.058
   * - ``+test=apb_reset``
     - 5,781
     - 0.127
   * - ``+test=control``
     - 1,515
     - 0.033
   * - ``+test=pages``
     - 9,199
     - 0.199
   * - ``+test=next_cycle``
     - 1,974
     - 0.050

Host latency
============

The bench's host answers each read after a random latency, which we count from the edge that transfers the
request to the first edge that can take the response's first beat. One cycle is the shortest that the interface
allows, with the first beat valid in the cycle after the request. The second seed of the random run (seed 2)
and a second pass of the directed run use a fast host, which answers three reads in four after one cycle and
the rest at random over its range. The expander runs far ahead of the data, so a read finds the host idle
mostly when the engine was idle before it. In these two parts some work requests therefore wait for an idle
engine, one in three at random in the random run and every one in the directed pass, which repeats the
directed lists from the cache. The bench counts the reads that are answered in the cycle after their request
and fails a fast part that has none.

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
     - 14 of 87
   * - directed, first pass
     - 9 to 31
     - 0
   * - directed, second pass
     - 1 to 31, three reads in four at 1
     - 22 of 85
   * - cache
     - 9 to 41; 13 in the last part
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

The bench, coverage and mutant figures below come from that sign-off check at commit 6bf8405
(``signoff run signoff/gather_engine.toml --only design,bench,coverage,mutants``), with the twelve runs of
``design.json`` and no other bench. The command does not accept ``--release`` together with ``--only``, but
with no extra bench declared these counts are the ones that a release judges.

.. list-table:: RTL verification figures on the frozen RTL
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
     - 99.8% (950 of 952)
     - pass
   * - branch coverage
     - 90%
     - 99.7% (393 of 394)
     - pass
   * - mutants caught
     - 85%
     - 86.7% (26 of 30); control logic 95% (19 of 20, bar 70%)
     - pass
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

The uncovered branch is the victim search finding no candidate (``interval_cache.sv``, the else at line 236,
and its two lines). The specification leaves at least 26 candidates at every lookup, so it cannot be reached. It is not excluded,
because both figures stand above 90% with it.

Surviving mutants
=================

Four of the 30 mutants drawn over all modules survive the twelve runs, and one of the 20 drawn in control logic
(``mutants/mutants.csv`` of the check at commit 6bf8405). Each was worked through by hand and changes nothing
at the ports, but the sign-off command could not prove them equivalent, so they stay listed. The mutant check
took 557 s with three jobs.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why the ports cannot see it
   * - 3: fragment queue, write enable of the third macro stuck at 1
     - Whenever the real enable is low the write mask is all zero, so the macro rewrites its word unchanged.
   * - 12: inverted clock at one byte gate of the accumulator (beat 2, lane 59)
     - The byte flop takes on the falling edge the value it would take on the next rising edge. Only the east
       output stage reads the accumulator, in a send cycle, and room accounting credits that send before a
       group can be issued into the slot, so the rewrite lands at least one edge after the read.
   * - 20: lost reset of one slot's refill beat count
     - The count is read only for a slot allocated after the reset, and allocation clears it.
   * - 27: one bit of the input buffer's count stuck at 0 in its empty flag
     - The read register is empty only in the cycle after one in which the count was zero, so the count is then
       at most one, and a count of four with the buffer looking empty does not occur. Yosys's ``sat
       -tempinduct`` proved ``read_valid || buffer_count != 4`` on a copy of ``input_buffer.sv``, with the
       buffer's read data and gated registers left free.
   * - 99 (control): byte merge, ``count != 0`` stuck at 1
     - With a count of zero the run mask is already empty.

Mutant 97 (control), ``hold_valid`` inverted in one bank's hold write (``interval_cache.sv``, line 380), was
caught by the errors run at 980 ps but survived every run at 940 ps, in run 12's B0 sign-off and in its
release-bar run. A refill beat that arrives while the expander reads an entry of the same bank leaves that
bank's entry in the hold register, which writes it in the next cycle. With the mutant, the entry is written
only after ``hold_valid`` falls, and it is lost when the next beat is held at once. That happens while a
refill streams: the cache takes a beat every two cycles, and the expander reads an entry every cycle. The
runs then held entries mostly in even banks, because the expander read two entries per held beat from an even
start, so an entry of an odd bank was lost only where the random host's timing happened to put one there.
The clock period moves that timing, since the APB clock stays at 10 ns.

The cache run now ends with a third part, from a host of fixed latency that never stalls. Five lists of 64
entries, each entry one or two 64-byte fragments, are read once to bring them into the cache. Each is then read
again, followed by a list of 64 single-fragment entries that misses. The missed list's refill beats arrive
while the expander reads the cached list, whose entries take one or two beats each, so the held bank moves
over odd and even banks. Each missed list is read after its refill, so a lost entry shows as a wrong
payload read. On a probe build of the RTL with the mutation placed in each of the eight banks in turn, the
cache run caught all eight at each of nine clock periods from 0.85 to 1.1 ns. Before the third part was
added, the banks other than 0, 2, 4 and 6 were caught only at 980 ps, by the errors run and the cache run.
The probe build is not part of the project. ``signoff run ... --only coverage,mutants`` then caught mutant 97
in both configurations: by the errors run in ``signoff/gather_engine.toml`` and by the cache run in
``signoff/gather_engine_eco.toml``. The scores are 86.7% over all modules (26 of 30) and 95% in control logic
(19 of 20) in both, and coverage is unchanged. The bench's figures are unchanged too: 522.4 and 261.2 Gb/s at
980 ps, 544.7 and 272.3 Gb/s at 940 ps.

The landing bypass of the fragment queue's next advance (mutant 21, ``land_mask[move_entry]`` stuck at 0 in
``advance_move``) is caught by the next-cycle run alone. A stale advance is used only when the group after the
head lands in the cycle that the head loads, and the head issues in the next cycle. Within one read the
expander writes a group every cycle and the crossbar issues at most one, so this would need the read's first
group to issue four cycles after it was written, while its data reaches the window five cycles after that write
at the earliest. The landing group therefore starts a new read, and its advance is 1 or 2. A stale zero only
moves the window shift from the head's issue to the next cycle, and the number of shifts stays right. It delays
the group only if the host answers its read in the cycle after the request and the group advances two beats,
which is what the next-cycle run sets up and times. With this mutant the run fails at the
eighth pair, where packet 17 leaves at cycle 683, one cycle after its expected cycle
(``build/signoff/mutants-1/mutants/runs/21.log``).

The next-cycle run was first declared as an extra bench in ``signoff/gather_engine.toml``, because
``design.json`` already listed twelve runs. A release counts only the design's own runs, and those gave 83.3%
(25 of 30). Folding the two random seeds into one run made room for it among the twelve, and the score by the
design's own runs rose to 86.7%.

Table base, status, read-data errors and list changes
=====================================================

These phases were added to existing runs, and each failed on the RTL before its mend.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - phase
   * - core_reset
     - TABLE_BASE_LO is rewritten while enabled, the core alone is reset (21 or 30 cycles, 4 or 40 cycles after
       the write) and TABLE_BASE_HI is written 10 or 60 cycles after the reset. The refill of handle 7 must
       read at the base committed before, 0x000000AA_11111000 + 512 × 7. Every refill in the bench is checked
       against the base that the core held when its work request was taken.
   * - apb_reset
     - A work request is held through a core reset, and the APB domain alone is reset as the core leaves its
       own, with ``rst_n`` released 2.0, 2.5, 3.0 and 3.5 ns before the ``pclk`` edge. A request taken then
       must read its list at the driver's base. Then APB resets alone of one, two and three ``pclk`` cycles,
       each followed by four STATUS reads from the first cycle after the reset, which must read CORE_RESET 0.
   * - errors
     - With ``tx_tready`` low the run counts the beats taken before ``rd_tready`` stays low, then marks the last
       or the second last with a wrong ``rd_tid`` or a hole in ``rd_tkeep``, on a chained entry of 2,048-byte
       fragments repeated six times (a fragment is at most 2,048 bytes). Two more passes offer an unasked
       refill beat behind a payload beat that cannot leave. ERROR must hold the bits at the ninth ``pclk``
       edge after the transfer.
   * - short
     - Three work requests of 48 one-beat entries each (16 bytes repeated four times, then 64-byte entries),
       from a warm cache with the host answering 20 cycles after each read, must give 144 beats in 144 cycles.
       A last window runs a 48-entry list, two single-entry lists and another 48-entry list back to back and
       fails on any cycle without an output beat (98 beats in 98 cycles). It catches a list whose known end
       is taken as unknown (mutant 105).
   * - cache
     - Twelve nine-entry lists end at entry 8, the first entry of the second refill beat, and each misses once
       with the host pausing 2 to 13 cycles between refill beats. At one pause the expander learns the end only
       when entry 8 arrives, and the read granted then must be dropped (mutant 106).

A stress run outside the project, on the RTL of commit 2d82e59 with a copy of the bench, ran 37,875 cases at
NFRAG = 4 and 3: random lists for seeds 3 to 2,400 (including lists that end on a refill beat's first entry or
at entry 63, and more handles than cache slots), random host rates, latencies and stalls, and the other runs
with seeds 1 to 200. No data, keep, last, address, tag, slot, order, watchdog or idle check failed. The random
run's check that the fast host answers some read in the cycle after its request failed for 88 of those host
settings, because the host was still sending earlier responses. At NFRAG = 3 the bench's timing checks, which
assume NFRAG = 4, fail as expected. The expander's fallback for a list whose end shows only on arrival was
reached 24 times, and its dropped read 16 times.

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
* The table-base case at the end of a core reset reproduces only for some phases of ``clk`` against
  ``pclk``. Of the four release times of the apb_reset run, two take the request in that window. The
  core_reset run's case uses two fixed timings, not a random sweep.
* The cache run's dropped-read phase depends on one of its twelve refill pauses lining up with the expander's
  fetch (the pause of 8 cycles in this RTL), so a change of the RTL's timing by more than a few cycles could
  move it out of the sweep.
