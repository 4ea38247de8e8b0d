Gniezno-TWM levels
==================

Gniezno-TWM is delivered at eight sign-off levels, all built from one checkout: four revisions, two derivatives, one metal-only change on a derivative and one speed grade. The base revision (``twm``) and the early-release revision (``twm_eco``) are described, with their results, in the README. Each of the six further levels differs from the base, the low-power revision or the register-file derivative in one respect, with goals of its own.

.. list-table::
   :header-rows: 1

   * - Level
     - What it is
     - Built with
   * - ``twm_compact``, compact derivative
     - the base revision's function in 85% of the base's area, 172.26 x 86.13 um
     - ``LEVEL=compact``
   * - ``twm_1g``, speed grade
     - the base revision's function at a core clock of 1.0 GHz, in the base's die and with the base's pins, so that it can take the base's place on a chip
     - ``LEVEL=1g``
   * - ``twm_lp``, low-power revision
     - the base revision's function at 900 MHz in the base's die and pins, with each macro clock pin gated by its port's enable, 43% less power on the sustained workload, and islands of spare cells for a later metal-only change
     - ``LEVEL=lp``
   * - ``twm_lp_eco``, metal-only change
     - the early-release function added to the low-power revision in the metal and via masks alone, wired from the low-power layout's spare cells, for a chip whose base layers are already made
     - ``make eco-lp``
   * - ``twm_rf64``, register-file derivative
     - the low-power revision's function for a chip whose register-file set has no 128-word macro, with each 128 x 64 register file built from two fakeregfile_64x64 halves, in its own die of 206.82 x 103.41 um
     - ``LEVEL=rf64``
   * - ``twm_rf64_eco``, metal-only change on the derivative
     - the early-release function added to the register-file derivative in the metal and via masks alone, wired from the derivative's spare cells
     - ``make eco-rf64``

The compact derivative's specification differs from the base's only in its outline. The speed grade's differs only in its clock of 1.0 GHz, with the port registers' arrival bound at 5% of its period (50 ps). The low-power revision's differs only in its power goal of at most 75.0 mW. The metal-only change keeps that goal and adds the early-release function with no cell added, moved or resized. The register-file derivative's specification is the low-power revision's with its own memories and outline, and it has two goals of its own: a die of at most 21,400 um2, and ``power_mw`` of at most 105.0 mW, which is the low-power revision's 75.0 mW with the locked 3 mW of each of the ten added halves. Every other target is the base's.

Sources
-------

The compact derivative and the speed grade take the base revision's RTL unchanged. The grade sets no define and adds no module. The low-power revision takes the same RTL but for its two memory wrappers in ``rtl_lp/``, which keep the module names and ports and add a clock gate on each macro clock pin. Only its file list ``rtl_lp/files.f`` names them.

The compact derivative's outline of 172.26 x 86.13 um (311 rows) is set in ``flow/settings_compact.tcl`` and derived in the specification, section Compact derivative. The speed grade builds from its own constraints, synthesis options and ``flow/settings_1g.tcl``, and the low-power revision from ``rtl_lp/files.f`` and ``flow/settings_lp.tcl``. Every step is shared by all levels: the low-power revision and the register-file derivative turn on the gated macro clocks (``flow(macro_clock_gates)``) and the spare islands (``flow(spare_radius)``) in their settings, as the specification describes in its section One flow for the levels.

The register-file derivative takes the low-power revision's RTL but for its 128 x 64 wrapper, which keeps the module name and ports and builds each memory from two fakeregfile_64x64 halves. The wrapper and the halves' model are in ``rtl_rf64/``, and the level's file list ``rtl_rf64/files.f`` and design file ``design_rf64.json`` name them. Its outline of 206.82 x 103.41 um is frozen at 375 rows in ``flow/settings_rf64.tcl`` rather than sized from the netlist, and it is derived in the specification, section Derivative with 64-word register files. Its settings name the pairs' macro placement step (``flow/macros_pairs.tcl``) and a clock buffer ahead of each macro's gates (``flow(macro_gate_feed)``), and it reads the base's constraints, whose macro derate covers the halves. Its synthesis times the halves with the cells' derate alone, so that its netlist stays as released (see `Gniezno-TWM open items <open_items.rst>`__). Its pins keep the base's order along every edge at places scaled to its die, as ``signoff/pins_rf64.csv`` gives them.

Pictures
--------

