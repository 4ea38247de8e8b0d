Design review
=============

The plan was reviewed twice, by reading it against the requirements alone, for faults in ordinary operation, at limits, under errors and across mode changes, and against its budgets. Each row below is a fault shown with a concrete failing case. The first ten came from the first review and the next four from the second. The last three were found by the protocol models (:doc:`models`) after the plan was fixed, and were reviewed in the same way. The early-release change was reviewed in the same way, against the requirements and the changed specification alone (rows E1 to E6), and the early-release top of the calendar model found three more points (rows M4 to M6). Every fix is in the specification, and each row names the test or run that covers it. Test names are those of the testbench runs and the project's own tests, listed in the verification notes of the README.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A parked descriptor of flow F is written back with tick c+1, but the insert path raised it to c+2 because the drain was already on c+1. Once the drain moves to c+2, F's stored tick lies behind the drain position, F looks empty, and a conforming descriptor of F passes and leaves first.
     - critical
     - The tick is final at M8, at least two past the current tick, and the insert path never changes it. The drain never searches at or above a slot that a pending insert targets, and a page never ends with such an insert pending.
     - pipeline model; bench runs ``test=tick_edge`` (park in the last cycles of a tick while the drain is busy, then a conforming descriptor of the flow) and ``test=model_cases``
   * - R2
     - Descriptor A of F parks at M5 in the last cycle of a tick, and C of F follows one cycle later with enough refill. A's last parked tick exists only at A's M8, so C sees no entry and passes ahead of A.
     - critical
     - Forwarding carries each in-flight descriptor's park decision and last parked tick as well as its tokens, at every distance up to the write-back.
     - bench run ``test=tick_edge`` (one flow parked then conforming at every spacing from 1 to 10 cycles)
   * - R3
     - A descriptor reads its bucket on the edge at which the descriptor seven stages ahead writes back, and the macro returns the old word. With seven flows in round robin every read misses one charge and each flow passes at twice its rate.
     - critical
     - The read edge is the end of M1, and M2 forwards from M6 to M9, where M9 holds the write-back one more cycle. The macro model returns the old word on a same-edge read and write.
     - bench run ``test=round_robin`` (round robin over 1 to 10 flows, each flow's bytes against its rate, order within each flow)
   * - R4
     - A flow offered ten times its rate has waits beyond the horizon. Clamping each to the horizon lets the flow leave at the offered rate, and its growing debt wraps the token field.
     - critical
     - The debt is limited to 2^16 ticks of the flow's rate, so the field never wraps. A wait beyond the horizon is held, not clamped (row S2).
     - bench run ``test=horizon``
   * - R5
     - With a registered ``rel_ready`` the single output register learns of a transfer one cycle late and can release only every other cycle.
     - major
     - A two-entry output buffer drives ``rel_valid`` and ``rel_data`` from registers, and ``rel_ready`` reaches only its load enables.
     - bench run ``test=workload`` (``FIGURE release_per_cycle``) and ``test=ready_toggle`` (``rel_ready`` toggled at random)
   * - R6
     - The initialization sweep cleared ``t_last`` and the last parked tick to 0. With ``ts_now[25]`` set, tick 0 lies less than half a range ahead of the drain position, so every flow looked parked and the park buffer filled.
     - major
     - The last parked tick has a valid bit, which the sweep clears, and the sweep loads ``t_last`` from the tick register. Any write-back clears the bit once the drain has passed the tick.
     - bench run ``test=ts_halves`` (core reset with ``ts_now`` in each half of the 2^20-tick range)
   * - R7
     - ``rst_n`` falls just after an edge with a descriptor transfer pending. The synchronizer asserted at once while ``desc_ready`` was still 1, so a transfer was counted on the edge that cleared the skid buffer, and the asynchronous assertion reached synchronous reset inputs at an untimed moment.
     - major
     - Each reset synchronizer asserts and releases on its clock, the logic uses synchronous resets, and the handshake outputs are gated by the synchronized reset after their registers. The specification states the edge at which each reset takes effect.
     - bench run ``test=resets`` (each reset alone and both together at the minimum length, in mid-traffic, in every cycle of an AHB-Lite request crossing, first-cycle accesses after each reset)
   * - R8
     - At 384 level-0 slots the calendar needs 576 lists, but the head and tail memories hold 512 fields each.
     - major
     - The level-1 page count is the smaller of 64 and ``floor((512 - L0_SLOTS) / ceil(L0_SLOTS / 128))``, 42 pages at 384 slots.
     - project test ``make slots`` (calendar at 128, 256 and 384 slots, each with a cascade and a horizon hold)
   * - R9
     - Raising an insert against the old drain position lets an insert and a drain start meet on one slot: the drain reads the old tail, clears the bit, and the new entry is linked but never released. Raising against the same cycle's search result costs about 250 ps in the search loop.
     - major
     - Removed with R1: no raise in the insert path, and the search bound from pending inserts is a registered mask.
     - pipeline model; placed timing of the due-slot search with at least 60 ps of slack
   * - R10
     - A 32-bit write into the 64-bit configuration word needs a read-modify-write, and descriptors metered between the halves see a new rate with the old inverse rate.
     - minor
     - The low half is staged and the write of the high half stores the whole word in one memory cycle.
     - bench run ``test=config`` (configurations rewritten in mid-traffic)
   * - S1
     - 511 entries are parked in late slots. A parked descriptor takes the last entry, and the next, of another flow and due first, waits for an entry. As a pending insert it bounds the search below its slot, where nothing is due, so nothing drains, no entry is freed and the block hangs.
     - critical
     - Ingress reserves a park entry for every descriptor it accepts and holds ``desc_ready`` low when none is left. A parked descriptor always finds an entry.
     - entry model; bench run ``test=park_full``
   * - S2
     - A flow limited to 100 Mb/s is offered 1 Gb/s. Once its waits pass the horizon every descriptor is clamped, and the flow leaves at ten times its rate while only about 87 entries are in use.
     - critical
     - No clamp. A descriptor whose tick lies beyond the horizon waits in the horizon hold, which stalls admission, until the page base has moved far enough. This slows the whole port while such a flow is overloaded, which the specification states as a limit.
     - entry model; bench run ``test=horizon``
   * - S3
     - At a page change an insert already in step 2 chose its list against the old base. The cascade then reads the list's tail in the same cycle as the insert writes it, gets the old word, and the entry is lost. An insert still in step 1 instead enters its level-0 slot ahead of an older entry of its flow that is yet to cascade.
     - critical
     - Before the base moves, the insert queue stops issuing and every insert step must be empty, whichever page it targets. Then the base moves and the cascade starts.
     - pipeline model; bench run ``test=page_change``
   * - S4
     - A refresh of a flow whose last entry is overdue (``rel_ready`` held low) moves ``t_last`` past the last parked tick. An unsigned offset then wraps to about 32,763 ticks, and the flow's next conforming descriptor leaves about 1 ms late.
     - major
     - A write-back that finds the last parked tick behind the new ``t_last`` stores offset 0 and keeps the valid bit, so the flow counts as parked slightly longer.
     - entry model; bench run ``test=refresh_overdue``
   * - M1
     - The timestamp steps by two ticks in the cycle in which M8 computes a final tick of ``tick_now + 2``. The drain passes that slot before the search bound covers the insert, and a conforming descriptor of the flow leaves first.
     - major
     - The interface allows the timestamp to advance by at most one tick per cycle while the core is out of reset, which a nanosecond counter at 900 MHz always does.
     - calendar model (``tick_jump`` variant)
   * - M2
     - Nothing held ``desc_ready`` low when the 16-entry insert queue was full. It overflows during a page change, or when the drain takes the tail port every third cycle while descriptors park every cycle.
     - critical
     - Ingress keeps 16 insert-queue credits, returned when a descriptor passes or its entry issues from the queue.
     - calendar model; bench run ``test=model_cases``
   * - M3
     - The drain starts in the cycle after the last cascade step, before the registered bound includes that entry, and can pass its slot.
     - major
     - After the last cascade step the drain waits until the insert steps have been empty for seven cycles, which covers the bound's four-cycle lag.
     - calendar model; bench run ``test=model_cases``
   * - E1
     - The early step compared the limit with ``NONE`` without defining it. Read as the last slot of the page, a window that ends on the last slot takes the extra slot to page base + ``L0_SLOTS``, the drain position passes the page end in the last tick of a page, and the first slot of the next page, still a level-1 list, counts as drained.
     - major
     - ``NONE`` is ``L0_SLOTS``, the value that the limit stages hold when the window reaches the end of the page, so the extra slot never takes the window or the drain position past the page. Nothing leaves early in the last tick of a page.
     - bench step ``early_pages`` (early slots on both sides of page edges, through page changes and cascades)
   * - E2
     - The text said that a busy link ends the early step. A step can still start on the fourth edge after ``rel_valid`` first rises, because the idle count, ``early`` and the limit stage each take an edge, so a user who sees one descriptor offered and counts on the next ones being on time sees a second early slot start.
     - minor
     - The specification gives the edges: early slots start from ``E + 4`` to ``H + 4``, and their descriptors are offered from ``E + 8`` to ``H + 8``. A started slot drains to its tail.
     - bench model of the idle count and ``early``, which allows an early release only up to ``H + 8``; bench step ``early_idle`` (15 and 16 idle cycles, ``rel_valid`` high in the next cycle with and without a transfer)
   * - E3
     - A write that clears ``EARLY_EN`` did not say when early steps stop. The register changes on the edge that executes the write, and ``early`` and the limit stage follow, so an early descriptor can still be offered seven edges later.
     - minor
     - The interface description gives the seven edges after the core executes the clearing write, and the bench allows an early step only where the register could have been set.
     - bench step ``early_enable`` (the bit set and cleared in mid-traffic)
   * - E4
     - It was open whether a ``CTRL`` write is a configuration access. If it were, it would wait for the initialization sweep and stall ingress for a cycle, which the base revision's ``CTRL`` write never did.
     - minor
     - A ``CTRL`` write is not a configuration access. It takes effect at once, also during the initialization sweep, and never stalls ingress.
     - bench steps ``early_resets`` (a ``CTRL`` write and read that must end before the initialization sweep can end) and ``early_enable`` (single and pipelined ``CTRL`` writes under traffic offered every cycle, with no stall, against a ``CFG_HI`` write that stalls one cycle)
   * - E5
     - Software tells the revisions apart by writing 1 to ``EARLY_EN`` and reading it back. Left at 1, the early-release revision releases early from then on, though the customer has not approved its conformance accuracy.
     - major
     - The specification and the interface description tell you to write 0 again at once unless you want early release, and to do the check before traffic starts, because an early step can start 20 cycles after the write.
     - bench run ``test=config`` (the revision check, then ``CTRL`` reads 0 after the second write)
   * - E6
     - The limits of the rule said that an unconfigured flow leaves two to three ticks after metering. With ``EARLY_EN`` set its slot can go one tick early, so it can leave after one tick.
     - minor
     - The limits give one to three ticks while ``EARLY_EN`` is set.
     - bench step ``early_cases`` (unconfigured flow 6, which parks with wait 0)
   * - M4
     - An early window built on the tick register of the search cycle reaches slot ``t + 1`` in the first cycle of tick ``t``. An insert that M8 decided in the last cycle of tick ``t - 1`` targets that slot and is not yet in the bound register, so the drain position passes it and a conforming descriptor of the flow overtakes the parked one.
     - critical
     - The early step adds its slot at the last stage of the search limit, which lags the tick register by five cycles, as long as the bound lags M8. The revision needs no tick guard, and the floor stays at ``tick_now + 2``.
     - calendar model (``early_no_lag``, ``early_no_lag_guard``, ``early_short_lag``); bench step ``early_cases`` (``model_early_tick_edge.txt``)
   * - M5
     - A window two slots past the lagged tick reaches a slot that an insert decided against the window's own tick can target, and the drain position passes it before the bound holds it.
     - critical
     - The early step adds exactly one slot.
     - calendar model (``early_two_slots``); bench step ``early_cases`` (``model_early_one_slot.txt``)
   * - M6
     - After an early step the window shrinks again when ``early`` falls. The drain position, which follows the window's end after a search that finds nothing, falls back to the slot just drained, and a flow whose entry has already left counts as parked until the tick reaches that slot, so a conforming descriptor parks.
     - minor
     - The drain position moves to one past a finished slot and never moves back within a page.
     - calendar model (early-release top, drain-position invariant); bench step ``early_cases`` (later descriptors of a flow sent around the early release of its parked one)

Verification and layout checks
------------------------------

Reading release 1.0 as a hand-off found three gaps in how the block was checked. None of them is a fault of the design, and no RTL changed. Each row gives the case that the old checks let through.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The timestamp starts at zero after power-up, the usual case in the chip, but the sign-off bench always started near 305 ms. From ``+ts_start=0`` the testbench's page-base loop compared with an unsigned literal and never advanced time, so ``workload``, ``horizon``, ``page_change`` and ``model_cases`` hung at 2,075 ns in both revisions, and a fault of the block near tick 0 or near the 2^20-tick wrap would not have been seen.
     - major
     - The testbench unwraps the page base with a distance modulo 2^20, and five further signed and unsigned mixes in its tick arithmetic are fixed (``tb/README.rst``, section Timestamp starts). Every bench run passes from 0 ns and from two pages below the wrap in both revisions, and no fault of the design was found.
     - sign-off bench run ``test=horizon,ts_start=0`` in both revisions; ``make starts`` (48 runs, a CI step)
   * - V2
     - The ECO's frozen check kept ports, pins, outline, clock tree and placement, but nothing compared the power grid, so an ECO that moved or cut a strap would have passed.
     - major
     - M8, M9 and their vias, which carry only supply, are frozen whole in the sign-off configuration. The supply straps, rails and vias on M1 to M7 are compared shape by shape with the base layout by ``check-supply``.
     - sign-off's frozen check (``twm_eco``); ``make own-checks-eco``; ``make check-supply-fails`` (one moved M5 strap)
   * - V3
     - The frozen check's list of removed gates was typed from the ECO stage's printout. A new patch that removed other gates would fail sign-off late, or a stale name would stay in the list unnoticed.
     - minor
     - ``make eco`` compares the removed cells with the list and fails on any difference.
     - ``make eco``; ``make check-eco-except-fails`` (a list that lacks one removed gate)

Compact derivative
------------------

The plan's section on the compact derivative was read against its budgets, with the released floorplan scripts, checks and Makefile beside it. Three faults were serious. The rows give the failing case as it was found, and the run or test that answers each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - In a die of four fifths of the base's area (301 rows, core 164.70 x 81.27 um), two rows of 33.6 um macros, four halos of 1.08 um and two bands of 5.13 um take 79.62 um. On the macro pin grid of eight rows the north row lands at y 41.04 um while the south row's tops reach 42.24 um, so the rows overlap by 1.20 um and no channel is left for the insert path, the bound, the tick and limit registers and park control.
     - major
     - The floorplan is designed again rather than scaled. The bands shrink to 2.70 um, and in the 85% outline the two rows sit at y 6.48 and 47.52 um with a 7.44 um channel between them, so the channel logic stays where the data flow put it. Each macro's pin edge keeps 1.0 um from the M5 straps.
     - the derivative's floorplan at placement and global route, with the floorplan check's macro halo and overlap test, the drain-loop and due-slot search timing, and the congestion map (run 20, ``runs/20_compact.rst``)
   * - D2
     - At four fifths of the area about 7,100 um2 of rows remain for logic after macros, halos and bands, and about 5,870 um2 of logic after the clock tree and repair, or 83% (74% with thin bands), where the base sits at 55% and the global router already uses 77% to 79% of the M2 tracks beside its busiest groups.
     - major
     - The die goal is 14,837 um2 (85% of the base), which leaves 8,770 um2 of rows outside the bands. The plan budgets density region by region, and the placement density is set from the densest region.
     - global-route trials of the derivative's floorplan with overflow by layer and density by region before detailed routing (``make density``, run 20)
   * - D3
     - The flow's settings fixed the core width and 50% utilization, the Makefile fixed the build folder, and the own checks shared one output folder and ``signoff/pins.csv``. The derivative, at 58.9% starting utilization and a pass-through pin pitch of 0.287 um instead of 0.312 um, would have failed the outline and pin checks wrongly, and rewriting the pin order would have broken the base's own check.
     - major
     - ``LEVEL=compact`` selects ``flow/settings_compact.tcl``, ``build/compact`` with its own check and hand-off folders, and ``signoff/pins_compact.csv``. The outline check takes each level's planned utilization, and the pin check compares the derivative's order with the base's along every edge.
     - own checks on the derivative, each seen failing on a bad case (``make check-cases LEVEL=compact``, ``make clock-report-fails LEVEL=compact``); byte-identical base and ECO final DEFs against runs 17 and 18

Speed grade
-----------

The plan's section on the 1.0 GHz speed grade was read against its budgets, limits and mode changes, with the released constraints, synthesis script, simulation script, ECO patch and placed worst paths beside it. Three faults were serious. The rows give the failing case as it was found, and the run or test that answers each fix. Three lesser points follow the table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The functional constraints set ``clk`` to 1,111 ps, and synthesis, layout and sign-off all read them, so a grade that adds only a design file and a settings file is built at 900 MHz and fails sign-off's constraint check against the 1.0 ns limit. If only the clock moves, the layout constraints' bound on the due-slot search stays at 1,111 less 60 ps, 111 ps looser than one cycle, so repair never works on the search while its routed slack at 1.0 ns is about 13 ps.
     - major
     - The grade has its own functional and layout constraints (``constraints/func_1g.sdc``, ``constraints/flow_1g.sdc``). The layout constraints write the bound as the clock's period less the 60 ps reserve. The grade's timing report (``make LEVEL=1g timing-groups``) fails where the search has less than 60 ps at SS on the final layout.
     - sign-off's constraint checks at 1.0 ns (``sdc``, ``clocks``, ``constrained``; runs 27 and 28); the search at 104.5 ps on the grade's final layout (run 26); the report failing on the base's layout at 1.0 ns (13.2 ps, run 25) and on ``timing-groups-fails`` (the search's worst path loaded, ``make LEVEL=1g check-cases``)
   * - S2
     - Synthesis reads its own script, the functional constraints and every RTL file, with no define and none of the layout settings files. A parallel-prefix adder or a Vt choice written into the grade's flow settings changes nothing, and synthesis returns the base netlist with its 480 ps carry chain. A define that only the grade's design file sets reaches sign-off's bench and equivalence reference but not the project's synthesis, and equivalence fails.
     - major
     - ``LEVEL=1g`` selects the grade's synthesis options, beside the synthesis script, and its constraints, and adds both to the synthesis stage's inputs. The options count the 5% derate in synthesis's layout estimate and raise its effort. The grade sets no define, so synthesis, the equivalence reference and the design file read the same RTL.
     - the grade's netlist, synthesized at 1.0 ns, on the paths that run 25 named: every group met, the clamp's carry chain is gone and the other adder chains are shorter (run 26); synthesis did not build a parallel-prefix adder there, and no report called for one; sign-off's ``equiv`` and ``rtl`` checks on the grade (runs 27 and 28)
   * - S3
     - The base's synthesis stage is redone when any RTL file, the synthesis script or any constraint file changes. A define in a shared RTL file, or the grade's options in the shared script or constraints, makes all three released levels synthesize again from different text, with no promise of the same netlist. The early-release patch has fixed-context hunks beside the due-slot search, so an edit there moves or breaks it.
     - major
     - The grade leaves every file that the released levels' stages read unchanged: its constraints, synthesis options, design file, settings and pin step are files of its own, and the Makefile adds them to the stage inputs only at ``LEVEL=1g``. No RTL changed. Before landing, the base, early-release and compact layouts are rebuilt and their final DEFs compared with runs 22 to 24.
     - the stage stamps of the base and compact levels unchanged after the grade's commits; the rebuilt DEFs' checksums and ``make eco``'s patch log in the release record (runs 29 to 31)

