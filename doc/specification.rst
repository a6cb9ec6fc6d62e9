=========================
Gather datatype engine
=========================

The gather datatype engine turns a send work request into host reads and packed output beats. The driver
compiles each noncontiguous send datatype into a list of 64-bit interval entries, and the engine walks that
list, reads the fragments from host memory and packs them into 64-byte beats for the packet builder. The NIC
carries one engine per port.

The block is closed in ASAP7 as one flat level, ``gather_engine``. Stepping A0 runs at 980 ps. Stepping B0
runs at 940 ps and is reached by timing ECO rounds on the frozen A0 database. Everything seen at the ports
and registers is specified in *Gather datatype engine interface*, and this document
refers to it for formats and rules rather than repeating them.

Data flow
=========

A work request enters on the west edge and is looked up in the interval cache by its datatype handle. The
run expander reads the handle's entries from the cache, issues the host reads that cover the fragments, and
writes groups of byte-move operations into the fragment queue. Read data comes back on the west stream, passes
through the input buffer into a two-beat byte window, and the crossbar moves each group's bytes from the window
into a four-beat output accumulator. Full beats leave on the east edge. Data flows from west to east, and the
floorplan follows it.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 22 60

   * - unit
     - module
     - contents
   * - work queue
     - ``work_queue``
     - four work requests in flops, each with its cache slot once looked up
   * - interval cache
     - ``interval_cache``
     - 32-slot tag store, fill state and LRU ranks in flops, a refill hold register, and eight 256 × 64
       banks behind ``sram_sp_256x64``
   * - run expander
     - ``run_expander``
     - list walk, repeat expansion, operation groups and payload reads
   * - read-request port
     - ``read_request_port``
     - merges refill and payload reads, counts payload tags and outstanding reads, and drives ``rreq_*``
       through a two-entry stage
   * - fragment queue
     - ``fragment_queue``
     - 1,024 operations of 32 bits in four 128 × 64 register files behind ``sram_2p_128x64``
   * - input buffer
     - ``input_buffer``
     - the read-data input register (R1), tag and keep checks, 64 beats in eight 64 × 64 register files behind
       ``sram_2p_64x64``, and the two-beat window in flops
   * - crossbar
     - ``crossbar``, ``byte_rotator`` (NFRAG copies), ``byte_merge``, ``output_stage``
     - group issue, rotation, byte-mask merge, the accumulator and the two-entry east output stage
   * - registers
     - ``apb_regs``
     - the APB slave in the ``apb_clk`` domain and every crossing between the two clocks
   * - wrappers
     - ``clock_gate``, ``sync_2ff``, ``reset_sync`` and the SRAM wrappers
     - the only places where kit cells and macros appear

``NFRAG`` is the number of fragments merged into one beat per cycle, and the number of rotators. It is the
parameter that moves the size most. NFRAG is 4, the value that the first synthesis kept (see
`Synthesized size`_).

Operation
=========

Work queue and interval cache
-----------------------------

The work queue accepts up to four work requests and looks each one up in the cache in arrival order. A
lookup compares the handle with all 32 tags. A hit, including a hit on a slot whose refill is still arriving,
gives the request that slot. A miss takes a victim, writes the handle into its tag, marks it filling and
issues a 512-byte refill read from the table base plus 512 times the handle. The request keeps its slot until
the expander has finished it, so a slot that a queued request holds is never a victim.

The victim is the least recently looked-up slot that no queued request holds and that is not filling. Every
finished lookup, hit or miss, makes its slot the most recent. After a core reset the ranks are in slot order,
with slot 0 the oldest. A slot is filling from the issue of its refill to that refill's last beat, so late
beats of an earlier refill can never land in a slot that has been given to another handle. Refills return in
issue order, so at most one slot is filling without being held. With four held slots at most, at least 26
slots remain candidates and a lookup never waits for a victim.

A refill beat carries eight entries, one for each bank. Entry e of slot s lies in bank e mod 8 at word
8s + (e div 8), so a beat writes the same word in every bank. The bank that the expander reads in that cycle
is skipped, and its entry waits in the hold register and is written in the next cycle in which that bank is
free. R1 takes a new refill beat only when the hold register is empty, with ``rd_tready`` low meanwhile. An
eight-beat refill therefore takes between 8 and 16 cycles of the read-data port while the expander reads a bank
every cycle. The expander may start on a slot that is still filling, but it reads entry e only after entry e is
in its bank (not in the hold register), so we never rely on the macros' read-during-write behaviour.

As each refill beat is written, the cache also records the slot's list end, the index of its first entry with
bit 63 set, or 63 when the list has none. The expander uses it to stop reading a list at its last entry.

A rising edge of the synchronized flush, and the sampling of a new table base, clear every tag valid bit.
A lookup in progress finishes first and its tag is cleared with the others, and lookups wait until the clear
is done. The clear releases no slot. Held slots stay held and filling slots keep filling until their requests
finish, so requests already looked up complete with the lists they found.

Run expander
------------

The expander takes work requests in order and walks each list from entry 0. It reads the next entry from the
cache while the current one expands, so the bank read and its bank select end in a register and never sit
inside the expansion loop. A list ends at the first entry with bit 63 set. A list whose 64 entries all have
bit 63 clear ends after entry 63, and the list error is raised. That list's packet ends there with
``tx_tlast`` as usual.