.. list-table::

   * - .. image:: ../runs/twm_compact_units.png
          :width: 369
          :alt: Cells of the compact derivative's final layout coloured by unit, 172.26 x 86.13 um
     - .. image:: ../runs/twm_1g_units.png
          :width: 400
          :alt: Cells of the speed grade's final layout coloured by unit, 186.84 x 93.42 um
   * - .. image:: ../runs/twm_lp_units.png
          :width: 400
          :alt: Cells of the low-power revision's final layout coloured by unit, with the spare cells, 186.84 x 93.42 um
     - .. image:: ../runs/twm_lp_eco_units.png
          :width: 400
          :alt: Cells of the metal-only change's final layout coloured by unit, with the used spare cells apart from the unused ones, 186.84 x 93.42 um
   * - .. image:: ../runs/twm_rf64_units.png
          :width: 443
          :alt: Cells of the register-file derivative's final layout coloured by unit, with the spare cells, 206.82 x 103.41 um
     - .. image:: ../runs/twm_rf64_eco_units.png
          :width: 443
          :alt: Cells of the metal-only change on the register-file derivative coloured by unit, with the used spare cells apart from the unused ones, 206.82 x 103.41 um

The pictures show the cells of each final layout coloured by unit, after the clock trees, port buffers and repair, at about the same scale. ``make pictures`` draws a level's with its ``LEVEL``, and ``make pictures-lp-eco`` and ``pictures-rf64-eco`` draw the metal-only changes' with the used spares apart. The text file beside each picture gives its colours and counts.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Final DEF
     - Colours and counts
   * - compact derivative
     - 40,601, of which 7,994 tree, port and repair buffers
     - signed off by run 84
     - ``runs/twm_compact_units.txt``
   * - speed grade
     - 40,315, of which 8,883 tree, port and repair buffers
     - signed off by run 86
     - ``runs/twm_1g_units.txt``
   * - low-power revision
     - 42,655, with its 45 islands of spare cells and their tie cells in magenta
     - signed off by run 77
     - ``runs/twm_lp_units.txt``
   * - metal-only change
     - the 186 spares that it uses in dark teal, the 459 unused spares with the 45 tie cells in magenta
     - signed off by run 83
     - ``runs/twm_lp_eco_units.txt``
   * - register-file derivative
     - 42,847, with its 53 islands of spare cells and their tie cells in magenta
     - signed off by run 81
     - ``runs/twm_rf64_units.txt``
   * - metal-only change on the derivative
     - the 154 spares that it uses in dark teal, the 593 unused spares with the 53 tie cells in magenta
     - signed off by run 82
     - ``runs/twm_rf64_eco_units.txt``

The routed layouts are drawn in ``runs/twm_routed.png`` (base), ``runs/twm_compact_routed_small.png``, ``runs/twm_1g_routed_small.png``, ``runs/twm_lp_routed_small.png`` and ``runs/twm_rf64_routed_small.png``. The congestion maps after global routing of the compact derivative, the grade, the low-power revision and the register-file derivative are ``runs/twm_compact_congestion.png``, ``runs/twm_1g_congestion.png``, ``runs/twm_lp_congestion.png`` and ``runs/twm_rf64_congestion.png``. The register-file derivative's placed layout is drawn in ``runs/twm_rf64_placed.png``.

Results
-------

The tables below give the figures of this checkout's sign-off runs, each made with ``SIGNOFF_FLAGS=--record`` and followed by the level's own checks. Each column names its run and commit as ``runs/runs.csv`` records them, and a cell names its own source where it differs. The compact derivative, the low-power revision and its metal-only change are byte for byte the layouts of 40f7eb8, so run 77 at f788f41 judged the low-power DEF (``d9007831``) that stands now. The speed grade's layout is that of 781b5c8, whose clock tree splits a net that outgrew its driver; run 86 signed it off (setup +35.5 ps at 1.0 ns, hold +10.5 ps, 105.96 mW, worst clock pin 59.0 ps at SS, static drop 2.98% and 2.63%). The grade's other cells give its limits and the figures that do not depend on the layout. The register-file derivative and its change were laid out anew at 4598b06. No release has been cut from this checkout, so no run has applied the release bars to these layouts. The limits are the base's, given in the README, except where a cell names the level's own. The static drop is fed at the chip's bump points, one point a rail every 21.6 um along the block's mid-height. Every power figure is an estimate from the macros' typical-only views.

