Protocol models
===============

The order within a flow rests on one test in the meter: a flow has an entry in the calendar while its last parked tick is valid and at or after the drain position. Two Murphi models check that this test, the calendar's tables and the release merge keep every descriptor, release it once and keep each flow in order. The entry model (``model/entry.m``) treats the meter, the insert path, the drain, the page change and the release unit as units that take one step at a time in any interleaving. The calendar model (``model/calendar.m``) steps the same units one clock cycle at a time, with the tables, registers, stalls and bypasses of the specification (section Calendar). A second top of the calendar model checks the early-release revision (see `Early-release revision`_).

Running the models
------------------

You need the ``rumur`` package (``apt-get install rumur``) and a C compiler. Add ``include model/model.mk`` to the top-level Makefile, then run:

.. code-block:: sh

   make model

The script ``model/run_models.sh`` builds each model and each of its fault variants in ``build/model/`` (set ``MODEL_BUILD`` to change it), compiles the checkers with ``-O2 -mcx16``, runs them on 4 threads (``MODEL_THREADS``) with a limit of 300 s each, and prints one line per run. It ends with ``N passed, N failed`` and exits non-zero on any failure. A run passes when the specified design shows no error and each fault variant fails with its expected error. A missing tool fails the run. Every log, with its counterexample trace, stays in ``build/model/NAME.log``. The models are not run in CI.

Entry model
-----------

Each rule of the entry model is one step of one unit, and a step that meets a state its unit does not expect raises an error.

.. list-table::
   :header-rows: 1

   * - Rule
     - Step
     - Unexpected
   * - descriptor
     - M5 tests for an entry against the drain position and decides, and a passed descriptor goes to the release queue
     -
   * - final tick
     - M8 computes ``max(t + wait, lp if entry, tick_now + 2)``, writes the bucket back and sends the descriptor to the insert queue or the horizon hold
     - insert queue overflow
   * - refresh
     - length 0 through M5 and M8, offset 0 when the last parked tick is behind ``t_last``
     -
   * - choose list
     - insert steps 1 and 2 take an entry and choose the list against the page base
     - no free entry
   * - write list
     - insert step 3
     - a level-0 slot behind the drain position or being drained, a list chosen against another page base, a level-1 list after its cascade
   * - search, expire
     - due-slot search below every pending insert, then one entry at a time to the release queue
     - a free entry, a slot not yet due
   * - page end, move base, cascade
     - stop the insert queue, move the base once insert steps 1 to 3 are empty, cascade one entry at a time
     -
   * - hold to queue
     - a held descriptor enters the insert queue as the youngest entry once its tick fits
     -
   * - release
     - one descriptor leaves
     - a descriptor that is not the oldest of its flow in the block

The release queue holds passed and expired descriptors in one list in the order in which they entered, which is what the oldest-first merge gives.

Calendar model
--------------

The calendar model has one rule, a clock cycle, with three inputs: the ingress action (none, a descriptor of either flow that conforms or parks with a chosen wait, or a refresh of flow 0), whether the tick register advances, and ``rel_ready``. Every unit reads the state from the start of the cycle and writes the state for the next one.

.. list-table::
   :header-rows: 1

   * - Part
     - Modelled as
   * - Meter
     - M5 (entry test with forwarding from M8) and M8 (final tick and write-back), one cycle apart, with the last parked tick, its valid bit and the offset-0 rule
   * - Ingress
     - reservation count, passed queue room, insert queue room, low during a page change or a full horizon hold
   * - Insert queue and horizon hold
     - a FIFO of final ticks. The hold stalls the meter and is retried in every cycle.
   * - Insert steps 1 to 3
     - stage registers. Step 2 reads the tail and the bitmap bit, bypassed from step 3 for the same list, and waits while the drain reads a tail.
   * - Tables
     - head, tail and next fields with their 7-bit ticks, descriptors, level-0 and level-1 bitmaps, never-used counter, free FIFO
   * - Bound register
     - loaded each cycle with the lowest level-0 slot of the pending inserts (queue, hold, steps 1 to 3), used by the next cycle's search
   * - Drain
     - search with the same cycle's bitmap update, head and tail read, and a walk of one entry per cycle with an expired-queue place
   * - Page change
     - stop, move the base when steps 1 to 3 are empty, read the level-1 head and tail, cascade through the insert path, then one settle cycle
   * - Release
     - passed and expired queues merged in order of entry, one descriptor per cycle while ``rel_ready`` is high

