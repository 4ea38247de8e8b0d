Gniezno-TWM open items
======================

Every released level of Gniezno-TWM passes the sign-off command and the project's own checks at the release bars. This document lists what stays open, where the design departs from its plan, and what was not checked or rests on an estimate. The customer has not yet approved the early-release revision's conformance accuracy, so the base revision is the default.

New layouts
-----------

Every level is laid out again with the repaired RTL and the grid for the chip's bump feed, and each passes the sign-off command and the project's own checks on its final layout (`runs 77 to 86 <../runs/77_levels.rst>`__). No release has been cut from these layouts, so no run has applied the release bars to them.

* The kit's AO211x2 cells break GATE.ACTIVE.S.4 inside their own layout, in every flavor. Repair had put one in the base, and sign-off's drc check, which draws 38 of the base's 190 windows, did not see it. The layout's don't-use list now holds AO211x2, and only the whole-die DRC reads every window, so another cell with a fault of its own would again be found only there.
* The early-release revision's due-slot search keeps 49.5 ps on the flow's extraction, against 97.2 ps in the base. The base's 60 ps reserve is held for this change, which took 47.7 ps of it, so a further change of the same kind on the early-release layout would start below the reserve.
* The early-release revision's hand-off reports -8.2 ps in ``func`` at SS on the flow's extraction, on the core reset's path to ``rel_valid``, where sign-off's extraction gives +28.7 ps for the worst path (run 80).
* The speed grade's static drop is 2.98% on ``VDD`` (run 86), the level nearest the 3% limit, because it draws the most power in the base's die.
* The register-file derivative's clock tree splits one parent net and one upper net with a copy of the driver. The split branches arrive earlier, so the ``clk`` skew over the registers rose from 36.8 to 52.8 ps at SS and the port registers lie within 37.3 ps of the mean, against 55.6 ps.

Pending item
------------

``signoff/pending`` is empty. Until release 1.6 it held the DRC coverage of sign-off's own reports (``twm*:drc:coverage``), because the drc check read only 36 to 47 of a die's windows and did not name them. Sign-off 1.6d noted in runs 57, 58 and 60 to 64 that nothing fails under that row, so it was removed at 5a18114.

The project's whole-die DRC still runs beside the release runs. ``make drc-die``, ``drc-die-eco``, ``drc-die-compact``, ``drc-die-1g``, ``drc-die-lp``, ``drc-die-lp-eco``, ``drc-die-rf64`` and ``drc-die-rf64-eco`` run the platform's DRC deck over every 10 um window of each layout, each window on a clip of its own, and fail on any marker in a rule that sign-off does not count as stock (see `Project checks <../checks/README.rst>`__). ``make drc-die-fails`` shows it failing on a planted spacing error. It runs outside continuous integration.

.. list-table::
   :header-rows: 1

   * - Layout
     - Windows read
     - Markers judged
   * - base (layout of 4598b06)
     - 190 of 190
     - 0
   * - early release
     - 190 of 190
     - 0
   * - compact derivative
     - 162 of 162
     - 0
   * - speed grade (layout of 781b5c8, run 93)
     - 190 of 190
     - 0
   * - low-power revision
     - 190 of 190
     - 0
   * - its metal-only change
     - 190 of 190
     - 0
   * - register-file derivative
     - 231 of 231
     - 0
   * - its metal-only change
     - 231 of 231
     - 0