For each entry the expander issues the payload reads of the read rules in the interface document. An entry is
chained when its gap (stride minus length) is 0 to 63 bytes, and one byte range then covers all its fragments.
Every other entry, overlapping (stride below length) or sparse (gap of 64 bytes or more), gets a range for each
fragment. The ranges are cut at 4 KiB boundaries into reads.

The expander also writes operations into the fragment queue. An operation moves at most 64 bytes. It names
its source position in the two-beat window (0 to 127), its destination byte in the accumulator and its length.
Each cycle the expander writes one group of up to NFRAG operations. A group belongs to one entry and takes its
sources from two consecutive beats of one read response, so a group never spans two reads, a 4 KiB boundary or
two entries.

The size of a group depends on the current lane L, which is the running address mod 64 and also the window
position of the first source byte. For an entry of length n and stride d, k fragments fit in a group when all
of these hold:

* L + (k − 1) × d + n ≤ 128,
* k × n ≤ 128,
* k × ⌈n / 64⌉ ≤ NFRAG,
* k = 1 if the entry is not chained.

A fragment whose remaining bytes do not fit (L + remaining > 128, or past the 4 KiB boundary) is split, whatever
its length. A step that cannot finish the fragment ends at the end of its current beat, so it takes 64 − L bytes
and the next group starts one beat on. Where the 4 KiB boundary lies within the window, the step ends there
instead. The step that finishes the fragment carries only its remainder, up to 128 − L bytes as two operations.
A 100-byte fragment at lane 40 therefore goes as 24 bytes and then 76 bytes (operations of 64 and 12) at lane 0.

Ending a step at the far beat (128 − L bytes) would look faster but is not. The window moves by one beat a
cycle, so a group that starts in the same beat as the one before it costs a cycle without consuming read data.
With 129-byte contiguous fragments, steps of 128 − L leave a one-byte remainder two beats on, then a group with
no advance, which runs at two thirds of a beat a cycle. Steps to the beat end give every group an advance of
one beat, and the engine keeps pace with the west stream.

The thresholds and the multiples of the stride up to NFRAG are computed once for each entry. The loop then
adds all k candidates to the running offset in parallel and selects one of them, or the next entry's offset.
That is the single 32-bit add and select of the expansion loop, with 6-bit compares beside the adds. The
running offset fits in 32 bits, because 2^24 + 4,095 × 65,535 is below 2^32.

.. list-table:: Operation word in the fragment queue
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 6:0
     - source position in the window
   * - 12:7
     - length minus one
   * - 20:13
     - destination, the packet byte offset mod 256
   * - 21
     - last operation of its group
   * - 22
     - last operation of its packet
   * - 24:23
     - window advance in beats before this group (0 to 2), on the first operation of a group only
   * - 25
     - the group takes bytes from the second window beat, on the first operation only
   * - 27:26
     - accumulator beat of the group's last byte (its packet offset mod 256, divided by 64), on the first
       operation only
   * - 28
     - the group ends its packet, on the first operation only
   * - 31:29
     - zero

Bits 25 to 28 repeat what the operations already say, so that the crossbar's issue loop reads them from one
register instead of decoding every operation of the group.

The window stream is the sequence of payload beats in arrival order. The window starts with stream beats 0 and
1, and the first group after a core reset has advance 0. Each packet starts on a fresh accumulator beat.

Fragment queue
--------------

The queue holds 1,024 operations, which covers the host round trip at one group a cycle. Operation i lies in
macro (i div 2) mod 4, in half i mod 2 of word i div 8. Any five consecutive operations touch each macro at
most once, so NFRAG up to 5 needs one write and one read per macro a cycle, and a half-word write uses the
write mask. The crossbar reads the queue ahead into a small register queue, so no SRAM read sits in the
group-issue loop.

Input buffer and window
-----------------------

R1 takes each read-data beat next to the west pins, with a skid entry so that ``rd_tready`` can leave a
register, and sends refill beats to the cache and payload beats towards the window. Every check on read data,
the cache's check of a refill beat's slot included, is made at the beat's transfer on ``rd_*``. Its error event
is raised one or two cycles later, also while the beat waits in R1 or its skid entry. A payload beat goes
straight into the window when the buffer is empty and the window has room, and otherwise through the 64-beat
buffer. Macro k of the buffer holds bytes 8k to 8k + 7 of every beat, and the buffer's read data register is
the last stage before the window.

Crossbar
--------

The crossbar issues one group a cycle when the window holds the group's sources and the accumulator has room.
Each rotator first selects the 64 source lanes of its operation from the 128 window positions into a 512-bit
register (X1), then rotates them to the destination lanes, and the byte-mask merge writes them into the
accumulator (X2).

When only the first source beat of a group is in the window, the crossbar issues the bytes that come from that
beat under a byte mask, and the rest when the second beat arrives. A finished output beat then never waits for
a later read-data beat, which keeps the latency bound with a host stall inside a response.

The accumulator holds four beats and its room is counted in beats. A group issues when the beats from the
oldest unsent one to the last one that the group writes number at most four, counting groups still in X1 and
X2, crediting the beat sent in this cycle and counting a packet's last beat as a whole beat. The accumulator
sends a beat when it is full or ends its packet. With that count the output sends one beat a cycle for groups of
16, 32 or 64 bytes at any lane.

