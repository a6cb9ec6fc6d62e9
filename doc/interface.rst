==================================
Gather datatype engine interface
==================================

The engine takes work requests and host read data on its west edge, sends host read requests back west, and
sends one packet of packed bytes per work request east to the packet builder. Software controls it over APB on
the north edge. This document gives everything that is seen at the ports and registers. The internal design is
in the specification, *Gather datatype engine*.

Ports
=====

.. list-table:: Ports of ``gather_engine`` (parameter NFRAG = 4)
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock (``core_clk``)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock (``apb_clk``)
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``wr_valid``
     - in
     - 1
     - ``clk``
     - work request valid
   * - ``wr_ready``
     - out
     - 1
     - ``clk``
     - work request ready
   * - ``wr_data``
     - in
     - 128
     - ``clk``
     - work request
   * - ``rreq_valid``
     - out
     - 1
     - ``clk``
     - host read request valid
   * - ``rreq_ready``
     - in
     - 1
     - ``clk``
     - host read request ready
   * - ``rreq_data``
     - out
     - 96
     - ``clk``
     - host read request
   * - ``rd_tvalid``
     - in
     - 1
     - ``clk``
     - read data valid
   * - ``rd_tready``
     - out
     - 1
     - ``clk``
     - read data ready
   * - ``rd_tdata``
     - in
     - 512
     - ``clk``
     - read data, byte i in bits 8i + 7 to 8i
   * - ``rd_tkeep``
     - in
     - 64
     - ``clk``
     - byte i of the beat is requested data
   * - ``rd_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a response
   * - ``rd_tid``
     - in
     - 8
     - ``clk``
     - tag of the response
   * - ``tx_tvalid``
     - out
     - 1
     - ``clk``
     - output valid
   * - ``tx_tready``
     - in
     - 1
     - ``clk``
     - output ready
   * - ``tx_tdata``
     - out
     - 512
     - ``clk``
     - output data, byte i in bits 8i + 7 to 8i
   * - ``tx_tkeep``
     - out
     - 64
     - ``clk``
     - byte i of the beat is packet data
   * - ``tx_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a packet
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - APB response
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     -
     - scan chains 0 to 15, chain 15 on ``pclk``

``pclk`` is asynchronous to ``clk``. Both resets assert asynchronously at the pin and are released inside the
block on the second rising edge of their own clock after the pin rises. A reset is said to end at that edge.

.. list-table:: Port timing in functional mode
   :header-rows: 1
   :widths: 30 14 56

   * - interface
     - outside delay
     - notes
   * - ``wr_*``
     - 470 ps
     - both directions, so ``wr_ready`` also leaves 470 ps outside
   * - ``rd_*``
     - 420 ps
     - both directions
   * - ``rreq_*``
     - 420 ps
     - both directions
   * - ``tx_*``
     - 380 ps
     - both directions
   * - ``apb_*``
     - 4 ns
     - both directions
   * - ``scan_*``
     - 20% of the period
     - in ``shift`` mode every port has 20% of the 10 ns period

``clk`` runs at 980 ps for A0 and 940 ps for B0, ``pclk`` at 10 ns. Every input is driven by
``BUFx2_ASAP7_75t_L`` and every output drives 5 fF.

Transfers
=========

Every interface except APB uses valid and ready. A transfer takes place at a rising edge of ``clk`` at which
both are high. The source holds valid and its data stable until the transfer, and its valid never waits for
ready. The engine keeps these rules on its own outputs except at a core reset, which drops its valid outputs at
once (see `Resets`_). Its ready outputs may rise and fall without a transfer.

Work requests
=============

.. list-table:: Work request (``wr_data``)
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 63:0
     - host byte address of the send buffer (the base)
   * - 79:64
     - datatype handle
   * - 127:80
     - reserved, must be zero

