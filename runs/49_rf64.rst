Run 49: the 64-word register-file derivative twm_rf64
=====================================================

The derivative builds each 128 x 64 register file of the low-power revision from two fakeregfile_64x64 halves (``LEVEL=rf64``). This run covers the level's first build, the clock-tree fix that it needed, and the sign-off checks run in parts on the working layout while release 1.6 signed off the released levels. The level was built with 8 threads throughout, and the figures below are from the final layout of commit 73000e2's flow with the constraints copies of the next commit, which gave the same figures at every group as the layout that the parts of sign-off judged.

Synthesis and floorplan
-----------------------

Synthesis gave 32,791 cells (4,971.5 um2 of cells with the macros' 5,383.8 um2, 50.0% of the frozen 375-row core). The floorplan placed the ten pairs and the configuration memory as the plan's section on the derivative gives:

::

   floorplan: die 206.820 x 103.410 um, core 204.660 x 101.250 um, utilization 50.0%
   macros: pair u_meter.u_bucket_ram0, pin channel 10.756 um
   macros: pair u_park.u_desc_ram0, pin channel 8.542 um
   macros: north row ends at 184.940 um
   bands: 10 pin channel mouths kept free

The pin channels alternate between 8.54 and 10.76 um because each half moves east on the site grid until its pin edge lies 1 um from the M5 strap pairs. The congestion map of the first global route (``runs/twm_rf64_congestion.png``) shows the pin channels at the usage of the regions around them and the middle channel along the north row as the most congested region. The first build's route left 37 overflowing tracks after the router's extra iterations and the final layout's route 23 (section Routing), against the low-power revision's 26, so the channels were left as they are. The placed layout is in ``runs/twm_rf64_placed.png`` and the final one by unit in ``runs/twm_rf64_units.png``.

Clock tree
----------

The low-power revision's clock-tree step hangs each macro's two gates on the parent of the macro's nearest leaf. The halves of a pair share their nearest leaf, so up to six gates hung on one parent net, far from its driver. The gates' own clock pins then missed the 60 ps bar. Each trial below changed only where the gates hang, and each was routed to the final layout and read with the project's clock report.

.. list-table::
   :header-rows: 1

   * - Trial
     - Where the gates hang
     - Clock pins over 60 ps at SS
     - Worst clock-pin slew at SS
   * - 1
     - the low-power revision's step, on the parent of the nearest leaf
     - 30
     - 79.7 ps, descriptor memory 2's gates, six gates on one BUFx24
   * - 2
     - at most one macro's gates on one parent
     - 10
     - 72.7 ps, bucket memory 0's upper gates on a parent that also clocks two register clock gates
   * - 3
     - the parent whose driver is nearest to the gates
     - 6
     - 64.6 ps, with the gates up to 58 um from their driver
   * - 4
     - no parent that clocks a register or a register clock gate itself
     - 4
     - 118.1 ps, the bucket gates driven from far parents
   * - 5
     - a clock buffer (BUFx12f) a macro at its pins, on the parent of the nearest leaf
     - 0
     - 53.3 ps at a leaf buffer's input

Trial 5 is the level's step (``flow/cts_rf64.tcl``), as the base hangs its macros on a clock buffer. Each half's read and write clocks arrive within 2.9 ps of each other at SS (2.5 ps at FF), and the macros' clock arrivals at SS span 263.0 to 272.1 ps. The gates are all ICGx6p67DC, with 38 to 40 ps at the macro pins on the placement's estimate. The clock report passes in both modes at SS, TT and FF.

Routing
-------

The final layout's last global route (``build/rf64/route/global_route.log``, the same in run 56's build) left 23 tracks over the adjusted capacity, one on each of 23 gcell edges, and no edge short of real tracks. They are all on horizontal layers, 7 on M4 and 16 on M6:

::

   [INFO GRT-9038] Overflow: 23 tracks on 23 gcell edges, 0 edges short of tracks.
   [INFO GRT-9010] 23 gcell edges exceed the adjusted capacity by 23 tracks; all have free tracks.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M4              371475        120421           32.42%             1 /  0 /  7
   M6              326169        108072           33.13%             1 /  0 / 16
   Total          2138144        629956           29.46%             2 /  0 / 23
   [INFO GRT-9011] Tightest area (84.4, 75.2) (86.6, 77.5) um: 92% of what detailed routing can fill; 0.0% of the die is above 100%.

The router's congestion report of the same route (``build/rf64/route/congestion.rpt``) lists the 23 edges as horizontal congestion, each one track over. It does not give the layer of each edge. Every edge lies along the north row of pairs, which holds the park buffer's four descriptor memories (``u_calendar.u_park.u_desc_ram0`` to ``u_desc_ram3``), or in the middle channel just south of it, between x = 83.8 and 164.7 um and y = 61.6 and 87.2 um of the 206.82 x 103.41 um die. The north row spans y = 66.96 to 94.96 um. The bucket memories, the south row, the configuration memory and the east region have none.

.. list-table::
   :header-rows: 1

   * - Where
     - Edges
   * - Descriptor memory 0, within 1.1 um of the upper half's pin edge at x = 84.1 um (y = 75.2 and 79.8 um)
     - 6
   * - Descriptor memory 1, on the upper half's pin edge at x = 116.1 um (y = 66.7 to 80.9 um)
     - 6
   * - Middle channel south of descriptor memory 1's upper half (x = 115.1 to 120.3 um, y = 61.6 to 65.0 um)
     - 5
   * - Descriptor memory 2, within 0.8 um of the pin edges of both halves (x = 135.0 and 143.5 um)
     - 3
   * - Descriptor memory 3's lower half, at its pin edge (x = 164.7 um, y = 66.7 um) and in the 4.5 um gap west of it (x = 155.9 um)
     - 3

The congestion map (``runs/twm_rf64_congestion.png``) shows the first of the build's two global routes, which left 24 tracks (1 on M2, 7 on M4, 16 on M6).

Detailed routing on the final global route (``build/rf64/route/route.log``) ended with no violation. It reached 0 at iteration 5 and held it through iteration 8:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 8
   * - Violations
     - 3,550
     - 674
     - 180
     - 34
     - 26
     - 0

Of the 3,550 after iteration 0, 2,826 were M2 spacing, a layer with no overflow. The router's report of the last iteration (``route_drc.rpt``) is empty, and the antenna check found no violation. The repair on extracted wires then routed 1,562 nets again in ``func`` (29, 4, 0 and 0 violations) and 148 in ``shift`` (6, 0 and 0), and left none (``eco_func.log``, ``eco_shift.log``). Sign-off's routing check in run 57 found 0 violations, 0 shorts and 0 of 46,174 signal nets open. The log does not place the violations of the early iterations, so whether any of them lay at the 23 edges is not known.

Timing by group
---------------

``make LEVEL=rf64 timing-stages``, functional constraints at 1.111 ns with the halves' derate. Before routing the wires are estimated from the placement, and the placed layout is timed with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Group
     - Placed
     - Clock tree
     - Global route
     - Final
   * - Bucket read into the elapsed-time subtraction
     - +65.2 ps
     - +41.3 ps
     - +53.9 ps
     - +61.0 ps
   * - Descriptor read toward the release unit
     - +589.1 ps
     - +544.9 ps
     - +544.9 ps
     - +485.1 ps
   * - Drain loop, to the next-pointer memory's address and gate enables
     - +318.3 ps
     - +366.5 ps
     - +366.5 ps
     - +367.9 ps
   * - Token loop
     - +46.2 ps
     - +58.2 ps
     - +61.9 ps
     - +71.7 ps
   * - Due-slot search (reserve 60 ps)
     - 147.8 ps
     - 106.8 ps
     - 115.2 ps
     - 110.1 ps
   * - Worst setup, all paths
     - -54.6 ps, before repair
     - +12.2 ps
     - +17.6 ps
     - +20.4 ps
   * - Hold at the macro inputs at FF
     - -0.0 ps, before repair
     - +11.3 ps
     - +13.4 ps
     - +15.2 ps