Checks
------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - an invariant that every entry is free (never used or in the free FIFO), in an insert step, or in exactly one list whose bitmap bit is set, walked from the drain or cascade pointer where one is active. A second invariant checks that the reservations cover the entries in use.
   * - Data
     - each descriptor carries its flow and its age, which is the number of older descriptors of its flow still in the block. A descriptor must leave with age 0, and every later one of its flow is then aged by one, so a loss, a copy or a changed descriptor is caught at the release.
   * - Order within a flow
     - the same age check
   * - No early release
     - a descriptor is linked exactly into the slot of its final tick, and the drain reads a slot only once the tick register has reached it (in the early-release top, once the tick register is at most one tick short of it)
   * - Drain position
     - an invariant that the drain position is at most one tick past the tick register, or two in the early-release top. The meter counts a park in M6 to M8 as an entry without a compare because of this bound.
   * - Deadlock
     - the checker's deadlock search, and a liveness property that from every reachable state a state can be reached with the block empty (entry model) or with a descriptor leaving or queued to leave (calendar model)

The second liveness property is weaker because proving that the calendar model can always empty took several minutes. It still finds every hang of the insert path or the drain, since a hang stops all releases. A descriptor in the release queue counts as leaving, because it leaves in the next cycle with ``rel_ready`` high. That changes no result and shortens the proof.

Sizes and what they leave out
-----------------------------

.. list-table::
   :header-rows: 1

   * - Size
     - Entry model
     - Calendar model
     - Block
   * - Flows
     - 2
     - 2
     - 256
   * - Level-0 slots (``L0_SLOTS``)
     - 2
     - 3
     - 256
   * - Level-1 pages
     - 1
     - 1
     - 64
   * - Park entries
     - 2
     - 2
     - 512
   * - Insert queue
     - 2
     - 2
     - 16
   * - Passed, expired queue
     - 3 shared
     - 1, 1
     - 16, 4
   * - Wait in ticks
     - 0 to 2
     - 0 to 3 (0 to 2 in the early-release top)
     - 0 to 65,535

Every tick is held relative to the page base, and the model moves all ticks back by one page when the base moves, so time runs without end in a finite state space. The tick register stops one page past the base until the page can change. Idle fields are undefined so that they add no states.

The cut-down leaves out the following:

* The meter stages M0 to M4, M6, M7 and M9 to M11. The models take forwarding as exact, as the specification (section Pipeline) states it, and do not check the forwarding paths.
* Token arithmetic. Whether a descriptor conforms, and its wait, are free choices in every cycle, which covers every bucket state.
* The lag of the meter tick behind the tick register after a horizon hold. The meter tick is the tick register.
* Configuration access, the refresh schedule (a refresh can happen in any idle cycle), resets and the clock crossing.
* More than one level-1 page, so the ring start of the level-1 lists is not exercised.
* The two-entry output buffer and the free FIFO prefetch register.
* Modular 20-bit ticks. The models use plain integers, so the 2^19 limit is not checked.

Decisions
---------

The specification leaves these points open. The models use the choice in the second column, and the RTL must do the same.

.. list-table::
   :header-rows: 1

   * - Point
     - Choice in the models
   * - When the bound register is loaded
     - in every cycle, from the pending inserts in that cycle's registers, so it sees a new insert one cycle after M8. The floor of ``tick_now + 2`` covers that cycle.
   * - Drain position after a slot
     - one past the slot, from the cycle after its tail entry is read; while idle, one past the last slot searched, never past ``L0_SLOTS`` and never back within a page
   * - Drain position after a base move
     - the new page base
   * - Insert queue room
     - ``desc_ready`` is low while the insert queue could not take every descriptor in the skid buffer and M0 to M8 (see Findings)
   * - Drain start after a base move
     - not before the cycle after the level-1 head and tail read, so that the bound register holds the queued inserts against the new base
   * - Drain start after a cascade
     - one settle cycle after the last cascade step enters insert step 1 (see Findings)
   * - Refresh with an entry
     - keeps the valid bit and stores offset 0 when the last parked tick is behind the new ``t_last``