A work request with a nonzero reserved field sets ERROR.REQUEST and is otherwise processed as usual. The
engine holds at most four work requests. A request is held from its acceptance until the expander has written
its last group. Its reads and its packet may still be under way after that, so more than four requests can be
accepted and not yet sent. ``wr_ready`` is low while the core is in reset, while the engine does not see
ENABLE, and when the engine could not take a fifth request.

Interval lists
==============

The list of handle h lies in host memory at the table base plus 512 × h. It holds up to 64 little-endian
64-bit entries, entry e at byte 8e, and it ends at the first entry with bit 63 set.

.. list-table:: Interval entry
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 23:0
     - offset of the first fragment from the base
   * - 34:24
     - fragment length minus one (1 to 2,048 bytes)
   * - 46:35
     - repeat count minus one (1 to 4,096 fragments)
   * - 62:47
     - stride in bytes (0 to 65,535)
   * - 63
     - last entry of the list

Fragment k of an entry is the ``length`` bytes at base + offset + k × stride, for k from 0 to repeat − 1. A
stride below the length makes fragments overlap, and a stride of 0 repeats one fragment. Addresses are 64-bit
and wrap modulo 2^64.

Host read requests
==================

.. list-table:: Read request (``rreq_data``)
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 63:0
     - byte address
   * - 75:64
     - length minus one (1 to 4,096 bytes)
   * - 87:76
     - zero
   * - 95:88
     - tag

.. list-table:: Tags
   :header-rows: 1
   :widths: 20 20 60

   * - class
     - tag
     - meaning
   * - payload
     - {0, count[6:0]}
     - the count of payload reads modulo 128, from 0 after a core reset
   * - refill
     - {1, 00, slot[4:0]}
     - the cache slot that the list fills

No read crosses a 4 KiB boundary.

Refill reads
------------

Each work request is looked up in the interval cache when it is accepted. A hit issues no read. A miss issues
one refill read of the whole list, at address table base + 512 × h, length 512, which returns as eight full
beats. A work request hits when its handle was written into a tag since the last tag clear and the slot has not
been given to another handle since. Tags are cleared at a core reset, at a flush and whenever the core samples
the table base.

The slot is the least recently looked-up slot that no held work request uses and that is not filling. Every
lookup makes its slot the most recent. After a core reset the ranks are in slot order, slot 0 the least
recent. A slot is filling from the issue of its refill to the acceptance of that refill's last beat. At least
26 slots are always candidates, so a lookup never waits for one.

Payload reads
-------------

These rules predict every payload read exactly.

* Work requests are taken in acceptance order and the entries of each list in order. A list ends at its first
  entry with bit 63 set, or after entry 63.
* An entry is chained when 0 ≤ stride − length < 64. A chained entry is covered by the single byte range from
  base + offset to base + offset + (repeat − 1) × stride + length, excluding the end, cut at every 4 KiB
  boundary into reads.
* Any other entry (stride below length, or stride − length ≥ 64) gets, for each fragment in order, its own
  range from the fragment's address to its address + length, excluding the end, cut at every 4 KiB boundary.
* Reads of different entries are never merged.
* Reads are issued in this address-walk order, each with the next payload count as its tag.

For example, an entry with offset 0x0FF0, length 16, stride 16 and repeat 4 at base 0 is chained and gives two
reads, 16 bytes at 0x0FF0 and 48 bytes at 0x1000. An entry with length 16, stride 8 and repeat 4 is not chained
and gives four 16-byte reads at 0, 8, 16 and 24.

Order and limits of reads
-------------------------

* At most 128 payload reads are outstanding. A payload read is outstanding from its transfer on ``rreq_*``
  until the beat with ``rd_tlast`` of its response is accepted. The tags of outstanding payload reads are
  therefore distinct.
* A work request's refill read, if it has one, comes before every payload read of that work request.
* Refill reads come in acceptance order of their work requests, and payload reads in the order of the rules
  above. Beyond that, refill and payload reads interleave in any order.

Read data
=========