``tx_tready`` and ``rreq_ready`` steer a two-entry output stage at their ports (the output register and one
skid entry), because a registered ready would send a beat only every other cycle. Everything behind the stage
runs on the stage's registered room.

Registers and crossings
-----------------------

``apb_regs`` runs on ``apb_clk`` and holds the control, table base and error registers. The enable and flush
bits cross into the core through ``sync_2ff``. The table base crosses as held data. The CTRL write that raises
ENABLE loads a committed copy of TABLE_BASE_LO and TABLE_BASE_HI at the same edge as ENABLE. Nothing else loads
the copy, and no reset clears it. The core samples the copy at each rising edge of its synchronized enable, at
least two ``clk`` cycles after the copy was loaded, so the copy is stable when it is sampled and the core only
ever takes a base that was written as a whole. Idle, the core's in-reset level and the enable seen by the core
cross into the APB domain as synchronized levels, which reset to 0 with the APB domain. Each error class
crosses as a four-phase request and acknowledge, so a reset of either domain alone neither repeats nor invents
an event. Events of one class that arrive during a handshake are merged into the next one. Every crossing is
bounded by a maximum delay of one core period.

Pipeline and latency
====================

The latency bound counts from the read-data beat that completes an output beat (or ends its packet) to that
output beat. With the input buffer empty and the output ready, the completing beat takes five cycles to the
east port when a single group takes bytes from it.

.. list-table:: Pipeline from the west stream to the east stream
   :header-rows: 1
   :widths: 10 10 80

   * - cycle
     - stage
     - work
   * - 1
     - R1
     - input register at the west pins, tag and keep checks
   * - 2
     - W
     - window load, bypassing the input buffer
   * - 3
     - X1
     - each rotator selects its 64 source lanes into a 512-bit register
   * - 4
     - X2
     - each rotator rotates to the destination lanes and the merge writes the accumulator
   * - 5
     - T1
     - output register at the east pins

The group that uses a beat is already decoded when the beat arrives, because the expander runs ahead of the
data. The crossbar issues one group a cycle, so every further group that takes bytes from the completing beat,
up to the group that completes the output beat, adds a cycle. An output beat never leaves in the same cycle as
the output beat before it, because the east port sends one beat a cycle. A beat that the same group completes
after another beat therefore leaves one cycle later. Short chained fragments spread one beat over many groups
(six for contiguous 3-byte fragments at NFRAG = 4), and the interface document gives the latency that
results and the entries for which the bound holds. A beat that goes through the input buffer takes two cycles
more (buffer write, then its read data register). The bound is ten cycles, and the transmit scheduler's
cut-through timer depends on it, so we close timing within these stages and add none.

An output beat that still waits for bytes of later reads cannot leave before they arrive. With 8-byte fragments
at a stride of 1,024, beat 0 needs the bytes of reads 0 to 7, and it is read 7's beat that completes it. The
latency run measures both this case and contiguous data.

Throughput
==========

One beat a cycle is 512 bits every 0.98 ns, or 522 Gb/s at A0, and 545 Gb/s at B0. The engine sends one beat a
cycle whenever the west stream delivers 64 bytes of payload a cycle and the expander offers at least as many
window bytes a cycle as the stream carries.

With NFRAG = 4 the expander keeps that pace for chained entries with fragments of 16 bytes or more, because no
group then starts in the same beat as the group before it. Two examples are 16-byte fragments (four a group,
64 bytes, one beat each) and 129-byte contiguous fragments (a step to the end of the beat, then the rest, two
groups and two beats for each fragment). The bench measures both: 1,007 beats in 1,007 cycles for 16-byte
fragments and 120 beats in 122 cycles for 129-byte fragments. ``model/group_rate.py`` applies the group and
split rules to every chained entry from 16 to 2,048 bytes, at every gap from 0 to 63 bytes and every starting
lane, leaving out 4 KiB boundaries, and finds one beat a cycle throughout. With steps to the far beat it finds
two thirds of a beat (0.67 for lengths 66 and 129), and it fails.

The engine holds one output beat a cycle across entry boundaries and across work requests. The expander reads
entries ahead into a four-entry queue, one a cycle, and takes the next work request while the current list is
still read. When the cache knows the current list's end, the expander reads up to that entry and reads the next
list's entry 0 in the following cycle, so the walk moves from one entry to the next, and from one list to the
next, without a gap, also when every entry takes one walk cycle. A list that is still filling when it is taken
learns its end only when that entry arrives. The read granted in that cycle is dropped, which costs a cycle,
but such a list waits for its refill anyway. Bench runs check this and fail on any cycle without an output beat
inside their measured window. The workload's 16-byte window spans eight work requests whose lists have two
entries each (1,007 beats in 1,007 cycles). The short run's second window spans nine work requests of sparse
64-byte fragments, with lists of one and two entries and single-fragment lists between long ones (124 beats in
124 cycles). Its last windows span three work requests of 48 one-beat entries each, once with 16-byte
fragments four to an entry and once with 64-byte entries, with the host answering 20 cycles after each read
(144 beats in 144 cycles each). A last window runs a 48-entry list, two single-entry lists and another
48-entry list back to back (98 beats in 98 cycles).

