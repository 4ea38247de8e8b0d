Run 41: the early-release change on the low-power layout, in metal only
======================================================================

The early-release function was added to the low-power layout (run 39, DEF 76e7df9b...) with its spare cells alone, by ``make eco-lp`` at commit e5b2444. Three attempts at different causes were recorded. Each one routed clean, moved no cell and left every base mask as it was, and each one misses setup at SS. The best is attempt 2, which the committed scripts build: worst setup -283.6 ps on the limit's step and -145.4 ps on the window-end loop. The level ``twm_lp_eco`` therefore stays a listed miss, with the figures below.

How the change is made
----------------------

``flow/lp_eco_patch.py prepare`` writes the change's next-state functions as a small module on the layout's nets. These nets are the old next state (D net) of each changed register, the registers' outputs, and the net nearest each unit that computes the core reset, found by simulating every net within eight cells of the reset synchronizer over its three inputs (52 nets do, 31 of them inverted). The seven new registers take the spare flops nearest the registers that they read, and an inverter already on a register's output is used for its true value. ``flow/lp_eco_arrivals.tcl`` measures when each of those nets arrives and when each target register needs its data at SS on the low-power layout. Synthesis maps the module onto the ten spare masters alone, timed from those arrivals less a wire margin of 150 ps (``logic.sdc``). ``flow/lp_eco_patch.py assign`` places each cell at the middle of what it connects to and gives it the nearest free spare of its kind. When that spare lies beyond 30 um (40 um outside the bound unit), the cell is written again with other kinds (an AO22 as three NAND2, an AND2 as NAND2 and an inverter, an XOR as NAND2 and OA21). A net longer than 100 um from an x1 driver, or 200 um from an x2 one, gets a spare BUFx2 ahead of its far loads. ``flow/lp_eco.tcl`` moves the spares' inputs off their ties, lifting the tie nets' don't-touch flag for each edit, clears the flag on each used spare, moves the changed registers' data inputs, and routes only the nets whose pins changed, on M2 to M7.

Feasibility
-----------

Gates of attempt 2 by kind and by unit, against the spares of each kind within 20, 40 and 60 um of the unit's registers (``build/lp_eco/map/feasibility.rst``, written by the assignment). The counts are after the rewrites of kinds that ran out.

.. list-table::
   :header-rows: 1

   * - Unit
     - Kind
     - Needed
     - Within 20 um
     - 40 um
     - 60 um
   * - bound
     - XOR
     - 2
     - 2
     - 8
     - 16
   * - bound
     - AND-OR
     - 26
     - 6
     - 24
     - 48
   * - bound
     - simple
     - 74
     - 16
     - 65
     - 118
   * - bound
     - flops
     - 1
     - 4
     - 16
     - 32
   * - regs
     - AND-OR
     - 3
     - 9
     - 19
     - 31
   * - regs
     - simple
     - 17
     - 18
     - 42
     - 73
   * - regs
     - flops
     - 1
     - 6
     - 13
     - 21
   * - release
     - AND-OR
     - 5
     - 3
     - 20
     - 47
   * - release
     - simple
     - 16
     - 5
     - 46
     - 110
   * - release
     - flops
     - 5
     - 2
     - 13
     - 31

One buffer repeats a long net, and two inverters are shared between units. Neither term of the design review's fifth finding exists in the netlist, so both are new gates: the decode of ``CTRL`` and the comparison of the limit with the no-slot value.

The bound unit needs about 100 gates where 22 spares lie within 20 um, so most of its gates sit 20 to 60 um from the registers that they serve. A spare x1 gate and its wire to the next island take 50 to 140 ps at SS, against about 25 ps for a placed gate. On the window-end loop, ``window_end`` leaves its flops at about 370 ps and must be back by about 1,190 ps, which leaves room for about eight such steps.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cause addressed
     - Mapped cells
     - Spares used
     - Nets routed
     - Window-end loop (ps)
     - Worst setup (ps)
   * - 1
     - none yet: the logic mapped for area
     - 112
     - 134 and 7 flops
     - 231
     - -48.1
     - -467.7
   * - 2
     - the reset's late arrival: the logic timed from measured arrivals
     - 120
     - 146 and 7 flops
     - 245
     - -145.4
     - -283.6
   * - 3
     - the loop's depth: a balanced comparison tree, the reset last
     - 141
     - 177 and 7 flops
     - 280
     - -248.4
     - -555.5

Attempt 1 mapped for area. The limit's step came out as a ripple of AND gates that starts from the core reset. The reset reaches the bound unit at 682 ps, through the reset tree's long buffers, and the step then crossed eight islands (i26, i28, i29, i33, i38), so ``limit_end_q[2][7]`` received its data at 1,740 ps. The window-end loop was a ripple of six AO21 cells over islands i35, i34, i28, i39, i40 and i36, at -48.1 ps.