Early-release revision
----------------------

Variants 11 to 15 of the calendar model check the early-release revision (specification, section Early-release revision). They differ from the base model in three ways:

* The end of the search window follows the tick register through ``LAG`` registers. The model's bound register holds every insert that M8 decided two or more cycles earlier, so a lag of two matches it, in the same way as the block's five-cycle limit lag matches its five cycles from M8 to the search mask.
* A fourth input, ``early``, stands for the calendar's register of that name. It is a free choice in every cycle in which the drain searches, which covers every pattern of ``EARLY_EN`` writes and idle counts, and the resets that clear them. While it is set, the window reaches ``EARLY_SLOTS`` slots past the lagged tick, but never past the page.
* ``GUARD`` is the tick guard K. With K above 0 the step also waits until the tick register has held its value for K cycles.

The early-release top keeps every check of the base model and adds an assertion that no slot is read more than one tick before it is due, the drain-position invariant at two ticks, and three covers (an early slot drained, an early slot drained while an insert into the page is pending, and the last slot of a page drained early).

.. list-table::
   :header-rows: 1

   * - Variant
     - ``LAG``
     - K
     - ``EARLY_SLOTS``
     - Expected
   * - early
     - 2
     - 0
     - 1
     - no error
   * - early_short_lag
     - 1
     - 0
     - 1
     - no error
   * - early_no_lag
     - 0
     - 0
     - 1
     - out of order within a flow
   * - early_no_lag_guard
     - 0
     - 1
     - 1
     - no error
   * - early_two_slots
     - 2
     - 0
     - 2
     - out of order within a flow

The runs fit one rule. With B cycles from M8's decision to the search mask, the early step needs a tick guard of ``K = B - 1 - LAG`` cycles, and none where that is 0 or less. The model has B = 2, so it needs K = 1 without a lag and no guard with a lag of one or two. The block has B = 5 and a lag of five, so it needs no guard, with one cycle to spare (specification, section Search window and tick guard). A window two slots past the lagged tick fails, because an insert that M8 decides against the window's own tick can target the second slot, so the step has no slot to spare.

Besides what the base model leaves out, the early-release top leaves out the following:

* The idle count and ``EARLY_EN`` themselves, which the free input covers.
* The horizon hold. Waits run from 0 to 2 ticks, so that each run stays under five minutes, and no final tick then lies beyond the horizon. A held descriptor does not clip the window and stalls only admission.
* The block's latencies. The model's bound is one register behind its sources instead of four, and its lag is two cycles instead of five. The check rests on how the lag compares with the bound, which the model keeps.

Results
-------