A work request also needs a cache lookup of at least four cycles, and a list change three cycles of entry
reads, both overlapped with the expansion of the requests ahead of it. By the RTL, a run of work requests of
fewer than about four output beats each therefore falls below one beat a cycle. No bench run measures that
case.

A sparse or overlapping entry gets one group and at least one read for each fragment. The expander then offers
one fragment a cycle, and the stream, which starts every read on a new beat, delivers no more.

With 8-byte fragments a group of four operations carries 32 bytes, half a beat. That is 261 Gb/s at A0 and
272 Gb/s at B0. One beat a cycle holds from ⌈64 / NFRAG⌉ bytes, so the short-fragment rate scales with
NFRAG. With NFRAG = 3, 16-byte fragments would give three quarters of a beat (392 Gb/s at A0).

The goals sit less than 0.1% below the exact rates (522.4 and 261.2 Gb/s at 980 ps), so the workload and short
runs measure over a window that excludes the pipeline fill and drain. Their sources are 64-byte aligned,
because a 4 KiB boundary that falls inside a group cuts the group in two and costs one cycle a page (1.6%).

Clocks, resets and modes
========================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 12 18 55

   * - SDC clock
     - port
     - period
     - use
   * - ``core_clk``
     - ``clk``
     - 980 ps at A0, 940 ps at B0
     - every unit except the APB registers
   * - ``apb_clk``
     - ``pclk``
     - 10 ns
     - ``apb_regs``, asynchronous to ``core_clk``

``core_clk`` is timed at SS (0.63 V, 100 C) with 5% OCV, 25 ps of setup uncertainty and 8 ps of hold
uncertainty. Hold is also timed at FF. In ``shift`` mode both clocks run at 10 ns from the tester, ``scan_en``
is high and the scan ports have 20% of the period each way.

Each clock domain has its own ``reset_sync``. The reset asserts asynchronously with its pin and releases on the
second clock edge after the pin rises. Logic resets synchronously from the synchronizer output, because no
ASAP7 scan flop has an asynchronous reset, and only control state is reset. No flop with a reset sits behind a
clock gate that can be off during reset, so gates either serve data registers only or have the reset in their
enable (as the table base registers do). The handshake outputs are forced low from the assertion of their
domain's reset by a gate after the port register. That path carries a maximum delay with a written reason in
the constraints. What a reset of each domain alone does at the ports is given in the interface document.

Full scan uses sixteen chains. Chains 0 to 14 are on ``core_clk`` and chain 15 is on ``pclk``, so no chain mixes
clocks. Every flop except the reset synchronizers becomes a scan flop.

These data registers are gated by a ``clock_gate`` on an ASAP7 ICG whose SE pin is ``scan_en``: R1 and its
skid entry, the two window beats, the fragment queue's read-ahead entries and group register, the rotators'
X1 registers, the accumulator (one gate for each byte) and the table base. Every other register takes its
enable as logic in front of the flop, because ASAP7 has no flop with an enable.

The interval cache's tag store is not gated. Its valid, filling and beat-count bits and the LRU ranks are
control state with a reset, which the reset rule above keeps off the gated clocks. The handles (32 slots of
16 bits) have no reset. A miss writes one slot, so they could be gated slot by slot as the fragment queue's
read-ahead entries are, but the RTL was frozen with them on the free clock and a load enable on each slot,
and the gates were not added after the freeze. Their 512 flops therefore see every clock edge.

Memories
========

.. list-table:: Macros
   :header-rows: 1
   :widths: 20 20 8 22 14 16

   * - use
     - kit macro
     - count
     - organisation
     - size (um)
     - planned power
   * - interval cache banks
     - ``fakeram_256x64``
     - 8
     - 256 × 64, single port
     - 16.72 × 42.0
     - 3 mW each
   * - fragment queue
     - ``fakeregfile_128x64``
     - 4
     - 128 × 64, 1R1W, two operations a word
     - 8.36 × 33.6
     - 2.5 mW each
   * - input buffer
     - ``fakeregfile_64x64``
     - 8
     - 64 × 64, 1R1W
     - 8.36 × 28.0
     - 2.5 mW each

The twenty macros cover 8,614 um² (5,618 for the banks, 1,124 for the fragment queue and 1,873 for the input
buffer) and draw 54 mW. Their Liberty is one typical view (218 ps clock to output, 50 ps setup and hold), so
sign-off derates them by 10% and every figure that rests on them is an estimate. Their signal pins are all on
the left edge on M4 and they block M1 to M4. The platform's register-file model has the wrong ports, so the
project writes its own model of each macro.

Cell and instance budget
========================

The rotators set the cell area. Each needs about 950 byte-wide two-input muxes (a 128-to-64 lane select and a
64-lane rotate), or 7,600 bit muxes. ASAP7 has no MUX2, so each bit mux is an AOI22 of 0.0875 um², and four
rotators take at least 2,650 um². The datapath registers are fixed by the pipeline: R1 (586 bits), the window
(1,024), the X1 registers (4 × 512), the accumulator (4 × 512) and the east output stage (2 × 577). They come to
6,860 flops before any control.

