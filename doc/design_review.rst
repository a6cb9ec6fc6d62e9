=============
Design review
=============

Each row below is a case that was worked through the plan by reading and arithmetic and found to fail, with
its fix and the test or run that covers it. The first table carries the review of the plan, and the second
the five cases of a later reading of the plan and the requirements. The rules that came out of them are in the
specification and the interface document. The bench runs named here pass on the RTL, except where a row says
otherwise.

.. list-table:: First review
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The loop added NFRAG × stride every cycle whatever the lane. A 16-byte column of 64-byte rows needs
       beats n to n + 3 in one group while the window holds two, so the crossbar waits forever. A 2,048-byte
       fragment needs 32 operations, not one step.
     - high
     - k is chosen from the current lane by thresholds computed for each entry, all k candidates are added in
       parallel, and long fragments are split.
     - directed (16-byte column at stride 64, 32-byte contiguous from lane 16, 8 KiB contiguous)
   * - 2
     - Accumulator room was counted in bytes over three beats. A 16-byte header before 16-byte fragments sent a
       beat every two cycles (261 Gb/s), and 32-byte groups at stride 32 overwrote beats in use.
     - high
     - Four beats, with room counted in beats, groups in X1 and X2 included, the beat sent this cycle credited
       and a packet's last beat counted whole.
     - workload, directed (short header before 16- and 32-byte fragments), random (``tx_tready`` low at a
       packet boundary)
   * - 3
     - With ``tx_tready`` and ``rreq_ready`` registered, the port register cannot load on the stale ready, so a
       beat is lost or goes out every other cycle. 64-byte fragments at stride 256 got half the reads they need.
     - high
     - A two-entry output stage at each of these ports, steered by the pin's ready.
     - random (both ready inputs random, one read a cycle)
   * - 4
     - Overlapping fragments shared one read. Length 256, stride 0, repeat 2 issued one read, and the second
       fragment needed beat 0 after the window had passed it.
     - high
     - One read covers several fragments only while 0 ≤ stride − length < 64.
     - directed (stride 0, stride below length)
   * - 5
     - The refill hold register could not absorb back-to-back refill beats, because the second beat had two
       entries without a place.
     - low
     - R1 keeps a refill beat with ``rd_tready`` low until every entry has a place.
     - cache (refill during entries of repeat 1)
   * - 6
     - A core reset alone took a transfer at the reset edge, and stale responses to earlier reads matched the
       restarted tags, so a packet carried another request's bytes with no error.
     - high
     - Handshake outputs fall from the assertion of the reset. ``rst_n`` also resets the host interface's read
       tracking and the packet builder's input.
     - core_reset
   * - 7
     - Clock gates blocked the synchronous reset. ENABLE stayed 1 through ``presetn``, and gated tag valid bits
       kept random start values, so a request could hit an unwritten list.
     - high
     - No flop with a reset sits behind a gate that can be off during reset.
     - apb_reset, four-state simulation after reset (``scripts/fourstate_sim.py``), which found ``tx_tlast``
       unknown from the unreset east output register until it was qualified with the valid
   * - 8
     - A slot could go to a new handle while the previous refill's late beats still arrived, and those beats
       became the new handle's list. A new table base left old tags valid.
     - high
     - A filling slot is never a victim. Tags are cleared when a new base is sampled and on a flush.
     - cache (more than 32 handles, paused refill), control (table base change)
   * - 9
     - Toggle crossings reported an event on a reset of either domain alone whenever the toggle stood at one,
       and idle could read true while the core was busy.
     - medium
     - Idle crosses as a level, and each error class as a four-phase request and acknowledge.
     - core_reset and apb_reset, each after an odd number of errors
   * - 10
     - A list with no last entry hung the expander after entry 64.
     - medium
     - The list error ends the work request with ``tx_tlast`` and sets ERROR.LIST.
     - errors (all-zero list)
   * - 11
     - The latency bound failed for short strided fragments. With 8-byte fragments at stride 1,024, beat 0
       left 12 cycles after its first read.
     - high
     - The bound counts from the beat that completes an output beat. An output beat leaves 4 cycles after it, plus
       one for each group that takes bytes from that beat (interface, Performance).
     - latency (contiguous, and 8-byte fragments at a large stride)
   * - 12
     - The west pins did not fit. The macro rows block M4 at the west corners, leaving 57 um for 815 pins at
       0.096 um on M4. The pin counts of ``rd_*`` and APB were also wrong.
     - high
     - All west pins in the middle band on M4 and M6, counts corrected.
     - floorplan check in CI
   * - 13
     - The instance budget did not close. Flops, gates, hold cells and the tree brought NFRAG = 4 to about
       57,000 against 50,000.
     - medium
     - Cells are budgeted by unit, and NFRAG is set after the first synthesis to come nearest 50,000.
     - run 02. The fault stands: 99,484 cells at NFRAG = 4 and 85,062 at NFRAG = 3, so NFRAG stays 4 for the
       throughput goals and the instance target is open
   * - 14
     - The fragment queue's region left 3.3 um between its macros for 420 pins and their hold buffers, and no
       placement row.
     - medium
     - Regions are sized as macros plus a channel of at least 10 um for each mirrored pair.
     - floorplan check in CI, global route overflow in the placement record in runs/

