Run 41: the early-release change on the low-power layout, in metal only
======================================================================

The early-release function was added to the low-power layout (run 39, DEF 76e7df9b...) with its spare cells alone, by ``make eco-lp``. Four attempts at different causes were recorded. Each one routed clean, moved no cell and left every base mask as it was. The first three missed setup at SS by 48 to 556 ps. The fourth (commit cdafb47) anneals the spares' places against a delay model fitted to the routed change and gives the window-end loop a wire margin of its own in the mapping. It meets setup at SS with +25.1 ps on the flow's extraction, the window-end loop at +74.9 ps, and sign-off's frozen, equiv, rtl, slack and electrical checks pass on it (``--only``).

How the change is made
----------------------

``flow/lp_eco_patch.py prepare`` writes the change's next-state functions as a small module on the layout's nets. These nets are the old next state (D net) of each changed register, the registers' outputs, and the net nearest each unit that computes the core reset, found by simulating every net within eight cells of the reset synchronizer over its three inputs (52 nets do, 31 of them inverted). The seven new registers take the spare flops nearest the registers that they read, and an inverter already on a register's output is used for its true value. ``flow/lp_eco_arrivals.tcl`` measures when each of those nets arrives and when each target register needs its data at SS on the low-power layout. Synthesis maps the module onto the ten spare masters alone, timed from those arrivals less a wire margin of 150 ps (``logic.sdc``). ``flow/lp_eco_patch.py assign`` places each cell at the middle of what it connects to and gives it the nearest free spare of its kind. When that spare lies beyond 30 um (40 um outside the bound unit), the cell is written again with other kinds (an AO22 as three NAND2, an AND2 as NAND2 and an inverter, an XOR as NAND2 and OA21). From attempt 4, the places are then annealed (20,000 moves and exchanges of spares of one master within 40 um) against estimated slack, with each gate's delay taken from its own delay, its output net's length, its loads and a share of its input net's load, and the best assignment seen is kept. A net longer than 100 um from an x1 driver, or 200 um from an x2 one, or an x1 driver with more than four loads, then gets a spare BUFx2 midway to its far loads, and the places are annealed again. ``flow/lp_eco.tcl`` moves the spares' inputs off their ties, lifting the tie nets' don't-touch flag for each edit, clears the flag on each used spare, moves the changed registers' data inputs, and routes only the nets whose pins changed, on M2 to M7.

Feasibility
-----------

Gates of attempt 4 by kind and by unit, against the spares of each kind within 20, 40 and 60 um of the unit's registers (``build/lp_eco/map/feasibility.rst``, written by the assignment). The counts are after the rewrites of kinds that ran out. Attempt 2's differ by a few gates of each kind.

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
     - 0
     - 2
     - 8
     - 16
   * - bound
     - AND-OR
     - 24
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
     - 19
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
     - 18
     - 5
     - 46
     - 110
   * - release
     - flops
     - 5
     - 2
     - 13
     - 31

Two buffers repeat long or heavily loaded nets, and one inverter is shared between units. Neither term of the design review's fifth finding exists in the netlist, so both are new gates: the decode of ``CTRL`` and the comparison of the limit with the no-slot value.

The bound unit needs about 100 gates where 22 spares lie within 20 um, so most of its gates sit 20 to 60 um from the registers that they serve. A spare x1 gate and its wire to the next island take 50 to 140 ps at SS, against about 25 ps for a placed gate. On the window-end loop, ``window_end`` leaves its flops at about 370 ps and must be back by about 1,300 ps, which leaves room for about twelve such steps.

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
   * - 4
     - the spares' places: annealed by estimated slack, the loop mapped with a 300 ps wire margin
     - 121
     - 146 and 7 flops
     - 255
     - +74.9
     - +25.1

Attempt 1 mapped for area. The limit's step came out as a ripple of AND gates that starts from the core reset. The reset reaches the bound unit at 682 ps, through the reset tree's long buffers, and the step then crossed eight islands (i26, i28, i29, i33, i38), so ``limit_end_q[2][7]`` received its data at 1,740 ps. The window-end loop was a ripple of six AO21 cells over islands i35, i34, i28, i39, i40 and i36, at -48.1 ps.