.. list-table:: Budget by unit for NFRAG = 4 (estimates until the first synthesis)
   :header-rows: 1
   :widths: 46 14 18 22

   * - unit
     - flops
     - other cells
     - cell area (um²)
   * - work queue
     - 350
     - 300
     - 150
   * - interval cache (tags, LRU, hold register, bank select)
     - 800
     - 2,000
     - 470
   * - run expander
     - 500
     - 3,000
     - 450
   * - read-request port
     - 210
     - 400
     - 110
   * - fragment queue control
     - 40
     - 300
     - 40
   * - input buffer (R1, window, checks)
     - 1,650
     - 2,600
     - 830
   * - rotators, four copies
     - 2,130
     - 31,000
     - 3,470
   * - group issue and read-ahead
     - 350
     - 1,000
     - 220
   * - merge, accumulator and output stage
     - 3,270
     - 5,800
     - 1,700
   * - APB registers and crossings
     - 200
     - 300
     - 100
   * - **synthesized logic**
     - **9,500**
     - **46,700**
     - **7,540**
   * - hold buffers at macro inputs
     -
     - 1,800
     - 130
   * - hold buffers for scan shift
     -
     - 2,200
     - 150
   * - clock tree
     -
     - 400
     - 60
   * - **placed total**
     - **9,500**
     - **51,100**
     - **7,880**

Flops are counted at 0.36 um² and other logic at about 0.09 um² a cell. The macro hold buffers follow from the
macro input pins, about 1,740 of them, each needing roughly one buffer for the macros' 50 ps hold (55 ps
derated). The placed total comes to about 60,600 instances at NFRAG = 4, against the target of about 50,000.
One rotator with its X1 register, a quarter of the merge and the wider group logic are about 10,100 instances,
so NFRAG = 3 comes to about 50,500 and NFRAG = 5 to about 70,700.

Synthesized size
----------------

The first synthesis (run 02) came out far above this budget. The rotators meet their estimate once each bit
multiplexer maps to one AO22, but the control units, the merge and the output stage are two to eighteen times
their estimates.

.. list-table:: Synthesized cells by unit, NFRAG = 4 (run 02)
   :header-rows: 1
   :widths: 40 15 15 15

   * - unit
     - cells
     - flops
     - area (um²)
   * - four rotators
     - 34,664
     - 2,072
     - 4,696
   * - byte merge and accumulator
     - 14,194
     - 2,048
     - 1,847
   * - east output stage
     - 5,657
     - 1,157
     - 728
   * - rest of the crossbar (group issue)
     - 5,280
     - 118
     - 513
   * - interval cache
     - 11,466
     - 1,208
     - 1,314
   * - run expander
     - 9,145
     - 1,330
     - 1,187
   * - input buffer
     - 8,377
     - 2,230
     - 1,118
   * - fragment queue
     - 6,257
     - 703
     - 721
   * - work queue
     - 2,228
     - 498
     - 302
   * - read-request port
     - 1,663
     - 344
     - 224
   * - APB registers
     - 505
     - 133
     - 71
   * - reset synchronizers and top level
     - 48
     - 9
     - 6
   * - **total**
     - **99,484**
     - **11,850**
     - **12,726**

The table comes from ``scripts/synth_report.py`` on run 02's first netlist with the multiplexers on AO22. The RTL
of release 1.0 synthesizes to 99,671 cells (11,866 flops, 12,749 um²). The RTL as frozen now, with the list
ends and the pending request of the expander, the read-data checks at transfer and the committed table base,
synthesizes to 102,732 cells (12,171 flops, 13,066 um²) in run 14: interval cache 12,960 cells, run expander
10,781, input buffer 8,511 and APB registers 620, and the other units within 131 cells of the table.
``make synth`` writes that report to ``build/reports/synth_units.txt``.

No value of NFRAG comes near the estimate of about 50,000 instances. NFRAG = 3 gives 85,062 cells and
NFRAG = 5 gives 112,787, so one rotator and its share of the merge cost about 14,000 cells. Three rotators
would still leave the block 70% over the estimate, cut the 16-byte throughput by a quarter (16-byte
fragments fill only three quarters of a beat a cycle) and cost a second full pass after RTL freeze. The
estimate was wrong, not the parameter, so NFRAG stays 4 and the planned size is corrected to the count:

.. list-table:: Planned size
   :header-rows: 1
   :widths: 28 18 18 18 18

   * -
     - first estimate
     - unit budget above
     - measured
     - corrected plan
   * - synthesized cells
     -
     - 56,200
     - 99,484 (run 02)
     - about 100,000
   * - placed instances, cells and macros
     - about 50,000
     - 60,600
     - 114,086 (run 10)
     - about 115,000

Placement adds about 15% to the synthesized cells: the scan-enable buffer tree (957 buffers in run 06), the
clock tree, about 7,500 hold and scan-input delay cells (see `Clock tree`_), and the design and timing
repair. ``scripts/check_targets.py`` holds the placed count within 10% of the corrected plan (103,500 to
126,500).

Core size
---------

The outline is a rectangle 1.6 times as wide east to west as it is tall, at 47% starting utilization,
counting cells and macros over the core. From the synthesized cell area (12,930 um² after placement) and the
macros (8,614 um²), 47% gives 45,830 um². The core is 272.16 × 168.48 um (5,040 sites by 624 rows), with a
1.08 um margin to a die of 274.32 × 170.64 um. The first placements used the planned 240 × 150 um and reached
59.8%.