The host interface returns each read as one response on ``rd_*`` with the read's tag on ``rd_tid``.

* Each response starts a new beat, and its first byte is at lane (address mod 64).
* A read of n bytes at address a takes ⌈((a mod 64) + n) / 64⌉ beats, and ``rd_tlast`` is high on the last.
* ``rd_tkeep`` marks exactly the requested bytes. The first beat is kept from lane a mod 64, the last up to
  lane (a + n − 1) mod 64, and every beat in between is full.
* Responses of one class return in the order of their reads. A payload response and a refill response
  interleave only at ``rd_tlast``.
* ``rd_tid`` is the same on every beat of a response.

Refill beat j carries entries 8j to 8j + 7, with entry 8j + i in lanes 8i to 8i + 7, little-endian.

The engine takes the class of a beat from ``rd_tid[7]``, and the slot of a refill beat from ``rd_tid[4:0]``.
It checks every beat at its transfer on ``rd_*``, and a beat that fails a check sets the error bit and is used
as it is. The number of beats in a response is not checked, and a response of the wrong length is outside this
specification.

.. list-table:: Checks on read data
   :header-rows: 1
   :widths: 20 80

   * - error
     - beat that fails
   * - TAG
     - a payload beat whose ``rd_tid[6:0]`` is not the count of the oldest outstanding payload read
   * - TAG
     - a refill beat with ``rd_tid[6:5]`` nonzero
   * - TAG
     - a refill beat for a slot that is not filling, or a ninth beat for one slot. This beat is dropped.
   * - KEEP
     - ``rd_tkeep`` not contiguous, a beat other than a response's first that does not start at lane 0, a beat
       other than a response's last that does not end at lane 63, or a refill beat not all ones

A refill beat waits with ``rd_tready`` low until each of its eight entries has a place in the cache, so an
eight-beat refill may hold the read-data port for up to 16 cycles.

Output stream
=============

The output carries one packet per work request, in acceptance order. A packet holds the bytes of all its
list's fragments in list order (entry by entry, and within an entry for k = 0 to repeat − 1), packed from lane 0
of its first beat. Its length is the sum of length × repeat over the list's entries. Every beat but the last is
full. The last has ``tx_tlast`` high and ``tx_tkeep`` contiguous from lane 0, with (length − 1) mod 64 + 1 bytes.
Bytes outside ``tx_tkeep`` are not defined. The next packet starts on a new beat.

A read-data error leaves the packet's length and beat count unchanged. Only its contents may be wrong.

Performance
===========

.. list-table:: Performance at the ports
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - A0 (980 ps)
     - B0 (940 ps)
   * - contiguous fragments of 16 bytes or more, one beat a cycle
     - 522 Gb/s
     - 545 Gb/s
   * - contiguous 8-byte fragments, half a beat a cycle
     - 261 Gb/s
     - 272 Gb/s
   * - latency bound
     - 10 cycles
     - 10 cycles

Throughput is measured on the east port with ``tx_tready`` high and 64-byte aligned sources, while the host
answers each read a fixed number of cycles after its transfer, one beat a cycle. The figures therefore include
the engine's own issue of reads. They are taken over a window that leaves out the start and end of the run and
printed as ``FIGURE gbps`` (16-byte fragments) and ``FIGURE gbps_short`` (8-byte fragments). For other lengths
the engine keeps pace with the west stream whenever the fragments are 16 bytes or more.

