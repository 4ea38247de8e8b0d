Gniezno-TWM integration
=======================

Gniezno-TWM is a traffic meter for one 400GbE transmit port. It is delivered as one flat hard block, ``twm_top``, in ASAP7. The block is 186.84 um wide and 93.42 um tall and contains 11 SRAM macros and 40,799 placed cells in the base revision (40,971 in the early-release revision). It runs on the core clock ``clk`` at 900 MHz and on the AHB-Lite clock ``hclk`` at 500 MHz, which is asynchronous to ``clk``. The function and the registers are described in the Gniezno-TWM specification and the Gniezno-TWM interface description.

The sign-off figures of both revisions are in the project README, with the run that made each. The early-release revision is made on the routed base with the outline, pins, power grid and clock tree frozen, so the placement, pins and supply straps below are those of both. Where the figures of the two revisions differ, a table gives both, the base revision's first.

Placement and neighbours
------------------------

The block is placed unrotated (orientation N), since its pins were placed for the edges below. Its origin is the lower-left corner of the outline.

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
     - Signal pins
   * - West
     - descriptor source (transmit scheduler) and AHB-Lite master, with the clocks, resets and test ports
     - ``desc_*``, ``ahb_*``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_*``, ``test_mode``
     - 176 on M4
   * - East
     - transmit DMA, and the timestamp source
     - ``rel_*``, ``ts_now``
     - 114 on M4
   * - North
     - host interface, pass-through bus input and credit output
     - ``ptn_data``, ``ptn_side``, ``ptn_credit``
     - 592 on M5
   * - South
     - pass-through bus output and credit input
     - ``pts_data``, ``pts_side``, ``pts_credit``
     - 592 on M5

Inside the block the ingress, the AHB-Lite slave, the registers and the meter sit in the west, the macros in the middle, and the release unit and the timestamp register in the east. The pass-through bus crosses the block from north to south through two register stages of its own, in 5.13 um bands along both edges, so you need no channel around the block for it.

The abstract blocks M1 to M9 over the whole outline. Route the chip's signals around the block. The chip's supply reaches the block on M9 only (see `Supply pins and static drop`_).

Pins and their order
--------------------

Each hand-off holds two pin-order files, ``pins_west.csv`` and ``pins_east.csv``, written from the final DEF of that revision. They have one row a pin and these columns:

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``edge``
     - ``west`` or ``east``
   * - ``order``
     - position in the order along the edge, from 1 at the south end
   * - ``port``
     - port name with its bit, such as ``desc_data[5]``
   * - ``direction``
     - ``input`` or ``output``
   * - ``layer``
     - pin layer (M4 on both edges)
   * - ``position_um``
     - centre of the pin, in um from the block's south edge

The neighbour should place its own pins in the same order and at the same heights, so that the wires between the blocks run straight on M4. On the west edge ``clk`` is at 14.508 um and ``hclk`` at 75.852 um, both on M4 in both revisions. The order of all 1,474 signal pins, north and south included, is kept with the sign-off configuration as ``signoff/pins.csv``, and the project's pin check holds every layout to it. On the north and south edges each pass-through bit has its two pins at the same x, so a bus that crosses the block stays on its track (592 bits aligned in the final layouts of both revisions). The pin-order files of the two hand-offs are identical (compared with ``cmp``), so your neighbours need only one set.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Uncertainty, setup and hold
   * - ``clk``
     - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - 33 ps and 8 ps
   * - ``hclk``
     - ``hclk``
     - 2 ns (500 MHz)
     - 10 ns
     - 33 ps and 8 ps

The two clocks are asynchronous. Every path between them passes a two-flop synchronizer inside the block, so you need no timing relation between them. Either clock may run below its rating, in any ratio. With a nanosecond counter on ``ts_now``, ``clk`` must stay above 500 MHz to meet the timestamp's bound (Gniezno-TWM interface description, section Timestamp).

The block signs off each port against a budget, which is the part of the cycle that the outside may take. A budget is counted from the mean clock arrival at the block's own registers, not from the clock port. The earliest arrival that the block accepts is 0 ps after that edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input budget (ps)
     - Output budget (ps)
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - ``clk``
     - 445
     - 445
   * - ``rel_ready``, ``rel_valid``, ``rel_data``
     - ``clk``
     - 555
     - 555
   * - ``ts_now``
     - ``clk``
     - 390
     -
   * - ``ptn_data``, ``ptn_side``, ``pts_credit`` in, ``pts_data``, ``pts_side``, ``ptn_credit`` out
     - ``clk``
     - 610
     - 500
   * - ``ahb_*``
     - ``hclk``
     - 900
     - 900
   * - ``scan_in``, ``scan_out``
     - ``clk`` (bits 7:0), ``hclk`` (bit 8)
     - 445 in ``func``, 2,000 in ``shift``
     - 445 in ``func``, 2,000 in ``shift``