The bucket read never fell below the plan's +10 ps, so none of its further fixes was needed. The worst setup path on the final layout is the meter's clamp (``m4_length_scaled[0]`` to ``m5_clamp_negated[25]``), a chain of 29 cells with no memory on it. The derate report (``make LEVEL=rf64 derate-report``) gives bucket memory 0's upper half 218.00 ps from ``rclk`` to ``rdata_out[0]`` in the view and 239.80 ps on the path at SS, a late derate of 1.100; without ``constraints/rf64.sdc`` the arc carries 228.90 ps (1.050), and ``derate-report-fails`` requires that failure.

Sign-off in parts
-----------------

Release 1.6 was signing off the released levels in another clone, so this level's checks ran in parts, each with its own folder:

.. list-table::
   :header-rows: 1

   * - Part
     - Checks
     - Result
   * - lock, design, bench
     - 3
     - pass; 0.980 admissions and 0.990 releases per cycle
   * - coverage, mutants, gatesim
     - 3
     - pass; mutants 13, 16 and 93 fall in the level's wrapper and model and are caught; survivor 11 is the base's mutant 12 (``u_ahb.can_take``), argued in the testbench guide
   * - size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, goals
     - 15 (antenna not applicable)
     - pass; die 21,387 um2, ``power_mw`` 87.18
   * - drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - 10 (rebuilt, levels and faults not applicable)
     - all but sdc pass; setup +55.5 ps and hold +10.8 ps on sign-off's extraction
   * - design, sdc, constrained, exceptions, again with the constraints copies
     - 4
     - pass (sdc 23 of 23 items)

The sdc check failed on the base's constraints: ``constraints/twm_io.sdc`` derates ``{*/fakeregfile_128x64 */fakeram_256x64}``, and the first name matches no cell of this level. The design review had expected the check to stay silent because the list still matches the 256 x 64 master, but sign-off fails each name that matches nothing. The base's file is read by the released levels' stages and may not change, so the level reads copies of the base's four constraints files in ``constraints/rf64/``, written by ``make rf64-constraints`` with the 128 x 64 master taken out of the derate's list and the copies sourcing each other. ``make rf64-constraints-check`` fails where a copy differs from what the generator writes from the base's files (seen failing on a copy with one added line), and it runs in CI. The level's derate for the halves stays in ``constraints/rf64.sdc``, read after them. The copies change no constraint that applies to this level, and the rebuilt layout gave the same figures at every group.

Power by group
--------------

``make LEVEL=rf64 power-groups``, from sign-off's power tables at TT on the sustained workload, each level with its own locked macro power:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - ``twm_lp`` (run 46's table)
     - ``twm_rf64``
   * - Macros, Liberty dynamic
     - 7.77
     - 7.78
   * - Macro clock gates
     - 0.06
     - 0.07
   * - Clock tree
     - 4.09
     - 4.14
   * - Registers
     - 8.59
     - 8.58
   * - Cells on the macros' read data (the select cells)
     - 0.01
     - 0.01
   * - Other logic
     - 1.73
     - 1.87
   * - Macros, leakage
     - 1.42
     - 2.71
   * - Other cells, leakage
     - 0.04
     - 0.03
   * - Macros, locked
     - 32.00
     - 62.00
   * - Total
     - 55.72
     - 87.18

The ten added halves add 1.29 mW of leakage and 30 mW of locked power, as the plan expected; each access clocks one half, so the macros' Liberty power does not move. The goal is 105.0 mW.

Spare cells and own checks
--------------------------

Placement seeded 52 islands with 729 spares, of which 104 flops, and every logic cell lies within 16.74 um of an island. The islands within 40 um of the centre of the registers that the early-release change rewrites in the bound unit hold 108 gates and 18 flops, against the level's 100 and 8. ``make LEVEL=rf64 own-checks`` passes: scan flush of 9 chains with 0 wrong bits, SLVT 3.4% of 43,636 cells, outline and pins in the base's order, spares, clock report, four-state check, timing by group, the macro clock test on all 41 pins, the wrapper test and the derate report. ``make LEVEL=rf64 check-cases`` passes: every check fails on its bad case.