Results of one ``make model`` run on 3 threads, 19 minutes in all, with 22 passed and 0 failed. The specified design passes both models, in both revisions. Every variant is the specified design with one change, and fails as shown. The early-release variants are described above.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - States
     - Time
     - Result
   * - entry spec
     -
     - 11,935,594
     - 205 s
     - no error, all covers hit
   * - entry old_raise
     - no floor at M8, the insert path raises the tick, no bound (R1)
     - 12,973
     - 0 s
     - out of order within a flow
   * - entry stale_raise
     - as old_raise, raised against a copy of the drain position that arrives late (R9)
     - 6,090
     - 0 s
     - link into a slot passed or being drained
   * - entry no_reserve
     - ``desc_ready`` low only while no entry is free (case 1), one entry
     - 6,585,078
     - 134 s
     - liveness violated
   * - entry page_no_wait
     - base moves with an insert in flight (case 3)
     - 46,405
     - 0 s
     - link into a level-1 list after its cascade
   * - entry offset_clear
     - refresh clears the valid bit instead of storing offset 0 (case 4)
     - 62,495
     - 0 s
     - out of order within a flow
   * - calendar spec
     -
     - 992,682
     - 73 s
     - no error, all covers hit
   * - calendar old_raise
     - as entry old_raise (R1)
     - 7,583
     - 0 s
     - out of order within a flow
   * - calendar raise_writeback
     - insert path raises against the drain registers and returns the raise to the bucket, floor kept, no bound (R9)
     - 3,959
     - 0 s
     - insert meets the drain
   * - calendar no_bound
     - search ignores pending inserts
     - 7,144
     - 0 s
     - insert meets the drain
   * - calendar floor_one
     - floor ``tick_now + 1``
     - 7,233
     - 0 s
     - out of order within a flow
   * - calendar no_reserve
     - as entry no_reserve (case 1), one entry
     - 172,472
     - 13 s
     - liveness violated
   * - calendar page_no_wait
     - as entry page_no_wait (case 3)
     - 9,588
     - 0 s
     - ownership invariant
   * - calendar offset_clear
     - as entry offset_clear (case 4)
     - 16,163
     - 0 s
     - out of order within a flow
   * - calendar tick_jump
     - the tick register may advance by two ticks in one cycle
     - 12,431
     - 1 s
     - out of order within a flow
   * - calendar queue_unchecked
     - ``desc_ready`` ignores the insert queue, one queue place
     - 1,281
     - 0 s
     - insert queue overflow
   * - calendar cascade_early
     - drain starts in the cycle after the last cascade step
     - 24,790
     - 0 s
     - insert meets the drain
   * - calendar early
     - early-release revision as specified (lag 2, no guard)
     - 1,425,468
     - 155 s
     - no error, all covers hit
   * - calendar early_short_lag
     - lag 1, no guard
     - 918,804
     - 98 s
     - no error
   * - calendar early_no_lag
     - window end from the current tick, no guard
     - 4,737
     - 1 s
     - out of order within a flow
   * - calendar early_no_lag_guard
     - window end from the current tick, guard of one cycle
     - 842,941
     - 92 s
     - no error
   * - calendar early_two_slots
     - lag 2, window two slots past the lagged tick
     - 5,841
     - 0 s
     - out of order within a flow

The checker is multithreaded, so a failing variant can report a different trace from run to run, and the script accepts either symptom of its fault. In the tick_jump run, for example, an earlier run reported the late insert and this one the order violation. On 3 threads the entry stale_raise variant has also reported the order violation instead of the late link, so the script accepts both there too.

Review cases
~~~~~~~~~~~~

R1 and R9 fail in both models with the old insert path and pass with the specified one. Case 1 (a parked descriptor due first with no free entry) hangs with the old park-buffer rule and passes with the reservation rule. Case 3 (an insert in flight at a page change) and case 4 (offset 0 with the valid bit kept) pass as specified and fail with the change shown. Case 2 (a wait beyond the horizon) passes, and the covers show that the hold fills and empties. No change to the hold was found that breaks order. A held descriptor always enters a later page than every descriptor already queued, so its place in the queue does not matter, and an earlier run of the entry model in which it entered at the head of the queue also passed.

Findings
--------

Three points in the specification are wrong or incomplete. Each has a counterexample in the calendar model and a directed test.

Timestamp steps. The interface description lets ``ts_now`` advance by up to 2^19 ticks between two cycles. The floor ``tick_now + 2`` protects a new insert only while the tick register moves by at most one tick per cycle. In one tick_jump trace, M8 computes tick 2 at tick 0, the tick register steps to 2 in the same cycle, and the search, whose bound register does not yet hold the insert, moves the drain to slot 3. A conforming descriptor of the same flow then passes and leaves first, and the parked one is linked behind the drain. The tick register should follow ``ts_now[25:6]`` by at most one tick per cycle, as the meter tick does, or the interface should limit ``ts_now`` to 64 ns per cycle.

