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
     -

The pictures show the cells of each final layout coloured by unit, after the clock trees, port buffers and repair. ``make pictures`` draws the compact derivative's and, with ``LEVEL=rf64``, the register-file derivative's. Both are shown at about the same scale as the others. ``make pictures-lp-eco`` draws the metal-only change's with the used spares apart. The text file beside each picture gives its colours and counts.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Final DEF
     - Colours and counts
   * - compact derivative
     - 40,300, of which 8,425 tree, port and repair buffers
     - run 22
     - ``runs/twm_compact_units.txt``
   * - speed grade
     - 40,901, of which 8,195 tree, port and repair buffers
     - signed off by runs 27 and 28
     - ``runs/twm_1g_units.txt``
   * - low-power revision
     - 41,471, with its 45 islands of spare cells in magenta
     - signed off by run 39
     - ``runs/twm_lp_units.txt``
   * - metal-only change
     - the 153 spares that it uses in dark teal, the 495 unused spares with the 45 tie cells in magenta
     - signed off by run 48
     - ``runs/twm_lp_eco_units.txt``
   * - register-file derivative
     - 43,636, with its 52 islands of spare cells in magenta
     - run 49, the working layout
     - ``runs/twm_rf64_units.txt``

The routed layouts are drawn in ``runs/twm_routed.png`` (base), ``runs/twm_compact_routed_small.png``, ``runs/twm_1g_routed_small.png``, ``runs/twm_lp_routed_small.png`` and ``runs/twm_rf64_routed_small.png``. The congestion maps after global routing of the compact derivative, the grade, the low-power revision and the register-file derivative are ``runs/twm_compact_congestion.png``, ``runs/twm_1g_congestion.png``, ``runs/twm_lp_congestion.png`` and ``runs/twm_rf64_congestion.png``. The register-file derivative's placed layout is drawn in ``runs/twm_rf64_placed.png``.

Results
-------

The tables below give the figures of release 1.7's layouts. Every level has since been laid out again with the repaired RTL, the grid for the chip's bump feed and the early-release change made anew, and the project README gives each new layout's sign-off run and figures, level by level. Each column names the run and commit of its figures, and a cell names its own where it differs. Runs 28, 29, 39, 48 and 57 are release sign-offs, and release 1.7 repeated all of them with byte-identical layouts and the same figures (runs 61, 62, 60, 65 and 58). Releases 1.5 and 1.6 repeated the first four at 6ba5423 and 8868d0c with byte-identical layouts and the same figures (runs 42, 43, 46 and 48, and runs 50, 51, 54 and 55). `Gniezno-TWM releases <releases.rst>`__ lists which run made which figure. The register-file derivative's figures are run 57's, at the release bars, on the layout that run 49 judged in parts. The limits are the base's, given in the README, except where a cell names the level's own. Every power figure is an estimate from the macros' typical-only views.