.. list-table::
   :header-rows: 1

   * - Target
     - Compact derivative (run 84, 12f6760)
     - Speed grade 1.0 GHz (run 86, 781b5c8)
     - Low-power revision (run 77, f788f41)
     - Metal-only change on the low-power revision (run 83, 12f6760)
     - Register-file derivative (run 81, b4a8d2d)
   * - Sign-off and own checks
     - ``SIGNOFF PASS twm_compact``, 28 passed. The own checks pass.
     - ``SIGNOFF PASS twm_1g``, 28 passed. The own checks pass.
     - ``SIGNOFF PASS twm_lp``, 28 passed. The own checks pass.
     - ``SIGNOFF PASS twm_lp_eco``, 29 passed. The own checks pass.
     - ``SIGNOFF PASS twm_rf64``, 28 passed. The own checks pass.
   * - Setup, ``clk`` at SS
     - +38.7 ps in ``func``, +778.2 ps in ``shift``, TNS 0. The flow's extraction gives +29.1 ps.
     - at 1.0 GHz (specification of the grade)
     - +55.0 ps in ``func``, +790.3 ps in ``shift``, TNS 0. The flow's extraction gives +37.2 ps.
     - +55.0 ps in ``func``, +790.3 ps in ``shift``, TNS 0. On the flow's extraction the worst path has +37.2 ps and the drain-position loop +79.7 ps.
     - +60.7 ps in ``func``, +781.6 ps in ``shift``, TNS 0, on sign-off's extraction. The flow's extraction gives +22.9 ps.
   * - Hold, every mode
     - +9.9 ps (FF)
     -
     - +7.7 ps (FF)
     - +7.7 ps (FF)
     - +10.6 ps (FF), +11.4 ps on the flow's extraction
   * - ``hclk``, scan shift, port budgets
     - met in both modes
     - the port budgets in the base's picoseconds
     - met in both modes
     - met in both modes
     - met in both modes
   * - Due-slot search slack at SS, routed
     - 134.2 ps (the final stage's loop report on the flow's extraction, since the level's own checks have no timing report by group)
     - at 1.0 ns (``make LEVEL=1g timing-groups``)
     - 141.5 ps (``make LEVEL=lp timing-groups``)
     - 102.5 ps (``make own-checks-lp-eco``)
     - 129.2 ps (``make LEVEL=rf64 timing-groups``)
   * - Clock-pin slew, every corner
     - 54.7 ps at SS (own checks)
     -
     - 58.9 ps at SS, the gated macro clock pins behind their feed buffers included. Each macro's read and write clocks are within 3.0 ps of each other at every corner, against 10 ps (own checks).
     - 59.0 ps at SS. Each macro's read and write clocks are within 3.0 ps of each other, as in the low-power layout (own checks).
     - 55.0 ps at SS, at a macro feed buffer's input, the 41 gated macro clock pins included. Each half's read and write clocks are within 2.9 ps of each other at every corner (own checks).
   * - Port registers' clock arrival at SS
     - within 7.9 ps, and 8.3 ps in the own checks' clock report
     - against 50 ps (5% of 1.0 ns)
     - within 16.1 ps, and 16.2 ps in the own checks' clock report
     - within 16.2 ps, and 16.5 ps in the own checks' clock report
     - within 36.7 ps, and 37.3 ps in the own checks' clock report
   * - Slew, capacitance and fanout
     - met
     -
     - met
     - met, with two spare buffers repeating nets of about 120 um behind an x1 spare. The worst slew is 295.5 ps at a spare gate's input, against 320 ps.
     - met
   * - Static IR drop per rail
     - 2.74% ``VDD``, 2.54% ``VSS``
     -
     - 2.06% ``VDD``, 1.65% ``VSS``
     - 2.06% ``VDD``, 1.65% ``VSS``
     - 2.57% ``VDD``, 2.61% ``VSS``, both worst at bucket memory 0's lower half
   * - Outline
     - 172.26 x 86.13 um, 14,836.75 um2 against at most 14,837 um2, 2:1, 58.8% starting utilization as planned, 68.7% routed
     -
     - the base's outline, 50.0% starting utilization as planned, 59.4% routed
     - the low-power revision's outline, frozen with its base layers (sign-off's frozen check)
     - 206.82 x 103.41 um, 21,387 um2 against at most 21,400 um2 (the level's goal), 2:1, 375 rows frozen, 49.9% starting utilization, 57.6% routed
   * - Cells, with ``L0_SLOTS`` = 384
     - 32,122 synthesized, 40,601 placed after the tree and repair
     -
     - 32,345 synthesized, 42,655 placed after the tree and repair, of which 645 spares and 45 tie cells
     - 42,655 placed, none added, removed, moved or resized. 179 spare gates and 7 spare flops are wired.
     - 32,585 synthesized, 42,847 placed after the tree and repair, of which 747 spares and 53 tie cells
   * - Change size
     - (not applicable)
     -
     - (not applicable)
     - at most 0 cells moved and 0 resized (the level's goals): 0 and 0. 186 of 645 spares are used, and the router routed 281 nets again.
     - (not applicable)
   * - Signal layers
     - M2 to M7 used, M8 and M9 supply only
     -
     - M2 to M7 used, M8 and M9 supply only
     - M1 to M7 and V1 to V6 change. V7, M8, V8, M9 and the 15 base masks are identical (``make masks-lp-eco``).
     - the base's signal layers M2 to M7, with M8 and M9 for supply only
   * - SLVT share (own checks)
     - 8.7% of 40,601 cells
     -
     - 6.7% of 42,655 cells
     - 6.7% of 42,655 cells, the low-power layout's
     - 5.3% of 42,847 cells
   * - Pin edges and order
     - 1,474 pins on their edges, in the base's order along every edge, at the places of ``signoff/pins_compact.csv`` (own checks)
     -
     - 1,474 pins at the base's places and layers in ``signoff/pins.csv`` (own checks)
     - 1,474 pins frozen at the low-power layout's places (sign-off's frozen check and own checks)
     - 1,474 pins in the base's order along every edge, at places scaled to its die in ``signoff/pins_rf64.csv`` (own checks)
   * - Scan chains (own checks)
     - 8 chains of 1,094 or 1,095 on ``clk``, 1 of 81 on ``hclk``, 0 wrong bits in a full flush
     -
     - 8 chains of 1,105 or 1,106 on ``clk`` with the 90 spare flops among them, 1 of 81 on ``hclk``, 0 wrong bits in a full flush
     - the low-power layout's 9 chains with the 7 used spare flops in them, 0 wrong bits in a full flush
     - 8 chains of 1,109 on ``clk`` with the ten select registers and 106 spare flops among them, 1 of 81 on ``hclk``, 0 wrong bits in a full flush
   * - Spare cells for a metal-only change (own checks), the low-power revision's goal: islands within about 20 um of every logic cell, for about 40 gates and 8 flops in any one unit
     - (not applicable)
     -
     - 645 in 45 islands, every logic cell within 17.15 um of one, and at least 69 gates and 12 flops within 20 um of each unit
     - 459 of 645 left in 45 islands, every unused one on its tie with an open output, and every logic cell within 17.15 um of an island with unused spares (``check-spares-changed``)
     - 747 in 53 islands, every logic cell within 16.93 um of one. The islands within 60 um of the bound unit's changed registers meet the level's rule by class (see Register-file derivative below).
   * - Throughput, sustained workload
     - 0.980 and 0.990
     -
     - 0.980 and 0.990
     - 0.980 and 0.990
     - 0.980 and 0.990
   * - Conforming descriptor latency
     - 9 cycles (the base's RTL, top smoke test, c1d5783)
     - 9 cycles (the base's RTL, top smoke test, c1d5783)
     - within 10 cycles, checked on every descriptor by the bench. The RTL is the base's but for the memory wrappers.
     - within 10 cycles, checked on every descriptor by the early-release bench
     - within 10 cycles, checked on every descriptor by the bench
   * - Power, sustained workload, TT
     - 98.41 mW, 0.32 mW below the base's (run 79), with 7% less wire and 38 um2 less cell area
     -
     - at most 75.0 mW (the level's goal): 55.87 mW, 42.86 mW below the base's 98.73 mW (run 79)
     - at most 75.0 mW (the level's goal): 55.88 mW
     - at most 105.0 mW (the level's goal): 87.37 mW, of which 62 mW is the macros' locked power. The ten added halves bring 30 mW of it and 1.29 mW of leakage.
   * - Function (bench, coverage, mutants)
     - 16 of 16 bench items, ``horizon`` from a zero timestamp, 99.06% of lines and 98.91% of branches, mutants 29 of 30 and 20 of 20 in control logic. It has the base's RTL and bench, so ``make starts`` holds for it.
     -
     - 16 of 16 bench items, ``horizon`` from a zero timestamp, 99.06% of lines and 98.09% of branches, mutants 29 of 30 and 20 of 20 in control logic. Mutant 4, a macro clock gate's enable stuck at 1, which sign-off judges equivalent, is caught by ``make LEVEL=lp macro-clocks`` (own checks).
     - 16 of 16 bench items with the early-release steps, 99.08% of lines and 98.16% of branches, mutants 29 of 30 and 20 of 20 in control logic
     - 16 of 16 bench items, 99.07% of lines and 98.11% of branches, mutants 29 of 30 and 20 of 20 in control logic. Three mutants fall in the wrapper and the macro model and are caught, and the base's ``u_ahb.can_take`` mutant is the only survivor. The wrapper test and the macro clock test on all 41 pins pass (own checks).
   * - Equivalence
     - sign-off's equiv and rtl checks pass
     -
     - sign-off's equiv and rtl checks pass
     - sign-off's equiv and rtl checks pass, and the equivalence tool proves the changed netlist equal to the changed RTL from the reset (``make eco-lp-equiv``)
     - sign-off's equiv and rtl checks pass
   * - Routing, DRC, LVS
     - 0 router violations, DRC on 36 drawn windows of 162 and LVS pass. The whole-die DRC (``make drc-die-compact``) read all 162 windows with no marker judged.
     - The whole-die DRC (``make drc-die-1g``) of the split layout read all 190 windows with no marker judged (run 93).
     - 0 router violations, DRC on 38 drawn windows of 190 and LVS pass. The whole-die DRC (``make drc-die-lp``) read all 190 windows with no marker judged.
     - 0 router violations, DRC on 38 drawn windows of 190 and LVS pass. The whole-die DRC (``make drc-die-lp-eco``) read all 190 windows with no marker judged.
     - 0 router violations, DRC on 47 drawn windows of 231 and LVS pass. The whole-die DRC (``make drc-die-rf64``) read all 231 windows with no marker judged.

Low-power revision
------------------

The low-power revision met its power goal on the first attempt, a clock gate on each of the 21 macro clock pins (`run 33 <../runs/33_low_power.rst>`__), in which the macros' Liberty power fell from 50.82 to 7.77 mW, so the second and third steps of the plan were not needed. On this checkout's layout it meets that goal and every other target of the base at 900 MHz in the base's die and pins.

Each macro's two gates are ICGx6p67DC cells behind a feed buffer of their own (BUFx6f), which hangs on the parent of the macro's nearest leaf, so that the gates' clock pins stay within 60 ps of slew at SS. On the flow's extraction at SS the bucket read into the elapsed-time subtraction keeps +61.6 ps, the token loop +77.0 ps and the drain loop +430.3 ps. No multicycle or false path was added and no bound was widened. The `integration notes <integration.rst>`__ list the spare cells by island.

Metal-only change
-----------------

The metal-only change (``twm_lp_eco``) wires the early-release function from 179 spare gates, 2 of them repeaters, and 7 spare flops of the low-power layout, and it moves, resizes, adds or removes no cell. The 15 base masks and V7, M8, V8 and M9 are unchanged, so only masks M1 to M7 and V1 to V6 change. The change's logic gives the drain the highest of the window's end, one past the slot just finished and its own position, so the drain position feeds its own compare and select in one cycle. The mapping keeps 600 ps for the wires on that loop and 150 ps on the other outputs (`run 70 <../runs/70_metal_drain.rst>`__). The equivalence tool proves the changed netlist equal to the changed RTL from the reset (``make eco-lp-equiv``).

Register-file derivative
------------------------

The register-file derivative (``twm_rf64``) is the low-power revision for a chip whose register-file set has no 128-word macro. Each 128 x 64 register file is a pair of fakeregfile_64x64 halves behind the low-power revision's wrapper ports. Address bit 6 chooses the half, and each half's read and write clocks are gated by its own share of the enables, so the level's 21 macros have 41 gated clock pins. The pairs stand in two rows of five, with the pin edges of each pair facing one shared pin channel, in a die of 206.82 x 103.41 um. Each access clocks one half, so the macros' Liberty power stays at the low-power revision's, and the ten added halves bring only their locked power and leakage.

The halves of a pair share their nearest leaf, so the level's settings put a clock buffer (BUFx12f) ahead of each macro's gates. The clock-tree step then splits each tree net whose estimated slew at SS passes 60 ps once the macros are hung (``flow(clock_split_slew)``, set by this level alone). A copy of the net's driver is placed beside it on the same parent and takes the group of loads farther from the driver. On this layout two nets are split (`runs 77 to 85 <../runs/77_levels.rst>`__):

.. list-table::
   :header-rows: 1

   * - Net
     - Loads, and those moved to the copy
     - Estimated slew at SS, before and after
   * - ``clknet_leaf_3_clk``
     - 20, 6
     - 84.6 ps, 57.1 ps
   * - ``clknet_5_2__f_clk``
     - 13, 4
     - 62.7 ps, 42.2 ps

The split branches arrive earlier than the rest of the tree, which widens the skew over the registers to 52.8 ps at SS. No limit binds that skew, and the port registers keep within their bound.

The read data select adds one gate to the memory read paths. No multicycle or false path was added and no bound was widened. The timing report by group (``make LEVEL=rf64 timing-groups``, in run 81's own checks) gives, at SS on the final layout with the flow's extraction, besides the due-slot search and the worst path in the table above:

.. list-table::
   :header-rows: 1

   * - Group
     - Slack
   * - Bucket read into the elapsed-time subtraction
     - +62.0 ps
   * - Descriptor read toward the release unit
     - +487.6 ps
   * - Drain loop, to the next-pointer memory's address and gate enables
     - +412.7 ps
   * - Token loop
     - +60.9 ps

The spare check counts by class the spares in the islands around the centre of the registers that the early-release change rewrites in the calendar's bound unit (``limit_end_q[2]`` and ``window_end``). The level's rule asks, class by class, for the larger of what that change needs on the low-power layout and on this one. The 60 um row is run 81's, and the 40 um row is the same check on the same layout with its reach set to 40 um:

.. list-table::
   :header-rows: 1

   * - Reach
     - XOR
     - AND-OR
     - Simple
     - Buffer
     - Flop
   * - 40 um
     - 11
     - 33
     - 79
     - 11
     - 22
   * - 60 um, the level's rule
     - 27
     - 81
     - 183
     - 27
     - 54
   * - Needed
     - 2
     - 44
     - 72
     - (none)
     - 1

The AND-OR gates within 40 um fall short, so the rule reaches 60 um. The level's departures from the plan and the base's files are listed in `Gniezno-TWM open items <open_items.rst>`__.

Metal-only change on the register-file derivative
-------------------------------------------------

The metal-only change on the derivative (``twm_rf64_eco``) wires the early-release function from 147 spare gates, 3 of them repeaters, and 7 spare flops of the derivative's layout, and it moves, resizes, adds or removes no cell. Only masks M1 to M7 and V1 to V6 change. It is built by the low-power change's stage with the derivative's design file, file list and macro views. The bound unit reaches spares up to 60 um away, because its AND-OR cells fall short within 40 um. The drain-position loop's wire margin of 600 ps (`run 70 <../runs/70_metal_drain.rst>`__) and the split of a repeater's loads at six (`run 59 <../runs/59_rf64_eco.rst>`__) were set by trial. On this derivative the mapping keeps 300 ps for the wires on the other outputs (``LP_ECO_WIRE_MARGIN_rf64``), room for about three spare stages, against the low-power change's 150 ps, because its spare stages took 126 to 175 ps each once routed (`runs 77 to 85 <../runs/77_levels.rst>`__). A last repeat pass after the refinement keeps the spare flops' outputs within the slew limit.

.. list-table::
   :header-rows: 1

   * - Target
     - Result (run 82, 56e80dc)
   * - Sign-off and own checks
     - ``SIGNOFF PASS twm_rf64_eco``, 29 passed. The own checks pass.
   * - Setup at SS, 33 ps uncertainty, 5% OCV
     - +57.8 ps in ``func``, +781.5 ps in ``shift``, TNS 0, on sign-off's extraction. On the flow's extraction the worst path has +23.0 ps, the drain-position loop +47.1 ps, the due-slot search 98.8 ps against its 60 ps reserve, the token loop +60.9 ps, the drain loop +412.1 ps, the bucket read +61.9 ps and the descriptor read +487.6 ps.
   * - Hold at every corner, 8 ps uncertainty
     - +10.6 ps (FF), +11.4 ps on the flow's extraction
   * - Cells added, moved or resized
     - 0, 0 and 0 (goals ``cells_moved`` and ``cells_resized``). Sign-off's frozen check finds the base layers, clock tree, pin order, outline and V7 to M9 unchanged.
   * - Clock-pin slew and port registers at SS
     - 55.1 ps, and each half's read and write clocks within 2.9 ps of each other. The port registers' clock arrives within 36.8 ps of the mean (37.4 ps in the own checks' clock report).
   * - Static IR drop per rail
     - 2.57% ``VDD``, 2.61% ``VSS``
   * - Masks
     - M1 to M7 and V1 to V6 change, and the 15 base masks and V7 to V9 are identical to the derivative's (``make masks-rf64-eco``). The base layout fails the comparison.
   * - Equivalence
     - sign-off's equiv and rtl checks pass against the changed RTL. The equivalence tool gives EQUIVALENT from the reset on this build (``make eco-rf64-equiv``).
   * - Die, power
     - 206.82 x 103.41 um (21,387 um2, at most 21,400); 87.38 mW against at most 105.0 mW
   * - Function (bench, coverage, mutants)
     - 16 of 16 bench items with the early-release steps, 99.08% of lines and 98.18% of branches, mutants 29 of 30 and 20 of 20 in control logic
   * - Spares
     - 154 of 747 used, 593 left in 53 islands. The islands around the bound unit keep 6 AND-OR gates within 40 um and 33 within 60 um.
   * - Own checks
     - scan flush with the used spare flops (0 wrong bits), SLVT 5.3%, outline, pins and order, supply wiring identical to the derivative's, spare check on the changed layout and its bad cases, clock report, four-state check, timing report by group, macro clock test on 41 pins, and the mask comparison with its bad case
   * - Whole-die DRC
     - 231 of 231 windows, 0 markers judged (``make drc-die-rf64-eco``)

Make targets
------------

A stage of the flow is redone when the content of its inputs changes. Results are written under ``build``, and the hand-off views of a level other than the base and early-release revisions under ``build/LEVEL/handoff``. Each sign-off target takes ``SIGNOFF_FLAGS`` as ``make signoff`` does. ``SIGNOFF_FLAGS=--record`` records the figures, and ``SIGNOFF_FLAGS=--release`` applies the release bars against that record. The sign-off command takes only one of the two in a run.

Base and early-release revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make synth``, ``floorplan``, ``place``, ``cts``, ``route``, ``final``
     - the base flow, one stage at a time
   * - ``make signoff``
     - both revisions to GDS, each with the whole sign-off and its own checks
   * - ``make own-checks``, ``own-checks-eco``
     - scan shift through every chain, SLVT share, outline and utilization, pin sides and order, the clock report and the four-state check after reset, on the base or the ECO layout, and for the ECO its supply wiring against the base (see `Project checks <../checks/README.rst>`__)
   * - ``make eco``
     - the early-release revision on the base's routed database in ``build/eco``: patched RTL, synthesis, the changed logic, placement of new cells only, clock and scan hook-up, incremental routing, fill and GDS
   * - ``make eco-equiv``, ``eco-check-scan``
     - equivalence of the ECO netlist with the changed RTL, and the scan flush of the ECO layout
   * - ``make starts``
     - every bench run from a zero timestamp and from two pages below the 2^20-tick wrap, in both revisions, each with a wall-clock limit (see the `testbench <../tb/README.rst>`__)
   * - ``make cascade-hold``, ``cascade-hold-fails``
     - whole cascades through the ports at the level's clock period, with ``desc_ready`` held low and ``STATUS.CASCADE`` read set. The second shows it failing on sign-off's mutant 22 (see `Cascade hold test <../tests/cascade_hold/README.rst>`__).
   * - ``make power-groups``
     - sign-off's power of the base and the low-power revision by group and by macro (``POWER_RUNS`` names other runs)
   * - ``make density``
     - logic over the free rows of each floorplan region on the placed and the final layout
   * - ``make drc-die``, ``drc-die-eco``, ``drc-die-fails``
     - the whole-die DRC of the base or ECO layout, described in `Gniezno-TWM open items <open_items.rst>`__. The last shows it failing on a planted spacing error.
   * - ``make handoff``, ``handoff-eco``
     - the hand-off views of the base and early-release revisions under ``build/handoff`` (see the `integration notes <integration.rst>`__)
   * - ``make pictures``
     - the routed picture, the picture of the units and the congestion map
   * - ``make bench``, ``unit``, ``slots``, ``xcheck``
     - the sign-off bench, the unit tests, the calendar at 128, 256 and 384 slots, and the four-state check after reset
   * - ``make derate-report``, ``derate-report-fails``
     - the late derate on the clock-to-output arc of the first bucket memory's macro (its upper half with ``LEVEL=rf64``) at SS on the level's final layout, which must be the macros' 1.10. The second runs it with a copy of the constraints that lacks the macros' derate, written under the final folder, and must fail. Every level's own checks run the first and its ``check-cases`` the second. The base, the low-power revision and the register-file derivative give 218.00 ps in the view and 239.80 ps on the path, and 228.90 ps (1.05) in the bad case.

Compact derivative and speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``LEVEL=compact`` the flow targets build the compact derivative in ``build/compact`` from ``flow/settings_compact.tcl``. With ``LEVEL=1g`` they build the speed grade in ``build/1g``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make signoff-compact``
     - the compact derivative to GDS, with ``signoff run signoff/twm_compact.toml`` and its own checks
   * - ``make density LEVEL=compact``
     - the derivative's logic density by floorplan region
   * - ``make signoff-1g``
     - the speed grade to GDS, with ``signoff run signoff/twm_1g.toml`` and its own checks (``LEVEL=1g``, ``build/1g``)
   * - ``make LEVEL=1g timing-groups``, ``timing-groups-fails``
     - the worst path of each group of the grade's settings at SS on its final layout, failing where the due-slot search has less than its 60 ps reserve. ``TIMING_FROM=build/flow/final`` times the base's layout at 1.0 ns (run 25). The second shows it failing on a loaded search path.
   * - ``make LEVEL=1g starts``
     - the base revision's RTL at the grade's 1.0 ns period, from a zero timestamp and from below the wrap
   * - ``make drc-die-compact``, ``drc-die-1g``, ``handoff-compact``, ``handoff-1g``
     - the whole-die DRC and the hand-off views of each level

Low-power revision and metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``LEVEL=lp`` the flow targets build the low-power revision in ``build/lp``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make signoff-lp``
     - the low-power revision to GDS, with ``signoff run signoff/twm_lp.toml`` and its own checks (``LEVEL=lp``, ``build/lp``), which add the spare check, the macro clock test and the timing report by group
   * - ``make LEVEL=lp timing-stages``
     - the timing report by group on the placed, clock-tree, global-route and final layouts. It covers the token loop, the due-slot search against its 60 ps reserve, the drain loop and the bucket read into the elapsed-time subtraction at SS, and hold at the macro inputs at FF.
   * - ``make LEVEL=lp check-spares``, ``check-spares-fails``
     - the spare cells by cell and island, their tied inputs and open outputs, the farthest logic cell from an island and the spares within reach of each unit. The second shows it failing on three bad layouts.
   * - ``make LEVEL=lp macro-clocks``, ``macro-clocks-fails``
     - every macro clock edge against an access on the sustained workload, after the base's counts. The second shows it failing on a gate enable stuck at 1.
   * - ``make eco-lp``
     - the metal-only change on the low-power layout, rebuilt first, in ``build/lp_eco``: a patched copy of the low-power sources, the change's logic on the layout's nets mapped onto the spare masters, spares assigned and annealed by estimated slack, incremental routing on M2 to M7 and GDS (see `run 41 <../runs/41_lp_eco.rst>`__)
   * - ``make signoff-lp-eco``
     - ``make eco-lp``, ``signoff run signoff/twm_lp_eco.toml`` and ``make own-checks-lp-eco``
   * - ``make own-checks-lp-eco``
     - the own checks on the changed layout: scan flush, SLVT share, outline, pins, supply wiring against the low-power layout, the spare check for a changed layout and its bad cases, the clock report, the four-state check, the timing report by group with the drain-position loop, the macro clock test on the changed sources, and the mask comparison with its bad case
   * - ``make masks-lp-eco``, ``eco-lp-equiv``, ``handoff-lp-eco``, ``drc-die-lp-eco``, ``pictures-lp-eco``
     - the masks that change, layer by layer, the equivalence of the changed netlist with the changed RTL, the hand-off views, the whole-die DRC, and the cell picture with the used spares apart
   * - ``make drc-die-lp``, ``handoff-lp``
     - the whole-die DRC and the hand-off views of the low-power revision

Register-file derivative
~~~~~~~~~~~~~~~~~~~~~~~~

With ``LEVEL=rf64`` the flow targets build the register-file derivative in ``build/rf64``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make signoff-rf64``
     - the derivative to GDS, with ``signoff run signoff/twm_rf64.toml`` and its own checks (``LEVEL=rf64``, ``build/rf64``), which add the wrapper test to the low-power revision's
   * - ``make LEVEL=rf64 timing-stages``
     - the timing report by group on the placed, clock-tree, global-route and final layouts, as for the low-power revision, with the descriptor read toward the release unit as a group of its own
   * - ``make LEVEL=rf64 rf64-wrapper``, ``rf64-wrapper-fails``
     - the memory wrapper against one 128 x 64 model in two and four states, and the same test on three bad wrappers, which must fail (see `Register-file wrapper test <../tests/rf64_wrapper/README.rst>`__)
   * - ``make LEVEL=rf64 macro-clocks``, ``macro-clocks-fails``
     - every edge of the 41 macro clock pins against an access on the sustained workload. The second holds the upper halves' read clock gates open and must fail.
   * - ``make LEVEL=rf64 check-spares``, ``check-spares-fails``
     - the low-power revision's spare check, with at least 44 AND-OR gates, 72 simple gates, 2 XOR gates and 1 flop in the islands within 60 um of the bound unit's changed registers. The second adds two layouts to the bad cases, one without those islands and one without their simple gates.
   * - ``make LEVEL=rf64 power-groups``
     - sign-off's power of the low-power revision and the derivative by group, each with its own locked macro power
   * - ``make LEVEL=rf64 pictures``
     - the routed picture, the picture of the units and the congestion map of the derivative
   * - ``make congestion``
     - the congestion map of the first global route alone, to judge a floorplan before routing. It works at any level.
   * - ``make drc-die-rf64``, ``handoff-rf64``
     - the whole-die DRC, and the 29 hand-off views in ``build/rf64/handoff/twm`` (see the `integration notes <integration.rst>`__)
   * - ``make ci-rf64``
     - the level's step in CI: sign-off's design and bench checks, the wrapper test and its bad cases, the flow through placement with its flow and floorplan checks, and the spare check and its bad cases
   * - ``make eco-rf64``
     - the metal-only change on the derivative's layout, rebuilt first, in ``build/rf64_eco``, by the low-power change's stage with the derivative's design file, file list, macro views and reach (see `run 59 <../runs/59_rf64_eco.rst>`__)
   * - ``make signoff-rf64-eco``
     - ``make eco-rf64``, ``signoff run signoff/twm_rf64_eco.toml`` and ``make own-checks-rf64-eco``, the own checks as for the low-power change with the derivative's macro clock test (41 pins)
   * - ``make timing-stages-rf64-eco``
     - the timing report by group with the drain-position loop on the assignment's placement estimate, after the incremental global route and on the final extraction, at SS and FF (``timing-stages-lp-eco`` for the low-power change)
   * - ``make masks-rf64-eco``, ``eco-rf64-equiv``, ``handoff-rf64-eco``, ``drc-die-rf64-eco``, ``pictures-rf64-eco``, ``ci-rf64-eco``
     - as the same targets for the low-power change; ``ci-rf64-eco`` runs sign-off's design, bench and coverage checks on the patched copy in CI