Lesser points. The token loop for back-to-back descriptors of one flow falls from +95 ps at placement to about -16 ps at 1.0 ns by the plan's estimate (-37.6 ps on the base's final layout, run 25), and skew cannot help it, since its registers feed their own inputs; it is timed and reported at every stage with the drain loop and the search (run 26: +98.7 ps at placement, +24.6 ps at global route, +43.9 ps final). The floorplan check allows one point either side of the planned starting utilization, and a grade with larger adders could leave it, so the grade's check reads its own planned figure from its settings file (49.9% against 50% planned; the grade's cells grew by 0.1%). The simulation script passed the base's period, so the grade's bench and start runs take the period of the grade's design file (64 cycles a tick; ``make LEVEL=1g starts``, 24 of 24).

Low-power revision
------------------

The plan's section on the low-power revision was read against its budgets, limits and mode changes, with the memory wrappers, the macros' Liberty views, the units that instantiate the macros, the base's clock-tree step, the Makefile's file lists and the sustained workload beside it. Three faults were serious. The rows give the failing case as it was found, and the run or test that answers each fix. Lesser points follow the table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The base's clock-tree step takes a macro clock pin off the tree only where it sits on a clock port's net, so behind a new gate it finds none and adds no buffer. The tree builder skips a net with one sink, and the step resizes every ICGx1 to the base's single gate cell, which then drives the macro's 25 fF pin with about 110 ps of rise at SS and 70 ps at TT. Sign-off's clocks check and the project's clock report fail on all 21 macro pins.
     - major
     - The level has a clock-tree step of its own (``flow/cts_lp.tcl``, since merged into ``flow/cts.tcl``) that finds each macro's gates by the macro pins that they drive and sizes each macro's gates together until the pins meet 50 ps at SS on the placement's estimate, with a buffer behind a gate that the largest size leaves short. The RTL keeps ICGx1, whose model is the only one the locked bench carries. The base's step is unchanged.
     - the clock report's slew at every clock pin at SS, TT and FF in both modes, and sign-off's ``clocks`` check on the level (runs 38 and 39)
   * - L2
     - The base hangs each macro on the parent of its nearest leaf through a buffer, so the macro gets about the leaf's latency. A gate taken as an ordinary leaf sink adds its own delay, about 65 ps at SS and 30 ps at FF. The bucket memories' read into the elapsed-time subtraction has about +73 ps at 1.111 ns in the base, so it falls to about zero, and about a thousand toggling macro inputs with a 50 ps Liberty hold each need about 30 ps more at FF, which means hold buffers in the macro channels.
     - major
     - The level's step takes the gates off the clock net before the tree is built and then hangs both gates of a macro on the parent of its nearest leaf, side by side at the macro's clock pins, in place of the base's macro buffer. The timing report by group gives the bucket read and hold at the macro inputs at FF at every stage (``make LEVEL=lp timing-stages``). The clock report bounds one macro's read and write clock arrivals within 10 ps at every corner, and fails on ``clock_macro_late`` (``make LEVEL=lp clock-report-fails``).
     - the report by group at placement, after the tree, at global route and on the final layout (run 33), sign-off's hold at FF (runs 38 and 39), and the clock report's read and write arrivals
   * - L3
     - The memory wrappers have no test-enable port, and neither the park buffer nor the calendar has ``scan_en``, so gates with the design's usual test control need new ports through the top, meter, calendar, park buffer and both wrappers, about 1,900 lines; the locked bench instantiates ``twm_top``. Synthesis, the equivalence reference, the simulation script and the ECO all read every ``rtl/*.v``, so a variant module file placed there gives duplicate modules in the base and ECO builds and changes the base's synthesis stamp.
     - major
     - The level replaces only the two memory wrappers, with the same module names and ports, in ``rtl_lp/``, which only the level's file list (``rtl_lp/files.f``), design file, simulations (``SIM_FILE_LIST``) and equivalence reference read. The gates' test enable is tied low, since the macros are in no scan chain and shift needs no macro clock.
     - the base, early-release, compact and speed-grade stage stamps unchanged after the level's commits, and their final DEFs and the early-release patch compared with runs 28 to 31 at release (runs 34 to 37); the level's equivalence and bench on its own file list (runs 38 and 39)

