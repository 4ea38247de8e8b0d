Gniezno-TWM specification
=========================

Gniezno-TWM meters the descriptors of one 400GbE transmit port against 256 token buckets. A descriptor that conforms goes to transmit DMA within ten cycles. One that does not conform is parked in a 512-entry buffer and linked into a two-level timer wheel, which releases it once its bucket will have refilled. Order is kept within a flow and nowhere else. The block also carries the host interface's transmit payload bus from its north edge to its south edge through two register stages.

The block runs on the core clock ``clk`` at 900 MHz (1.111 ns) and the AHB-Lite clock ``hclk`` at 500 MHz, which is asynchronous to ``clk``. It is implemented flat as the sign-off level ``twm``, with top module ``twm_top``. Ports and registers are specified in the interface description (:doc:`interface`). This document gives the function, the formats, the pipeline, the clocking, and the floorplan with its budgets.

Units and formats
-----------------

Time
~~~~

``ts_now`` counts nanoseconds. A wheel tick is 64 ns, so the tick number is ``ts_now[47:6]``. Inside the block every tick is held modulo 2^20 (``ts_now[25:6]``), and two ticks are compared through their 20-bit difference read as a signed number. That is sound because every pair of ticks that the block compares lies less than 2^19 ticks (33.5 ms) apart, which the refresh sweep and the limits below guarantee. The timestamp may advance by at most one tick per cycle, which the floor of ``tick_now + 2`` relies on, and by less than 2^19 ticks over any 2^24 cycles in which the meter advances, which the refresh sweep relies on (see the interface description, section Timestamp). ``ts_now[5:0]`` and ``ts_now[47:26]`` are not used.

The timestamp is registered once at the east edge (the tick register). A descriptor is metered at the tick register's value in its M2 cycle (the meter tick), after a horizon hold too (see `Horizon hold`_). A descriptor that waits in M0 to M2 while a hold stalls the pipeline is metered at the tick of the cycle in which it leaves M2. Two descriptors that are ``n`` stages apart in the pipeline are therefore ``n`` ticks apart at most, except across a hold, where they can be any number of ticks apart.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 7:0
     - flow
     - bucket and configuration index
   * - 23:8
     - length
     - bytes charged to the bucket, 0 to 65,535
   * - 63:24
     - other
     - carried unchanged

Flow configuration word
~~~~~~~~~~~~~~~~~~~~~~~

One 64-bit word per flow in the configuration memory (fakeram_256x64, address = flow).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 23:0
     - rate
     - bytes per tick, unsigned, 12 integer and 12 fraction bits (resolution 0.031 Mb/s, maximum 512 Gb/s)
   * - 47:24
     - inverse rate
     - ticks per byte, unsigned, 8 integer and 16 fraction bits
   * - 63:48
     - burst
     - bytes, unsigned

Software writes the inverse rate as ``round(2^28 / rate)`` (both fields read as integers), saturated at 2^24 - 1. The block does not check that the two agree. A rate of zero leaves the inverse rate free. The slowest useful rate is 1/256 byte per tick (0.49 Mb/s), where the inverse rate saturates.

Bucket word
~~~~~~~~~~~

One 64-bit word per flow in two fakeregfile_128x64 macros, bank ``flow[7]``, address ``flow[6:0]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 25:0
     - tokens
     - signed, in 1/256 byte (range -131,072 to +131,072 bytes)
   * - 45:26
     - t_last
     - tick of the last update, modulo 2^20
   * - 62:46
     - park offset
     - unsigned ticks from t_last to the flow's last parked tick
   * - 63
     - park valid
     - the last parked tick is valid

The last parked tick is ``t_last + park offset``. The offset never goes negative: when a write-back finds the last parked tick behind the new ``t_last``, it stores offset 0 and keeps the valid bit. The flow then counts as parked slightly longer, which keeps order and loses nothing.

Park buffer fields
~~~~~~~~~~~~~~~~~~

An entry pointer is 9 bits (0 to 511). Entry ``p`` keeps its descriptor in descriptor macro ``p[8:7]`` at address ``p[6:0]``. The next-pointer, free-pointer, head and tail memories each hold 512 fields of 16 bits, four to a 64-bit word: field ``i`` is bits ``16*i[1:0] +: 16`` of word ``i[8:2]``, written through the write mask.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits 15:7
     - Bits 6:0
   * - next (entry ``p``)
     - pointer of the entry after ``p``
     - that entry's tick within its 128-tick list
   * - head (list ``l``)
     - pointer of the list's first entry
     - that entry's tick within its list (level 1 only)
   * - tail (list ``l``)
     - pointer of the list's last entry
     - unused, written 0
   * - free (FIFO place ``i``)
     - a free entry pointer
     - unused, written 0

Metering
--------

Rule
~~~~

Descriptors are metered in the order in which they are accepted. For a descriptor of flow ``f`` and length ``L``, metered at meter tick ``t`` against the state that the previous descriptor of ``f`` left (tokens ``T``, ``t_last``, last parked tick ``lp`` and its valid bit ``v``), with the configuration ``rate``, ``inv`` and ``burst`` of ``f``:

.. code-block:: text

   elapsed  = (t - t_last) mod 2^20
   refill   = min(elapsed * rate / 16, 2^25 - 1)              truncated, 1/256 byte
   avail    = min(T + refill, burst * 256)
   floor    = -min(2^25, rate * 4096)                          the debt limit
   T'       = max(avail - 256 * L, floor)
   entry    = v and lp is at or after the drain position
   park     = (avail < 256 * L) or entry
   deficit  = max(0, -T')                                      only when parked
   wait     = min(ceil(deficit * inv / 2^24), 65535)           ticks
   tick     = max(t + wait, lp if entry, tick_now + 2)         only when parked

The state written back is ``T'``, ``t_last = t``, valid ``park or entry``, and last parked tick ``tick`` when parked or ``lp`` when only ``entry`` held. ``tick_now`` is the tick register as the write-back stage sees it. Every descriptor is charged its length whether it passes or parks, so a flow that parks runs a debt and its later descriptors park later. The debt is limited to 2^16 ticks of the flow's rate (4.19 ms), or 131,072 bytes where that is less, so the token field never wraps.

In the base revision, a descriptor that parks leaves at tick ``tick`` or later. It never leaves before its bucket has refilled, never before an earlier parked descriptor of its flow, and never earlier than two ticks after it is metered. The early-release revision can release it one tick sooner (see `Early-release revision`_). A conforming descriptor of a flow with no entry in the calendar passes.

Limits of the rule
~~~~~~~~~~~~~~~~~~

* The debt limit caps ``wait`` at 2^16 ticks (4.19 ms). A descriptor longer than ``rate * 4.19 ms`` leaves sooner than its rate would allow. The slowest rate that a length supports without that cap is ``length / 4.19 ms``: 2.9 Mb/s at 1,500 bytes, 17.2 Mb/s at 9,000 bytes and 125 Mb/s at 65,535 bytes.
* A wait beyond the calendar's horizon is not clamped. The descriptor is held (see `Horizon hold`_), which stalls admission for every flow until the horizon reaches its tick. A flow that is offered far more than its rate therefore slows the whole port, and software should keep offered load near the configured rates.
* The modular arithmetic holds while ``rel_ready`` stays low for less than 2^19 ticks (33.5 ms) with entries in the calendar.
* An unconfigured flow (all fields zero, the state after reset) parks every descriptor with ``wait = 0``, so each leaves two to three ticks (128 to 192 ns) after it was metered, or one to three ticks while ``EARLY_EN`` is set in the early-release revision.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - M0
     - ingress register (skid buffer output)
   * - M1
     - read the configuration word and the bucket word at the flow (read edge at the end of M1)
   * - M2
     - take the read data; forward newer state of the same flow from M6 to M9; latch the meter tick; elapsed ticks since the stored or forwarded ``t_last``, or since the meter tick of a same-flow descriptor one to three stages ahead
   * - M3, M4
     - refill product, elapsed ticks times rate
   * - M5
     - token loop: tokens from the newest same-flow descriptor in M6 to M8, with the refill of M4 folded into the loop's limits, or from M2's forwarded state; avail, ``T'``, park decision
   * - M6
     - a passed descriptor goes to the release unit; deficit for a parked one
   * - M6, M7
     - wait product, deficit times inverse rate
   * - M8
     - final tick: rounded up, raised to the last parked tick and to ``tick_now + 2``; bucket write-back; a parked descriptor goes to the insert queue or the horizon hold
   * - M9 to M11
     - hold the write-back and the final tick for forwarding

The bucket memory returns the old word when a read and a write of one address meet on one edge. A descriptor read at the end of M1 therefore misses the write-back of the descriptor seven stages ahead, which is in M9 when the reader is in M2, so M2 forwards from M6 to M9. Descriptors one to three stages ahead have not computed their tokens when the reader is in M2, so M5 takes their result directly from M6, M7 or M8, and adds the refill that M3 and M4 computed from the difference of the two meter ticks. That difference is at most three ticks in steady traffic and any number after a hold, and the refill is exact for every difference. The same holds for the last parked tick, which M8 takes from M9 to M11 when a same-flow descriptor one to three stages ahead parked. The token loop at M5 and the maximum at M8 are one cycle each, so back-to-back descriptors of one flow are accepted every cycle and metered exactly as the rule says.

The drain position that M5 compares against is the calendar's register in the cycle in which the descriptor leaves M5 (see `Drain`_), and ``tick_now`` is taken in the cycle in which it leaves M8. A same-flow descriptor that parked and is still in M6 to M8 counts as an entry without a compare, since its final tick is at least ``tick_now + 2``, and the drain position never passes ``tick_now + 1`` in the base revision or ``tick_now + 2`` in the early-release revision.

Into M1, a configuration access goes first, then a refresh, then the descriptor in M0. Memory reads and writes happen only in cycles in which the pipeline advances.

Sweeps
~~~~~~

After the core reset ends, the initialization sweep writes every configuration word to zero and every bucket word to tokens 0, ``t_last`` from the tick register, valid 0. It takes 256 cycles, during which ``desc_ready`` stays low.

The refresh sweep sends one flow, in turn from flow 0, through the pipeline with length 0 every 2^16 advancing cycles after the initialization sweep. It takes a cycle in which no descriptor enters M0, or after 1,024 cycles without one, stalls ingress for one cycle. A refresh never parks and never leaves the block. It updates ``T``, ``t_last`` and the park fields like any descriptor, clearing the valid bit once the drain has passed the last parked tick. Every flow is refreshed within 2^24 cycles in which the meter advances (18.6 ms at 900 MHz). Because the timestamp must advance by less than 2^19 ticks in that time, ``t_last`` and the last parked tick never age past half their range.

Configuration access
~~~~~~~~~~~~~~~~~~~~

The configuration memory is single-ported. A register access to it takes one cycle in which M1 holds no descriptor, so ingress stalls for that cycle. A 64-bit word is written in two register writes: the low half is staged, and the write of the high half stores the whole word in one memory cycle. A descriptor that is in M1 before that cycle is metered with the old word, and one after it with the new word. No descriptor is metered with a mixed word.

Horizon hold
~~~~~~~~~~~~

The calendar can represent ticks up to ``page base + horizon - 1`` (see `Calendar`_). A parked descriptor whose final tick lies beyond that goes from M8 into the horizon hold instead of the insert queue, and the whole meter pipeline stalls while the hold is occupied. The hold has two entries, because the meter can deliver one more parked descriptor in the cycle after the stall is raised. A later arrival that fits may pass a held entry into the insert queue only while that entry does not fit, which shows that it belongs to another flow. Its bucket has been written back with the true tick. The drain, the cascades and the insert queue keep running. Each time the page base moves, the held entries are tested again. The first one enters the insert queue, as the youngest entry, once its tick fits. The second one enters on the same terms while the first one does not fit, since two held entries of one flow are never due out of order. A held entry is a pending insert for the search bound, so it must not wait behind the first one once its tick lies in the current page, or the page would never end. The pipeline runs again once both entries have left. The hold is counted in ``HOLD_COUNT`` and sets the sticky status bit ``HOLD_SEEN``.

Park buffer
-----------

Entries and reservations
~~~~~~~~~~~~~~~~~~~~~~~~

The park buffer holds 512 descriptors. Ingress reserves an entry for every descriptor that it accepts, and the reservation returns when the descriptor passes or, for a parked one, when its entry is freed after the drain. ``desc_ready`` is low while no reservation is left, so a descriptor that parks always finds a free entry and the insert path never waits for one. The reservation count includes the skid buffer.

Allocation takes never-used entries from a counter after reset (0 to 511), then freed pointers. Freed pointers gather in a three-entry stack of flops and go to the free-pointer macro four at a time as whole words. Words are read back into an eight-entry queue of flops ahead of allocation. Allocation takes from the counter first, then the queue, then the gathering stack. The order in which freed entries are used again is free. Whole-word writes avoid a read and a masked write of one word meeting on an edge.

Insert queue
~~~~~~~~~~~~

Parked descriptors leave M8 into a 16-entry insert queue with their final tick. Ingress keeps 16 insert-queue credits in the same way as the passed-queue credits: accepting a descriptor takes one, and it returns when the descriptor passes or when its queue entry issues into the insert path. ``desc_ready`` is low while no credit is left, so the queue never overflows, even when the drain takes the tail port from the insert path for many cycles or a page change stops the queue.

Calendar
--------

Wheels
~~~~~~

The level-0 wheel holds the current page of ``L0_SLOTS`` ticks, starting at the page base. Slot ``i`` holds the tick ``page base + i``. The level-1 wheel holds the following pages. Each level-1 page is split into ``ceil(L0_SLOTS / 128)`` lists of 128 ticks (the last one shorter where ``L0_SLOTS`` is not a multiple of 128), and each level-1 entry stores its 7-bit tick within its list. The head and tail memories hold 512 lists, so the level-1 page count is the smaller of 64 and ``floor((512 - L0_SLOTS) / ceil(L0_SLOTS / 128))``.

.. list-table::
   :header-rows: 1

   * - ``L0_SLOTS``
     - Lists per page
     - Level-1 pages
     - Lists used
     - Horizon (ticks)
     - Horizon
   * - 128
     - 1
     - 64
     - 192
     - 8,320
     - 532 us
   * - 192
     - 2
     - 64
     - 320
     - 12,480
     - 799 us
   * - 256
     - 2
     - 64
     - 384
     - 16,640
     - 1.065 ms
   * - 320
     - 3
     - 64
     - 512
     - 20,800
     - 1.331 ms
   * - 384
     - 3
     - 42
     - 510
     - 16,512
     - 1.057 ms

The horizon is ``L0_SLOTS * (pages + 1)`` ticks from the page base. List numbers 0 to ``L0_SLOTS - 1`` are the level-0 slots. The level-1 lists follow them as a ring of ``pages * lists per page`` lists, whose start moves by one page's lists each time the page base moves. Level-0 and level-1 occupancy bitmaps are flops.

Insert path
~~~~~~~~~~~

One entry per cycle, in three steps, the first of which is pipelined over three cycles:

1. Take a cascade step, the head of the insert queue, or nothing, with cascades first. A parked descriptor takes a free entry from the allocator, and its descriptor is written at once (nothing reads it before it is linked). Then, from the entry's final tick and the current page base, choose the list: level-0 slot ``tick - base`` if that is below ``L0_SLOTS``, else the level-1 list that holds it. The page within the level-1 wheel is ``((offset >> 6) * ceil(4096 / C)) >> 12`` with ``C = L0_SLOTS / 64``, which is exact over the horizon at every size.
2. Read the list's tail and test its bitmap bit.
3. If the bit shows the list empty, write the head (pointer and 7-bit tick). Otherwise write the old tail's next field (pointer and 7-bit tick) through the write mask. Write the tail and set the bitmap bit.

The level-1 list for page ``j`` (1 to the page count) and sub-list ``k`` is ``L0_SLOTS + k * pages + ((j - 1 + ring) mod pages)``, where the ring start moves by one at each page change. That layout needs no modulo over the number of lists.

A back-to-back insert into the same list takes the tail and the bitmap bit from step 3 of the insert ahead of it, since the tail memory returns the old word on that edge. The insert path never changes the tick, so the tick that M8 wrote back is exactly the slot that the entry is linked into.

Drain
~~~~~

The drain position is the tick of the slot that the drain works on, or, while it is idle, the first slot that it has not searched. A flow has an entry in the calendar while its last parked tick is valid and at or after the drain position.

1. The due-slot search finds the first occupied level-0 slot from the drain position up to the current tick (one slot further with the early step of the early-release revision), and only below the lowest slot that a pending insert targets. Pending inserts are those in the insert queue, the horizon hold and insert steps 1 to 3. That bound comes from registers as a mask. It is a pipelined minimum over the queue, the hold, arrivals and the insert steps, four cycles behind its sources, and the search's upper end uses a tick lagged to match, so an insert that has just arrived is never inside the window. After the cascade, the drain waits until the insert steps have been empty for seven cycles before it searches. The search takes the bitmap's updates of the same cycle (the clear of a finished slot) and is one cycle. When it finds nothing, the drain position moves to one past the last slot searched. The drain position given to the meter is one cycle late, which errs toward parking.
2. Read the slot's head and tail. The tail read takes the cycle from insert step 2, which waits, unless the insert queue holds eight entries or more, in which case the insert goes first.
3. Read the next field and the descriptor of the current entry. The next pointer and its word select form the next read address in the following cycle, so the drain moves one entry per cycle. It moves only with a free place reserved in the 4-entry expired queue. Each drained entry's pointer is pushed to the free FIFO.
4. When the current entry is the slot's tail, clear the slot's bit and search again.

In the base revision, because inserts target ticks of at least ``tick_now + 2`` and the drain works only up to the current tick, no insert ever targets a slot that the drain works on. The early-release revision keeps this through the lag of the search limit (see `Search window and tick guard`_). The bound keeps the drain from passing a slot that a pending insert will link into, so a flow's entry is never counted as drained before it is.

Page change and cascade
~~~~~~~~~~~~~~~~~~~~~~~

A page ends when the current tick has passed its last slot, the level-0 bitmap is empty and no pending insert targets it. Then:

1. Once the insert queue holds two entries or fewer, the change starts: ``desc_ready`` falls, and the insert queue stops issuing. The limit leaves room in the queue for every descriptor still in the meter.
2. Once insert steps 1 to 3 are empty, whichever page they target, the page base moves on by ``L0_SLOTS`` and the level-1 ring start by one page.
3. The lists of the new page cascade, one entry per cycle, through the insert path: read the level-1 list's head and tail, then walk its next fields, inserting each entry into level-0 slot ``128 * list + tick``. Each list's bitmap bit is cleared when its tail has been read.
4. The insert queue issues again, the drain starts the new page, and ``desc_ready`` may rise.

Waiting for every insert step to empty keeps an insert chosen against the old base from being lost, and keeps a descriptor from entering a level-0 slot ahead of an older entry of its flow that is still to cascade. A cascade takes at most 512 cycles per 14,746-cycle page (at 256 slots), so an entry due in the first ticks of a page can leave up to 512 cycles late, and in the base revision never early. After a long idle period the page base catches up with the current tick at one page per few cycles, with ``desc_ready`` low.

Release
-------

The release unit keeps a 16-entry passed queue and a 4-entry expired queue. It merges them oldest first by the cycle in which each entered its queue, expired first on a tie. The order is kept under any ``rel_ready`` pattern. A flow's parked entry is always queued before any later descriptor of that flow can pass, because that descriptor passes only once the drain position has moved beyond the entry's slot, which happens after the entry's read. A two-entry output buffer drives ``rel_valid`` and ``rel_data`` from registers, and ``rel_ready`` reaches only its load enables, so one descriptor can leave every cycle.

Ingress holds ``desc_ready`` low while the passed queue could not take every descriptor in the skid buffer and M0 to M6.

A conforming descriptor accepted on edge ``k`` with nothing ahead of it is offered on ``rel_valid`` by edge ``k + 9``. With descriptors ahead of it on the link, it is offered on the edge at which the last of them is taken, when that is later.

Early-release revision
----------------------

The block is delivered in two revisions. The base revision, signed off as ``twm``, is the design described in the sections above. The early-release revision, signed off as ``twm_eco``, is the same design with one change made on its routed database. When you set ``EARLY_EN`` (bit 0 of ``CTRL``) and the release link has been idle for 16 cycles, the drain may start the next level-0 slot one tick before it is due. The change adds the enable bit, an idle count in the release unit, a register ``early`` in the calendar, one slot at the last stage of the search limit, and the drain-position rule below. The ``ID`` register is the same in both revisions, because a different value would add cells to the read path. You tell the revisions apart by writing 1 to ``EARLY_EN`` and reading it back, since the base revision reads 0. Do this before traffic starts and write 0 again at once, because the first early step can start 20 cycles after the write.

Idle count
~~~~~~~~~~

A cycle in which ``rel_valid`` is low is an idle cycle of the release link. The release unit counts consecutive idle cycles in a register that saturates at 16, loaded on every rising edge of ``clk`` as follows.

.. list-table::
   :header-rows: 1

   * - In the cycle before the edge
     - Count after the edge
   * - core reset, or ``EARLY_EN`` clear
     - 0
   * - ``rel_valid`` high, with or without a transfer
     - 0
   * - ``rel_valid`` low and the count below 16
     - count + 1
   * - ``rel_valid`` low and the count at 16
     - 16

The link is idle while the count is 16. On every edge the calendar sets its register ``early`` when ``EARLY_EN`` is set and the link is idle, and clears it otherwise. Because the count is held at 0 while the bit is clear, at least 16 idle cycles pass between the write that sets ``EARLY_EN`` and the first early step. Fifteen idle cycles followed by one with ``rel_valid`` high give no early step, and the count starts again from 0. The first early descriptor itself raises ``rel_valid``, so ``early`` falls a few cycles after each early step, and the next one needs 16 more idle cycles.

Early step
~~~~~~~~~~

The end of the search window comes from the tick register through five registers of the limit pipeline (see `Search window and tick guard`_). While ``early`` is set, the last stage adds one slot:

.. code-block:: verilog

   limit_end_q[2] <= (early && limit_end_q[1] < NONE) ? limit_end_q[1] + 1 : limit_end_q[1];

``NONE`` is ``L0_SLOTS``, the value that the limit stages hold when the window reaches the end of the page. The added slot therefore never takes the window's end, or the drain position, past page base + ``L0_SLOTS``. During tick ``T`` the drain may start the slot of tick ``T + 1``. The added slot sits two registers before the search mask, so the one-cycle search loop is unchanged. The rest of the search works as in the base revision:

* The pending-insert bound still clips the window. A slot that a pending insert targets does not go early until that insert has been linked, and then goes with it.
* The window never reaches past the current page. In the last tick of a page nothing leaves early, because the next tick's slot is still a level-1 list.
* The drain runs only while no page change is in progress, so no early slot starts during a page stop, a cascade or the settle cycles. A page never ends while a slot is being drained.
* A slot that the drain has started is drained to its tail, even when ``early`` falls on the way.
* The floor at M8 stays at ``tick_now + 2``.

In the cycles after ``early`` falls, the window can end below the drain position. In this revision the drain position must keep its definition, so it moves to one past a slot when the drain finishes that slot, and it never moves back within a page. After a search that finds nothing, the drain therefore takes the highest of the window's end, one past the slot that it has just finished, and its own position. The search never covers a slot above the window's end, so the position never passes a slot that the search has not covered. In the base revision the window never ends below the drain position, and the position can follow the window's end. Without the rule the position would fall back to the early slot, and a flow whose entry has already left would count as parked until the tick reaches that slot.

Search window and tick guard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table follows an insert that M8 decides in cycle ``c`` against the tick register of the same cycle, and that tick on its way to the window's end.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Insert
     - Tick of cycle ``c``
   * - ``c``
     - M8 computes the final tick, at least ``tick_now + 2``
     - read by M8 as ``tick_now``
   * - ``c + 1``
     - arrival register (M9)
     - limit register
   * - ``c + 2``
     - clipped to a level-0 slot
     - limit stage 0
   * - ``c + 3``
     - group minimum
     - limit stage 1
   * - ``c + 4``
     - pair minimum, the bound
     - limit stage 2, one slot more while ``early`` is set
   * - ``c + 5``
     - in the search mask
     - end of the search mask

In every cycle the mask therefore holds each insert that M8 decided up to the cycle whose tick the window ends at. The inserts that it misses were decided in the cycles since, against that tick or a later one, so their final ticks are at least two slots past the window's tick. The base window ends at that tick and the early window one slot past it, so neither reaches a missing insert, and a flow's entry is never counted as drained before it is.

An early step built on the tick register of the search cycle would need a guard instead. After a tick edge, an insert that M8 decided in the last cycle of the old tick targets the new tick plus one, and it reaches the mask four cycles after the edge. The tick register would then have to hold its value for K = 4 cycles before the window could take the extra slot. The five-cycle lag of the limit already gives that delay after every tick edge, so the early-release revision has no tick guard (K = 0). The lag has one cycle to spare, since the window would still be sound with a lag of four. It has no slot to spare. A window two slots past the lagged tick lets a conforming descriptor overtake a parked one of its flow. The calendar model checks all three cases (see the protocol models, section Early-release revision).

A floor of ``tick_now + 3`` while ``EARLY_EN`` is set would also keep the window clear of new inserts. It is not used, because it changes the compares, distances and multiplexers of the M8 write-back, an estimated 300 cells, which is the whole budget of the change, and the lag makes it unnecessary.

Timing
~~~~~~

The drain can start the slot of a descriptor whose final tick is ``t`` once the window's tick has reached ``t - 1``, five cycles after the tick register first shows ``t - 1``. The descriptor therefore leaves at most one tick early, never sooner. When the slot of ``t`` is occupied and nothing else holds the drain, the first early descriptor follows the 16th idle cycle as below, where edge ``E`` ends that cycle.

.. list-table::
   :header-rows: 1

   * - Edge
     - State after the edge
   * - ``E``
     - idle count 16
   * - ``E + 1``
     - ``early`` set
   * - ``E + 2``
     - last limit stage one slot further
   * - ``E + 3``
     - search mask covers the slot, and the search finds it
   * - ``E + 4``
     - drain on the slot, head and tail read
   * - ``E + 5``
     - head and tail returned, first entry's next field and descriptor read
   * - ``E + 6``
     - descriptor returned
   * - ``E + 7``
     - descriptor in the expired queue, chosen by the merge
   * - ``E + 8``
     - descriptor offered on ``rel_valid``

The path is longer when insert step 2 holds the tail port (with eight or more entries in the insert queue), when the expired queue has no place, or when older passed descriptors are waiting.

The early step also outlasts the idle link by a few edges. When ``rel_valid`` is first high after edge ``H``, the count is 0 after ``H + 1``, ``early`` is clear after ``H + 2`` and the extra slot has left the mask after ``H + 4``. Early slots therefore start only from edge ``E + 4`` to edge ``H + 4``, and a descriptor of such a slot is offered from ``E + 8`` to ``H + 8``.

Special cases
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Current tick on the last slot of the page
     - No early step. The next slot is on the next page, which is still in level 1.
   * - Page stop, cascade or settle cycles
     - No early slot starts. The early step resumes with the drain on the new page.
   * - Horizon hold
     - Early steps go on. A held descriptor targets a later page and does not clip the window.
   * - Insert queue holding inserts for many cycles
     - Each queued insert clips the window below its slot. An early slot that one of them targets waits until that insert has been linked.
   * - Core reset (``rst_n``) while the count runs
     - ``EARLY_EN``, the count and ``early`` are cleared with the rest of the core, and ``EARLY_EN`` stays 0 until you write it again.
   * - AHB-Lite reset (``hresetn``) while the count runs
     - No effect on ``EARLY_EN``, the count or ``early``. A ``CTRL`` write cut by the reset may or may not take effect.
   * - ``CTRL`` written during the initialization sweep
     - The write takes effect when the core executes it, as for any register that is not in the configuration memory. It does not wait for ``INIT_DONE`` and does not stall ingress.
   * - ``EARLY_EN`` written 1 while it is set
     - No change. The count goes on.
   * - ``EARLY_EN`` cleared
     - The count and ``early`` are 0 after the next edge. When the core executes the write at edge ``W``, a slot can still start early up to edge ``W + 3``, so an early descriptor can be offered up to edge ``W + 7``, and a slot already started is drained to its tail. The OKAY response reaches the slave after ``W``.
   * - ``EARLY_EN`` set again
     - The count starts from 0, so 16 idle cycles pass before the next early step.
   * - ``rel_valid`` high in place of the 16th idle cycle
     - The count returns to 0. No early step.
   * - A flow with a parked descriptor and later ones
     - Order holds. A later descriptor parks while the entry is at or after the drain position, and passes only after the drain has finished the entry's slot, which puts the entry in the expired queue first.
   * - Entry test and refresh sweep
     - Both compare the last parked tick with the drain position, which in this revision can be one slot further. An entry whose slot went early stops counting up to one tick sooner, and a refresh may clear its valid bit that much sooner.


Registers and clock crossing
----------------------------

All registers and counters are in the core domain. The AHB-Lite slave, in the ``hclk`` domain, sends one request at a time to the core through a toggle handshake with a held bundle, and holds ``ahb_hreadyout`` low until the response returns the same way. The request toggle and the response toggle each pass a two-flop synchronizer, and the bundle is sampled only after its toggle has been synchronized. Each side's handshake state is also cleared by the other domain's reset, through a reset synchronizer in its own domain.

Resets
------

Each reset passes through a two-flop synchronizer in its own domain, which asserts and releases on the clock. The logic uses synchronous resets, because no ASAP7 scan flop has an asynchronous reset. In ``shift`` mode ``test_mode`` bypasses both synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Takes effect
     - Clears
     - Leaves running
   * - ``rst_n``
     - on the second rising edge of ``clk`` at which it is low
     - the whole core: every descriptor held in the block, the calendar, counters, registers, the core side of the crossing
     - the pass-through stages, the AHB-Lite side apart from its crossing state
   * - ``hresetn``
     - on the second rising edge of ``hclk`` at which it is low
     - the AHB-Lite slave and, through the core's copy of the reset, the core side of the crossing
     - the core and all its descriptors

From the edge at which a reset takes effect until it ends, the handshake outputs of its domain are low: ``desc_ready`` and ``rel_valid`` for ``rst_n``, ``ahb_hreadyout`` for ``hresetn``. A descriptor transferred on that edge is lost with the others. An AHB-Lite access that the slave takes while it sees the core in reset ends with an ERROR response, and so does one in progress when it sees the core reset begin, unless the core has already answered it. The slave sees ``rst_n`` through its own two-flop synchronizer, two ``hclk`` edges late. An access in progress when ``hresetn`` takes effect is dropped with the slave's reset. Each reset must be held low for at least 10 ns (9 ``clk`` cycles, 5 ``hclk`` cycles), which covers both synchronizers and one clearing edge in each domain. After ``rst_n`` ends, ``desc_ready`` rises once the initialization sweep is done (see the interface description), and the AHB-Lite slave answers OKAY from the third ``hclk`` edge.

In test mode (``test_mode`` high) each reset bypasses its synchronizers and reaches the registers' synchronous resets and the handshake outputs of both domains directly. The tester must hold ``rst_n`` and ``hresetn`` high for the whole of every scan shift, so the ``shift`` mode treats them as constants, like ``scan_en`` and ``test_mode``. In capture cycles the tester may drive either reset low to test the reset logic. It must then change the reset at least one clock period (10 ns at the 100 MHz test clock) before the capture edge and hold it until after that edge. Capture is not one of the block's sign-off modes, so that timing is not checked here and is left to the test program.

Clocks, clock gating and scan
-----------------------------

Clock trees
~~~~~~~~~~~

``clk`` and ``hclk`` each have one tree. Both enter on M4 at the west edge, ``clk`` near the south-west corner (14.5 um up in the layout of run 08) and ``hclk`` about 76 um up, beside the AHB-Lite slave. The pin positions of each layout are in ``signoff/pins.csv``. Clock gates (the wrapper ``twm_clock_gate`` around the kit's ICG cell, test enable on ``scan_en``) cover registers that share a load enable: meter stages, release queues, registers and counters. Each gate drives the root buffer of its own subtree, so the flow replaces the RTL's ICGx1 by an ICGx3 before the tree is built. The pass-through registers have no reset and no gate. They stay in the 5.13 um bands along the north and south edges, together with their port buffers, and are leaves of the ``clk`` tree like any other register.

The trees are built from LVT buffers (BUFx4, BUFx8 and BUFx12f, with a BUFx16f at the root). A leaf drives at most 24 clock pins within 40 um, and the builder puts a buffer at least every 60 um of clock wire. Without that limit the root of one gated subtree drove 199 um of wire, and the inputs of its buffers reached 73 ps at the slow corner. Clock nets are routed on M4 to M7, and while the tree is built their wires are estimated with the values of M5, because the kit's default clock wire is almost three times as resistive.

The eleven macros do not take part in the tree builder. Their clock pins are disconnected before the tree is built, since the builder would give them a tree of their own, clocked well ahead of the registers. Afterwards you will find each macro hung on the parent net of the leaf nearest to its clock pins, through a BUFx12f of its own, with the parent's driver one size larger. A macro clock pin loads 25 fF, as much as forty register clock pins, and two of them on a leaf raised its slew to 150 ps. Through the parent and its own buffer the macro gets about the latency of the registers around it.

The bounds on the tree follow from the port budgets and the one-cycle loops:

.. list-table::
   :header-rows: 1

   * - Bound
     - Value
     - Reason
   * - Registers on port paths
     - within 5% of the period of the mean register arrival (55.6 ps on ``clk``), at every corner
     - the port budgets count from the mean arrival, so only the spread around it costs budget
   * - Skew of the tree
     - none of its own
     - the due-slot search's 60 ps reserve for the early-release change first set a bound of 30 ps, but the layout constraints now hold the reserve on the search paths themselves, so the skew is reported and not bounded
   * - Clock-pin slew
     - 60 ps at every pin of the tree, at every corner
     - the kit's sign-off bar at the typical corner, also held at the slow corner, where the builder aims at 50 ps

The drain loop starts and ends at the next-pointer macro's own clock pin, so the tree adds no skew to it. The token loop had 95 ps of slack before the tree and needs no tighter bound.

``make clock-report`` measures the final layout in both modes at the slow, typical and fast corners, and fails where a bound is broken. The figures for ``clk`` in ``func`` (run 11, the same in ``shift``) were:

.. list-table::
   :header-rows: 1

   * - Corner
     - Register insertion (ps)
     - Skew (ps)
     - Macros (ps)
     - Port registers from the mean (ps)
     - Worst slew (ps)
   * - SS
     - 232.1 to 274.0
     - 41.8
     - 252.6 to 269.3
     - 25.8
     - 53.7
   * - TT
     - 172.1 to 201.7
     - 29.6
     - 186.6 to 200.0
     - 17.7
     - 42.8
   * - FF
     - 138.8 to 162.3
     - 23.5
     - 150.1 to 162.0
     - 13.2
     - 39.0

Every pin of both trees is within the slew bound at every corner. The ``hclk`` tree has 87 registers, about 55 ps of insertion and about 1 ps of skew at SS. The macro latencies rest on the macros' typical-only timing views and are estimates.

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. Scan chains are per clock domain: eight on ``clk`` and one on ``hclk`` (``scan_in[8]``, ``scan_out[8]``), stitched by placement. ASAP7's scan flop has only QN, so each chain inverts between flops. No synchronizer flop is on a chain.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - North band
     - pass-through stage 1 of data and sideband, stage 2 of the credit
   * - South band
     - pass-through stage 2 of data and sideband, stage 1 of the credit
   * - West
     - ingress, AHB-Lite slave, registers, meter; configuration and bucket macros with their pins facing the meter
   * - Middle
     - descriptor macros in the north row; next, free, head and tail macros in the south row; calendar insert path, pending-insert bound, tick and limit registers, and park control between the rows, with the next-pointer macro beside the drain control
   * - East
     - release unit in the north half, the calendar's bitmaps, search and drain control in the south half

Each pass-through bit has its north and south pins at the same x, spread evenly along the edges, so that its wires run straight on M5 and M7 over the macros, whose obstructions end at M4. Every other signal pin stands at its place in ``signoff/pins.csv``, which the neighbouring blocks follow, so the pins stay where they are when the logic changes. Signals use M1 to M7. The power grid uses M1 and M2 rails, M5 straps over the macros' M4 rails, M6 and M7 straps, and an M8 and M9 mesh that carries the block's supply pins.

The outline is twice as wide as tall at 50% starting utilization. Its derivation from the first synthesis is recorded with the run that made it and summarized in the project README.

The outline is frozen at 186.84 x 93.42 um (17,455 um2, 338 rows). The floorplan check holds the synthesized cells and macros within one point of 50% of the core (16,854 um2), that is within 169 um2 of cell area. That allows for small differences between syntheses of one RTL and for the early-release change, whose at most 300 cells at the mean cell area of 0.16 um2 add about 50 um2 (0.3 points). The same check runs in CI on the placed design and at sign-off on the final one, together with the check of each port's edge against the interface description.

The planned 48,000 cells were an estimate. The first synthesis gave 29,107 cells at 256 slots and 31,266 at 384, so ``L0_SLOTS`` is 384, the setting nearest the estimate. It changes only the horizon (1.057 ms, 42 level-1 pages).

Room for the early-release change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The early-release change is placed and routed into the frozen base layout, so the base must leave room beside the logic that it touches. It adds about 110 cells, some 20 of them scan flops, which take about 1,140 placement sites (17 um2). ``make room`` measures the room on the final layout: it finds each group's registers by name and their gates by a walk through the netlist, then counts the free sites and the global router's track use within 5 and 10 um of the group's cells, and times the registers at SS. Track use counts blocked tracks as used, so a gcell over a macro reads 100% on M2 to M4. The figures of run 11 follow.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Free sites within 5 um (in gaps for a scan flop)
     - Utilization within 5 and 10 um
     - Tracks used on M2, M3, M4 within 5 um
     - Setup slack into the registers at SS (ps)
     - Sites needed
   * - Limit pipeline
     - ``u_calendar.u_bound.limit_end_q``, stages 0, 1, 2
     - 32,753 (20,304)
     - 49%, 50%
     - 76%, 68%, 63%
     - 64.5, 579.6, 579.3
     - 590
   * - Tick and limit registers
     - ``u_calendar.tick_q``, ``limit_q``
     - 37,376 (22,244)
     - 50%, 55%
     - 76%, 68%, 61%
     - 358.0, 800.5
     - 200
   * - Release output
     - ``u_release.head_valid_q``, ``spare_valid_q``, ``release_q``
     - 11,597 (6,290)
     - 57%, 53%
     - 78%, 66%, 58%
     - 263.5 or more
     - 227
   * - Control bit
     - ``u_regs.rdata_q[0]``, ``wdata_q[0]``
     - 22,098 (10,620)
     - 59%, 57%
     - 77%, 70%, 57%
     - 268.4
     - 59
   * - Due-slot search
     - ``u_calendar.l0_bits``, ``u_bound.mask``, ``drain_slot``, ``current_slot``
     - 76,636 (35,694)
     - 58%, 54%
     - 79%, 72%, 65%
     - 124.2 (``drain_slot``)
     - 68

The whole core is at 55% with 3.7% of its gcell layers full, and the channel between the macro rows at 60% with 5.6% full. The search logic sits mostly east of the tail macro rather than in the channel, which holds the insert queue, the bound's clipping registers, the meter's last stages and the tick, limit and base registers. The change needs about one site in 30 of those free beside its groups, and a trial that dropped 112 cells at the centres of their groups and legalized them with the base locked moved no base cell (at most 8.3 um of displacement for a new cell), against a budget of 435 cells moved (1% of the instances). The due-slot search keeps 64 ps over its 60 ps reserve.

So the base layout keeps its density and gets no blockage, padding or spare cells. Two alternatives were placed and routed globally on run 10's floorplan: a partial blockage of 50% over the channel took the search from 92.6 to 79.7 ps, and four sites of padding beside the change's registers took it to 66.6 ps, each spending most of the reserve for room that is already there. Spare cells would save no routing, since the change may add a gate on any layer, and spare flops would need clock and scan connections in the frozen tree. Put new logic beside the limit pipeline between its stages 0 and 1 or 1 and 2, where the registers have over 500 ps of slack, not ahead of stage 0 (64.5 ps).

Timing budget
-------------

At the slow corner a cycle is 1,111 ps, less 33 ps of setup uncertainty and the 5% derate, which leaves about 1,025 ps of logic and wire. The macros' only view is typical, so their 218 ps clock-to-output is taken as 240 ps.

.. list-table::
   :header-rows: 1

   * - Loop
     - Path
     - Estimate
   * - Drain
     - macro clock to output (240 ps), 4:1 field select, next read address, macro setup (50 ps)
     - about 500 ps
   * - Due-slot search
     - bitmap register, same-cycle update, masked search over ``L0_SLOTS`` bits (about 16 gate levels at 256), slot register
     - about 780 ps
   * - Token loop
     - forwarded tokens, three-input add, saturate, compare with length, select
     - about 600 ps

The due-slot search keeps at least 60 ps of slack at the chosen ``L0_SLOTS``, for a later change that widens its mask by one slot. The layout's own constraints time the paths into the drain slot and current slot registers 60 ps short of the period, so that every repair, hold buffers included, keeps the reserve. Sign-off times them to the full period.

IR-drop budget
--------------

The static drop limit is 3% of the supply at the typical corner (21 mV at 0.7 V), with 3 mW for each fakeregfile_128x64 and 2 mW for the fakeram_256x64 on top of the cells' power from the sustained workload. The block is flat, so the whole budget is the block's. It is measured from the points where the chip's bumps feed the block's M9 straps: one point on each rail every 21.6 um across the block at mid-height, at x = 7.68 um + n * 21.6 um for VDD and x = 5.08 um + n * 21.6 um for VSS. That is nine points a rail in the base's die, eight in the compact die and ten in the derivative's. The chip's own drop down to those points is the chip's budget.

From a row of points the current spreads along M9 and M8 before it goes down through every layer to the M1 and M2 rails. Sign-off gives M8 and M9 0.4 ohm a square, so the top straps set most of the drop. M8 and M9 carry no signals, so their straps are 1.7 um wide at a 5.4 um pitch per rail, the densest pitch that divides 21.6 um at the kit's 1.0 um spacing of wide metal. Each feed point should also lie over an M8 strap of its own rail, where the vias between the two straps take its current, so a VDD M8 strap is centred 1.2 um below the feed row and a VSS strap 1.5 um above it. VDD gets the larger overlap, because its grid drops more. The trials behind these choices are in runs 68 to 70.

Compact derivative
------------------

The compact derivative ``twm_compact`` carries the base revision's RTL unchanged (``L0_SLOTS`` 384, without the early-release change) in a smaller outline. It is built from the same checkout with ``LEVEL=compact``, which adds the settings file ``flow/settings_compact.tcl`` to the flow's settings and builds into ``build/compact``. Every flow script is shared with the base. Its sign-off configuration is ``signoff/twm_compact.toml``, and its pin order for the two neighbours is ``signoff/pins_compact.csv``. Every target of the base applies, with the die area at 14,837 um2 at most.

Outline
~~~~~~~

The die stays twice as wide as tall. At 14,837 um2 that allows 86.13 um of height, which holds 311 rows of 0.27 um inside the 1.08 um core margin. The outline is therefore 172.26 x 86.13 um (14,836.7 um2) with a core of 170.10 x 83.97 um (14,283.3 um2).

The base's measured areas set the budget. Synthesis gives 4,900 um2 of cells and the macros take 3,511 um2, so the starting utilization is 58.9%, against 50% in the base. The outline check holds the derivative within one point of 58.9%. In the base's final layout the cells grew to 6,304 um2 with scan, the clock trees, port buffers and repair, and the derivative must find rows for about as much.

Floorplan
~~~~~~~~~

The base's arrangement of regions is kept (configuration and bucket macros in the west, two rows of four macros in the middle, release and the calendar's search and drain in the east), because the data flow that set it is the same. Its sizes are not scaled. Two changes make room:

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Derivative
     - Reason
   * - Pass-through bands
     - 5.13 um
     - 2.70 um (10 rows)
     - each band's 592 flops take about 216 um2, which is 47% of a 2.70 um band
   * - North macro row
     - y 51.84 um
     - y 47.52 um
     - the highest row on the 2.16 um macro pin grid below the band and halo
   * - South macro row
     - y 8.64 um
     - y 6.48 um
     - the lowest row on the grid above the band and halo
   * - Channel between the rows
     - 9.60 um (7.44 um of rows)
     - 7.44 um (5.28 um of rows)
     - holds the insert path, the bound, the tick and limit registers and park control, as in the base
   * - Rows between macro columns, inside the halos
     - 6.3 um from bucket to desc0, then 12.5 to 12.6 um
     - 7.7 um from bucket to desc0, then 8.4, 11.2 and 11.1 um
     - the regions keep the base's shares of the core width (west end at 29%, east start at 79%), and the strap clearance below moves some macros east
   * - Macro pin edge to an M5 strap pair
     - not set
     - 1.0 um at least
     - at 0.47 um the router left 715 violations at the pin edge (see below)

With the thinner bands the two macro rows still leave a channel between them, so the logic that sat there in the base stays there and the rows do not have to abut. The macros sit on the rows that put their M4 pins on the M4 tracks, as in the base.

A macro's pin edge must stay 1.0 um or more from a pair of M5 supply straps. The first routed trial placed the head and desc2 macros with their pin edges 0.47 um from a pair, and detailed routing left 715 violations along that edge (M4 spacing and shorts, and end-of-line keep-outs on M4 to M6). Gaps of 0.14 and 0.31 um routed clean elsewhere, so the bound is an empirical one (run 20). The macro placement moves a macro along its row, one site at a time, until its pin edge clears the straps by 1.0 um.

Density budget
~~~~~~~~~~~~~~

Logic density is the budget that binds. The free rows of each region, after the macros with their halos and the bands, and the logic in them are measured by ``make density``. The figures below are from the layout of run 20.

.. list-table::
   :header-rows: 1

   * - Region
     - Free rows (um2)
     - Logic placed (um2)
     - Logic final (um2)
     - Final density
     - Base final density
   * - West
     - 2,291
     - 1,435
     - 1,542
     - 67.3%
     - 56.4%
   * - Middle
     - 3,672
     - 2,128
     - 2,254
     - 61.4%
     - 50.9%
   * - East
     - 2,807
     - 1,727
     - 1,809
     - 64.4%
     - 55.2%
   * - Bands
     - 919
     - 432
     - 736
     - 80.1%
     - 37.7%
   * - All rows
     - 9,688
     - 5,722
     - 6,340
     - 65.4%
     - 51.2%

The plan allowed about 5,900 um2 of logic outside the bands in about 8,800 um2 of rows (67%). The layout needs 5,604 um2 there (63.9%). The bands fill with the pass-through port buffers and hold buffers, which stay beside their flops. The placement density is set to 0.70, about eight points above the densest region at placement (the west region at 62.7%), as the base's 0.62 was above its own densest region (52.8%). The placer then spreads each region evenly rather than packing bins to their limit.

Pins
~~~~

Every port keeps its edge and its place in the base's order along that edge. The pass-through bits are spread evenly over the core width as in the base, now at a pitch of 0.287 um. On the west and east edges each pin goes to its height in ``signoff/pins.csv`` scaled by the ratio of the die heights (86.13 / 93.42), and it is then moved along the edge to keep two M4 tracks from its neighbours and to stay in its group's part of the edge (AHB-Lite above the configuration macro, ingress, clocks, resets and scan below it). The pin check compares the order along every edge with the base's.

Power grid
~~~~~~~~~~

The derivative keeps the base's layers, strap widths, pitches and via arrays. The straps take 5.8% of the M5 tracks, 12.4% of M6 and 11.3% of M7, and a finer pitch would take tracks from logic that is denser than in the base. With about the same power in 85% of the area, the static drop rose from 0.99% and 1.02% in the base to 1.18% on VDD and 1.33% on VSS (run 20), under half of the 3% limit, so no strap was added.

Clock trees and timing
~~~~~~~~~~~~~~~~~~~~~~

The trees are built with the base's settings: the same buffers, leaf size and buffer distance, a slew aim of 50 ps, and the same bounds of 60 ps of clock-pin slew at every corner and 5% of the period for the port registers' arrival around the mean. The scan chains are stitched again by placement (eight chains on ``clk`` of 1,098 or 1,099 flops, and 81 flops on ``hclk``). The one-cycle loops were timed again on the final layout at SS:

.. list-table::
   :header-rows: 1

   * - Loop
     - Base (run 17)
     - Derivative (run 20)
   * - Drain
     - 383.2 ps
     - 412.9 ps
   * - Due-slot search
     - 124.2 ps
     - 142.9 ps
   * - Token loop
     - 73.4 ps
     - 69.3 ps

The due-slot search keeps its 60 ps reserve, which the layout constraints hold as in the base, so the early-release change can follow on this layout.

Speed grade: 1.0 GHz
--------------------

The speed grade ``twm_1g`` is the base revision's function (``L0_SLOTS`` 384, without the early-release change) at a core clock of 1.0 GHz, in the base's die of 186.84 x 93.42 um and with the base's pins at the same places, so that it can take the base's place on a chip. It is built from the same checkout with ``LEVEL=1g`` into ``build/1g``. Every target of the base applies at the grade's clock, and the port budgets stay the base's in picoseconds: the neighbours' logic takes the same time at either grade, so the block's own share of each port path is 111 ps shorter. ``hclk`` (500 MHz) and scan shift (100 MHz) are unchanged.

Files of the grade
~~~~~~~~~~~~~~~~~~

The grade reads files of its own where the base's would give it the wrong clock, and the base's files everywhere else. No file that the base, early-release and compact levels read was changed for it, so their final layouts rebuild byte for byte.

.. list-table::
   :header-rows: 1

   * - Item
     - Grade's file
     - What differs from the base
   * - Functional constraints
     - ``constraints/func_1g.sdc``
     - ``clk`` at 1,000 ps; uncertainty, derates, port budgets and exceptions as in the base (the shared port file ``constraints/twm_io.sdc``)
   * - Layout constraints
     - ``constraints/flow_1g.sdc``
     - the due-slot search bound is the clock's period less the 60 ps reserve, read from the clock rather than typed
   * - Scan shift constraints
     - ``constraints/shift.sdc`` (the base's)
     - none
   * - Synthesis options
     - beside the synthesis script, in the tools folder
     - the layout estimate counts the 5% late derate, and synthesis runs at high effort; no define is set, so the equivalence reference and the design file read the same RTL as synthesis
   * - Design file
     - ``design_1g.json``
     - ``clk`` at 1.0 ns, so that the bench runs at 64 cycles a tick; the same sources and run list
   * - Settings
     - ``flow/settings_1g.tcl``
     - the pins' recorded places, the timing report's groups and the search reserve that it checks
   * - Sign-off
     - ``signoff/twm_1g.toml``, which includes the specification's limits for the grade
     - the grade's design file, constraints and build folder

Timing budget
~~~~~~~~~~~~~

At the slow corner a cycle is now 1,000 ps, less 33 ps of uncertainty and the 5% derate, which leaves about 920 ps of logic and wire against the base's 1,025 ps. The base's final layout, timed at 1.0 ns without any change (run 25), missed by 95.6 ps. Every group of the meter missed (the token clamp by 95.6 ps, the wait product by 67.8, the refill product by 42.3, the bucket read into the elapsed-time subtraction by 38.4 and the token loop by 37.6), and each worst path but the clamp's spent 243 to 570 ps in chains of full-adder cells that synthesis had built for 1,111 ps. The due-slot search had 13.2 ps, short of its 60 ps reserve; the drain loop (+272.2 ps) and the ports (+50 ps) kept room.

The work went in the order of the causes, each judged at placement and global route at SS with scan flops, clock gates, OCV and uncertainty in: the form of the additions and the Vt and sizing of the critical cones first, then placement and density, then useful skew, and an RTL change in module files of the grade's own only if a report showed a path that these could not close. The first step closed the grade (run 26): synthesized at 1.0 ns with the derate in its estimate, the meter's chains are shorter and faster, and every group met at placement (+47.6 ps), global route (+24.6 ps) and on the final layout (+24.7 ps), with the token loop at +43.9 ps and the due-slot search at 104.5 ps. Placement, density, the clock tree and the RTL are therefore the base's. No multicycle or false path was added, and no uncertainty, derate, port budget or the search reserve was widened.

The one-cycle loops are timed at every stage and reported by group on the final layout (``make LEVEL=1g timing-groups``): the drain loop, the due-slot search against its reserve, and the token loop that lets back-to-back descriptors of one flow through. Skew cannot help the token loop, because its registers feed their own inputs through the forwarding. The report fails where the due-slot search has less than 60 ps at SS, so that the early-release change could still follow on the grade's routed database; that change is not part of the grade.

Floorplan and pins
~~~~~~~~~~~~~~~~~~

The die, rows, macro placement, bands, power grid and placement density are the base's. The grade's synthesized cells take 4,905.3 um2 against the base's 4,899.9, so the starting utilization stays at 49.9%, and the outline check reads the planned 50% from the grade's settings file. The base chose its pins by the placer, which follows the netlist, so the grade places them again from the recorded order: after the floorplan every pin is moved to its place and layer in ``signoff/pins.csv``, and the step fails where a port has no recorded place. The pin check then compares every pin with that file.

Figures that move
~~~~~~~~~~~~~~~~~

A tick of 64 ns is 64 cycles at 1.0 ns instead of 57.6, which leaves more room for cascades and configuration accesses, so the admission and release rates of the sustained workload stay above 0.95 a cycle. Power has no limit but is reported against the base's 98.62 mW: it rises with the clock rate (dynamic power about 11%), with the leakage of SLVT cells, and with the cells that repair adds. The static drop rises with the power, against the 3% limit. The signed-off grade (run 28) admits 0.978 and releases 0.989 descriptors a cycle, draws 105.95 mW (7.29 mW more from the clock rate, 0.04 mW from added cells and SLVT leakage) and drops 1.04% on ``VDD`` and 1.26% on ``VSS``.

Low-power revision
------------------

The low-power revision ``twm_lp`` is the base revision's function (``L0_SLOTS`` 384, without the early-release change) at the same 900 MHz clock, in the base's die of 186.84 x 93.42 um and with the base's pins at the same places, with at least a quarter less power on the sustained workload: ``power_mw`` must be at most 75.0 mW at TT, against the base's 98.62 mW. Every other target of the base holds. It also carries spare cells, since it is the revision on which a later metal-only change would be made. It is built from the same checkout with ``LEVEL=lp`` into ``build/lp``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off charges each macro clock pin 2.69 pJ on every rising edge, with or without an access, so the 21 clock pins of the 10 register files and the configuration memory draw 50.82 mW of the base's 98.62 mW. The locked 32 mW for the macros cannot be recovered, and the 1.45 mW of leakage is almost all the macros'. In the sustained workload only 16.7% of the macro clock edges come with an access: the descriptor, free-list and head memories are accessed in 2 to 3% of cycles, the tail and next-pointer memories in 8 to 12%, and only the first bucket memory and the configuration memory in 95% (run 32).

The work goes in this order, each step measured on sign-off's power report by instance and by group (macros, clock tree, registers, other logic, leakage) before the next:

1. a clock gate on each macro clock pin, enabled by that port's read, write or chip enable;
2. register clock-gating coverage and the tree's buffer count;
3. RTL that avoids an access, only where a report shows accesses whose data is never used, in the level's own files.

Gated macro clocks
~~~~~~~~~~~~~~~~~~

The level replaces the two memory wrappers with its own (``rtl_lp/``), with the same module names and ports. Each wrapper puts the RTL's clock gate (ICGx1 behind ``twm_clock_gate``) ahead of every macro clock pin, enabled by that port's enable, so the macro sees an edge only in a cycle that reads or writes it. A read's data holds between reads, because the macro's output changes only on a read edge. The gates' test enable is tied low: the macros are in no scan chain, so shift needs no macro clock, and the units keep their ports. Only the level's file list (``rtl_lp/files.f``), design file (``design_lp.json``), simulations and equivalence reference read ``rtl_lp/``, so every stage of the base, early-release, compact and speed-grade builds reads the same inputs as before.

The clock-tree step (``flow/cts.tcl``), with the gated macro clocks that this level and the register-file derivative turn on, takes each macro's gates off the clock net before the tree is built, and afterwards hangs both gates of a macro on the parent of its nearest leaf, side by side at the macro's clock pins, as the base hangs the macro's clock buffer. The macro so keeps about a leaf's latency, and its read and write clocks arrive together. Each macro's gates are then sized together, from ICGx2 upwards, until its clock pins see at most 50 ps of slew at SS on the placement's estimate; a buffer would follow a gate that the largest size leaves short. The clock report bounds the slew at every clock pin at 60 ps and the arrival of one macro's read and write clocks within 10 ps at every corner, because a read returns the word from before a write on the same edge.

Timing
~~~~~~

The constraints are the base's. The timing report by group (``make LEVEL=lp timing-stages``) gives, at placement, after the tree, at global route and on the final layout, the token loop, the due-slot search against its 60 ps reserve, the drain loop, the bucket memories' read into the elapsed-time subtraction at SS, and hold at the macro inputs at FF. The gates' enables come from the same logic as the macros' enables, and the drain loop, which ends at the next-pointer memory's address, has over 400 ps of slack at SS. No multicycle or false path is added, and no uncertainty, derate, port budget or reserve is widened.

Spare cells
~~~~~~~~~~~

Islands of spare cells are placed after global placement and before the scan stitch (``flow/spares.tcl``). Centres are seeded at the logic cell or pin farthest from any island until every one lies within 18 um, and each centre then moves to the mean of its cells. The 2 um left below the 20 um bar covers the legalizer's moves. Each island holds one each of INVx2, BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x1, AO22x1, AO21x1 and OA21x2, two scan flops (SDFHx1) and a tie cell. An island whose registers are mostly the calendar's or the meter's holds one more inverter, NAND2 and NOR2. The kit has no 2:1 multiplexer, so an AO22 with an inverter serves as one.

Every input of a spare is on its island's tie-low net, and every output is open. The combinational spares, the tie cells and the tie nets are kept from repair and removal. The spare flops are left free, because the tree builder must put them on a ``clk`` leaf: their data input is tied, and the stitch puts them on the scan chains, so a later change rewires only their data input and output and the scan flush covers them. The spare check (``make LEVEL=lp check-spares``) counts the spares by cell and island, finds every input tied and every output open, measures the largest distance from a logic cell to an island centre against 20 um, and counts for each unit the spares within 20 um of its cells against 40 gates and 8 flops.

Files of the level
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Level's file
     - What differs from the base
   * - Memory wrappers
     - ``rtl_lp/twm_sram_1r1w_128x64.v``, ``rtl_lp/twm_sram_1p_256x64.v``
     - a clock gate on each macro clock pin
   * - File list
     - ``rtl_lp/files.f``
     - the base's RTL with the two wrappers above
   * - Design file
     - ``design_lp.json``
     - the two wrappers above; the base's bench and run list
   * - Settings
     - ``flow/settings_lp.tcl``
     - the pins' recorded places, the spare islands, the macro gates' sizes, the timing report's groups and reserve
   * - Placement
     - ``flow/place.tcl`` with ``flow(spare_radius)`` set, ``flow/spares.tcl``
     - the spare islands between global placement and the stitch
   * - Clock tree
     - ``flow/cts.tcl`` with ``flow(macro_clock_gates)`` set
     - the macro gates hung on the leaves' parents and sized for the macro pins' slew
   * - Sign-off
     - ``signoff/twm_lp.toml``, which includes the specification's limits for the level
     - the level's design file and build folder; the power goal

Figures that move
~~~~~~~~~~~~~~~~~

Gating removes the macros' idle edges: by the counts of run 32 about 8.5 mW of the 50.8 mW remain. Gating adds 21 clock gates and the spares 693 cells with their ties, so the placed count rises by about 2%. The static drop falls with the cells' power, while the locked macro power for the drop is unchanged. The first step met the goal (run 33): 55.72 mW, of which the macros' Liberty power is 7.77 mW, with +51.7 ps of setup at SS, +10.5 ps of hold at FF and the bucket read into the elapsed-time subtraction at +49.0 ps, so the second and third steps were not taken. Had the goal been missed after three attempts at different causes, each recorded with its power by group, the miss would have stayed listed under ``twm_lp`` with the best figure and what limits it.

Metal-only change on the low-power revision
-------------------------------------------

A chip whose base layers are made with the low-power revision takes the early-release function by a change in the metal and via layers alone, as the level ``twm_lp_eco``. The change starts from the low-power revision's final routed database, rebuilt from the committed files. Its function is the early-release revision's (``eco/rtl.patch`` on the low-power sources), and its clocks, modes, budgets, outline and pins are the base's. Only signal wires and vias on M1 to M7 may change. Every cell keeps its master and place, and the clock tree, the supply grid, M8, M9 and their vias stay as they are. Timing, slew and hold are met by the choice of spares and by routing, since no cell can be sized, added or moved.

The change's registers are the early-release revision's. Seven are new (``u_calendar.early``, ``u_regs.early_en_q``, ``u_release.idle_count_q[4:0]``) and take spare scan flops, which already sit on ``clk`` leaves and in the chains. Twenty change their next state: ``limit_end_q[2][8:0]`` of the calendar's bound unit, ``rdata_q[0]``, and the drain position ``drain_slot``. Bit 9 of the limit never changes, because a limit below the no-slot value 384 steps at most to 384. The drain position takes the window's end through the gates that read ``window_end``, so the change leaves ``drain_slot``'s gates and the search as they are and moves the ten logic inputs that read ``window_end`` onto a new net that gives the highest of the window's end, one past the slot just finished and the drain position. The new logic is written on the nets that the layout has: each changed register's old next state, the registers' outputs, and a net that computes the core reset, proved by simulation over the reset synchronizer's inputs. Neither the decode of ``CTRL`` (the base reads it as zero) nor a comparison of the limit with the no-slot value exists in the netlist, so both are new gates.

The drain position is a new one-cycle loop. ``drain_slot`` feeds its own comparison with ``window_end`` and its own select, so skew cannot help it, and it is a group of its own in the timing report, reported at the spares' assignment, at global route and on the final layout, beside the token loop, the due-slot search with its 60 ps reserve (from the bitmap, the mask and the current slot's flags), the drain loop and hold at the macro inputs at FF.

Spares are given by kind, distance, load and slack. The change's logic is mapped onto the ten spare masters, timed from the measured arrival of each net that it reads to its registers' setup, less a wire margin of 150 ps, and of 600 ps for the drain position's loop, since its wires cross several islands. Each mapped gate first takes the nearest free spare of its kind, and a kind that runs out nearby is written with other kinds (an AO22 as three NAND2, an XOR as NAND2 and OA21). The places are then annealed against a delay model of each spare (its own delay, its output net's length and loads, and its input's slew). Any x1 spare that drives more than 100 um of wire or more than four loads gets a spare buffer, and the places are annealed again. The low-power layout has 22 spares within 20 um of the bound unit's registers, against the about 100 gates that its change needs (run 41), so the bound unit's change reaches islands up to 60 um away.

An exchange of spares along the worst path after routing was tried and removed, because it never raised the worst slack (run 41). With a margin of 300 ps the loop was mapped as a ripple of AO21 gates and missed by 424 ps on the routed spares, and with 600 ps it met (run 70).

Derivative with 64-word register files
--------------------------------------

The derivative ``twm_rf64`` is the low-power revision's function for a chip whose register-file set has no 128-word macro, so each 128 x 64 register file is built from two fakeregfile_64x64 halves. Its clocks, modes, port budgets, bench and power approach are the low-power revision's. Its memories, outline and floorplan are its own. It is built from the same checkout with ``LEVEL=rf64`` into ``build/rf64``, and ``power_mw`` must be at most 105.0 mW at TT: the low-power revision's 75.0 mW with the locked 3 mW of each of the ten added macros counted in.

Memory wrapper
~~~~~~~~~~~~~~

The level's wrapper ``twm_sram_1r1w_128x64`` (``rtl_rf64/``) keeps the module name and ports. Words 0 to 63 are in the lower half and words 64 to 127 in the upper half, chosen by address bit 6. Each half's read clock is gated by ``ren`` and its half of ``raddr[6]``, and its write clock by ``wen`` and its half of ``waddr[6]``, and its read and write enables are qualified the same way. A register of ``raddr[6]``, loaded only on a read, selects the read data, so the output holds the last word read between reads, as one macro's output does. The register has no reset, because the wrapper has no reset port and the units connect none. It is undefined until the first read, exactly as the macro's output is in the low-power revision, and the first read sets both. Reads and writes to different halves in one cycle are independent, and a read and a write of one address in one cycle return the old word. The configuration memory's wrapper keeps its one gate, so the level has 41 gated macro clock pins. The ten select registers join the scan chains.

Outline
~~~~~~~

The low-power revision synthesizes to 4,876 um2 of cells (run 38). The wrappers add about 100 um2: 640 select bits, which the kit builds as AO22x1 at 0.131 um2 because it has no 2:1 multiplexer, ten flops, twenty clock gates and their enables. With 5,384 um2 of macros (twenty halves of 234 um2 and the 256 x 64 memory) the core needs about 20,720 um2 at 50%. At twice as wide as tall with the base's 1.08 um core margin, that is 375 rows: a core of 204.66 x 101.25 um (20,722 um2) and a die of 206.82 x 103.41 um (21,387 um2), under the limit of 21,400 um2. 375 rows hold 50% only up to 4,977 um2 of cells, and 376 rows would give 21,499 um2, so the outline is frozen at 375 rows in the level's settings and is not sized from the netlist. The outline check's one point, about 207 um2 of cells, is the tolerance. The level synthesizes to 4,971.5 um2 of cells, 50.0% of the core with the macros.

Floorplan
~~~~~~~~~

The data flow is the base's, so the floorplan keeps its regions. The configuration memory stands on the west core edge with the meter beside it, the park buffer's and the calendar's memories stand in two rows, and the release unit and the calendar's search and drain are in the east. Each 128 x 64 memory is a pair of halves whose pin edges face one shared pin channel: the lower half mirrored with its pins east, the upper half with its pins west. The north row holds the bucket, descriptor 0, 1, 2 and 3 pairs, and the south row the bucket, free-list, next-pointer, head and tail pairs, each row from west to east, so that both bucket pairs stand next to the meter's subtraction. The rows are 28 um tall: the south row stands at y = 8.64 um above the south band and the north row at y = 66.96 um below the north band, which leaves a channel of about 30 um between them for the calendar's insert path, the park control and the meter's later stages.

The pairs start 36 um east of the core edge. Each half moves east on the site grid until its pin edge lies at least 1 um from the M5 strap pairs, as in the compact derivative, so the pin channels are 8.54 or 10.76 um wide and the rows end at x = 184.94 um, which leaves about 21 um for the east region. The channel width was set from the congestion map of the first global route (``runs/twm_rf64_congestion.png``, with the placed layout in ``runs/twm_rf64_placed.png``): the pin channels run at the usage of the regions around them, and the most congested region is the middle channel along the north row, with 37 overflowing tracks left after the router's extra iterations, so the channels were not widened. The mouth of each pin channel toward the middle channel is kept free of logic for 4.32 um, as the base keeps the mouths between its row macros. The wrappers' select gates and the units' drivers of each half sit in or beside its pin channel.

The grid keeps the base's layers and pitches, with the macro grid's M5 straps over every half's M4 rails. The level runs the base's floorplan, band and grid steps. Its settings name the pairs' placement step, ``flow/macros_pairs.tcl``, in ``flow(macro_placement)`` (see One flow for the levels below).

Clock tree and power
~~~~~~~~~~~~~~~~~~~~

The level uses the clock-tree step with the low-power revision's gated macro clocks and one setting of its own. ``flow(macro_gate_feed)`` names BUFx12f, so each macro's two gates hang behind a clock buffer of their own on the parent of the macro's nearest leaf, as the base hangs its macro buffers. The halves of a pair share their nearest leaf, and with their gates straight on the parent, as in the low-power revision, six gates on one parent left 80 ps of slew at the gates' clock pins. With a buffer a macro, every clock pin meets the 60 ps bar (53.3 ps at SS), and each half's read and write clocks arrive within 2.9 ps of each other at every corner.

Each access clocks one half, so the macros' Liberty power stays near the low-power revision's 7.77 mW. The ten added halves add their leakage (about 1.3 mW) and their locked 30 mW, so about 87 mW is expected against the goal of 105.0 mW. The static drop carries 62 mW of locked macro power, twice the base's, on the base's grid.

Timing
~~~~~~

The level reads the base's constraints. The macros' derate there (1.10 late, 0.90 early) finds the macro masters by query, so it covers the 64 x 64 master as it covers the 128 x 64 and 256 x 64 masters at the other levels. With the cells' 5% alone every read path from a half would be about 10.9 ps optimistic. Placement, the clock tree, repair, routing and sign-off all derate the halves. Synthesis alone times them with the cells' derate (``SYNTH_CELL_DERATE`` in the Makefile), because the released netlist was synthesized so, and the layout that the metal-only change is made on must rebuild byte for byte. `Gniezno-TWM open items <open_items.rst>`__ lists this as a deviation.

The select gate (about 30 ps at SS) falls on the bucket read into the elapsed-time subtraction, the descriptor read toward the release unit and the drain loop. The gate enables now carry the address bit, so the drain loop is measured to the next-pointer memory's gate enables as well as to its address pins. The timing report by group (``make LEVEL=rf64 timing-stages``) gives these groups, the token loop and the due-slot search against its 60 ps reserve at SS, and hold at the macro inputs at FF, at placement, after the tree, at global route and on the final layout. Had the bucket read fallen below about +10 ps at placement, the next steps would have been the places of the pairs, their select gates and the subtraction's first stages, then sizing, and a change to the meter's RTL, in the level's own files, only with the report that shows the need. No multicycle or false path is added, and no uncertainty, derate, port budget or reserve is widened.

Spare cells
~~~~~~~~~~~

The spare islands follow the low-power revision's rule: every logic cell within 20 um of an island, with the same kinds. The islands around the calendar's bound unit must also hold, class by class, the larger of what the early-release change there needs on the low-power layout and on this one: 44 AND-OR gates, 72 simple gates, 2 XOR gates and one flop. The spare check (``make LEVEL=rf64 check-spares``) counts the spares by class in the islands whose centres lie within 60 um of the centre of the registers that the change rewrites (``limit_end_q[2]`` and ``window_end``), which hold 69 AND-OR gates, 157 simple gates and 46 flops. Within 40 um the islands hold only 27 AND-OR and 63 simple gates, so the reach is 60 um.

Files of the level
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Level's file
     - What differs from the low-power revision
   * - Memory wrapper and macro model
     - ``rtl_rf64/twm_sram_1r1w_128x64.v``, ``rtl_rf64/fakeregfile_64x64.v``
     - two 64 x 64 halves, gated by half, and the read data select
   * - File list and design file
     - ``rtl_rf64/files.f``, ``design_rf64.json``
     - the wrapper and model above
   * - Synthesis
     - ``SYNTH_CELL_DERATE`` in the Makefile
     - the halves timed with the cells' derate alone
   * - Settings
     - ``flow/settings_rf64.tcl``
     - 375 rows, the pairs' rows and channel, the base's pin order scaled, the timing report's groups
   * - Macro placement
     - ``flow/macros_pairs.tcl``, named by ``flow(macro_placement)``
     - the pairs' placement, rounded up to the next site east
   * - Clock tree
     - ``flow(macro_gate_feed)`` in ``flow/settings_rf64.tcl``
     - a clock buffer ahead of each macro's gates
   * - Pin order
     - ``signoff/pins_rf64.csv``, written by ``make LEVEL=rf64 pin-order``
     - the base's order along every edge, in this die
   * - Sign-off
     - ``signoff/twm_rf64.toml``, which includes the specification's limits for the level
     - the level's design file, the 64 x 64 model

Figures that move
~~~~~~~~~~~~~~~~~

Synthesis gives 32,791 cells against the low-power revision's 30,983, and the final layout 43,636 against 41,471, with 21 macros and 41 gated macro clock pins. The level met every target on its first floorplan, with the clock-tree step's one change (run 49), and was signed off at the release bars in run 57: setup +55.5 ps at SS, hold +10.8 ps at FF, 87.18 mW against at most 105.0 mW, and a die of 21,387 um2 against at most 21,400 um2. Had a target been missed after three attempts at different causes, each recorded, it would have stayed listed under ``twm_rf64`` with its best figure and what limits it.

Metal-only change on the register-file derivative
-------------------------------------------------

A chip whose base layers are made with the register-file derivative takes the early-release function by a change in the metal and via layers alone, as the level ``twm_rf64_eco``, on the spare islands that the derivative carries for it. The change starts from the derivative's final routed database, rebuilt from the committed files (DEF ``9312d1ce...``, as in run 57). Its function is the early-release revision's on the derivative's sources, and its die, pins, clocks, modes, budgets and limits are the derivative's (``signoff/twm_rf64_eco.toml`` includes the specification's limits for the derivative). As on the low-power revision, only signal wires and vias on M1 to M7 may change, every cell keeps its master and place, and the clock tree, the supply grid, V7, M8, V8 and M9 stay as they are. The registers that change, the way the new logic is written on the layout's nets and its mapping onto the ten spare masters are the low-power change's. The seven new registers take these spare flops, which the sign-off configuration's frozen table lists by name:

.. list-table::
   :header-rows: 1

   * - Register
     - Spare flop
   * - ``u_calendar.early``
     - ``spare_i35_flop_1``
   * - ``u_regs.early_en_q``
     - ``spare_i00_flop_1``
   * - ``u_release.idle_count_q[0]``
     - ``spare_i43_flop_1``
   * - ``u_release.idle_count_q[1]``
     - ``spare_i43_flop_0``
   * - ``u_release.idle_count_q[2]``
     - ``spare_i39_flop_1``
   * - ``u_release.idle_count_q[3]``
     - ``spare_i38_flop_1``
   * - ``u_release.idle_count_q[4]``
     - ``spare_i39_flop_0``

One stage for both changes
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-rf64`` runs the low-power change's stage (``flow/lp_eco.mk``) with ``LEVEL=rf64``, from ``build/rf64/final`` into ``build/rf64_eco``. The stage takes what differs from the level. The level's design file and file list give the patched copy its folders (``rtl_lp/`` and ``rtl_rf64/``) and keep the 64 x 64 model out of synthesis, the early-release patches may touch only ``rtl/`` and ``tb/``, and the macro views and the macro clock test (its bind and 41 pins) follow the level. The few figures that differ between the two changes (the loop margin, each unit's reach and the repeaters' loads) stand once in ``flow/lp_eco.mk``, and the drain-position group of the timing report in ``flow/settings_rf64_eco.tcl``. Every target of the low-power change has a counterpart for this one (``eco-rf64-equiv``, ``timing-stages-rf64-eco``, ``own-checks-rf64-eco``, ``signoff-rf64-eco`` and the rest). The stage used to be bound to the low-power folders (`design review <design_review.rst>`__, row F3). The low-power change rebuilds byte for byte through the shared stage (DEF ``85da6312...``, run 59), so its signed-off layout stands.

Feasibility and reach
~~~~~~~~~~~~~~~~~~~~~

The change maps onto 149 cells (32 AND2, 21 AO21, 13 AO22, 31 INV, 11 NAND2, 9 NOR2, 19 OA21, 11 OR2 and two XOR2). Before it assigns any spare, the assignment writes the feasibility table (``build/rf64_eco/map/feasibility.rst``), which counts each unit's cells by class against the free spares within 20, 40 and 60 um of the unit's registers (run 70):

.. list-table::
   :header-rows: 1

   * - Unit and class
     - Needed
     - Free within 20 um
     - 40 um
     - 60 um
   * - bound, AND-OR
     - 44
     - 6
     - 21
     - 51
   * - bound, simple
     - 62
     - 10
     - 50
     - 118
   * - bound, XOR and flops
     - 2 and 1
     - 2 and 4
     - 7 and 14
     - 17 and 34
   * - registers, AND-OR, simple and flops
     - 4, 16 and 1
     - 6, 10 and 4
     - 21, 44 and 14
     - 29, 64 and 19
   * - release, AND-OR, simple and flops
     - 5, 14 and 5
     - 3, 5 and 2
     - 24, 49 and 16
     - 52, 119 and 35

The bound unit's AND-OR and simple cells fall short within 40 um, so its reach is 60 um. The registers and release units reach 40 um, and cells shared between units or repeating long nets 60 um.

Drain-position loop
~~~~~~~~~~~~~~~~~~~

The drain position is the change's one-cycle loop, as on the low-power layout, and it is reported at the assignment on the placement's estimate, after the incremental global route and on the final extraction (``make timing-stages-rf64-eco``). The mapping keeps a margin of 600 ps for the wires between islands on the loop. The island distances bound that margin only loosely, at 25 to 115 ps for each island crossed, so it is an empirical bound, set on the routed loop of the low-power change (run 70). A repeater takes at most six loads, split by position, and the change repeats once more after the last refinement, as run 59 found for the change that this one replaces. After assignment the loop's 69 cells lie in 18 islands, because the calendar lies partly in the middle channel and partly in the east region. On the flow's extraction at SS the loop has +13.6 ps, which is the change's worst setup path, and hold at FF has +11.4 ps.

Figures that move
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
     - Change (run 59)
   * - Placed cells
     - 43,636
     - 43,636, none added, moved or resized
   * - Unused spare cells
     - 729 in 52 islands
     - 591 in 52 islands, 138 used
   * - Masks
     - (base)
     - M1 to M7 and V1 to V6 change
   * - Power on the sustained workload at TT
     - 87.18 mW (run 57), goal 105.0 mW
     - 87.19 mW (run 66b)

The rise is 0.01 mW, small against the goal's 17.8 mW of room. The integration notes list the spares that are left in each island.

One flow for the levels
-----------------------

Every level runs the same flow steps. A step takes what differs between levels from the level's settings or finds it in the design by query. The arrangement of the macros is the one part that a level chooses by name, because the arrangement is the level's design.

.. list-table::
   :header-rows: 1

   * - Item
     - How the step finds what differs
   * - Macro derate
     - ``constraints/twm_io.sdc``, which every level's constraints read, derates the masters of the design's macro instances, found by the Liberty memory group that the 128 x 64, 64 x 64 and 256 x 64 views all carry. Each design file lists only its main mode's constraints file.
   * - Macro placement
     - ``flow/floorplan.tcl`` sources the step that ``flow(macro_placement)`` names: ``flow/macros_rows.tcl`` for single macros in two rows (the default) or ``flow/macros_pairs.tcl`` for facing pairs of halves (the register-file derivative). Both take the macro size, pin side, facing, strap clearance and on-track placement from ``flow/macro_procs.tcl``.
   * - Channel mouths
     - ``flow/bands.tcl`` keeps a mouth free of logic wherever a macro's pin edge faces its neighbour in the row, which gives six mouths in the base and ten in the register-file derivative.
   * - Power grid
     - ``flow/pdn.tcl`` builds the macro grid for the macro masters that it finds in the block.
   * - Clock tree
     - ``flow/cts.tcl`` serves every level. It hangs each macro on the register tree through a buffer, or where ``flow(macro_clock_gates)`` is set (the low-power revision and the register-file derivative) through the macro's own clock gates, sized for the macro pins' slew. ``flow(macro_gate_feed)`` names a buffer ahead of each macro's gates. It is empty in ``flow/settings.tcl`` and BUFx12f in ``flow/settings_rf64.tcl``, because the existing ``flow(macro_clock_buffer)`` is set for every level and would add eleven buffers to the low-power layout.
   * - Derate report
     - ``make derate-report`` runs in every level's own checks, and its bad case in every level's ``check-cases``.

Each arrangement keeps its own snapping rule. The rows round a macro's x to the nearest site and the pairs round it up to the next site east, before the strap clearance moves it further. Either rule applied to the other arrangement moves released macros by a site (`design review <design_review.rst>`__, row F1).

The memory models stay one file per macro size, as a memory compiler writes them.

Every released level's final DEF must stay byte-identical to release 1.6's. For the low-power revision and the register-file derivative this is a hard gate, because the metal-only changes are made on their base layers. For the other levels, a shared step that changed the DEF would mean signing the level off again at the release bars, with a run record of the difference and its cause. The working checkout's rebuild at commit 171acb3, at 8 threads, gave all seven DEFs byte-identical:

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF, SHA-256
   * - base
     - ``76b61edc...``
   * - early release
     - ``7586ca90...``
   * - compact derivative
     - ``9b596102...``
   * - speed grade
     - ``4deb5097...``
   * - low-power revision
     - ``76e7df9b...``
   * - metal-only change
     - ``85da6312...``
   * - register-file derivative
     - ``9312d1ce...``

To keep the derivative's netlist, its synthesis times the 64 x 64 halves with the cells' derate alone, while every later stage derates them as macros (see Timing under Derivative with 64-word register files).
