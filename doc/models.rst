Protocol models
===============

The order within a flow rests on one test in the meter: a flow has an entry in the calendar while its last parked tick is valid and at or after the drain position. Two Murphi models check that this test, the calendar's tables and the release merge keep every descriptor, release it once and keep each flow in order. The entry model (``model/entry.m``) treats the meter, the insert path, the drain, the page change and the release unit as units that take one step at a time in any interleaving. The calendar model (``model/calendar.m``) steps the same units one clock cycle at a time, with the tables, registers, stalls and bypasses of the specification (section Calendar).

Running the models
------------------

You need the ``rumur`` package (``apt-get install rumur``) and a C compiler. Add ``include model/model.mk`` to the top-level Makefile, then run:

.. code-block:: sh

   make model

The script ``model/run_models.sh`` builds each model and each of its fault variants in ``build/model/``, compiles the checkers with ``-O2 -mcx16``, runs them on 4 threads with a limit of 300 s each, and prints one line per run. It ends with ``N passed, N failed`` and exits non-zero on any failure. A run passes when the specified design shows no error and each fault variant fails with its expected error. A missing tool fails the run. Every log, with its counterexample trace, stays in ``build/model/NAME.log``. The models are not run in CI.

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
     - a descriptor is linked exactly into the slot of its final tick, and the drain reads a slot only once the tick register has reached it
   * - Deadlock
     - the checker's deadlock search, and a liveness property that from every reachable state a state can be reached with the block empty (entry model) or with a descriptor leaving (calendar model)

The second liveness property is weaker because proving that the calendar model can always empty took several minutes. It still finds every hang of the insert path or the drain, since a hang stops all releases.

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
     - 0 to 3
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
     - one past the slot, from the cycle after its tail entry is read; while idle, one past the last slot searched, never past ``L0_SLOTS``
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

Results
-------

Results of one ``make model`` run on 4 threads, 9 minutes in all, with 17 passed and 0 failed. The specified design passes both models. Every variant is the specified design with one change, and fails as shown.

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
     - 155 s
     - no error, all covers hit
   * - entry old_raise
     - no floor at M8, the insert path raises the tick, no bound (R1)
     - 1,787
     - 0 s
     - out of order within a flow
   * - entry stale_raise
     - as old_raise, raised against a copy of the drain position that arrives late (R9)
     - 574
     - 0 s
     - link into a slot passed or being drained
   * - entry no_reserve
     - ``desc_ready`` low only while no entry is free (case 1), one entry
     - 6,585,078
     - 107 s
     - liveness violated
   * - entry page_no_wait
     - base moves with an insert in flight (case 3)
     - 9,723
     - 0 s
     - link into a level-1 list after its cascade
   * - entry offset_clear
     - refresh clears the valid bit instead of storing offset 0 (case 4)
     - 97,776
     - 1 s
     - out of order within a flow
   * - calendar spec
     -
     - 992,682
     - 91 s
     - no error, all covers hit
   * - calendar old_raise
     - as entry old_raise (R1)
     - 4,435
     - 0 s
     - insert meets the drain
   * - calendar raise_writeback
     - insert path raises against the drain registers and returns the raise to the bucket, floor kept, no bound (R9)
     - 7,600
     - 0 s
     - insert meets the drain
   * - calendar no_bound
     - search ignores pending inserts
     - 12,802
     - 1 s
     - insert meets the drain
   * - calendar floor_one
     - floor ``tick_now + 1``
     - 3,827
     - 0 s
     - out of order within a flow
   * - calendar no_reserve
     - as entry no_reserve (case 1), one entry
     - 172,472
     - 16 s
     - liveness violated
   * - calendar page_no_wait
     - as entry page_no_wait (case 3)
     - 13,608
     - 1 s
     - ownership invariant
   * - calendar offset_clear
     - as entry offset_clear (case 4)
     - 22,237
     - 1 s
     - out of order within a flow
   * - calendar tick_jump
     - the tick register may advance by two ticks in one cycle
     - 6,324
     - 0 s
     - insert meets the drain
   * - calendar queue_unchecked
     - ``desc_ready`` ignores the insert queue, one queue place
     - 2,796
     - 0 s
     - insert queue overflow
   * - calendar cascade_early
     - drain starts in the cycle after the last cascade step
     - 13,910
     - 0 s
     - insert meets the drain

The checker is multithreaded, so a failing variant can report a different trace from run to run, and the script accepts either symptom of its fault. In the tick_jump run, for example, an earlier run reported the order violation and this one the late insert.

Review cases
~~~~~~~~~~~~

R1 and R9 fail in both models with the old insert path and pass with the specified one. Case 1 (a parked descriptor due first with no free entry) hangs with the old park-buffer rule and passes with the reservation rule. Case 3 (an insert in flight at a page change) and case 4 (offset 0 with the valid bit kept) pass as specified and fail with the change shown. Case 2 (a wait beyond the horizon) passes, and the covers show that the hold fills and empties. No change to the hold was found that breaks order. A held descriptor always enters a later page than every descriptor already queued, so its place in the queue does not matter, and an earlier run of the entry model in which it entered at the head of the queue also passed.

Findings
--------

Three points in the specification are wrong or incomplete. Each has a counterexample in the calendar model and a directed test.

Timestamp steps. The interface description lets ``ts_now`` advance by up to 2^19 ticks between two cycles. The floor ``tick_now + 2`` protects a new insert only while the tick register moves by at most one tick per cycle. In one tick_jump trace, M8 computes tick 2 at tick 0, the tick register steps to 2 in the same cycle, and the search, whose bound register does not yet hold the insert, moves the drain to slot 3. A conforming descriptor of the same flow then passes and leaves first, and the parked one is linked behind the drain. The tick register should follow ``ts_now[25:6]`` by at most one tick per cycle, as the meter tick does, or the interface should limit ``ts_now`` to 64 ns per cycle.

Insert queue room. Nothing holds ``desc_ready`` low for the insert queue. The queue stops issuing during a page change and loses a cycle each time the drain reads a tail, while parked descriptors arrive at one per cycle, so it overflows. With 512 reservations and 16 places, a burst of parking during a backlog of single-entry slots fills it in about 48 cycles. ``desc_ready`` should be low while the insert queue could not take every descriptor in the skid buffer and M0 to M8, in the same form as the passed queue rule.

Cascade end. The specification lets the drain start the new page when the cascade ends. If that is the cycle after the last cascade step enters insert step 1, the bound register, loaded from the previous cycle, does not hold that entry's slot, and the search can pass it (cascade_early trace). The drain must wait one more cycle, or the bound must include the cascade's read register.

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