Attempt 2 gave synthesis each input's arrival and each output's required time. The reset then moved to the last few gates of the window end, but the step still needs it through the ``step`` term, and the limit's old next state that the step adds to already arrives at 640 to 714 ps, because it contains the reset. The loop got two more levels of gates and lost 97 ps. Worst path, ``u_rst_sync_core.stage2_q`` to ``limit_end_q[2][5]``, 1,564.6 ps against 1,281 ps.

Attempt 3 kept the comparison as a balanced tree of small kept modules (four levels of AO21 nodes, ``set_keep_hierarchy -ports``), applied the reset after the selects and took the limit from ``limit_end_q[1]``. The tree needs both a less-than and a less-or-equal output at each node, so it grew the loop to 67 cells, whose AO21 cells ran out within 30 um and were written as AND2 and OR2 pairs. The loop then reached island i25 at (110, 6) um. Two variants were also run. Holding the loop's cells to the middle of its registers within 20 um used up every spare buffer on repeats, and the assignment failed. Without the tree, with the reset last and the limit from ``limit_end_q[1]``, the loop was -374.6 ps.

Attempt 4 kept the reset last and the limit from ``limit_end_q[1]``, without the tree, and changed how the spares are chosen. The greedy nearest-spare choice placed each cell without regard to the paths through it, so it was followed by annealing against a delay model. A model of own delay and wire capacitance alone gave -87.3 ps. Splitting each gate's delay into its own part and its load part, with a share of the input net's load part for the input slew, and adding the fanout rule for x1 drivers, gave -2.2 ps on the window-end loop, where the annealing estimated -282 ps. A least-squares fit of every gate's delay, slew and load on that layout's 145 spares made the estimate tighter but the result worse (-277.2 ps), because the annealing then placed cells where the fitted model was wrong. Routing the loop's nets at twice the width and spacing (-9.5 ps) or twice the spacing (-5.5 ps), binding ``window_end`` by its inverted output (-246.0 ps), three kept copies of the select (-66.9 ps) and 60,000 moves (-2.4 ps) did not help. Exchanging spares along the worst path after routing, with spares that are unused or have 150 ps of slack, made the worst slack lower and was taken back. The change that closed it is in the mapping: synthesis now takes the window end's outputs 300 ps ahead of their registers' setup, where the others keep 150 ps, for the wires across the islands that no placed netlist has. The select is then built with one stage less, and the loop has +74.9 ps.

Each attempt's final state was built again from the committed scripts with the same figures, and attempt 4 is what ``make eco-lp`` builds.

Results of attempt 2
--------------------

These are the figures of attempt 2, the best before the spares were annealed. Attempt 4's are under ``Results of attempt 4`` below.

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

Results of attempt 4
--------------------

Timing by group (``make LEVEL=lp timing-groups FLOW_LEVEL=lp_eco``), setup at SS and hold at FF, with the assignment and global route read on the placement's wire estimate.

.. list-table::
   :header-rows: 1

   * - Group
     - Assignment
     - Global route
     - Final
   * - window-end loop
     - 33.2
     - 33.2
     - 74.9
   * - token loop
     - 64.8
     - 64.8
     - 70.2
   * - due-slot search (reserve 60)
     - 159.2
     - 159.2
     - 148.3
   * - drain loop
     - 456.7
     - 456.7
     - 435.2
   * - bucket into elapsed time
     - 52.4
     - 52.4
     - 49.0
   * - all, in one corner's session
     - 1.9
     - 1.9
     - 12.2 (``head_valid_q`` to the port ``rel_valid``)
   * - hold at FF, macro inputs
     -
     -
     - 16.0
   * - hold at FF, all
     -
     -
     - 10.6

::

   lp-eco: 121 mapped cells: 25 and2, 18 ao21, 12 ao22, 24 inv, 6 nand2, 15 nor2, 12 oa21, 9 or2
   lp-eco: 146 spares used (2 repeaters): 24 and2, 14 ao21, 9 ao22, 2 buf, 31 inv, 26 nand2, 17 nor2, 9 oa21, 14 or2
   lp-eco: 146 spare cells wired, 27 data inputs moved
   lp-eco: 255 nets routed again, 0 routing violations, 0 antenna violations
   lp-eco: 245921 cells, 0 added, removed, moved or resized
   timing: worst setup slack 25.1 ps, TNS 0.0 ps at ss; worst hold slack 10.6 ps at ff