Floorplan
=========

.. list-table:: Regions (x from the west edge, y from the south edge)
   :header-rows: 1
   :widths: 20 30 14 36

   * - region
     - place
     - area (um²)
     - contents and planned density
   * - cache banks
     - x 0 to 89, y 0 to 42 and 126.5 to 168.5
     - 7,480
     - two mirrored pairs along each edge, macros 75% of the region, hold buffers in the channels
   * - input buffer
     - x 91 to 145, y 0 to 28 and 140.5 to 168.5
     - 3,020
     - two mirrored pairs along each edge, bytes 32 to 63 north and 0 to 31 south
   * - fragment queue
     - x 147 to 174, y 0 to 34 and 135 to 168.5
     - 1,810
     - one mirrored pair along each edge
   * - control
     - x 0 to 91, y 42 to 126.5
     - 7,690
     - R1 at its pins, work queue, tag store, expander and read-request stage, about 1,560 um² of cells
       (26%)
   * - crossbar
     - x 91 to 174 between the macro rows, and x 174 to 272 at full height
     - 25,300
     - window on its west side, rotators, merge and accumulator, output stage at the east pins, APB at the
       north edge, about 6,300 um² of cells (37%)

The macros are not rotated, because R90 would make a cache bank 42 um wide. Each mirrored pair faces its signal
pins into one vertical channel of at least 10 um between the two macros, which leaves rows for the hold
buffers that the macro inputs need. The crossbar is byte-sliced north to south with lane 0 at the south, which
matches the input buffer's byte split and the east pin order. Its low density is deliberate. The crossbar is
wire-bound, and the room serves as whitespace for B0's sizing and buffers.

Pins
----

Pins follow the data. West and east pins use the horizontal layers M4 and M6, north and south pins the
vertical layers M5 and M7, at two tracks a pin (0.096 um on M4 and M5, 0.128 um on M6 and M7). The cache banks
reach the west corners and block M1 to M4 there, so all west pins lie in the middle band. Between the banks the
west edge is 84.5 um long, and about 75 um of it remains outside the macro halos.

.. list-table:: Pin capacity by edge
   :header-rows: 1
   :widths: 10 30 18 14 10 18

   * - edge
     - interfaces, in order
     - usable length
     - capacity
     - pins
     - use
   * - west
     - ``wr_*``, ``rd_*``, ``rreq_*`` from north to south
     - 75 um, M4 and M6
     - 781 + 586
     - 815
     - 60%
   * - east
     - ``tx_*`` in lane order, each keep bit beside its byte
     - 168 um, M4 and M6
     - 1,750 + 1,312
     - 579
     - 21%
   * - north
     - APB with ``pclk`` and ``presetn``, above the crossbar
     - 66 um, M5 and M7
     - 687 + 515
     - 83
     - 7%
   * - south
     - ``clk`` at the centre, ``rst_n`` and scan east of x = 174 um
     - 66 um, M5 and M7
     - 687 + 515
     - 35
     - 3%

The west edge is the tight one, at 60% of its two layers. North and south pins lie east of x = 174 um, where no
macro blocks the low layers, except ``clk``.

Clock tree
----------

``clk`` sits at the centre of the south edge (x = 136 um) on M7, because the south input-buffer macros block
M1 to M4 there. The trunk runs north on M7 over those macros into the middle band and ends near the centre of
the core, close to the boundary between control and crossbar. The west and east port registers, about 270 um
apart, are then each about 135 um from the trunk, and the tree balances them against each other. Sign-off holds
the registers on port paths within 5% of the period of the mean clock arrival (49 ps at A0, 47 ps at B0). The SRAM clock pins are taken off before
the tree is built. Each macro then gets a BUFx12f beside its clock pins, fed from the nearest leaf that
drives flops and descends from ``clk`` through clock buffers alone. A leaf below a clock gate would gate the
macro's clock, which the RTL does not (the equivalence check of run 05's routed database found 14 of the 32
pins on gated leaves), and a pin hung straight on a leaf gave that leaf 129 ps of clock slew at TT. ``pclk`` enters on the north edge and drives a small tree of about 200 flops in the north-east corner.

The tree builder balances each clock gate's clock pin, not the registers below it, against the free registers,
so a gated branch reaches its registers 11 to 47 ps later at SS (run 04). We therefore add buffers after the
tree ahead of every early branch, at the root of the free register tree and at the clock pin of each early gate,
until the branch means lie within about 25 ps. The cross-branch scan links still miss hold by up to 35 ps at
FF, because the 5% clock derate falls on the uncommon part of two 300 ps branches. Each failing scan input that
shares its net with functional loads gets a delay cell of its own before hold repair, about 1,700 in all. With
the macro and port hold cells this comes to about 7,400 delay cells, against the 4,000 of the instance budget.
Macro inputs that miss hold on a net shared with other loads, such as a write bus to several cache banks, get a
delay cell of their own in the same way (run 06).

A clock gate's clock pin sits upstream in the tree, so its gating check has less time than a register's setup.
The post-route repair moves a gate whose check misses at 980 ps halfway toward its enable's driver, which shortens
the enable wire and delays the gate's clock. Moving it further delays its branch too much for port registers
below it (run 15). Every gate within 45 ps of its check, which would miss at 940 ps, is then swapped to SLVT.
At SS an SLVT gate needs about 10 ps less setup time on its enable and its branch arrives about as much earlier
(30 of 284 gates in run 16).