Latency counts rising edges of ``clk`` from the edge that transfers the read-data beat completing an output
beat (or ending its packet) to the edge that transfers that output beat, with the input buffer empty and
``tx_tready`` high. The crossbar issues one group of operations a cycle. An output beat therefore leaves 4
cycles after its completing read-data beat, plus one cycle for each group that takes bytes from that read-data
beat, up to the group that completes the output beat. When one group finishes the beat the latency is 5 cycles.
An output beat never leaves in the same cycle as the output beat before it, because the east port transfers one
beat a cycle. A beat that the same group completes after another beat (a packet's short last beat, for example)
therefore leaves one cycle after that beat.
The latency run measures this on contiguous 16-byte fragments and prints it as ``FIGURE latency_cycles``.
Shorter fragments spread a beat over more groups. The table gives the latency for a list of one entry of
contiguous fragments from a 64-byte aligned source, as the largest over the packet's output beats. Its other
rows follow from the rule.

.. list-table:: Latency of contiguous fragments (cycles)
   :header-rows: 1
   :widths: 40 30 30

   * - fragment length
     - NFRAG = 4
     - NFRAG = 3
   * - 1 byte
     - 20
     - 26
   * - 2 bytes
     - 12
     - 16
   * - 3 bytes
     - 10
     - 12
   * - 4 bytes
     - 8
     - 10
   * - 8 bytes
     - 6
     - 8
   * - 12 bytes
     - 6
     - 7
   * - 16 bytes
     - 5
     - 6
   * - longer
     - 5 or 6
     - 5 to 7

A fragment that is split at the end of a beat also spreads that beat over two groups, so in a run of
contiguous 100-byte fragments from lane 57 some output beats take 6 cycles. A single such fragment takes 5.

At NFRAG = 4 the bound of 10 cycles holds for every entry that is not chained and for every chained entry whose
stride is 4 bytes or more (5 bytes or more at NFRAG = 3), 4 KiB boundaries included. Contiguous 3-byte
fragments take 10 cycles in the table's case, but 11 where the source lane or an earlier entry of the packet
shifts their groups against the output beats, and 12 on a packet's last beat where a 4 KiB boundary splits a
fragment. Shifted in the same way, 1-byte and 2-byte fragments take up to 21 and 13 cycles. The transmit
scheduler's cut-through timer may count on the bound only for the entries for
which it holds. An output beat never waits for a later read-data beat than the one that completes it, also
when the host stalls inside a response.

APB registers
=============

Every access takes no wait state. ``apb_pready`` is high in the access phase, and ``apb_prdata`` and
``apb_pslverr`` are registered at the end of the setup phase. A read therefore returns a register's value as it
was at that edge. An address that is not exactly one of those below (including any address with bits 1:0
nonzero) completes with ``apb_pslverr`` high, reads as zero and writes nothing. Writes to read-only bits are
ignored without an error. Unlisted bits read as zero and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 20 8 60

   * - address
     - name
     - reset
     - use
   * - 0x000
     - CTRL
     - 0
     - enable and flush
   * - 0x004
     - STATUS
     - 0
     - read only, state of the core
   * - 0x008
     - ERROR
     - 0
     - one sticky bit for each error class, write 1 to clear
   * - 0x00C
     - TABLE_BASE_LO
     - 0
     - table base bits 31:9
   * - 0x010
     - TABLE_BASE_HI
     - 0
     - table base bits 63:32

.. list-table:: Fields
   :header-rows: 1
   :widths: 20 10 12 58

   * - register
     - bits
     - field
     - meaning
   * - CTRL
     - 0
     - ENABLE
     - read and write. The core takes work requests while it sees ENABLE high.
   * - CTRL
     - 1
     - FLUSH
     - read and write, a level. The core clears all cache tags at the rising edge that it sees.
   * - STATUS
     - 0
     - IDLE
     - the core holds no work request, has no read outstanding and has sent every packet
   * - STATUS
     - 1
     - CORE_RESET
     - the core domain is in reset. IDLE and ENABLED then read 0.
   * - STATUS
     - 2
     - ENABLED
     - the enable as the core sees it
   * - ERROR
     - 0
     - LIST
     - a list had no last entry among its 64
   * - ERROR
     - 1
     - TAG
     - a read-data beat had a wrong tag
   * - ERROR
     - 2
     - KEEP
     - a read-data beat had a wrong keep
   * - ERROR
     - 3
     - REQUEST
     - a work request had a nonzero reserved field
   * - TABLE_BASE_LO
     - 31:9
     - BASE
     - table base bits 31:9. Bits 8:0 read as zero, because the table is 512-byte aligned.
   * - TABLE_BASE_HI
     - 31:0
     - BASE
     - table base bits 63:32

STATUS shows core state through two-flop synchronizers, so it lags the core by up to three ``pclk`` cycles.
STATUS reads 0 for up to two ``pclk`` cycles after an APB reset ends, until its synchronizers show the core's
state.

Enable, flush and table base
----------------------------

The driver writes TABLE_BASE_LO and TABLE_BASE_HI and then sets ENABLE. Both registers read back what was
written. The CTRL write that raises ENABLE from 0 to 1 also loads a committed copy of the whole base on the APB
side. No other write changes that copy, and neither reset does. The core samples the committed copy at each
rising edge of the enable that it sees, which comes at least two ``clk`` cycles after the copy was loaded, so
the core only ever uses a base that was written as a whole. A base written while ENABLE is high reaches the
core only at the next rising edge of ENABLE.

At the sample the core clears all tags before it looks up any work request. ``wr_ready`` rises in the cycle
after the sample when fewer than four requests are held.

When ENABLE falls the core stops taking work requests and finishes those that it holds. STATUS.ENABLED reads 0
once the core has seen the fall, and no work request is accepted after that. A request transferred while
``wr_ready`` was high is always processed.

To change tables, the driver clears ENABLE, waits until STATUS reads ENABLED 0 and then, in a later read,
IDLE 1, and only then writes the new base and sets ENABLE.

Errors
======

.. list-table:: Error classes
   :header-rows: 1
   :widths: 12 38 50

   * - class
     - cause
     - effect on traffic
   * - LIST
     - no entry of the 64 has bit 63 set
     - the list ends after entry 63, and its packet ends there with ``tx_tlast`` as usual
   * - TAG
     - see `Read data`_
     - the beat is used as it is, except a refill beat for a slot that is not filling, which is dropped
   * - KEEP
     - see `Read data`_
     - the beat is used as it is
   * - REQUEST
     - ``wr_data[127:80]`` nonzero
     - the request is processed as usual

Each event sets its ERROR bit within five ``pclk`` cycles, counted for a read-data error from the beat's
transfer on ``rd_*``. Events of one class that come while the previous one is still crossing are merged into
one further crossing, which sets the bit within thirteen ``pclk`` cycles of the event. ERROR therefore records
that at least one event occurred. A write of 1 clears a bit, and a write of 0 leaves it.

Resets
======

Each domain can be reset alone. No port accepts a transfer while the logic behind it is in reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - core reset (``rst_n``)
     - APB reset (``presetn``)
   * - handshake outputs
     - ``wr_ready``, ``rreq_valid``, ``rd_tready`` and ``tx_tvalid`` fall at the assertion, without waiting for
       a clock
     - ``apb_pready`` falls at the assertion, and no APB transfer completes
   * - work requests held
     - dropped
     - finished. The core still takes work requests, and processes them as usual, until it sees ENABLE fall,
       up to about one ``pclk`` cycle and three ``clk`` cycles after ``presetn`` falls. It takes no new one
       after that until ENABLE is written again.
   * - open packet
     - dropped. The packet builder's input is reset by ``rst_n`` too.
     - finished normally
   * - reads outstanding
     - forgotten. The host interface's read tracking is reset by ``rst_n`` too, so no response to an earlier
       read arrives after the reset.
     - answered and used normally
   * - cache tags, LRU ranks, payload count
     - cleared, ranks in slot order, count 0
     - kept
   * - table base used by the core
     - sampled again from the committed copy when the core leaves reset with ENABLE high. That is the base
       committed by the last write that raised ENABLE, and a base written since then is not used until ENABLE
       rises again.
     - kept until ENABLE rises again. The committed copy is kept too, so a request taken while the cleared
       ENABLE is still crossing uses the base that the driver wrote.
   * - APB registers
     - kept, and STATUS shows the core in reset
     - return to their reset values, so ENABLE and FLUSH fall, ERROR clears and TABLE_BASE_LO and
       TABLE_BASE_HI read 0. The driver writes the base again before it sets ENABLE.
   * - error events
     - an event not yet taken by the APB side is dropped
     - an event still crossing may be recorded once after the reset ends. None is invented.
   * - after the reset
     - with ENABLE still high, the core samples the committed base and raises ``wr_ready`` three ``clk``
       cycles after the reset ends
     - an access that starts in the first ``pclk`` cycle after the reset ends completes normally. No access
       may start earlier, because one whose setup phase is sampled at or before the edge at which the reset
       ends is never completed (``apb_pready`` stays low). An APB master released by the same ``presetn``
       therefore waits two ``pclk`` cycles before its first access.

A work request offered in the first cycle after a core reset ends is taken when ``wr_ready`` rises. No read
is outstanding in that cycle, so the host interface sends no read data, and a read request can leave only after
a work request has been taken. When both domains are reset together, every item takes its reset value.

Where requests meet
===================

.. list-table:: Outcome where requests meet on one address or resource
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - a refill write and an expander read on one cache bank in the same cycle
     - The expander's read goes first. The refill's entry for that bank waits in a hold register and is written
       in the next cycle in which the bank is free, and the next refill beat waits (``rd_tready`` low) until
       it is. The expander never reads an entry before it is written. Only the timing of ``rd_tready`` shows
       this.
   * - two queued work requests on one handle
     - The second hits the slot of the first, also while its refill is still arriving. Only one refill read is
       issued, and both packets come from that list. A tag clear between the two lookups makes the second miss
       and issue its own refill.
   * - a miss while the least recent slot's previous refill is still arriving
     - A filling slot is never chosen, so the miss takes the next candidate. The late beats complete the old
       list in its own slot, and no data mixes between handles.
   * - a flush or a new table base while slots are held
     - All tags are cleared after any lookup in progress, and lookups wait for the clear. Held and filling slots
       stay in use, so work requests already looked up finish with the lists they found. A work request looked
       up after the clear misses and reads its list from the table base now in force, also when it was
       accepted before the core sampled that base. A driver that changes tables therefore waits for
       STATUS.IDLE first (see `Enable, flush and table base`_).
   * - an APB write of ENABLE against the core's sampling
     - The write that raises ENABLE loads the committed copy at the same ``pclk`` edge. ENABLE reaches the core
       two or three ``clk`` cycles later, and the core samples the copy in that cycle, so the copy is stable
       when it is sampled. A base written by an earlier access is in the copy. A base written by a later
       access is not used until ENABLE rises again.
   * - ``tx_tready`` low at a packet boundary
     - The last beat stays on the port with ``tx_tvalid`` and ``tx_tlast`` high until it is taken. The next
       packet's first beat follows it on a new beat, and no byte of the next packet joins the last beat. The
       engine stops reading data when its accumulator and output stage are full.
   * - refill and payload reads competing for ``rreq_*``
     - The order is free, except that a work request's refill comes before its own payload reads. The bench
       accepts any such order.
   * - an APB read of ERROR against a new event of the same class
     - A read returns the bit as it was at the end of the setup phase. An event that sets the bit later shows
       in the next read, so no event is lost. When a write of 1 and a new event of that class meet in the same
       cycle, the event wins and the bit stays set.
   * - an APB write of CTRL during a core reset
     - The register takes the value, and the core sees it after its reset ends.
   * - the 129th payload read
     - It waits until a payload response's last beat has been accepted.

Test ports
==========

In functional mode ``scan_en`` is low and ``scan_in`` is ignored. In ``shift`` mode ``scan_en`` is high, both
clocks run at 10 ns, and chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are on ``clk`` and
chain 15 on ``pclk``.