.. list-table:: Second review
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - A 100-byte fragment at lane 40 fits no group (40 + 100 > 128) and was not split, because only fragments
       over 128 bytes were. Its sources span three beats and the request hangs. Every length from 66 to 128 at a
       high lane does the same.
     - high
     - Every fragment whose remainder does not fit the window is split. A step that cannot finish it ends at
       the end of its current beat, and the finishing step carries the rest.
     - directed (100 bytes at lane 40, 66- and 120-byte fragments), pages (100 bytes across a 4 KiB boundary)
   * - 16
     - Length 16, stride 8, repeat 4 passed the group rule with k = 4, although each fragment has its own read.
       The group took all four fragments from the first beat and later fragments read the wrong beats.
     - high
     - k = 1 for every entry that is not chained, overlapping ones included.
     - directed (stride 8 at length 16, stride 0)
   * - 17
     - A group whose two source beats came from two reads waited for the second. A refill between the two
       reads, or a slow host, delayed a finished output beat past 10 cycles.
     - high
     - Groups never span two reads, and a group with only its first source beat present issues those bytes
       under a byte mask.
     - latency (32-byte fragments from lane 32 with 14 idle cycles between read-data beats: 5 cycles, and
       20 with partial issue removed from the crossbar), pages (host stalls inside responses)
   * - 18
     - Payload tags repeat after 128 reads. With 16-byte fragments at a 4 KiB stride about 1,000 reads could be
       in flight, so two outstanding reads had one tag.
     - high
     - At most 128 payload reads outstanding, counted back at ``rd_tlast``.
     - pages (128 outstanding reads)
   * - 19
     - 129-byte contiguous fragments were stepped as 64 + 64 + 1 bytes, about 351 Gb/s at 980 ps against
       522 Gb/s.
     - medium
     - Steps to the end of the current beat. Steps of min(remaining, 128 − L) bytes, the first fix tried, gave
       120 beats in 179 cycles, because a one-byte remainder two beats on is followed by a group with no
       window advance. Steps to the beat end give 120 beats in 122 cycles.
     - workload (129-byte contiguous fragments), directed, ``model/group_rate.py`` (fails with steps to the far
       beat)

The review of the plan also found two points sound: the fragment queue's half-word writes, which the register
files' write mask serves, and LRU never evicting the slot that the expander reads, given 32 slots and four queued
requests.

Of the later cases, the third does not arise as stated, because a group never takes sources from two reads. Its
point holds within one read when the host stalls between two beats of a response, and the latency run covers
that.
