Gniezno-TWM interface
=====================

This page gives what is seen at the ports and registers of ``twm_top``, fully enough to verify the block from. The function behind it is in the specification (:doc:`plan`).

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Default
     - Range
     - Meaning
   * - ``L0_SLOTS``
     - 384
     - 128 to 384, a multiple of 64
     - level-0 slots; sets the horizon only
   * - ``SCAN_CHAINS``
     - 9
     - 9
     - scan chains, eight on ``clk`` and one on ``hclk``

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low, held high during scan shift
   * - ``hclk``
     - in
     - 1
     -
     - west
     - AHB-Lite clock, 500 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - west
     - AHB-Lite reset, active low, held high during scan shift
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - west
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - ``clk`` (bits 7:0), ``hclk`` (bit 8)
     - west
     - scan chains, used in ``shift`` only
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - in, in, out
     - 1, 64, 1
     - ``clk``
     - west
     - descriptor ingress
   * - ``rel_valid``, ``rel_data``, ``rel_ready``
     - out, out, in
     - 1, 64, 1
     - ``clk``
     - east
     - release to transmit DMA
   * - ``ts_now``
     - in
     - 48
     - ``clk``
     - east
     - time in nanoseconds
   * - ``ptn_data``, ``ptn_side``, ``ptn_credit``
     - in, in, out
     - 512, 64, 16
     - ``clk``
     - north
     - pass-through bus and credit return, north side
   * - ``pts_data``, ``pts_side``, ``pts_credit``
     - out, out, in
     - 512, 64, 16
     - ``clk``
     - south
     - pass-through bus and credit return, south side
   * - ``ahb_*``
     - 
     - 
     - ``hclk``
     - west
     - AHB-Lite slave: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready`` in; ``hreadyout``, ``hresp``, ``hrdata[31:0]`` out

Descriptor ingress and release
------------------------------

Both links transfer on a rising edge of ``clk`` at which valid and ready are both high. ``desc_ready`` and ``rel_valid`` come from registers. ``rel_valid`` never falls, and ``rel_data`` never changes, until the transfer is taken. ``desc_valid`` may fall without a transfer. ``rel_ready`` may change in any cycle.

``desc_ready`` is low while any of the following holds: the core is in reset or the initialization sweep runs; no park-buffer reservation is left (512 descriptors accepted and neither passed nor freed); the passed queue or the insert queue could not take every descriptor in the block ahead of it; a page change or cascade is pending; the horizon hold is full; a configuration access or refresh takes the meter's cycle. A passed-queue credit returns when its descriptor moves into the two-entry output buffer, so with ``rel_ready`` low at most 18 conforming descriptors are accepted. A descriptor of a flow whose bucket holds enough tokens, with no entry of that flow in the calendar, appears on ``rel_data`` unchanged within 10 cycles of its transfer when the release link is free. Every accepted descriptor leaves exactly once, unchanged, unless a core reset intervenes. Within one flow, descriptors leave in the order they arrived. Across flows the order is free.

In the base revision, and in the early-release revision while ``EARLY_EN`` is clear, a parked descriptor never leaves before its final tick (see the specification, section Metering) has been reached by ``ts_now[47:6]``. When ``rel_ready`` is high it is offered on ``rel_valid`` on the 10th ``clk`` edge after the first edge that samples its final tick on ``ts_now[47:6]``, but not before the 24th edge after its transfer. Each other slot that the drain opens first delays it by up to two cycles, and each descriptor offered ahead of it by one cycle. While eight or more parked descriptors wait in the insert queue, each insert that takes the calendar's tail port first delays it by one cycle. A page change delays it by the page stop, the cascade (up to 512 cycles), the settle cycles, which end when the insert steps have been empty for seven cycles, and the inserts queued meanwhile for slots up to its own.

Early release
~~~~~~~~~~~~~

In the early-release revision you can set ``EARLY_EN`` (``CTRL`` bit 0) to let a parked descriptor leave up to one tick before its final tick. It never leaves before ``ts_now[47:6]`` has reached its final tick minus one. The block takes such an early step only after ``rel_valid`` has been low for 16 consecutive cycles with ``EARLY_EN`` set. A cycle with ``rel_valid`` high, with or without a transfer, starts the count again from 0, and so do a core reset and a write that clears ``EARLY_EN``. An ``hresetn`` reset leaves the count running.