Attempt 2 gave synthesis each input's arrival and each output's required time. The reset then moved to the last few gates of the window end, but the step still needs it through the ``step`` term, and the limit's old next state that the step adds to already arrives at 640 to 714 ps, because it contains the reset. The loop got two more levels of gates and lost 97 ps. Worst path, ``u_rst_sync_core.stage2_q`` to ``limit_end_q[2][5]``, 1,564.6 ps against 1,281 ps.

Attempt 3 kept the comparison as a balanced tree of small kept modules (four levels of AO21 nodes, ``set_keep_hierarchy -ports``), applied the reset after the selects and took the limit from ``limit_end_q[1]``. The tree needs both a less-than and a less-or-equal output at each node, so it grew the loop to 67 cells, whose AO21 cells ran out within 30 um and were written as AND2 and OR2 pairs. The loop then reached island i25 at (110, 6) um. Two variants were also run. Holding the loop's cells to the middle of its registers within 20 um used up every spare buffer on repeats, and the assignment failed. Without the tree, with the reset last and the limit from ``limit_end_q[1]``, the loop was -374.6 ps.

Attempt 2 was built again from the committed scripts, with the same figures.

Results of attempt 2
--------------------

Timing by group on the changed layout (``make LEVEL=lp timing-groups FLOW_LEVEL=lp_eco``), setup at SS and hold at FF. Assignment and global route are read on the placement's wire estimate, and the final layout on its extracted wires.

.. list-table::
   :header-rows: 1

   * - Group
     - Assignment
     - Global route
     - Final
   * - window-end loop
     - -264.6
     - -264.6
     - -145.4
   * - token loop
     - 64.8
     - 64.8
     - 70.2
   * - due-slot search (reserve 60)
     - 159.2
     - 159.2
     - 148.2
   * - drain loop
     - 456.7
     - 456.7
     - 435.4
   * - bucket into elapsed time
     - 52.4
     - 52.4
     - 49.2
   * - all
     - -410.2
     - -410.2
     - -283.6
   * - hold at FF, macro inputs
     -
     -
     - 16.1
   * - hold at FF, all
     -
     -
     - 10.6

::

   lp-eco: 146 spare cells wired, 27 data inputs moved
   lp-eco: 245 nets routed again, 0 routing violations, 0 antenna violations
   lp-eco: 245921 cells, 0 added, removed, moved or resized
   timing: worst setup slack -283.6 ps, TNS -2046.3 ps at ss; worst hold slack 10.6 ps at ff

The spare check for a changed layout (``make LEVEL=lp check-spares-changed`` with the changed DEF) passes: 153 of 648 spares used, 495 left in 45 islands, every unused spare on its tie with an open output, and its three bad cases fail. The masks that change (``make masks-lp-eco``) are M1 to M7 and V1 to V6. The 15 base masks and V7, M8, V8, M9 and V9 are identical. The comparison fails on the base revision's layout as a bad case.

.. list-table::
   :header-rows: 1

   * - Mask
     - Shapes added
     - Shapes removed
   * - M1, V1
     - 572
     - 423
   * - M2
     - 2,782
     - 1,836
   * - V2
     - 1,041
     - 537
   * - M3
     - 2,899
     - 1,195
   * - V3
     - 736
     - 134
   * - M4
     - 2,402
     - 348
   * - V4
     - 736
     - 73
   * - M5
     - 2,612
     - 215
   * - V5
     - 587
     - 38
   * - M6
     - 1,894
     - 91
   * - V6
     - 649
     - 18
   * - M7
     - 984
     - 30

The changes above M4 come from nets that cross 40 um or more between islands: the early enable from the register unit in the west to the release unit and the calendar, the reset nets of the bound unit, and the step and comparison nets between the calendar's islands.

What would close it
-------------------

The change fits by count but not by place. The bound unit needs about five islands' worth of cells within 10 to 15 um of ``window_end`` and ``limit_end_q[2]``, where the low-power layout has two islands, i34 and i35. A later revision that is meant to take this change should place spare islands by the expected change's cell count per unit, not by distance from every cell alone. Stronger AND-OR spares (x2) would shorten each island-to-island step. On this layout, the remaining lever is a hand placement of the loop, written as a fixed assignment of its 40 or so cells to the islands i34, i35, i39 and i28 with the comparison split across them. That was not tried.

Not checked
-----------

Sign-off was not run whole on this level, because setup fails. Equivalence by the equivalence tool, sign-off's equiv and rtl checks, the scan flush, the macro clock test, the supply-shape comparison and the clock report on the changed layout were not run to an end in this session. The hand-off views and the whole-die DRC were not made.