Sign-off drives every input with a BUFx4_ASAP7_75t_R, loads every output with 5 fF and derates cells and wires by 5%. How far the registers on port paths lie from the mean arrival is a sign-off figure, and the project README gives it with the run that made it.

To meet the budgets, balance your clock tree so that the block's mean register arrival lines up with the registers of its neighbours. The Liberty models carry the insertion delay from an ideal edge at the clock port. Your own driver of the clock port adds to it, which is why the sign-off figures, taken with the BUFx4 driver, are longer.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean insertion in the models (ps)
     - ``hclk`` mean insertion in the models (ps)
   * - SS
     - 205.6, 205.7
     - 43.5
   * - TT
     - 156.4, 156.5
     - 33.1
   * - FF
     - 129.1, 129.2
     - 27.2

The model figures come from the hand-offs of commit 4598b06. Each hand-off prints them in its log and keeps the earliest and latest arrival in ``reports/clock_latency_CORNER.rpt``. The register insertion and skew with the BUFx4 driver come from the clock report that each sign-off run makes (``make clock-report``). The seven flops that the ECO adds hang on existing ``clk`` leaves, which moves the ``clk`` figures by 0.1 ps at most. The ``hclk`` tree has 87 registers in both revisions. The macros' clock pins are hung on the register tree, but their latency rests on typical-only timing views and is an estimate.

Resets
------

``rst_n`` resets the core and ``hresetn`` the AHB-Lite slave. Both are active low and asynchronous to both clocks. Inside the block each reset passes a two-flop synchronizer in every domain that it clears, which asserts and releases it on that domain's clock. The clocks must therefore run while a reset is held. Only a bound of 1 ns from each reset port to its synchronizers is timed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized on
     - Takes effect
     - Clears
     - Minimum low time
   * - ``rst_n``
     - ``clk``, and ``hclk`` for the slave's view of the core
     - on the second rising ``clk`` edge at which it is low
     - the core with its descriptors, counters and registers, and the handshake state of the clock crossing on both sides
     - 10 ns (9 ``clk`` cycles, 5 ``hclk`` cycles)
   * - ``hresetn``
     - ``hclk``, and ``clk`` for the core side of the crossing
     - on the second rising ``hclk`` edge at which it is low
     - the AHB-Lite slave and the core side of the crossing
     - 10 ns (9 ``clk`` cycles, 5 ``hclk`` cycles)

The minimum follows from the synchronizers. A reset must be seen low on two rising edges to pass a synchronizer and on one more edge to clear the logic behind it, in each of the two domains. Three ``hclk`` edges take at most 6 ns after the reset falls, and three ``clk`` edges at most 3.3 ns. The specification's 10 ns (Gniezno-TWM specification, section Resets) covers both with margin. Where a clock runs below its rating, each reset must be held low for at least three periods of the slower clock, and never for less than 10 ns.

While a reset is in effect the handshake outputs of its domain are low (``desc_ready`` and ``rel_valid`` for ``rst_n``, ``ahb_hreadyout`` for ``hresetn``), so the descriptor and release links take no transfer. Your AHB-Lite master must wait after ``hresetn`` as the Gniezno-TWM interface description gives (section AHB-Lite slave), because your interconnect may drive ``ahb_hready`` from another slave. After ``rst_n`` rises, ``desc_ready`` stays low while the block clears its tables. The AHB-Lite slave answers accesses that start on the first and second ``hclk`` edges after ``rst_n`` rises with ERROR, and with OKAY from the third edge on. The pass-through stages have no reset and keep running through a core reset.

Test mode and scan chains
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - ``func``
     - ``shift``
   * - ``scan_en``
     - 1
     - 0
     - 1
   * - ``test_mode``
     - 1
     - 0
     - 1
   * - ``scan_in``, ``scan_out``
     - 9 each
     - not used
     - chain data
   * - ``rst_n``, ``hresetn``
     - 1 each
     - resets
     - held high