An early step starts the calendar slot of the next tick, and every descriptor in that slot then leaves, even though the link is busy again after the first one. When the slot is occupied and nothing else is due, the first of them is offered on ``rel_valid`` eight ``clk`` edges after the end of the 16th idle cycle at the earliest. The step can still start up to four edges after ``rel_valid`` rises again, so an early descriptor can be offered up to eight edges after the first busy cycle, and up to seven edges after the core executes a write that clears ``EARLY_EN``. A ``CTRL`` write is not a configuration access: it takes effect at once, also during the initialization sweep, and never stalls ingress. To tell the revisions apart, write 1 to ``EARLY_EN`` before traffic starts, read it back (the base revision reads 0), and write 0 again unless you want early release. No early step is taken in the last tick of a calendar page, while ``STATUS.CASCADE`` is set, or for a slot that a descriptor still on its way into the calendar will join. Order within a flow is kept as in the base revision.

Timestamp
---------

``ts_now`` must not decrease, and must advance by at most 64 ns (one tick) per ``clk`` cycle while ``rst_n`` is high. A real nanosecond counter advances by about 1.1 ns per cycle. A larger step can make a parked descriptor's slot due before the search bound covers it, so the order within its flow could be lost. Over any 2^24 cycles in which the meter advances (every cycle outside a reset, the initialization sweep and a horizon hold), ``ts_now`` must also advance by less than 2^19 ticks (33.5 ms), as a nanosecond counter does with ``clk`` above 500 MHz. The refresh sweep visits each flow once in that time, and ticks are compared modulo 2^20. With a faster timestamp, the next descriptor of an idle flow can see a stale calendar entry as far ahead, which holds the whole port, or a full bucket as almost empty. While ``rst_n`` is low, ``ts_now`` may change freely. It is sampled on every rising edge of ``clk``. A descriptor is metered with the tick that ``ts_now`` showed two or three edges after its transfer, or, when a horizon hold stalls the block in between, on the edge at which it moves on (the meter tick, specification section Units and formats).

Pass-through
------------

``pts_data`` and ``pts_side`` equal ``ptn_data`` and ``ptn_side`` delayed by exactly two ``clk`` edges. ``ptn_credit`` equals ``pts_credit`` delayed by exactly two edges. The stages have no reset and keep running through a core reset. Their value before the second edge after power-up is unknown.

AHB-Lite slave
--------------

The slave takes word accesses (``hsize`` = 2, ``haddr[1:0]`` = 0) with ``htrans`` NONSEQ or SEQ while ``hsel`` and ``hready`` are high. Every access has at least one wait state, because it crosses to the core and back. Other sizes or misaligned addresses get an ERROR response (two cycles, ``hresp`` high, ``hreadyout`` low then high) and change nothing. IDLE and BUSY transfers get a zero-wait OKAY. An address that is not in the table below reads 0 and ignores writes, with OKAY.

The slave sees the core reset through a two-flop synchronizer on ``hclk``, so it sees ``rst_n`` fall and rise two ``hclk`` edges late. An access whose address phase is taken while the slave sees the core in reset ends with ERROR. That covers every access during a core reset and those on the first and second ``hclk`` edges after ``rst_n`` rises, so an access in the first cycle after the core reset ends gets ERROR and one from the third edge on gets OKAY. An access in progress when the slave sees the core reset begin ends with ERROR, unless the core's response has already reached the slave, in which case it ends OKAY with that response. A write cut by the core reset may or may not have taken effect. ``hresetn`` drops an access in progress without a response, since the master is in reset too. The master must not start an access before the third ``hclk`` edge after ``hresetn`` rises, since the interconnect may drive ``ahb_hready`` high from another slave. ``ahb_hreadyout`` is low until then, and an access started earlier ends OKAY and has no effect (a read returns 0). After the core reset ends, configuration accesses wait (with ``hreadyout`` low) until the initialization sweep is done.

Registers
---------

All registers are 32 bits, in the core domain. Unused bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x7477_0100 + ``L0_SLOTS``
     - bits 31:16 0x7477, bits 15:0 0x0100 plus ``L0_SLOTS``
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``EARLY_EN`` (early release enable). Read-write in the early-release revision. In the base revision it reads 0 and ignores writes.
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``INIT_DONE``; bit 1 ``HOLD_SEEN`` (sticky, write 1 to clear); bit 2 ``CASCADE`` (page change or cascade in progress); bit 3 ``PARK_FULL`` (no reservation left); bits 25:16 reservations in use (descriptors accepted and neither passed nor freed, 0 to 512)
   * - 0x00C
     - ``HOLD_COUNT``
     - RO
     - 0
     - descriptors that waited in the horizon hold
   * - 0x010
     - ``ADMIT_COUNT``
     - RO
     - 0
     - descriptors accepted
   * - 0x014
     - ``PASS_COUNT``
     - RO
     - 0
     - descriptors that passed
   * - 0x018
     - ``PARK_COUNT``
     - RO
     - 0
     - descriptors that parked
   * - 0x01C
     - ``RELEASE_COUNT``
     - RO
     - 0
     - descriptors transferred on the release link
   * - 0x020
     - ``CFG_FLOW``
     - RW
     - 0
     - bits 7:0 flow for configuration access
   * - 0x024
     - ``CFG_LO``
     - RW
     - 0
     - write: stage bits 31:0 of the word. Read: read the word of ``CFG_FLOW`` from memory, return bits 31:0 and keep bits 63:32 for ``CFG_HI``
   * - 0x028
     - ``CFG_HI``
     - RW
     - 0
     - write: store {written value, staged low half} at ``CFG_FLOW``. Read: bits 63:32 kept by the last ``CFG_LO`` read
   * - 0x02C
     - ``TICK``
     - RO
     -
     - bits 19:0 the tick register
   * - 0x030
     - ``PAGE_BASE``
     - RO
     -
     - bits 19:0 the calendar's page base. After a core reset it holds ``ts_now[25:6]`` as sampled on the last ``clk`` edge at which ``rst_n`` was low, which need not be a multiple of ``L0_SLOTS``. It moves on by ``L0_SLOTS`` at each page change.