Lesser points. The 1.45 mW of leakage is almost all the macros', so Vt recovery on standard cells gains little at TT, and the base's worst clock-pin slew of 59.7 ps leaves no room for smaller clock buffers; neither step was needed. The Makefile's level check and the recorded-pin step are selected per level, so "unchanged" means that the released levels' recipes and inputs stay the same, which their stamps and checksums show. A spare flop kept from the tree builder stops it, so only the combinational spares, the tie cells and the tie nets are kept, and the spare flops are created before the stitch so that they join the chains. No sign-off check covers skew between one macro's read and write clocks, so the clock report measures it. The drain loop has over 400 ps of slack at 1.111 ns, ample for a gate's enable setup. A gate enable stuck at 1 changes only power, which the bench cannot see, so ``make LEVEL=lp macro-clocks`` compares every macro clock edge with an access on the workload; it catches sign-off's mutant 4 on the level.

Metal-only change on the low-power revision
-------------------------------------------

The plan's section on the metal-only change was read against the early-release RTL change, the low-power layout's spare islands, the kit's Liberty at SS and sign-off's frozen check. Estimates came from Liberty tables and the platform's wire values, not from extracted wires. The change fits by count but not, as first planned, by place, kind or timing. The rows give the failing case and the run or test that answers each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The change holds ``window_end`` while the page runs and the limit lies below it, so the register feeds its own comparison and select: a new one-cycle loop that the plan had put in the bound unit's pipeline. A ripple comparison over nine islands' AO22 cells takes about 1,225 ps at SS against about 1,025 ps.
     - major
     - The loop is a group of its own in the timing report, at the assignment, at global route and final. The logic is mapped timed from measured arrivals, with a wire margin of 300 ps for the window end's selects, and the spares' places are annealed against estimated slack. A balanced comparison tree of kept nodes was tried and needed more cells than the near islands hold.
     - the report by group on the changed layout (run 41): +74.9 ps final, and sign-off's setup at SS
   * - M2
     - The bound unit needs 50 to 70 spare gates with nine XOR functions and about 19 AND-OR cells, while each island holds one XOR2 and one AO22, and only three islands lie within 20 um of the limit registers.
     - major
     - The mapping uses few scarce kinds, a kind that runs out nearby is written with others (an XOR as NAND2 and OA21, an AO22 as three NAND2), and the feasibility table counts the gates by kind and unit against the spares within 20, 40 and 60 um before routing.
     - the feasibility table and the list of used spares by island (run 41): about 100 gates needed against 22 spares within 20 um, so the bound unit reaches islands up to 60 um away
   * - M3
     - An x1 spare, the scan flop included, reaches the 320 ps slew limit at SS at about 22 fF, about 120 um of wire, and ``early_en_q`` must reach both the west and the east of the die.
     - major
     - The assignment repeats every net longer than 100 um from an x1 driver or 200 um from an x2 one, and every x1 driver with more than four loads, with a spare BUFx2 midway to its far loads.
     - the repeats listed by ``make eco-lp-map``, and sign-off's electrical check on the changed layout
   * - M4
     - The low-power spare check fails on every used spare and counts all spares, so it cannot show what is left.
     - minor
     - ``checks/spares.py --start`` lists the used spares by island and net and holds only the unused ones to their ties and open outputs; three bad cases fail.
     - ``make LEVEL=lp check-spares-changed check-spares-changed-fails`` on the changed layout (run 41): 153 used, 495 left
   * - M5
     - No net compares ``limit_end_q[1]`` with the no-slot value 384, and the base's address decode of ``CTRL`` was merged away, so the terms that the plan meant to reuse do not exist.
     - minor
     - Both are new gates. Old nets are used only where they compute a term exactly: a changed register's old next state, a register's output or an inverter on it, and a net proved to compute the core reset.
     - the equivalence tool on the changed netlist (``make eco-lp-equiv``, EQUIVALENT, run 41) and sign-off's equiv and rtl checks on it (runs 47 and 48)