These runs read the final layouts of this checkout, beside its sign-off runs (`runs 77 to 86 <../runs/77_levels.rst>`__, and for the speed grade's split layout `run 93 <../runs/87_rebuild.rst>`__). No sign-off check fails.

The judgement's stock rules are those that sign-off's drc check listed in the runs under ``build/signoff`` and ``build/drc_windows``, and each run lists only the rules that its own draw of windows met. Each whole-die run therefore first runs that check on the same layout with four seeds of its own. A rule that stock blocks break but that none of those draws meets would still be judged, which fails the run rather than passing a marker. Only the speed grade's row comes from a run with those draws (run 93); the other rows come from the runs beside runs 77 to 86, which judged against the eight sign-off runs then in the build.

Estimates
---------

* The macros have only typical timing and power views, so every path and power figure that touches them is an estimate.
* The low-power revision's saving rests on the macros' typical-only Liberty views, which charge 2.69 pJ on every clock edge whether or not the macro is accessed. A memory whose own power depends less on its clock saves less (see the `integration notes <integration.rst>`__).
* The saving also depends on the workload. The sustained workload puts all its flows in the first bucket memory, so the second is never accessed after initialization, and the macro clock test exempts that memory from its rule that every pin sees accesses. Flows spread over both memories would move accesses from one to the other rather than add them, since each descriptor reads and writes one bucket memory (an estimate in the integration notes, run 40).
* The grade's power, 105.95 mW, is 7.3 mW above the base's, almost all from the clock rate. The macros' locked 32 mW are counted at both clocks, since the specification gives them no rate.

Not checked
-----------

* The kit ships no macro layout, so DRC and LVS treat the macros as black boxes, and the whole-die DRC reads nothing inside them.
* The whole-die DRC judges each window on a clip with a 2 um margin. A gate ring reaching beyond the margin would be missed, but the cells draw gate only as vertical stripes, which cannot form one. The platform's deck does not flag two parallel M2 wires 10 nm apart, so neither DRC would see such an error (`run 19 <../runs/19_drc_die.rst>`__).
* In sign-off's rtl check, 130 compare points of 28,879 (base, run 17) and 130 of 28,900 (early release, run 18) rest on 20,000 random cycles rather than a proof, and which points these are changes from run to run. The equivalence tool proves the early-release netlist equal to its RTL in full (``make eco-equiv``).
* The equivalence tool cannot list which registers changed, so the ECO stage takes the changed registers from a bit-level comparison of both revisions' synthesis (see `Team tools <../tools/README.rst>`__).
* Capture in test mode is not timed, since only ``func`` and ``shift`` are signed off.
* The sign-off bench starts one run (``horizon``) from a zero timestamp. The other runs start near 305 ms. Their runs from 0 ns and from below the 2^20-tick wrap are made by ``make starts`` with the team's simulator, not by sign-off.
* The ECO's supply check compares the supply nets' shapes with the base layout. It does not judge the grid itself, which sign-off's grid and drop checks do.

Deviations and known weaknesses
-------------------------------

Clock tree and supply
~~~~~~~~~~~~~~~~~~~~~

* The ``clk`` tree's skew is 41.8 ps at SS in the base, 31.5 ps in the compact derivative and 44.6 ps in the speed grade. The specification no longer bounds it, because the 60 ps reserve of the due-slot search is held by the layout constraints and measured directly.
* The hand-off's own static drop (1.26% on ``VDD`` in the base, 1.38% on ``VSS`` in the compact derivative) is higher than sign-off's, because it propagates activity through the logic (see the `integration notes <integration.rst>`__).
* The compact derivative's 1.0 um clearance between a macro's pin edge and the M5 straps is an empirical bound. The cause of the router violations at 0.47 um was narrowed down but not found (`run 20 <../runs/20_compact.rst>`__).

Testbench and mutants
~~~~~~~~~~~~~~~~~~~~~

* Mutant 12 survives in every revision and in the register-file derivative, whose sign-off run numbers it 11. Of the fourteen hand-written faults of the early-release change (``tests/eco_faults``), two survive: the early step's page-end term, which no port or register can tell from the design, and ``early`` held one edge longer after a write that clears ``EARLY_EN``, which the interface description's bound on the write's execute edge cannot tell apart. The `testbench <../tb/README.rst>`__ description gives the reasoning.
* Sign-off's mutant 22 in the speed grade (``u_calendar.cascade_busy`` ending ``STATUS.CASCADE`` and the ingress hold with the page stop) survived the bench until release 1.4 (runs 27, 28 and 34), because ``model_cases`` reads ``STATUS`` at a phase locked to the tick at 1.0 ns. The bench now runs the cascade hold steps at the end of ``page_change`` and alone as ``+test=cascade_hold``. Sign-off allows twelve runs, and every level's list already has twelve. Sign-off's mutant check on the grade now catches it, with 29 of 30 caught and mutant 12 the only survivor (run 42). ``make cascade-hold`` keeps the same test as a testbench of its own, with the mutant as its bad case.

Speed grade
~~~~~~~~~~~

* Synthesis built no parallel-prefix adder for the grade. The refill product, the token loop and the bucket read into the elapsed-time subtraction still ripple through 12 to 15 full-adder cells, on their fast inverted carry outputs, and meet with 24.7 to 53.9 ps at SS (run 26). A further gain on those paths would need another form of the additions.

Low-power revision
~~~~~~~~~~~~~~~~~~

* The low-power layout carries 1,463 more hold buffers than the base (5,172 against 3,709). The spares add none. Most of the difference is the placement's draw (over three seeds, 3,709 to 4,159 in the base and 3,965 to 5,172 in the low-power revision), and within it scan hops between clock leaves and the pass-through's input registers, which arrive after the mean that the port budgets count from. A later full-mask revision would stitch the chains by clock leaf after the tree, which left 3,772 in a trial, about 0.06 mW less (`run 40 <../runs/40_lp_hold_buffers.rst>`__). The released layout does not change.
* The spares are 1.6% of the placed cells, more than the plan's 1%, because covering every logic cell and pin within 20 um takes 45 islands in this floorplan. The spare check finds a cell's unit from the register names, since synthesis keeps the unit only there.

Metal-only change
~~~~~~~~~~~~~~~~~

* The metal-only change (``twm_lp_eco``) uses most of the spares around the calendar's bound unit (179 spare gates in all), so a second change there would reach islands 40 um or more away.
* Its spares are placed by a delay model fitted to one routed change and annealed against it. The routed figures are what is signed off.
* Its seven new registers take their spare flops' places but their registers' names, which the frozen check lists, because the equivalence tool pairs registers by name.
* The logic of the drain-position loop is mapped with a wire margin of 600 ps, an empirical bound found by trial (run 70): with 300 ps the mapping chose a ripple of AO21 gates that missed by 424 ps on the routed spares. The feasibility figures bound the margin, at 25 to 115 ps for each island that the loop crosses beyond a placed gate's delay, but do not fix it. The loop meets setup by +37.2 ps on the flow's extraction, on the layout with the macro gates' feed buffers, and met it by only +2.8 ps on the layout without them.
* The step after routing that exchanged spares along the worst path is removed. It never raised the worst slack in its two trials and stopped at once on the released layout, and the changed layout rebuilds byte for byte without it.
* The spare check pairs a renamed spare flop with its start place by master and place. Two committed bad cases show it failing on a logic register renamed and on a renamed spare flop moved one site (``make LEVEL=lp check-spares-changed-fails`` on the changed layout).

Register-file derivative
~~~~~~~~~~~~~~~~~~~~~~~~

* The level's synthesis times the 64 x 64 halves with the cells' derate (0.95 early, 1.05 late) instead of the macros' 0.90 and 1.10 (``SYNTH_CELL_DERATE`` in the Makefile). It is the one place where a level's synthesis sees other timing than its layout. Release 1.6's netlist was synthesized so, because synthesis read only the first of the level's constraints files and the file that derated the halves came second, and the level keeps that timing now that it is laid out again, since the repairs did not need it changed. Placement, the clock tree, repair, routing, sign-off and every report derate the halves by 10%, and the read paths from the halves met at the release bars with that derate (run 57).
* The level used to read copies of the base's constraints, because the base's derate named the 128 x 64 master, which this level lacks, and sign-off's sdc check fails a name that matches nothing. This is closed. The base's derate now finds the macro masters through the Liberty memory group of the design's macro instances, so the level reads the base's files, and the copies, ``constraints/rf64.sdc`` and the make targets that wrote and checked the copies are gone. Each design file now lists only its main mode's constraints file, which also removes the sdc check's note that the design's constraints name files that the main mode does not list, seen at every level in runs 50 to 57. In the working checkout, sign-off's sdc check alone (``--only sdc``) passed 23 of 23 items with no note on the base and on the derivative. The other levels were not checked this way.
* The level used to have floorplan, macro, band, grid and clock-tree steps of its own that repeated the base's and the low-power revision's. This is closed. The level runs the shared floorplan, band and grid steps with the pairs' placement step named in its settings, and the gated clock-tree step with a feed buffer set in its settings alone (specification, section One flow for the levels). The working checkout's rebuild at commit 171acb3 gave all seven final DEFs byte-identical to release 1.6's.
* The pin channels alternate between 8.54 and 10.76 um, because each half clears the M5 straps by 1 um, the compact derivative's empirical bound. The rows of pairs end at x = 184.94 um, which leaves about 21 um for the east region. The channel width was judged from the congestion map of the first global route and was not swept. The middle channel along the north row was the most congested region. The first build's global route left 37 overflowing tracks and the final layout's 23, against the low-power revision's 26.
* The wrapper test and the macro clock test simulate with zero delay. The wrapper test runs in two and in four states, and its bad case ``rf64_gate_test_enable_open``, a clock gate with its test enable left open, fails only in four states. The macro clock test runs the sustained workload on the simulator that the bench uses, in four states, and fails on an unknown enable or macro clock during the workload.
* The second bucket memory (both halves) is never accessed on the sustained workload, so the macro clock test checks its clock pins only for having no edges.
* The macros have only typical views, and the 64 x 64 master's Liberty carries the 128 x 64 macro's delay, clock energy and leakage. Every figure that touches the macros is an estimate.
* The plan's regions put the release unit and the calendar's search and drain in the east. The placer put the release unit's logic in the east part of the middle channel and the calendar's in the east region, as the picture of the units shows (``runs/twm_rf64_units.png``).

Metal-only change on the register-file derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The change was signed off in run 67 against the figures that run 66b recorded. Run 66, on build 10, failed sign-off's electrical check on slew (376 ps at one spare flop's output, at most 320). The flow's own reports did not catch it, because the stage checks timing but not slew on its extraction; build 12 adds a last repeat pass, and the open point is that the stage still has no slew check of its own.
* The drain-position loop's wire margin of 600 ps and the split of a repeater's loads at six are empirical bounds, set by trial on routed loops (runs 59 and 70). The island distances bound the margin only loosely, and the margin does not act alone, because each margin gives another mapping and the annealing settles it in other places (520 ps did worse than 480 ps in run 59). Another layout or another change would need its own trials.
* The annealing's delay model was pessimistic on this derivative's earlier layout, by about 60 to 180 ps (run 59), and optimistic on the idle count of the present one, where six spare stages took 126 to 175 ps each. The routed figures are what is signed off.
* The mapping keeps 300 ps of wire time on the change's outputs off the drain-position loop on this derivative, against 150 ps on the low-power layout. It is an empirical bound from two builds (`runs 77 to 85 <../runs/77_levels.rst>`__).
* The change leaves few spares around the calendar's bound unit. A later change there would write its AND-OR terms with simple gates or reach further.

