Run 33: the low-power revision, attempt 1, gated macro clocks
==============================================================

Run 32 showed that 50.8 mW of the base's 98.62 mW is the macros' clock-pin power, charged on every edge, and that only 16.7% of the macro clock edges in the sustained workload come with an access. Attempt 1 therefore gates each of the 21 macro clock pins by its own port's enable, in the level's memory wrappers (``rtl_lp/``), and builds the level with ``LEVEL=lp`` at commit 8814ec2. Timing was judged at every stage at SS with scan flops, clock gates, OCV and uncertainty in, and power on the final layout by sign-off's power check (``signoff run signoff/twm_lp.toml --only ...``, all 19 layout checks that were run passed).

Flow
----

Synthesis gave 30,983 cells against the base's 31,318. Placement added 45 spare islands, 648 cells of which 90 scan flops, with every logic cell and pin within 17.7 um of an island centre. The clock-tree step found the 21 macro gates by the macro pins that they drive, hung each macro's pair on the parent of its nearest leaf and sized them together: ICGx5 left 52 to 55 ps at the macro pins on the placement's estimate in this attempt's first layout (before the spare seeding covered the pins), over the 50 ps aim, and ICGx6p67DC left 39 to 42 ps, so every macro gate is an ICGx6p67DC and no buffer was needed. Global routing had no overflow, the tightest gcell at 91%.

Timing by group (``make LEVEL=lp timing-stages``, functional constraints at 1.111 ns; before routing the wires are estimated from the placement, and the placed layout is timed with ideal clocks):

.. list-table::
   :header-rows: 1

   * - Group
     - Placed
     - Clock tree
     - Global route
     - Final
     - Base, final (run 30's layout)
   * - Token loop
     - +36.3 ps
     - +64.7 ps
     - +64.7 ps
     - +70.3 ps
     - +73.4 ps
   * - Due-slot search (reserve 60 ps)
     - 131.3 ps
     - 159.2 ps
     - 159.2 ps
     - 150.1 ps
     - 124.2 ps
   * - Drain loop
     - +441.9 ps
     - +454.9 ps
     - +454.9 ps
     - +435.4 ps
     - +383.2 ps
   * - Bucket memories into the elapsed-time subtraction
     - +53.6 ps
     - +52.4 ps
     - +52.4 ps
     - +49.0 ps
     - +72.6 ps
   * - Hold at the macro inputs, FF
     - -1.1 ps (no tree)
     - +10.4 ps
     - +15.0 ps
     - +15.9 ps
     - +17.0 ps
   * - Worst setup, SS
     - +2.5 ps
     - +39.5 ps
     - +39.5 ps
     - +47.3 ps
     - +15.4 ps

The flow's own report after global routing, on the router's estimate, gave +32.9 ps of setup and +8.4 ps of hold. The bucket read lost 23.6 ps against the base, though the bucket memory is now clocked 10.2 ps earlier (280.1 against 290.3 ps at its read clock, with the derate). The capturing register's clock arrives 8.6 ps earlier, the clock paths of macro and register share less of the tree (10.6 ps of reconvergence credit against 22.2), and the logic between them is 12.6 ps longer on this placement. It keeps +49.0 ps. Across all macros the gated clocks arrive at 244.4 to 259.5 ps at SS, against 252.6 to 269.3 ps behind the base's buffers. Hold at the macro inputs is 1.1 ps below the base's, and no hold buffer was added for it.

The clock report passed at SS, TT and FF in both modes: the worst clock-pin slew is 54.3 ps at SS, and each macro's read and write clocks arrive within 1.8 ps of each other (1.5 ps at FF). Sign-off's checks on the final layout (setup +51.7 ps, hold +10.5 ps, clocks, electrical, slack, routing, rtl, equiv, gatesim) passed.

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Base (run 30)
     - Attempt 1
     - Saved
   * - Macros, Liberty dynamic power
     - 50.82
     - 7.77
     - 43.05
   * - Macros, locked power
     - 32.00
     - 32.00
     - 0
   * - Registers, dynamic
     - 8.49
     - 8.59
     - -0.10
   * - Clock tree, dynamic (with the 21 macro gates, 0.06 mW)
     - 4.17
     - 4.16
     - 0.01
   * - Other logic, dynamic
     - 1.69
     - 1.74
     - -0.05
   * - Leakage
     - 1.45
     - 1.46
     - -0.01
   * - Total (sign-off's ``power_mw``)
     - 98.62
     - 55.72
     - 42.90

The macros now draw what their accesses cost: the first bucket memory (4.20 mW) and the configuration memory (2.12 mW) are accessed in 95% of cycles, the tail and next-pointer memories take 0.46 and 0.39 mW, and the other seven under 0.12 mW each. The spares draw 0.10 mW, almost all the clock pins of their 90 flops. The goal of 75.0 mW is met with 19.3 mW to spare, so the second and third steps of the plan (register clock gating and the tree's buffers, and RTL that avoids accesses) were not taken.

Cells
-----

The final layout has 41,471 cells against the base's 39,687: 693 spares and tie cells, and 1,463 more hold buffers (5,172 against 3,709). Traced to their ends, the lp hold buffers serve 1,472 scan inputs (1,081 in the base), 803 data inputs (701) and 437 macro inputs (308). The ``clk`` tree spreads wider at FF than the base's (30.4 ps of skew over the registers against 23.5 ps, clock report), which is the likely cause; it was not traced further. The tree differs from the base's with the spare flops on it and the macro gates in place of the macro buffers, and hold at FF ends at +10.5 ps as in the base. All hold buffers together draw 0.315 mW against the base's 0.258 mW.

Checks
------

``make LEVEL=lp own-checks`` passed: scan shift through 9 chains with the spare flops on them, SLVT 6.5% of 41,471 cells, the outline and starting utilization (49.8%), every pin at its recorded place, the spares (648 in 45 islands, farthest logic cell 16.84 um), the clock report, the four-state check and the timing report by group. ``make LEVEL=lp check-cases`` passed, every check failing on its bad case, and ``make LEVEL=lp macro-clocks`` found every macro clock edge with an access on the workload.

Not checked here: DRC, LVS, crossings and the function checks, which the level's full sign-off runs.