``scan_en`` is a constant in both modes, so placement leaves it unbuffered. Before the tree is built, the
constant is lifted and ``repair_design`` gives it a buffer tree (957 buffers in run 06), since it reaches the
SE pins of every scan flop and the test input of every clock gate, 12,043 pins in all.

Insertion delay
~~~~~~~~~~~~~~~

Chip integration balances ``clk`` and ``pclk`` against the block's insertion delay at each corner. Run 11's base
database (the A0 database at netlist freeze), with its final extraction, gives (``make clock-report``, over
every register and macro clock pin; the mean is the sign-off's mean arrival at the registers, which is the
reference of the port budgets):

.. list-table:: Clock insertion delay of the A0 database, run 11
   :header-rows: 1
   :widths: 16 10 16 16 14 18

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

The latest ``core_clk`` sinks are the SRAM clock pins, each behind a BUFx12f of its own; the earliest are
registers behind clock gates. The B0 rounds change no clock net or clock cell, so B0 keeps these figures.

Power grid
----------

Signals use M1 to M7. M8 and M9 carry power only and are the block's supply pins, fed from the chip's grid
above. The grid joins the M1 rails to straps on M5 to M7 and a mesh on M8 and M9, with a macro grid on M5 over
each macro's M4 supply pins.

The limit is 2% static drop per rail, which is 14 mV of the 0.7 V typical supply at which sign-off measures it.
The macros alone draw 54 mW, half of it in each macro row (27 mW, about 39 mA in a strip 174 um long and at
most 42 um deep), while the cells spread about 30 to 50 mW over the rest of the core. The macro rows therefore
get straps at half the pitch of the standard-cell area.

.. list-table:: Static drop budget for each rail
   :header-rows: 1
   :widths: 50 20

   * - part of the path
     - drop
   * - M8 and M9 mesh from the supply pins
     - 4 mV
   * - M5 to M7 straps and the macro grid
     - 5 mV
   * - M1 rails and macro supply pins
     - 5 mV
   * - **total**
     - **14 mV (2%)**

Run 06 built the mesh at a 21.6 um pitch and measured 24.9 mV (3.55%) on VDD, at the north input-buffer macro
``buffer_macro[6]``. Solving that grid layer by layer put about 8.5 mV on M8 between M9 stripes and 3.5 mV on
M7, twice the mesh's budget, and 5.5 mV in the M6 to M7 vias and M6 over the macro row. The mesh is therefore
at a 5.4 um pitch, 1.6 um wide with 1.1 um between stripes to keep the wide-metal spacing rule. On run 06's
routed database that grid measured 12.5 mV (1.78%) on VDD and 12.3 mV (1.76%) on VSS with the sign-off's power
list. Runs 07 to 10 rebuilt the mesh on the routed database, after a check that every supply shape below M8
came back exactly as it was. Signals route on M2 to M7 only, and the M7 to M8 vias land on the M7 straps, so the
mesh changes nothing that placement or routing sees. From run 11 on it is built with the rest of the grid at
the floorplan (``flow/pdn.tcl``), and the base database carries it from the start. On the final databases of
runs 08 and 10 the sign-off measured 1.78% and 1.76%, and its DRC passed with this mesh. More cuts in the M6 to
M7 vias (a cut pitch of 0.08 um each way, 18 cuts in place of 6) would bring the drop to 1.6%. They were left
out while the mesh was rebuilt on the routed database, where a new cut could land beside a signal via.

The block takes its 2% from its own M9 pins. The chip's grid above adds its own drop, which chip integration
must budget at its level. The figures rest on the planned macro power and the typical-only macro models, so
they are estimates until the workload's activity is available.

Timing budgets
==============

At SS an LVT AO22 takes 35 to 40 ps and a flop's clock to output about 75 ps. Take a setup time of about 30 ps
and a 5% derate on the path. A path launched from a flop then has (T − 25 − 30) / 1.05 from its launch clock,
which is 881 ps at A0 and 843 ps at B0. After a flop's clock to output about 770 ps remain at 940 ps for logic
and wire. Paths launched from a macro use its derated clock to output of 240 ps instead.

.. list-table:: Named paths at SS
   :header-rows: 1
   :widths: 42 22 12 12 12

   * - path
     - estimate
     - total
     - slack A0
     - slack B0
   * - expansion loop, 32-bit add and select
     - 75 + 320 ps
     - 395 ps
     - 486 ps
     - 448 ps
   * - cache bank read through bank select to the entry register
     - 240 + 180 ps
     - 420 ps
     - 461 ps
     - 423 ps
   * - input buffer read to the window
     - 240 + 110 ps
     - 350 ps
     - 531 ps
     - 493 ps
   * - one rotator half, seven mux levels with select fan-out and wire
     - 75 + 480 ps
     - 555 ps
     - 326 ps
     - 288 ps

Port paths meet their budgets through one register next to the pin. The internal time left at each port is
the period less the outside delay, the uncertainty and setup (or clock to output), derated by 5%.