Repeated code
~~~~~~~~~~~~~

A listing of the places where the checkout repeats six or more lines, or lines of the same shape (``duplicates --most 200``), was read for the memory models, file lists, memory wrappers and the flow's step pairs. Each row names the repeated lines, and where the listing names several runs, the longest.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Code
     - Repeated lines
     - Verdict
   * - Memory models
     - ``rtl/macros/fakeregfile_128x64.v:2-29`` and ``rtl_rf64/fakeregfile_64x64.v:2-29``, and the same shape in ``rtl/macros/fakeram_256x64.v``
     - Kept. The specification keeps one model per macro size, as a memory compiler writes them, under the masters' names in the kit's views. The two differ in name, address width and depth.
   * - File lists
     - ``rtl_lp/files.f:2-19`` and ``rtl_rf64/files.f:3-20``
     - Kept. The repeated lines are the names of the base's RTL files. Each level's list names every source of the level, because the Makefile, the simulation script and the change's copy of the sources read it line by line and follow no nested list.
   * - Memory wrappers
     - ``rtl/twm_sram_1r1w_128x64.v:2-10`` and ``rtl_rf64/twm_sram_1r1w_128x64.v:2-10``, ``rtl_lp/twm_sram_1r1w_128x64.v:2-14`` and ``rtl_rf64/twm_sram_1r1w_128x64.v:2-14``, ``rtl/twm_sram_1r1w_128x64.v:16-25`` and ``rtl_lp/twm_sram_1r1w_128x64.v:25-34``, ``rtl/twm_sram_1p_256x64.v:13-20`` and ``rtl_lp/twm_sram_1p_256x64.v:20-27``
     - Kept. The repeated lines are the wrapper's port list and the macro's port connections. Every level's wrapper must keep the module name and ports, so that the level's file list alone chooses it (`design review <design_review.rst>`__, row L3).
   * - Clock-tree steps
     - ``flow/cts.tcl:49-83`` and ``flow/cts_gated.tcl:56-92``, with four more runs, before the merge
     - Closed. ``flow/cts.tcl`` serves every level, and ``flow(macro_clock_gates)`` in the low-power settings chooses the gated macro clocks. The seven final DEFs rebuilt byte-identical after the merge.
   * - Placement steps
     - ``flow/place.tcl:8-24`` and ``flow/place_lp.tcl:9-25``, before the merge
     - Closed. ``flow/place.tcl`` serves every level and adds the spare islands where ``flow(spare_radius)`` is set. The seven final DEFs rebuilt byte-identical after the merge.
   * - Macro placement steps
     - ``flow/macros_pairs.tcl:2-9`` and ``flow/macros_rows.tcl:2-9``
     - Kept. The lines are each step's site snapping, which differs only in its rounding, and each arrangement keeps its own rule (`design review <design_review.rst>`__, row F1). What both steps need stands once in ``flow/macro_procs.tcl``.
   * - Change steps on a routed database
     - ``flow/eco.tcl:2-7``, ``flow/eco_hold.tcl:2-7`` and ``flow/lp_eco.tcl:2-7``, and ``flow/eco.tcl:435-441`` and ``flow/lp_eco.tcl:98-104``
     - Kept. The first run is the opening that the three steps on a routed database share (constraints read against the built tree, propagated clocks, routing layers), six plain commands. The second counts the router's violations in its report. Beyond these and the incremental route step that both already use (``flow/incremental_route.tcl``), the two changes share no code, because their methods differ. The early-release revision adds and places new cells, while the metal-only change wires spare cells and changes no cell.
   * - Change scripts
     - ``flow/eco_patch.py`` and ``flow/lp_eco_patch.py``: no run of six lines
     - Nothing to merge. The first copies the changed logic from the changed revision's synthesis, and the second maps it onto the spare masters and anneals their places. Both read Liberty pins through ``flow/liberty_pins.py``.
   * - Make recipes of the changes
     - ``Makefile:723-728`` and ``flow/lp_eco.mk:39-44``, of the same shape
     - Open, minor, and not done. Both recipes apply the patches in ``eco/`` to a copy of the sources, one patch at a time with a log. The loop could be one make function beside ``content_stamp``. The metal-only change's recipe also fails on a patch that reaches outside ``rtl/`` and ``tb/``.

Limits of the design
--------------------

The specification states these limits:

* A wait beyond the calendar's horizon stalls admission for every flow until the horizon reaches it.
* The timestamp must advance by at most one tick per cycle, and by less than 2^19 ticks (33.5 ms) over any 2^24 cycles in which the meter advances.
* ``rel_ready`` held low for more than 33.5 ms with entries parked breaks the modular tick arithmetic.