In ``shift`` both clocks run at 100 MHz at most. ``test_mode`` routes the reset ports past their synchronizers, so the tester must hold ``rst_n`` and ``hresetn`` high for the whole shift, together with ``scan_en`` and ``test_mode``. The clock gates take ``scan_en`` as their test enable, so every chain shifts on every edge.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops, base
     - Flops, early release
     - Data at ``scan_out``, base
     - Data at ``scan_out``, early release
   * - 0, 2, 6
     - ``clk``
     - 1,094 each
     - 1,094 each
     - as shifted in
     - as shifted in
   * - 1, 3, 7
     - ``clk``
     - 1,095 each
     - 1,095 each
     - inverted
     - inverted
   * - 4
     - ``clk``
     - 1,094
     - 1,098
     - as shifted in
     - as shifted in
   * - 5
     - ``clk``
     - 1,095
     - 1,098
     - inverted
     - as shifted in
   * - 8
     - ``hclk``
     - 81
     - 81
     - inverted
     - inverted

A bit shifted in on ``scan_in[n]`` appears on ``scan_out[n]`` after as many ``shift`` cycles as the chain has flops. ASAP7's scan flop has only an inverted output, so whether a chain inverts depends on its stitching. The table gives the chains of the final layouts of commit a6cb5c0, which the project's scan shift check traced and flushed with no wrong bit. The ECO puts four new flops on chain 4 and three on chain 5, so those two chains are longer in the early-release revision and chain 5 does not invert there. Your scan patterns must therefore match the revision that you take. Every flop is on a chain except the synchronizer flops. In a capture cycle the tester may drive a reset low to test the reset logic, changing it at least one test clock period (10 ns) before the capture edge and holding it until after that edge (Gniezno-TWM specification, section Resets). Only ``func`` and ``shift`` are signed off, so capture is not timed.

Supply pins and static drop
---------------------------

``VDD`` and ``VSS`` have vertical straps on M9, 1.7 um wide, over the full height of the block: ``VDD`` centred at x = 7.78 um + n * 5.4 um for n from 0 to 32, and ``VSS`` at x = 5.08 um + n * 5.4 um for n from 0 to 33. The horizontal M8 straps are pins too, but the chip feeds the block on the M9 straps. Your bumps or pads must feed each rail at least at one point every 21.6 um along the block's mid-height (y = 46.71 um): ``VDD`` at x = 7.68 um + n * 21.6 um and ``VSS`` at x = 5.08 um + n * 21.6 um, for n from 0 to 8. The block's drop is signed off from exactly those points, and a coarser feed drops more.

The specification's limit is 3% of the supply at the typical corner (21 mV at 0.7 V), for the sustained workload with 3 mW added for each fakeregfile_128x64 and 2 mW for the fakeram_256x64, measured from the feed points above. Each level's figure is in the project README, with the run that made it. The drop of your grid down to the feed points adds to that, so your grid must keep its own drop within the rest of the chip's budget. The figures rest on the macros' typical-only views and are estimates.

Each hand-off also writes a static drop report of its own for both rails. It feeds the rails along the whole of every M9 strap, so it shows where the drop lies below the top straps, not the budget figure. Its activity comes from the same sustained workload, simulated on the RTL and annotated at every register, clock gate, macro output and input port of the netlist, with the rest propagated through the logic, which overestimates the combinational power. It uses the flow's layer resistances, which differ from those of the sign-off command. Use the sign-off figure for the chip's budget.

Views
-----

``make handoff`` writes the base revision's views to ``build/handoff/twm``, and ``make handoff-eco`` (or ``make handoff REVISION=eco``) writes the early-release revision's to ``build/handoff/twm_eco``. Neither builds a layout. Each reads the final layout of its revision (``build/flow/final`` and ``build/eco/final``) and stops with an error when a file is missing. The three corners run side by side, and each hand-off takes about 50 s.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``twm.gds``
     - layout, with the macros as empty cells, because the kit ships no macro layout
   * - ``twm.lef``
     - abstract, class BLOCK, with pins and obstructions
   * - ``twm.v``
     - final netlist, fill and tap cells included
   * - ``twm_ss.lib``, ``twm_tt.lib``, ``twm_ff.lib``
     - timing models of cell ``twm_top`` at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C)
   * - ``twm_ss.spef``, ``twm_tt.spef``, ``twm_ff.spef``
     - parasitics of the final layout
   * - ``func.sdc``, ``shift.sdc``
     - constraints of each mode, resolved against the layout
   * - ``pins_west.csv``, ``pins_east.csv``
     - pin order for the neighbours
   * - ``reports/setup_MODE_CORNER.rpt``, ``reports/hold_MODE_CORNER.rpt``
     - the ten worst paths of each path group, worst first
   * - ``reports/timing_summary.txt``
     - worst setup slack, total negative slack and worst hold slack of each mode and corner
   * - ``reports/clock_latency_CORNER.rpt``
     - clock arrival at the registers in each model
   * - ``reports/power_tt.rpt``, ``reports/ir_VDD.rpt``, ``reports/ir_VSS.rpt``
     - power and static drop, with the cells of largest drop