Lesser points. The frozen check does not compare supply shapes on M1 to M7 or clock wires, so the supply-shape comparison and the clock report are part of ``make own-checks-lp-eco``. The combinational spares and their tie nets carry a don't-touch flag, which the stage lifts for each edit and clears on each used spare. The due-slot search is not touched by the change and keeps 148.2 ps against its 60 ps reserve.

Derivative with 64-word register files
--------------------------------------

The plan's section on the derivative ``twm_rf64`` was read against the low-power revision's RTL, flow and constraints, the kit's 64 x 64 and 128 x 64 LEF and Liberty views and the low-power revision's measured figures, by reading and small sums. The outline, the vertical fit of two 28 um macro rows with a 30 um channel, the drain loop, the wrapper's function, the power and the 41 gated clock pins were found sound. The rows give the failing case and the test or run that answers each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The base's grid step builds the macro grid's M5 straps and M4 to M5 vias only for the 128 x 64 and 256 x 64 masters, and its macro placement and band steps look up each wrapper's single macro. With those steps the twenty halves' rails get no vias and the pairs cannot be placed.
     - major
     - The level has a floorplan step of its own, with the pairs' placement, the pin channel mouths and a grid that names the 64 x 64 master on the base's layers and pitches. The base's steps stay as they are. Since release 1.6 the level runs the shared floorplan, band and grid steps, which find the macros in the block, with its own pairs' placement step (row F1).
     - the floorplan's supply and macro checks in CI on the level's placed design (``make LEVEL=rf64 ci-flow``), and sign-off's grid, macros and ir checks (run 49)
   * - R2
     - The base's constraints derate only the 128 x 64 and 256 x 64 masters, so the halves fall back to the cells' 5% and every read path is about 10.9 ps optimistic. The check for queries that match nothing stays silent, because the list still matches the 256 x 64.
     - major
     - ``constraints/rf64.sdc``, read after the base's constraints, gives the 64 x 64 master the macros' 1.10 late and 0.90 early derate. Since release 1.6 the base's derate finds the macro masters by the Liberty memory group of the design's macro instances, so the halves take it from the base's constraints, and that file is gone.
     - ``make LEVEL=rf64 derate-report``: 218.00 ps in the view and 239.80 ps on the path at SS, and 228.90 ps (1.05) without the macros' derate (``derate-report-fails``, now on a copy of the base's constraints that lacks it); the timing report by group at every stage (run 49)
   * - R3
     - The wrapper has no reset port and the units connect none, so the select register cannot be reset with the core without changing three units that the released levels read.
     - minor
     - The select register has no reset. It is undefined until the first read, as the macro's output is in the low-power revision, and the first read sets both.
     - the four-state check after reset on the level's RTL (``make LEVEL=rf64 xcheck``) and the wrapper's own test against one 128 x 64 model (``make LEVEL=rf64 rf64-wrapper``)
   * - R4
     - 375 rows hold 50% only up to 4,977 um2 of cells, and 376 rows would give a die of 21,499 um2, over the limit of 21,400 um2.
     - minor
     - The wrapper estimate is about 100 um2, and the outline is frozen at 375 rows (206.82 x 103.41 um) in the level's settings, with the outline check's one point as the tolerance.
     - the outline check (4,971.5 um2 of cells, 50.0%) and sign-off's die-area goal, 21,387 um2 (run 49)