Insert queue room. Nothing holds ``desc_ready`` low for the insert queue. The queue stops issuing during a page change and loses a cycle each time the drain reads a tail, while parked descriptors arrive at one per cycle, so it overflows. With 512 reservations and 16 places, a burst of parking during a backlog of single-entry slots fills it in about 48 cycles. ``desc_ready`` should be low while the insert queue could not take every descriptor in the skid buffer and M0 to M8, in the same form as the passed queue rule.

Cascade end. The specification lets the drain start the new page when the cascade ends. If that is the cycle after the last cascade step enters insert step 1, the bound register, loaded from the previous cycle, does not hold that entry's slot, and the search can pass it (cascade_early trace). The drain must wait one more cycle, or the bound must include the cascade's read register.

The early-release revision adds two points.

Tick guard. A guard that holds the early step for K cycles after each tick edge is needed only when the window's end comes from a newer tick than the bound's sources. The block's search limit already lags the tick register by as many cycles as the bound lags M8, so the revision needs no guard (K = 0). Without the lag, the early step breaks order. In the early_no_lag trace, M8 parks descriptor A of flow 0 with final tick 2 in the last cycle of tick 0. In the next cycle the tick register shows 1, the early window reaches slot 2, and the bound register does not yet hold A, so the search finds nothing and moves the drain position to 3. A conforming descriptor B of flow 0 then finds no entry at M5, passes and leaves before A. A guard of one cycle in the model (four in the block) also closes this, and so would a floor of ``tick_now + 3``, at a far higher cost in cells.

Drain position after an early slot. When the search finds nothing, the block sets the drain position to the window's end, which in the base revision is never below the position. In the early-release revision the window shrinks again a few cycles after each early step, because the first early descriptor raises ``rel_valid`` and clears the idle count. The position would then fall back to the slot just drained, and a flow whose entry has left would count as parked until the tick reaches that slot. That keeps order, so no model reports it, but it parks descriptors that conform. The model moves the position to one past a finished slot and never back (see Decisions), and the specification now requires the same of the early-release revision.

Tests
-----

Each counterexample is a directed test in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Test
     - Counterexample
   * - ``model_r1_parked_then_conforming.txt``
     - entry old_raise, calendar old_raise
   * - ``model_r9_insert_meets_drain.txt``
     - entry stale_raise, calendar raise_writeback
   * - ``model_search_bound.txt``
     - calendar no_bound
   * - ``model_floor_two_ticks.txt``
     - calendar floor_one
   * - ``model_case1_reservation.txt``
     - entry no_reserve, calendar no_reserve
   * - ``model_case3_page_change.txt``
     - entry page_no_wait, calendar page_no_wait
   * - ``model_case4_offset_zero.txt``
     - entry offset_clear, calendar offset_clear
   * - ``model_tick_jump.txt``
     - calendar tick_jump
   * - ``model_insert_queue_full.txt``
     - calendar queue_unchecked
   * - ``model_cascade_end.txt``
     - calendar cascade_early

The early-release counterexamples become tests in the same way. Each runs on the early-release revision with ``EARLY_EN`` set, ``rel_ready`` high, no other traffic, and the release link idle for at least 16 cycles before the first step. Flow 6 starts unconfigured, so it parks with wait 0 and its final tick is ``tick_now + 2``. Before B is sent, flow 6 is reconfigured so that B conforms, as in ``model_floor_two_ticks.txt``.

.. list-table::
   :header-rows: 1

   * - Test
     - Counterexample
     - Steps
   * - ``model_early_tick_edge.txt``
     - calendar early_no_lag
     - Send A of flow 6 so that its M8 falls in the last cycle of tick ``t - 1`` (sweep the send over the last 12 cycles of that tick, one per run), which gives final tick ``t + 1``. Send B of flow 6 in the first 10 cycles of tick ``t`` (swept). A must leave before B and not before tick ``t``, and each exactly once.
   * - ``model_early_one_slot.txt``
     - calendar early_two_slots
     - Send A of flow 6 so that its M8 falls in the first cycles of tick ``t`` (swept), which gives final tick ``t + 2``. Send B of flow 6 a few cycles later, still in tick ``t``. A must not leave before tick ``t + 1``, B must leave after A, and each exactly once.