Each timing model was written in a session that had only its own corner loaded, from the ``func`` constraints without the input driving cell. A driving cell would be counted into every arc and would make hold look better at the chip level than it is. The models cover ``func`` only. They leave out the bounds on paths between ``clk`` and ``hclk``, which lie inside the block. The kit has one extraction model, so the three SPEF files hold the same extraction and the corners differ in their cell libraries only. The SDC files list every port bit and name the register clock pin that each budget counts from.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup slack, base (ps)
     - Worst setup slack, early release (ps)
     - Worst hold slack (ps)
   * - ``func``
     - SS
     - 38.6
     - -8.2 (fails, total negative slack -8.2)
     - 29.4
   * - ``func``
     - TT
     - 192.5
     - 146.3
     - 17.1
   * - ``func``
     - FF
     - 266.7
     - 233.5
     - 10.4
   * - ``shift``
     - SS
     - 786.1
     - 786.1
     - 29.4
   * - ``shift``
     - TT
     - 861.7
     - 861.7
     - 17.1
   * - ``shift``
     - FF
     - 900.7
     - 900.7
     - 10.4

These slacks are from the hand-offs of commit 4598b06, with the flow's own extraction. The early-release revision fails setup in ``func`` at SS by 8.2 ps, on one path from the core reset synchronizer (``u_rst_sync_core.stage2_q``) to ``rel_valid``. On that extraction ``rel_valid`` leaves the outside 546.8 ps at SS instead of its output budget of 555 ps. The same path is slower in the early-release revision at every corner, because the ECO adds a NOR2 gate (``eco_34271``) to the synchronizer's output net, which raises the flop's load from under 1 fF to about 9 fF. The hand-off finds this path the worst ``func`` path at TT and FF in both revisions. Every other path meets its constraint, and the total negative slack is 0 in every other mode and corner of both revisions. Sign-off extracts the layout again, and its slacks are in the project README, with the run that made each. The hold slacks are the same in both revisions, and the worst hold path is a scan link in the meter's refill unit. The ``shift`` slacks of the two revisions are the same.

Choosing a revision
-------------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Views
     - ``CTRL`` bit 0
     - Status
   * - Base
     - ``build/handoff/twm``
     - reserved, reads 0 and ignores writes
     - sign-off run and figures in the project README
   * - Early release
     - ``build/handoff/twm_eco``
     - ``EARLY_EN``, read and write, 0 after reset
     - sign-off run and figures in the project README

The base revision ships without early release. The early-release revision adds ``EARLY_EN``. When it is set and the release link has been idle for 16 cycles, the calendar may release the next level-0 slot one tick early. The change is made on the routed base with the pins, outline, power grid and clock tree frozen, so both revisions fit the same place in the floorplan, and you can swap one set of views for the other without touching the chip's floorplan or grid. It adds 186 cells, 23 of them by the ECO's timing repair, and removes 17. No other cell of the base is moved or resized. Their abstracts and pin-order files are identical, but their netlists, timing models, parasitics and scan chains differ, so always use the complete set of one revision.

Software tells the revisions apart by writing 1 to ``CTRL`` bit 0 and reading it back. The base revision returns 0 and the early-release revision returns 1. Write the bit back to 0 afterwards unless you want early release.

Compact derivative
------------------