Lesser points. The bucket read into the elapsed-time subtraction was expected at about +19 ps with the select gate before any wire change. The bucket pairs stand next to the meter, and the report by group gives +65.2 ps at placement and +61.0 ps on the final layout at SS, so none of the plan's further fixes was needed. The halves of a pair share their nearest clock leaf, which the plan did not foresee: with their gates straight on that leaf's parent, six gates on one parent left 80 ps of slew at the gates' clock pins, so the level's clock-tree step puts a clock buffer ahead of each macro's gates (run 49).

R2 also expected the check for queries that match nothing to stay silent because the base's list still matches the 256 x 64 master. Sign-off's sdc check fails each name that matches nothing, so the base's derate line failed it on this level. The level read copies of the base's constraints without the 128 x 64 master (``make rf64-constraints``, held to the base's files by ``make rf64-constraints-check``), since the base's files are inputs of the released layouts (run 49). The derate that finds the masters by query replaced the copies, their make targets and check after release 1.6.

One flow for the levels
-----------------------

The plan's sections on one flow for the levels and on the metal-only change on the register-file derivative were read against the flow's macro placement, band, grid and clock-tree steps, the constraints, the settings of every level, the low-power change's stage, make fragments and mapping script, the spare check, and the records of the low-power revision, its metal-only change and the derivative, by reading and small sums. The mouth rule (six mouths in the base, ten in the derivative), a derate that finds the macro masters by the Liberty memory group of the macro views, the change's power room (17.8 mW) and its cell count were found sound. The rows give the failing case and the test or run that answers each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - One macro placement step would move either family's macros. The single-macro rows round a macro's x to the nearest site and the pairs round it up. With rounding up, descriptor 0 and free at 61.9997 um go to 62.046 um instead of 61.992 um, and descriptor 2 and head to 108.216 um instead of 108.162 um, in five released layouts. With rounding to the nearest site, the derivative's descriptor 0 upper half goes to 84.078 um and its row ends at 179.92 um instead of 184.94 um. Signing off again does not cure this, since the low-power and derivative layouts are the starts of the metal-only changes.
     - major
     - Each arrangement keeps its own placement step and snapping rule (``flow/macros_rows.tcl`` to the nearest site, ``flow/macros_pairs.tcl`` to the next site east), and the level's settings name it in ``flow(macro_placement)``. Only the procedures that both need (size, pin side, facing, strap clearance, on-track placement) stand once, in ``flow/macro_procs.tcl``. The low-power and derivative DEFs are a hard gate.
     - the seven final DEF checksums, byte-identical to release 1.6's in the working checkout's rebuild at commit 171acb3 (listed in the specification's section One flow for the levels)
   * - F2
     - The derivative's own clock-tree step took its feed buffer from ``flow(macro_clock_buffer)``, which the base's settings set to BUFx12f for every level and the low-power settings never clear. One gated clock-tree step that adds the buffer where that setting is present puts eleven buffers into the low-power layout and changes its base layers.
     - major
     - A new setting, ``flow(macro_gate_feed)``, empty in ``flow/settings.tcl`` and set to BUFx12f in ``flow/settings_rf64.tcl`` alone. The clock-tree step (``flow/cts.tcl``) adds the feed buffer only where the setting names one.
     - the low-power layout's DEF checksum (``76e7df9b...``), unchanged in the working checkout's rebuild at commit 171acb3, and the clock report on the low-power revision and the derivative (slew at every clock pin, each macro's read and write arrivals)
   * - F3
     - The low-power change's stage took its wrappers from ``rtl_lp/``, copied only the base, low-power and bench folders, read the low-power design file, and ran the macro clock test with the low-power bind and 21 pins. Run at the derivative, it would synthesize the 64 x 64 model as logic, keep two modules named for the 256 x 64 wrapper, miss the derivative's file list, read the 128 x 64 Liberty view and bind on a clock pin that the derivative's wrapper lacks.
     - major
     - One stage (``flow/lp_eco.mk``) serves both changes, driven by ``LEVEL``. The level's design file and file list give its wrappers and folders, the early-release patches may touch only ``rtl/`` and ``tb/``, the macro views follow the level, and the macro clock test takes the level's bind and its 41 pins. The change builds in ``build/rf64_eco`` from ``build/rf64/final``.
     - the low-power change rebuilt byte for byte through the shared stage (DEF ``85da6312...``); on the derivative's change the equivalence tool (``make eco-rf64-equiv``, EQUIVALENT from the reset) and the macro clock test on the changed function (``make macro-clocks-rf64-eco``, 41 pins), all in run 59 and again on the final build; sign-off's equiv and rtl checks on ``twm_rf64_eco`` in runs 66b and 67
   * - F4
     - Within 40 um of the bound unit's changed registers the derivative has nine islands with about 9 XOR, 9 buffers, 27 AND-OR and 63 simple gates. The low-power change's bound unit used 24 AND-OR and 74 simple gates, so about 11 simple gates must come from beyond 40 um, while the assignment reached only 30 um for that unit, and the spare check's rule counted all kinds together and passed this layout.
     - major
     - The assignment writes the feasibility table by unit and class within 20, 40 and 60 um before any spare is assigned, and each unit's reach is set from it. On the derivative the bound unit's AND-OR cells run short within 40 um (21 of 34), so its reach is 60 um. The spare check's bound-unit rule counts by class within 60 um, at the larger of both changes' needs (34 AND-OR, 74 simple, one flop).
     - the feasibility table in run 59's record; the spare check's bad case ``spares_bound_simple_removed``, which must fail on the simple class alone (``make LEVEL=rf64 check-spares-fails``)
   * - F5
     - At 25 to 115 ps for each island crossed, six islands give 150 to 690 ps, so the island distances cannot set the window-end loop's wire margin. On the low-power layout 150 ps failed (-145.4 ps) and 300 ps, found by trial, passed at +74.9 ps. At the top of the range synthesis would keep about 240 ps for the comparison and ten selects, and the extra reach of F4 adds crossings.
     - major
     - The mapping starts from 300 ps, the loop's islands are counted after assignment, and the margin is set from the routed loop's slack and kept as an empirical bound with its trials. The derivative's change keeps 600 ps and splits a repeater's loads at six (the loop's 40 cells in 16 islands).
     - the window-end loop at the assignment, after global route and on the final layout (``make timing-stages-rf64-eco``, +157.2 ps final); the trials in run 59's record

Lesser point. The derate report's bad case timed the halves with the level's first constraints file alone and required the 1.10 derate to be missing. Once the base's file finds the macros by query, that file alone derates the halves and the bad case would pass. It now removes the macros' derate from a copy of the base's constraints, written under the final folder, and runs at every level (``make derate-report-fails``: 228.90 ps, 1.05).
