Gniezno-TWM open items
======================

Every released level of Gniezno-TWM passes the sign-off command and the project's own checks at the release bars. This document lists what stays open, where the design departs from its plan, and what was not checked or rests on an estimate. The customer has not yet approved the early-release revision's conformance accuracy, so the base revision is the default.

Pending item
------------

One item stays listed in ``signoff/pending``, because the sign-off command cannot close it.

.. list-table::
   :header-rows: 1

   * - Pending item
     - Reason
   * - DRC coverage in sign-off's own reports (``twm*:drc:coverage``)
     - a fault of the tool. Sign-off's DRC reads 36 to 38 of a die's windows in a run, of 190 for the base, the early release, the speed grade, the low-power revision and its metal-only change, and of 162 for the compact derivative. Its reports do not name the windows, so they cannot show that every window was read. The row names the ``drc`` check, so every run prints it beside that check's result.

The project's whole-die DRC stands in. ``make drc-die``, ``drc-die-eco``, ``drc-die-compact``, ``drc-die-1g``, ``drc-die-lp``, ``drc-die-lp-eco`` and ``drc-die-rf64`` run the platform's DRC deck over every 10 um window of each layout, each window on a clip of its own, and fail on any marker in a rule that sign-off does not count as stock (see `Project checks <../checks/README.rst>`__). ``make drc-die-fails`` shows it failing on a planted spacing error. It runs outside continuous integration.

.. list-table::
   :header-rows: 1

   * - Layout
     - Windows read
     - Run
   * - base
     - 190
     - 19
   * - early release
     - 190
     - 19
   * - compact derivative
     - 162
     - 19
   * - speed grade
     - 190
     - 28
   * - low-power revision
     - 190
     - 39
   * - metal-only change
     - 190 of 190, 0 judged
     - beside run 48
   * - register-file derivative
     - 231 of 231, 0 judged
     - beside runs 56 and 57

It passed on all seven layouts with no marker outside the rules that sign-off counts as stock (`run 19 <../runs/19_drc_die.rst>`__, and `runs 50 to 57 <../runs/50_release.rst>`__ for the register-file derivative). No sign-off check fails.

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

* Mutant 12 survives in every revision and in the register-file derivative, whose sign-off run numbers it 11, and a hand-written fault of the early step's page-end term survives in the early-release revision. The `testbench <../tb/README.rst>`__ description argues that no port or register can tell either from the design.
* Sign-off's mutant 22 in the speed grade (``u_calendar.cascade_busy`` ending ``STATUS.CASCADE`` and the ingress hold with the page stop) survived the bench until release 1.4 (runs 27, 28 and 34), because ``model_cases`` reads ``STATUS`` at a phase locked to the tick at 1.0 ns. The bench now runs the cascade hold steps at the end of ``page_change`` and alone as ``+test=cascade_hold``. Sign-off allows twelve runs, and every level's list already has twelve. Sign-off's mutant check on the grade now catches it, with 29 of 30 caught and mutant 12 the only survivor (run 42). ``make cascade-hold`` keeps the same test as a testbench of its own, with the mutant as its bad case.

Speed grade
~~~~~~~~~~~

* Synthesis built no parallel-prefix adder for the grade. The refill product, the token loop and the bucket read into the elapsed-time subtraction still ripple through 12 to 15 full-adder cells, on their fast inverted carry outputs, and meet with 24.7 to 53.9 ps at SS (run 26). A further gain on those paths would need another form of the additions.

Low-power revision
~~~~~~~~~~~~~~~~~~

* The low-power layout carries 1,463 more hold buffers than the base (5,172 against 3,709). The spares add none. Most of the difference is the placement's draw (over three seeds, 3,709 to 4,159 in the base and 3,965 to 5,172 in the low-power revision), and within it scan hops between clock leaves and the pass-through's input registers, which arrive after the mean that the port budgets count from. A later full-mask revision would stitch the chains by clock leaf after the tree, which left 3,772 in a trial, about 0.06 mW less (`run 40 <../runs/40_lp_hold_buffers.rst>`__). The released layout does not change.
* The spares are 1.6% of the placed cells, more than the plan's 1%, because covering every logic cell and pin within 20 um takes 45 islands in this floorplan. The spare check finds a cell's unit from the register names, since synthesis keeps the unit only there.
* The low-power revision's clock-tree and placement steps repeat most of the base's steps, because the base's files are inputs of the released layouts and cannot change to take a hook.