The compact derivative ``twm_compact`` is the base revision's function in a die of 172.26 x 86.13 um (14,836.7 um2), for chips that give the meter less area. It has the base's ports, clocks, budgets and registers, and no early release (``CTRL`` bit 0 reads 0). Every port is on the same edge as in the base and in the same order along it, so a neighbour that follows the base's order needs no change of order, only of position. ``make handoff-compact`` writes its views to ``build/compact/handoff/twm``, with the same files as the base's hand-off, from the layout in ``build/compact/final``.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Compact derivative
   * - Die
     - 186.84 x 93.42 um
     - 172.26 x 86.13 um
   * - Pin positions
     - ``signoff/pins.csv``
     - ``signoff/pins_compact.csv``; pass-through bits at a pitch of 0.287 um, ``clk`` at 13.404 um and ``hclk`` at 73.740 um on the west edge
   * - M9 supply straps
     - 33 for ``VDD`` and 34 for ``VSS``, 1.7 um wide at a pitch of 5.4 um (see `Supply pins and static drop`_)
     - 31 a rail, 1.7 um wide, ``VDD`` centred at x = 7.78 um + n * 5.4 um and ``VSS`` at 5.08 um + n * 5.4 um, for n from 0 to 30
   * - Feed points for the static drop
     - nine a rail at y = 46.71 um
     - eight a rail at y = 43.06 um, ``VDD`` at x = 7.68 um + n * 21.6 um and ``VSS`` at 5.08 um + n * 21.6 um, for n from 0 to 7
   * - Scan chains
     - as in the table above
     - 1,094 flops on chains 0, 2, 4 and 6, which do not invert, 1,095 on chains 1, 3, 5 and 7 and 81 on chain 8, which invert
   * - Mean register clock arrival of ``clk`` at SS, TT and FF (hand-off)
     - see the clock table above
     - 202.6, 152.2 and 123.9 ps
   * - Static drop at TT, hand-off
     - 1.07% on ``VDD``, 1.25% on ``VSS``
     - 1.16% on ``VDD``, 1.03% on ``VSS``
   * - Setup at SS in ``func`` (hand-off, flow's extraction)
     - see the slack table above
     - +29.1 ps, hold +10.4 ps at FF

The derivative's sign-off figures are in the project README, with the run that made each. Its scan chains were stitched by its own placement, so its scan patterns are its own.

Speed grade: 1.0 GHz
--------------------

The speed grade ``twm_1g`` is the base revision's function with ``clk`` at 1.0 ns (1.0 GHz) in ``func``, for chips that want more room for cascades and configuration accesses at one admission and one release a cycle. It takes the base's place on the chip unchanged: the same die of 186.84 x 93.42 um, every pin at the same place and layer as in ``signoff/pins.csv``, the same M8 and M9 supply straps, ports, registers and budgets, and no early release (``CTRL`` bit 0 reads 0). ``make handoff-1g`` writes its views to ``build/1g/handoff/twm``, with the same files as the base's hand-off, from the layout in ``build/1g/final``.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Speed grade
   * - ``clk`` in ``func``
     - 1.111 ns
     - 1.0 ns; ``hclk`` (2 ns) and scan shift (10 ns) unchanged
   * - Port budgets
     - as in the table above
     - the same picoseconds, so the block's own share of each ``clk`` port path is 111 ps shorter; counted, as in the base, from the mean register clock arrival
   * - Timestamp
     - a tick of 64 ns is 57.6 cycles
     - a tick is 64 cycles; ``ts_now`` must still advance by at most one tick a cycle
   * - Die, pins, supply straps
     - ``signoff/pins.csv``
     - the same; the layout's pins are compared with that file
   * - Scan chains
     - as in the table above
     - eight chains on ``clk`` (1,094 flops on chains 0, 2, 4 and 6, 1,095 on chains 1, 3, 5 and 7) and 81 flops on ``hclk``, stitched by the grade's own placement, so its scan patterns are its own
   * - Mean register clock arrival of ``clk`` at SS, TT and FF (hand-off)
     - see the clock table above
     - 215.3, 164.6 and 136.7 ps
   * - Static drop at TT, hand-off
     - 1.07% on ``VDD``, 1.25% on ``VSS``
     - 1.16% on ``VDD``, 1.40% on ``VSS``
   * - Setup at SS in ``func`` (hand-off, flow's extraction)
     - see the slack table above
     - +18.7 ps; hold +9.4 ps at FF

Power rises with the clock: the chip's supply and its own drop budget should allow for the grade's power, which the project README gives against the base's. The grade's sign-off figures are in the project README, with the run that made each.

Low-power revision
------------------

The low-power revision ``twm_lp`` is the base revision's function at the same clocks, with each macro clock pin gated by its port's enable, for chips whose transmit path is power-limited. It takes the base's place on the chip unchanged: the same die of 186.84 x 93.42 um, every pin at the same place and layer as in ``signoff/pins.csv``, the same M8 and M9 supply straps, ports, registers, budgets and clocks, and no early release (``CTRL`` bit 0 reads 0). ``make handoff-lp`` writes its views to ``build/lp/handoff/twm``, with the same files as the base's hand-off, from the layout in ``build/lp/final``.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Low-power revision
   * - Power on the sustained workload at TT, hand-off (without the locked macro power)
     - 71.2 mW, of which 52.3 mW in the macros
     - 29.1 mW, of which 10.0 mW in the macros
   * - Die, pins, supply straps, clocks, budgets
     - ``signoff/pins.csv``
     - the same; the layout's pins are compared with that file
   * - Scan chains
     - as in the table above
     - eight chains on ``clk`` (1,105 flops on chains 0 and 4, 1,106 on the others), 90 spare flops among them, and 81 flops on ``hclk``, stitched by the level's own placement, so its scan patterns are its own
   * - Mean register clock arrival of ``clk`` at SS, TT and FF (hand-off)
     - see the clock table above
     - 223.9, 169.0 and 138.0 ps
   * - Static drop at TT, hand-off
     - 1.07% on ``VDD``, 1.25% on ``VSS``
     - 1.34% on ``VDD``, 1.02% on ``VSS``
   * - Setup at SS in ``func`` (hand-off, flow's extraction)
     - see the slack table above
     - +37.2 ps; hold +9.1 ps at FF

The low-power revision's hand-off figures come from its hand-off of commit 40f7eb8, and the base's from the base hand-off of commit 4598b06. The revision's sign-off figures are in the project README, with the run that made each.

Power. A macro is clocked only in a cycle that reads or writes it, and its read data holds in between, so the block's function and timing at its ports are the base's. Each of the 21 macro clock pins (the read and write clocks of the ten fakeregfile_128x64 macros and the clock of the fakeram_256x64) has a clock gate of its own. The gates of each macro hang on the ``clk`` tree behind a BUFx6f feed buffer of their own (``flow(macro_gate_feed)`` in ``flow/settings_lp.tcl``), which keeps every clock pin within 60 ps of slew at SS. The saving rests on the macros' Liberty views, which are typical only and charge 2.69 pJ on every clock edge whether or not the macro is accessed. A memory whose own power depends less on its clock edges saves less, and the locked 32 mW and the macros' leakage do not change with gating, so size the chip's supply with that in mind. The saving also depends on the traffic: on the sustained workload the first bucket memory and the configuration memory are accessed in 95% of cycles, the others in 3 to 12%, and a workload that parks more descriptors draws more.

On the sustained workload every flow keeps its bucket in the first bucket memory (``u_meter.u_bucket_ram0``), and the second is clocked only by the initialization sweep. Each descriptor reads and writes exactly one bucket memory, chosen by bit 7 of its flow index, so if you spread the flows evenly over both memories, about half of the first memory's 38,109 reads and 38,109 writes move to the second instead of being added to it. At 2.69 pJ on each clock edge (the macros' typical Liberty view, averaged over the run's 43,830 cycles as sign-off averages it), each memory then draws about 2.1 mW, and the two together draw the same 4.20 mW as before. The low-power revision's saving and power therefore stay as the project README gives them. These figures are an estimate from the access counts of ``make LEVEL=lp macro-clocks`` and the Liberty energy, for the same rate of metered descriptors.

.. list-table::
   :header-rows: 1

   * - Bucket memory
     - Sustained workload (sign-off)
     - Flows spread evenly (estimate)
   * - First (``u_meter.u_bucket_ram0``)
     - 4.19 mW
     - 2.09 mW
   * - Second (``u_meter.u_bucket_ram1``)
     - 0.01 mW
     - 2.11 mW
   * - Both
     - 4.20 mW
     - 4.20 mW

Spare cells. The layout carries 45 islands of spare cells for a later metal-only change, 645 cells in all, with every logic cell within 20 um of an island (17.15 um at most in the final layout). Each island holds one each of INVx2, BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x1, AO22x1 (with an inverter, a 2:1 multiplexer), AO21x1 and OA21x2, and two SDFHx1 scan flops; islands among the calendar and meter registers hold one more INVx2, NAND2x1 and NOR2x1. Every input is tied to the island's TIELOx1 cell (``spare_<island>_tielo``, net ``spare_<island>_tie``) and every output is open. The spare flops are clocked from the nearest ``clk`` leaf and sit on the scan chains with their data input tied, so a change rewires only their data input and output and the scan flush still covers them. Instance names are ``spare_<island>_<kind>_<n>``. The table lists each island's centre and cells by kind, as ``checks/spares.py`` read them from the final layout.

.. include:: lp_spares.rst

Metal-only change on the low-power revision
-------------------------------------------

Order the low-power revision (``twm_lp``) where the early-release feature may come later. The early-release function can then be added by a change of the metal and via masks alone (``twm_lp_eco``), made on the spare cells. The change moves no cell and leaves every base mask as it was. It changes masks M1 to M7 and V1 to V6, and leaves V7, M8, V8 and M9 as they were (``make masks-lp-eco`` on the final layouts). Its ports, pins, clocks, budgets and function are the early-release revision's, with ``EARLY_EN`` in ``CTRL`` bit 0. The ten logic inputs that read ``window_end`` move onto a net of spare gates that gives the highest of the window's end, one past the slot just finished and the drain position, so the drain position (``drain_slot``) is the change's one-cycle loop.

The change uses 179 combinational spares, two of them buffers that repeat long nets, and 7 spare flops, 186 of 645 in all, and leaves 459. ``make LEVEL=lp check-spares-changed CHECK_DEF=build/lp_eco/final/twm.def`` writes the islands table with the unused spares left in each island by kind, and lists every used spare with the net on each pin. Unused spares keep their ties and open outputs. The islands around the calendar's bound unit are nearly used up. Within 40 um of the centre of the registers whose next state or loads the change rewrites there (``limit_end_q[2]`` and ``window_end``), 16 AND-OR and 37 simple gates are left, and within 60 um 29 AND-OR and 71 simple gates, so a second change of this size in the calendar would have to reach islands more than 60 um away.

.. include:: lp_eco_spares.rst

Derivative with 64-word register files
--------------------------------------

The derivative ``twm_rf64`` is the low-power revision's function and ports for a chip whose register-file set has no 128-word macro: each 128 x 64 memory is built from two fakeregfile_64x64 macros. It does not take the base's place on the chip. Its die is 206.82 x 103.41 um (21,387 um2), against the base's 186.84 x 93.42 um, and its pins keep the base's order along every edge at positions scaled to this die, as ``signoff/pins_rf64.csv`` gives them. Plan the neighbours' pins from that file, not from ``signoff/pins.csv``. ``make handoff-rf64`` writes its views to ``build/rf64/handoff/twm``, with the same files as the base's hand-off, from the layout in ``build/rf64/final``.

.. list-table::
   :header-rows: 1

   * - Item
     - Low-power revision
     - Derivative
   * - Die
     - 186.84 x 93.42 um, 17,455 um2
     - 206.82 x 103.41 um, 21,387 um2
   * - Pins
     - ``signoff/pins.csv``
     - ``signoff/pins_rf64.csv``, the same order and layers along every edge
   * - Macros
     - ten fakeregfile_128x64 and one fakeram_256x64
     - twenty fakeregfile_64x64 and one fakeram_256x64, 41 gated clock pins
   * - Locked macro power for the static drop
     - 32 mW
     - 62 mW (3 mW each 64 x 64 half, 2 mW the 256 x 64 memory)
   * - M9 supply straps
     - as in the base
     - 1.7 um wide at a pitch of 5.4 um, 37 for ``VDD`` centred at x = 7.78 um + n * 5.4 um and 38 for ``VSS`` at 5.08 um + n * 5.4 um
   * - Feed points for the static drop
     - nine a rail at y = 46.71 um
     - ten a rail at y = 51.70 um, ``VDD`` at x = 7.68 um + n * 21.6 um and ``VSS`` at 5.08 um + n * 21.6 um, for n from 0 to 9
   * - Power on the sustained workload at TT (sign-off)
     - see the project README
     - see the project README, goal 105.0 mW
   * - Static drop at TT, hand-off
     - 1.34% on ``VDD``, 1.02% on ``VSS``
     - 1.66% on ``VDD``, 1.78% on ``VSS``, worst at the bucket memories
   * - Mean register clock arrival of ``clk`` at SS, TT and FF (hand-off)
     - 223.9, 169.0 and 138.0 ps
     - 218.9, 165.3 and 135.0 ps
   * - Setup at SS and hold at FF in ``func`` (hand-off, flow's extraction)
     - +37.2 ps, +9.1 ps
     - +22.9 ps, +11.4 ps
   * - Scan chains
     - eight on ``clk`` and one on ``hclk``
     - eight on ``clk`` (1,109 flops each, the ten memory select registers and 106 spare flops among them) and 81 flops on ``hclk``

The derivative's hand-off figures come from its hand-off of commit 4598b06, and the low-power revision's from its hand-off of commit 40f7eb8.

Memories. Each 128 x 64 memory is a pair of halves, words 0 to 63 in the lower half and 64 to 127 in the upper one. The pairs stand in two rows of five, each half's pin edge facing the other's across a pin channel of 8.5 to 10.8 um, and the configuration memory stands on the west edge as in the base. A read or a write clocks only the half that it addresses, and a register of the read address's bit 6, loaded on each read, selects the read data, so the data holds between reads as one macro's does. The select register has no reset and is undefined until the first read, as the macro's read data is. Its timing views charge each half the 128 x 64 macro's clock energy (1.345 pJ a rising edge), delay (218 ps) and leakage (128.9 uW), and they are typical only, so the figures above that involve the macros are estimates.

Spare cells. The layout carries 53 islands with 747 spare cells, every logic cell within 16.93 um of an island, by the low-power revision's rule and kinds. The islands whose centres lie within 60 um of the centre of the registers whose next state or loads the early-release change rewrites in the calendar's bound unit (``limit_end_q[2]`` and ``window_end``) must hold, class by class, the larger of what that change needs on the low-power layout and on this one: 44 AND-OR gates, 72 simple gates, 2 XOR gates and one flop. They hold 81 AND-OR gates, 183 simple gates, 27 XOR gates and 54 flops (``make LEVEL=rf64 check-spares`` on the final layout). Within 40 um they would hold too few AND-OR gates, 33. The table lists each island's centre and cells by kind, as ``checks/spares.py`` read them from the final layout.

.. include:: rf64_spares.rst

Metal-only change on the register-file derivative
-------------------------------------------------

Order the register-file derivative (``twm_rf64``) where a chip with that register-file set may take the early-release feature later. The early-release function can then be added by a change of the metal and via masks alone (``twm_rf64_eco``), made on the derivative's spare cells. The change moves no cell and leaves every base mask as it was. It changes masks M1 to M7 and V1 to V6, and leaves V7, M8, V8 and M9 as they were (``make masks-rf64-eco`` on the final layouts). Its die and pins are the derivative's (``signoff/pins_rf64.csv``), and its ports, clocks, budgets and function are the early-release revision's, with ``EARLY_EN`` in ``CTRL`` bit 0. The supply wiring is identical to the derivative's (``checks/supply_shapes.py`` on the two final layouts), and the clock nets keep their wires, so the 41 gated macro clock pins keep their slew and each macro's read and write clocks keep their match. ``make handoff-rf64-eco`` writes its views to ``build/rf64_eco/handoff/twm`` from the layout in ``build/rf64_eco/final``.

The change uses 147 combinational spares, three of them buffers that repeat long nets, and 7 spare flops, 154 of 747 in all, and leaves 593 in 53 islands. The seven spare flops keep their clock leaves and scan chains and take the new registers' names (``u_calendar.early``, ``u_regs.early_en_q`` and ``u_release.idle_count_q[4:0]``), so the scan flush covers them. ``make LEVEL=rf64 check-spares-changed CHECK_DEF=build/rf64_eco/final/twm.def SPARES_START=build/rf64/final/twm.def`` writes the islands table with the unused spares left in each island by kind, and lists every used spare with the net on each pin. Unused spares keep their ties and open outputs.

The eleven islands within 40 um of the centre of the registers whose next state or loads the change rewrites in the calendar's bound unit (i30, i32, i34, i36, i37, i39, i40, i41, i42, i45 and i47) keep 81 of their 156 spares:

.. list-table::
   :header-rows: 1

   * - Islands around the bound unit
     - XOR
     - AND-OR
     - Simple
     - Buffer
     - Flop
   * - Within 40 um, before the change
     - 11
     - 33
     - 79
     - 11
     - 22
   * - Within 40 um, left after the change
     - 10
     - 4
     - 41
     - 10
     - 16
   * - Within 60 um, left after the change
     - 25
     - 32
     - 105
     - 26
     - 48

Only four AND-OR gates are left within 40 um (one each in i30, i34, i39 and i47), and 32 within 60 um against the 44 that this change needs in the bound unit, so a later change of this size in the calendar's bound unit would have to write its AND-OR terms with simple gates or reach islands beyond 60 um. The islands around the release and register units keep most of their spares, as the table shows.

.. include:: rf64_eco_spares.rst

Not covered
-----------

The macros have only typical timing and power views, so every path, latency and power figure that touches them is an estimate. The kit ships no macro layout, so DRC and LVS treat the macros as black boxes. How many of the die's windows the sign-off DRC deck reads is in the project README, with the run that made each. Capture at speed in test mode is not timed.