Counters count modulo 2^32 and clear only with the core reset.

``ID`` is the same in both revisions. To tell them apart, write 1 to ``EARLY_EN`` and read ``CTRL`` back, which gives 0 in the base revision. A write to ``CTRL`` takes effect on the ``clk`` edge at which the core executes it, before the response reaches the slave.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Configuration write or read against the meter's read of the same or another flow
     - The access takes the next cycle in which M1 is empty, stalling ingress for one cycle. Descriptors metered before it see the old word, after it the new word, never a mix.
   * - Two register writes of ``CFG_LO`` before a ``CFG_HI`` write
     - The later low half is stored.
   * - ``CFG_HI`` write with no ``CFG_LO`` write since the last commit
     - The staged low half from before is used again.
   * - Two parked descriptors into one list in back-to-back cycles
     - Both are linked, in the order they were metered.
   * - An insert against a drain start on one slot
     - Cannot happen: inserts target ticks at least two past the current tick, and the drain works only below every pending insert and, in the base revision, up to the current tick. The early step lets the drain work one slot further, which still falls short of every insert that the search bound does not yet hold (specification, section Search window and tick guard).
   * - ``rel_valid`` high in place of the 16th idle cycle (early-release revision)
     - No early step. The idle count starts again from 0.
   * - A write that clears ``EARLY_EN`` while an early slot is being released
     - Every descriptor of that slot still leaves. No early step starts later than the third ``clk`` edge after the core executes the write.
   * - A write of 1 to ``EARLY_EN`` while it is set
     - No change. The idle count goes on.
   * - A core reset while the idle count runs
     - ``EARLY_EN`` and the count are cleared. You must set ``EARLY_EN`` again after ``INIT_DONE``.
   * - An ``hresetn`` reset while the idle count runs
     - ``EARLY_EN`` and the count are unchanged. A ``CTRL`` write cut by the reset may or may not have taken effect.
   * - An early step against a later descriptor of the same flow
     - The later descriptor leaves after every parked descriptor of its flow, whether it passes or parks.
   * - A cascade against a parked descriptor due in the new page
     - The parked descriptor waits in the insert queue until the cascade ends, and is linked after the cascaded entries.
   * - A descriptor when the park buffer is full
     - ``desc_ready`` is low from the edge after the 512th reservation, so the descriptor is not accepted. The same holds for the 16 passed-queue and 16 insert-queue credits.
   * - A wait beyond the horizon
     - Horizon hold: admission stalls until the page base has moved far enough; ``HOLD_COUNT`` and ``HOLD_SEEN`` record it. With two held descriptors, each enters the calendar once its own tick fits, and admission resumes when both have.
   * - A configuration access during a horizon hold
     - It waits, with ``ahb_hreadyout`` low, until the hold ends.
   * - An AHB-Lite access during or cut by a core reset
     - ERROR response, unless the core's response reached the slave before the slave saw the reset (then OKAY with that response); a cut write may or may not have taken effect.
   * - An AHB-Lite access in the first cycle after ``rst_n`` ends
     - ERROR on the first and second ``hclk`` edges after ``rst_n`` rises, OKAY from the third.
   * - An AHB-Lite access in the first cycle after ``hresetn`` ends
     - The master must not start an access before the third ``hclk`` edge after ``hresetn`` rises. ``ahb_hreadyout`` is low until then, and an access started earlier ends OKAY and has no effect.
   * - A descriptor in the first cycle after ``rst_n`` ends
     - Not accepted. ``desc_ready`` rises 259 ``clk`` edges after the first edge that samples ``rst_n`` high, when the initialization sweep is done.
   * - A release transfer on the edge at which the core reset takes effect
     - Completed: ``rel_valid`` was high before that edge.
   * - A descriptor transfer on the edge at which the core reset takes effect
     - Taken by the link and lost with the reset.