.. list-table::
   :header-rows: 1

   * - Target
     - Compact derivative (run 29, d7c5896)
     - Speed grade 1.0 GHz (run 28, d7c5896)
     - Low-power revision (run 39, a930ac5)
     - Metal-only change on the low-power revision (run 48, 03938dc)
     - Register-file derivative (run 57, aa8f5ca)
   * - Setup, ``clk`` at SS
     - +57.8 ps in ``func``, +787.8 ps in ``shift``, TNS 0
     - 1.0 GHz (specification of the grade): +31.2 ps in ``func``, +782.9 ps in ``shift``, TNS 0
     - +51.7 ps in ``func``, +784.6 ps in ``shift``, TNS 0
     - +51.6 ps in ``func``, +784.3 ps in ``shift``, TNS 0. The window-end loop has +74.9 ps on the flow's extraction.
     - +55.5 ps in ``func``, +782.7 ps in ``shift``, TNS 0, on sign-off's extraction. The flow's extraction gives +20.4 ps (hand-off).
   * - Hold, every mode
     - +10.1 ps (FF)
     - +10.6 ps (FF)
     - +10.5 ps (FF)
     - +10.5 ps (FF)
     - +10.8 ps (FF), +9.5 ps on the flow's extraction (hand-off)
   * - ``hclk``, scan shift, port budgets
     - met in both modes
     - met in both modes, the port budgets in the base's picoseconds
     - met in both modes
     - met in both modes
     - met in both modes
   * - Due-slot search slack at SS, routed
     - 142.9 ps
     - 104.5 ps at 1.0 ns (``make LEVEL=1g timing-groups``)
     - 150.1 ps (``make LEVEL=lp timing-groups``)
     - 148.3 ps (run 41, ``make LEVEL=lp timing-groups FLOW_LEVEL=lp_eco``, on the layout that run 48 signed off)
     - 110.1 ps (``make LEVEL=rf64 timing-stages``)
   * - Clock-pin slew, every corner
     - 51.8 ps at SS
     - 54.5 ps at SS
     - 54.3 ps at SS, the gated macro clock pins included. Each macro's read and write clocks are within 1.8 ps of each other at every corner, against 10 ps (own checks).
     - 54.3 ps at SS. Each macro's read and write clocks are within 1.8 ps of each other, as in the low-power layout (own checks).
     - 53.3 ps at SS, the 41 gated macro clock pins included. Each half's read and write clocks are within 2.9 ps of each other at every corner (own checks).
   * - Port registers' clock arrival at SS
     - within 18.8 ps
     - within 24.8 ps, against 50 ps (5% of 1.0 ns)
     - within 23.6 ps
     - within 23.7 ps (own checks)
     - within 16.0 ps, and 16.2 ps in the own checks' clock report
   * - Slew, capacitance and fanout
     - met
     - met
     - met
     - met, with two spare buffers repeating nets longer than 100 um or with more than four loads behind an x1 spare
     - met
   * - Static IR drop per rail
     - 1.18% ``VDD``, 1.33% ``VSS``
     - 1.04% ``VDD``, 1.26% ``VSS``
     - 0.90% ``VDD``, 0.91% ``VSS``
     - 0.90% ``VDD``, 0.91% ``VSS``
     - 1.38% ``VDD``, 1.36% ``VSS``, both worst at bucket memory 0's lower half. The hand-off's own drop is 1.80% ``VDD`` and 1.90% ``VSS``, with 62 mW of locked macro power (``make handoff-rf64`` on run 49's layout, whose netlist and parasitics are identical to run 57's).
   * - Outline
     - 172.26 x 86.13 um, 14,836.7 um2 against at most 14,837 um2, 2:1, 58.9% starting utilization as planned
     - the base's outline, 49.9% starting utilization as planned, 58.4% routed
     - the base's outline, 49.8% starting utilization as planned, 59.4% routed
     - the low-power revision's outline, frozen with its base layers (sign-off's frozen check)
     - 206.82 x 103.41 um, 21,387 um2 against at most 21,400 um2 (the level's goal), 2:1, 375 rows frozen, 50.0% starting utilization
   * - Cells, with ``L0_SLOTS`` = 384
     - 31,318 synthesized, 40,300 placed after the tree and repair
     - 32,203 synthesized, 40,901 placed after the tree and repair
     - 30,983 synthesized, 41,471 placed after the tree and repair, of which 648 spares and 45 tie cells
     - 41,471 placed, none added, removed, moved or resized. 146 spare gates and 7 spare flops are wired.
     - 32,791 synthesized, 43,636 placed after the tree and repair, of which 729 spares
   * - Change size
     - (not applicable)
     - (not applicable)
     - (not applicable)
     - at most 0 cells moved and 0 resized (the level's goals): 0 and 0. 153 of 648 spares are used, and 279 nets were routed again by sign-off's count.
     - (not applicable)
   * - Signal layers
     - M2 to M7 used, M8 and M9 supply only
     - M2 to M7 used, M8 and M9 supply only
     - M2 to M7 used, M8 and M9 supply only
     - M1 to M7 and V1 to V6 change. V7, M8, V8, M9 and the 15 base masks are identical (``make masks-lp-eco``).
     - the base's signal layers M2 to M7, with M8 and M9 for supply only
   * - SLVT share (own checks)
     - 5.4% of 40,300 cells
     - 5.3% of 40,901 cells
     - 6.5% of 41,471 cells
     - 6.5% of 41,471 cells, the low-power layout's
     - 3.4% of 43,636 cells
   * - Pin edges and order
     - 1,474 pins on their edges, in the base's order along every edge (own checks)
     - 1,474 pins at the base's places and layers in ``signoff/pins.csv`` (own checks)
     - 1,474 pins at the base's places and layers in ``signoff/pins.csv`` (own checks)
     - 1,474 pins frozen at the low-power layout's places (sign-off's frozen check and own checks)
     - 1,474 pins in the base's order along every edge, at places scaled to its die in ``signoff/pins_rf64.csv`` (own checks)
   * - Scan chains (own checks)
     - 8 chains of 1,098 or 1,099 on ``clk``, 1 of 81 on ``hclk``, 0 wrong bits in a full flush
     - 8 chains of 1,098 or 1,099 on ``clk``, 1 of 81 on ``hclk``, 0 wrong bits in a full flush
     - 8 chains of 1,110 or 1,111 on ``clk`` with the 90 spare flops among them, 1 of 81 on ``hclk``, 0 wrong bits in a full flush
     - the low-power layout's 9 chains with the 7 used spare flops in them, 0 wrong bits in a full flush
     - 8 chains of 1,113 or 1,114 on ``clk`` with the ten select registers and 104 spare flops among them, 1 of 81 on ``hclk``, 0 wrong bits in a full flush
   * - Spare cells for a metal-only change (own checks), the low-power revision's goal: islands within about 20 um of every logic cell, for about 40 gates and 8 flops in any one unit
     - (not applicable)
     - (not applicable)
     - 648 in 45 islands, every logic cell within 16.84 um of one, and at least 108 gates and 18 flops within 20 um of each unit
     - 495 of 648 left in 45 islands, every unused one on its tie with an open output. The islands around the bound unit are used up (``check-spares-changed``).
     - 729 in 52 islands, every logic cell within 16.74 um of one. The islands within 60 um of the bound unit's changed registers meet the level's rule by class (see Register-file derivative below).
   * - Throughput, sustained workload
     - 0.980 and 0.990
     - 0.978 and 0.989 at 64 cycles a tick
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
     - 98.61 mW, with 5% less wire and 36 um2 more cells than the base
     - 105.95 mW, +7.3 mW on the base. Of this, 7.29 mW comes from the clock rate (the macros' Liberty power 5.69 mW, the cells' 1.59 mW) and 0.04 mW from added cells and SLVT leakage. The macros' locked 32 mW do not scale.
     - at most 75.0 mW (the level's goal): 55.72 mW, 42.90 mW below the base, of which 43.05 mW comes from the macros' clock pins (`run 33 <../runs/33_low_power.rst>`__)
     - at most 75.0 mW (the level's goal): 55.73 mW
     - at most 105.0 mW (the level's goal): 87.18 mW, of which 62 mW is the macros' locked power. The ten added halves add 30 mW of it and 1.29 mW of leakage (`run 49 <../runs/49_rf64.rst>`__).
   * - Function (bench, coverage, mutants)
     - 16 of 16 bench items, ``horizon`` from a zero timestamp, 99.08% of lines and 98.93% of branches, mutants 29 of 30 and 20 of 20 in control logic. It has the base's RTL and bench, so ``make starts`` holds for it.
     - 16 of 16 bench items at 1.0 ns, 99.08% of lines and 98.93% of branches, mutants 29 of 30 and 20 of 20 in control logic with the cascade hold steps in the bench, mutant 22 caught (run 42, 6ba5423, against 28 of 30 in run 28). Every bench run from 0 ns and from below the wrap passes at 1.0 ns (``make LEVEL=1g starts``, 24 of 24 at d14a05e).
     - 16 of 16 bench items, ``horizon`` from a zero timestamp, 99.08% of lines and 98.13% of branches, mutants 29 of 30 and 20 of 20 in control logic. Mutant 4, a macro clock gate's enable stuck at 1, which sign-off judges equivalent, is caught by ``make LEVEL=lp macro-clocks``.
     - 16 of 16 bench items with the early-release steps, 99.10% of lines and 98.19% of branches, mutants 29 of 30 and 20 of 20 in control logic
     - sign-off's bench, coverage and mutant checks pass. Three mutants fall in the wrapper and the macro model and are caught, and the base's mutant 12 (``u_ahb.can_take``) is the only survivor. The wrapper test and the macro clock test on all 41 pins pass (own checks).
   * - Equivalence
     - sign-off's equiv and rtl checks pass
     - sign-off's equiv and rtl checks pass
     - sign-off's equiv and rtl checks pass
     - sign-off's equiv and rtl checks pass, and the equivalence tool proves the changed netlist from the reset (``make eco-lp-equiv``)
     - sign-off's equiv and rtl checks pass
   * - Routing, DRC, LVS
     - 0 router violations, DRC on 36 drawn windows of 162 and LVS pass. The platform's deck read all 162 windows (run 19).
     - 0 router violations, DRC on sign-off's drawn windows and LVS pass. The platform's deck read all 190 windows (run 28, ``make drc-die-1g``).
     - 0 router violations, DRC on sign-off's drawn windows and LVS pass. The platform's deck read all 190 windows (run 39, ``make drc-die-lp``).
     - 0 router violations, DRC on sign-off's drawn windows and LVS pass. The platform's deck read all 190 windows with 0 judged (``make drc-die-lp-eco``).
     - sign-off's routing, DRC and LVS checks pass. The whole-die DRC (``make drc-die-rf64``) read all 231 windows with no marker judged (beside runs 56 and 57).

Low-power revision
------------------

The low-power revision met its power goal on the first attempt, a clock gate on each of the 21 macro clock pins (run 33). It draws 55.72 mW against at most 75.0 mW and the base's 98.62 mW, and it meets every other target of the base at 900 MHz in the base's die and pins. The macros' Liberty power falls from 50.82 to 7.77 mW, so the second and third steps of the plan were not needed.

Each macro's gates hang on the parent of its nearest leaf and are sized to ICGx6p67DC, and its read and write clocks arrive within 1.8 ps of each other. The bucket read into the elapsed-time subtraction keeps +49.0 ps (base +72.6 ps), and hold at the macro inputs keeps +15.9 ps at FF (base +17.0 ps). No multicycle or false path was added and no bound was widened. The 648 spare cells in 45 islands lie within 16.84 um of every logic cell, with at least 108 gates and 18 flops within 20 um of each unit.

Metal-only change
-----------------

The metal-only change (``twm_lp_eco``) wires the early-release function from spare gates and 7 spare flops of the low-power layout, and it moves, resizes, adds or removes no cell. The 15 base masks and V7, M8, V8 and M9 are unchanged, so only masks M1 to M7 and V1 to V6 change. The drain position's loop runs through spares with a wire margin of 600 ps (`run 70 <../runs/70_metal_drain.rst>`__; the release 1.7 change closed on its fourth attempt, `run 41 <../runs/41_lp_eco.rst>`__). The equivalence tool proves the changed netlist equal to the changed RTL.

The release clone rebuilt the change byte for byte from an empty folder (DEF ``85da6312...``, runs 47 and 48), and the platform's deck read every window of it with no marker outside the stock rules.

Register-file derivative
------------------------

The register-file derivative (``twm_rf64``) is the low-power revision for a chip whose register-file set has no 128-word macro. Each 128 x 64 register file is a pair of fakeregfile_64x64 halves behind the low-power revision's wrapper ports. Address bit 6 chooses the half, and each half's read and write clocks are gated by its own share of the enables, so the level's 21 macros have 41 gated clock pins. The pairs stand in two rows of five, with the pin edges of each pair facing one shared pin channel, in a die of 206.82 x 103.41 um (21,387 um2 against at most 21,400 um2). The level draws 87.18 mW against its goal of at most 105.0 mW. Each access clocks one half, so the macros' Liberty power stays at the low-power revision's, and the ten added halves bring 30 mW of locked power and 1.29 mW of leakage.

With the low-power revision's settings the gated clock-tree step hung up to six gates on one parent net, because the halves of a pair share their nearest leaf, and the gates' clock pins reached 79.7 ps of slew. The level's settings put a clock buffer (BUFx12f) ahead of each macro's gates, which gives 53.3 ps at SS (`run 49 <../runs/49_rf64.rst>`__). The read data select adds one gate to the memory read paths. The bucket read into the elapsed-time subtraction kept +65.2 ps at placement, well above the plan's +10 ps, so none of the plan's further fixes was needed. No multicycle or false path was added and no bound was widened. The timing report by group gives, at SS on the final layout with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Group
     - Slack
   * - Bucket read into the elapsed-time subtraction
     - +61.0 ps
   * - Descriptor read toward the release unit
     - +485.1 ps
   * - Drain loop, to the next-pointer memory's address and gate enables
     - +367.9 ps
   * - Token loop
     - +71.7 ps
   * - Due-slot search, against its 60 ps reserve
     - 110.1 ps
   * - Worst setup, all paths
     - +20.4 ps
   * - Hold at the macro inputs, at FF
     - +15.2 ps

The 729 spare cells in 52 islands lie within 16.74 um of every logic cell. The spare check counts by class the spares in the islands around the centre of the registers that the early-release change rewrites in the calendar's bound unit:

.. list-table::
   :header-rows: 1

   * - Reach
     - XOR
     - AND-OR
     - Simple
     - Buffer
     - Flop
   * - 40 um
     - 9
     - 27
     - 63
     - 9
     - 18
   * - 60 um, the level's rule
     - 23
     - 69
     - 157
     - 23
     - 46
   * - Needed, as the bound unit's change used on the low-power layout
     - (none)
     - 34
     - 74
     - (none)
     - 1

The AND-OR and simple gates within 40 um fall short, so the rule reaches 60 um. Run 57 signed it off at the release bars (``SIGNOFF PASS twm_rf64: 29 passed``), against the figures that run 56 recorded from an empty build, and run 58 again in release 1.7 with one set of constraints and the shared steps, on the same layout. Its departures from the plan and the base's files are listed in `Gniezno-TWM open items <open_items.rst>`__.

Metal-only change on the register-file derivative
-------------------------------------------------

The metal-only change on the derivative (``twm_rf64_eco``) wires the early-release function from 153 spare gates and 7 spare flops of the derivative's layout, and it moves, resizes, adds or removes no cell (`run 70 <../runs/70_metal_drain.rst>`__; release 1.7's change, `run 59 <../runs/59_rf64_eco.rst>`__). Only masks M1 to M7 and V1 to V6 change. It is built by the low-power change's stage with the derivative's design file, file list and macro views. The bound unit reaches spares up to 60 um away, because its AND-OR cells fall short within 40 um (21 of 44). The drain-position loop's wire margin of 600 ps and the split of a repeater's loads at six were set by trial, and a last repeat pass mends the slew that release 1.7's first record run failed on (run 66). The table below gives release 1.7's change; the project README gives the new one's sign-off.

.. list-table::
   :header-rows: 1

   * - Target
     - Result (run 66b, 63b4b7a, and release run 67)
   * - Setup at SS, 33 ps uncertainty, 5% OCV
     - +41.6 ps on sign-off's extraction, TNS 0; +18.7 ps on the flow's. Window-end loop +161.4 ps, due-slot search +110.0 ps against its 60 ps reserve, token loop +71.2 ps, drain loop +368.0 ps, bucket read +61.0 ps (flow's extraction)
   * - Hold at every corner, 8 ps uncertainty
     - +10.8 ps (FF); +15.2 ps at the macro inputs
   * - Cells added, moved or resized
     - 0, 0 and 0 (goals ``cells_moved`` and ``cells_resized``)
   * - Masks
     - M1 to M7 and V1 to V6 change, the base masks and V7 to M9 identical to the derivative's; the base layout fails the comparison
   * - Equivalence
     - the equivalence tool gives EQUIVALENT from the reset, and sign-off's equiv and rtl checks pass
   * - Die, power
     - 206.82 x 103.41 um (21,387 um2, at most 21,400); 87.19 mW against at most 105.0 mW
   * - Spares
     - 138 of 729 used, 591 left in 52 islands; the islands around the bound unit keep 4 AND-OR gates within 40 um and 32 within 60 um
   * - Own checks
     - scan flush with the used spare flops, SLVT 3.4%, outline, pins and order, supply wiring identical to the derivative's, clock report, four-state check, macro clock test on 41 pins, spare check on the changed layout and its five bad cases
   * - Whole-die DRC
     - 231 of 231 windows, 0 markers judged (beside run 66b)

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
     - the low-power revision's spare check, with at least 34 AND-OR gates, 74 simple gates and 1 flop in the islands within 60 um of the bound unit's changed registers. The second adds two layouts to the bad cases, one without those islands and one without their simple gates.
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