Metal-only change
~~~~~~~~~~~~~~~~~

* The metal-only change (``twm_lp_eco``) uses up the spare islands around the calendar's bound unit (i34, i35, i39, i43), so a second change there would reach islands 40 um or more away.
* Its spares are placed by a delay model fitted to one routed change and annealed against it. The model's estimate of the window-end loop is about 250 ps pessimistic, and the routed figures are what is signed off (`run 41 <../runs/41_lp_eco.rst>`__).
* Its seven new registers take their spare flops' places but their registers' names, which the frozen check lists, because the equivalence tool pairs registers by name.
* The logic of the window-end loop is mapped with a wire margin of 300 ps, an empirical bound found by trial in the fourth attempt. The feasibility figures bound it, at 25 to 115 ps for each island that the loop crosses beyond a placed gate's delay, or 150 to 690 ps over the six islands that the first attempt's loop crossed, but do not fix it (run 41).
* The step after routing that exchanged spares along the worst path is removed. It never raised the worst slack in its two trials and stopped at once on the released layout, and the changed layout rebuilds byte for byte without it.
* The spare check pairs a renamed spare flop with its start place by master and place. Two committed bad cases show it failing on a logic register renamed and on a renamed spare flop moved one site (``make LEVEL=lp check-spares-changed-fails`` on the changed layout).

Register-file derivative
~~~~~~~~~~~~~~~~~~~~~~~~

* The level reads copies of the base's constraints in ``constraints/rf64/`` instead of the base's files. The base's derate names the 128 x 64 master, which this level lacks, and sign-off's sdc check fails a name that matches nothing. The base's files are inputs of released layouts and cannot change. ``make rf64-constraints`` writes the copies without that master, and ``make rf64-constraints-check`` holds them to the base's files in CI. The design review had expected the check to stay silent, because the derate's list still matches the 256 x 64 master (`run 49 <../runs/49_rf64.rst>`__).
* The level's clock-tree step (``flow/cts_rf64.tcl``) repeats the low-power revision's (``flow/cts_lp.tcl``) with one change, a clock buffer ahead of each macro's gates. Its floorplan, macro, band and grid steps (``flow/floorplan_rf64.tcl``, ``flow/macros_rf64.tcl``, ``flow/bands_rf64.tcl`` and ``flow/pdn_rf64.tcl``) repeat the base's steps, with the base's macro procedures and band fence. The base's and the low-power revision's files are inputs of released layouts and cannot change to take a hook.
* The pin channels alternate between 8.54 and 10.76 um, because each half clears the M5 straps by 1 um, the compact derivative's empirical bound. The rows of pairs end at x = 184.94 um, which leaves about 21 um for the east region. The channel width was judged from the congestion map of the first global route and was not swept. The middle channel along the north row was the most congested region. The first build's global route left 37 overflowing tracks and the final layout's 23, against the low-power revision's 26.
* The wrapper test and the macro clock test simulate with zero delay and two states. One four-state run was made by hand.
* The second bucket memory (both halves) is never accessed on the sustained workload, so the macro clock test checks its clock pins only for having no edges.
* The macros have only typical views, and the 64 x 64 master's Liberty carries the 128 x 64 macro's delay, clock energy and leakage. Every figure that touches the macros is an estimate.
* The plan's regions put the release unit and the calendar's search and drain in the east. The placer put the release unit's logic in the east part of the middle channel and the calendar's in the east region, as the picture of the units shows (``runs/twm_rf64_units.png``).
* Sign-off's DRC coverage stays pending for this level as for the others (``twm*:drc:coverage``), and the project's whole-die DRC stands in for it, as the pending item above describes.

Limits of the design
--------------------

The specification states these limits:

* A wait beyond the calendar's horizon stalls admission for every flow until the horizon reaches it.
* The timestamp must advance by at most one tick per cycle.
* ``rel_ready`` held low for more than 33.5 ms with entries parked breaks the modular tick arithmetic.