.. list-table:: Ports at SS (inside time left, A0 and B0)
   :header-rows: 1
   :widths: 44 16 20 20

   * - port path
     - outside delay
     - A0
     - B0
   * - ``wr_*`` inputs to their register
     - 470 ps
     - 433 ps
     - 395 ps
   * - ``rd_*`` inputs to R1
     - 420 ps
     - 481 ps
     - 443 ps
   * - ``rreq_ready`` to the two-entry stage (97 bits)
     - 420 ps
     - 481 ps
     - 443 ps
   * - ``tx_tready`` to the two-entry stage (577 bits)
     - 380 ps
     - 519 ps
     - 481 ps
   * - ``rreq_*`` register to pin, after clock to output
     - 420 ps
     - 435 ps
     - 396 ps
   * - ``tx_*`` register to pin, after clock to output
     - 380 ps
     - 473 ps
     - 435 ps
   * - ``wr_ready`` register through the reset gate to pin
     - 470 ps
     - 387 ps
     - 349 ps

The ready inputs are the only port inputs with fan-out. ``tx_tready`` drives the load enables of 577 bits in
two entries, which takes a buffer tree of about four levels (about 200 ps with the mux and wire), so it keeps
more than half its time at B0. APB has 4 ns each way at 10 ns and is not critical.

The rotators are the critical group. Every crossbar endpoint has the same depth, so their slacks form a wall,
and a 4% raise of the clock moves all of them together. LVT is the main flavour for flops, clock buffers and
logic. SLVT goes only where slack needs it, at most 32% of cells, and A0 keeps it under 25% so that B0 has room.

B0 plan
=======

B0 runs at 940 ps on the frozen A0 database. The RTL, the macro placement, the clock tree and the power grid
stay as they are. Across all rounds the ECO may resize cells, swap Vt, add buffers or move cells, touching at
most 4% of instances. That is about 4,600 instances at the corrected size of 115,000. The ECO netlist is
proved equivalent to the frozen netlist and signed off again at 940 ps.

About 5,100 endpoints (the window, the X1 registers and the accumulator) share the crossbar's depth. Were they
within 40 ps of zero slack at A0, fixing them one by one would need more changes than the ECO may make. A0
therefore keeps headroom for B0 in four ways:

* placed timing is also read at 940 ps from the first trial, and the A0 repair margin is set from that slack
  histogram, so that the crossbar already meets 940 ps where it can,
* SLVT stays under 25% of cells at A0,
* the crossbar region keeps its whitespace (37% density) for sizing and buffers,
* the select nets of the rotators, which each fan out to many endpoints, are the first candidates, because
  one change there moves many endpoints at once.

The rounds swap Vt, resize, buffer and move cells with minimal displacement on the routed A0 database, then
route incrementally. The means are those of *TPL-Aware Displacement-driven Detailed Placement Refinement with
Coloring Constraints* (section 4) for moves with minimal displacement, *A Framework for Block-Based Timing
Sensitivity Analysis* (section 3) for ranking endpoints across the wall, and *SPFD-Based Effective
One-to-Many Rewiring (OMR) for Delay Reduction of LUT-based FPGA Circuits* (section 4) for rewiring that keeps the
function. Each round records the touched-instance count against the 4% limit.

Verification
============

The specification and a Python reference model come first. The self-checking testbench is written from the
specification, separately from the RTL. Its host memory model returns each class in order with random latency,
interleaves the classes at response boundaries and applies back-pressure on the east port.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 16 84

   * - run
     - content
   * - workload
     - contiguous 16-byte fragments with ``tx_tready`` high, prints ``FIGURE gbps``
   * - short
     - contiguous 8-byte fragments, prints ``FIGURE gbps_short``, then sparse 64-byte fragments in
       single-entry lists of alternating length at one beat a cycle
   * - latency
     - contiguous data and 8-byte fragments at a large stride, prints ``FIGURE latency_cycles``
   * - random
     - random lists with back-pressure on both ready inputs, two seeds
   * - directed
     - the review cases (columns, overlaps, splits at high lanes, 129-byte contiguous fragments), and gapped
       16-byte fragments after a 48-byte header
   * - cache
     - more than 32 handles, a paused refill, refills during entries of repeat 1, a flush after which every
       handle misses, and ``rreq_ready`` stalled in bursts. The bench predicts every hit and miss and checks
       that each refill takes the least recent free slot
   * - errors
     - each error class, the all-zero list
   * - core_reset
     - a core reset in mid-traffic and an access in the first cycle after it
   * - apb_reset
     - an APB reset in mid-traffic and an access in the first cycle after it
   * - control
     - enable, disable, flush and a table base change
   * - pages
     - 4 KiB crossings, a host stall inside a response, 128 outstanding reads

The locked goals read the FIGURE lines and are written for NFRAG = 4, the value that the first synthesis kept.

Known weaknesses
================

The detailed router's own checker (``drt::check_drc`` over the whole die) reports markers that the sign-off's
DRC deck does not flag. Run 08 counted 1,698 of them on run 07's routed database after a fresh read (1,148
end-of-line keep-out, 284 metal spacing, 126 corner spacing, 113 end-of-line spacing and 27 minimum width),
and the flow's gcd example for this kit shows five. No routing pass removes them, and the sign-off's DRC passes
on runs 07, 08 and 10. What in the round trip through the database makes them was not found.