The release's ``head_valid_q`` now also feeds the idle count, so its path to the port ``rel_valid`` has 12.2 ps in a session with the slow corner alone, and the port budget still holds. Sign-off's checks on this layout with ``--only`` (``build/signoff/lp_eco_try2``): frozen (10 items), placement, routing, parasitics, corners, slack (36 items, setup +51.6 ps and hold +10.5 ps over the whole block), electrical (13 items), equiv, rtl (114 of 28,997 points rest on random runs), clocks, sdc, constrained and exceptions pass, and antenna has nothing to judge.

The equivalence tool proves the changed netlist equal to the changed RTL's synthesized netlist (``make eco-lp-equiv``, EQUIVALENT, exit 0), from the reset (``tools/lp_eco_equiv.yaml``). With the spare flops under their own names it found no relation between the registers (INCONCLUSIVE, exit 2, in 517 s), so the stage gives each used spare flop its register's name from that netlist (``u_calendar.early$_DFF_P_`` for ``spare_i35_flop_1``, and so on), and the configuration's ``[frozen]`` list names the seven, whose clock leaves and places stay the same.

The project's own checks (``make own-checks-lp-eco``) pass: scan flush through all nine chains with the used spare flops, Vt share 6.5% SLVT, outline, pins, the supply wiring identical to the low-power layout's on every layer, the spare check for a changed layout (153 of 648 used, 495 left) with its three bad cases, the clock report at every corner in both modes, the four-state check, the timing report by group, and the macro clock test on the changed sources (every edge with an access and every access with an edge on 21 pins). The hand-off (``make handoff-lp-eco``) wrote its 29 views in 34 s.

Masks that change (``make masks-lp-eco``): M1 to M7 and V1 to V6. The 15 base masks and V7, M8, V8, M9 and V9 are identical. The comparison fails on the base revision's layout as a bad case.

.. list-table::
   :header-rows: 1

   * - Mask
     - Shapes added
     - Shapes removed
   * - M1, V1
     - 508
     - 368
   * - M2
     - 2,631
     - 1,728
   * - V2
     - 1,035
     - 536
   * - M3
     - 2,779
     - 1,181
   * - V3
     - 671
     - 132
   * - M4
     - 2,108
     - 359
   * - V4
     - 622
     - 79
   * - M5
     - 2,230
     - 239
   * - V5
     - 504
     - 43
   * - M6
     - 1,618
     - 106
   * - V6
     - 543
     - 20
   * - M7
     - 825
     - 33

The changes above M4 come from nets that cross 40 um or more between islands: the early enable from the register unit in the west to the release unit and the calendar (``lp_eco_n117`` and its repeat, about 130 um), the bound unit's reset net (``net2049``, about 105 um with its new loads), and the comparison and select nets between the calendar's islands.

A later revision meant to take such a change should place spare islands by the expected change's cell count per unit, not by distance from every cell alone: the bound unit has used up its islands i34, i35, i39 and i43.

Later changes
-------------

The step after routing that exchanged spares along the worst path is removed. It ran on two layouts that missed setup and raised the worst slack on neither, so each of its rounds was taken back. On attempt 4's layout setup is met and the step stopped before its first round. The changed layout was rebuilt without it, at 8 threads, and its final DEF is byte-identical to the signed-off one (sha256 ``85da6312...``).

The window-end loop's mapping margin of 300 ps is an empirical bound, listed as the compact derivative's strap clearance is. The feasibility figures bound it but do not fix it. A spare x1 gate with its wire to the next island takes 50 to 140 ps at SS against about 25 ps for a placed gate, so each island that the loop crosses costs 25 to 115 ps more than synthesis counts. In attempt 1 the loop crossed six islands, which gives 150 to 690 ps. The margin of 300 ps was found by trial in attempt 4, within that range, and it left the routed loop at +74.9 ps.
