Run 40: the low-power layout's extra hold buffers
=================================================

The low-power layout of run 33 (``build/lp/final``, DEF sha256 76e7df9b...) carries 5,172 hold buffers against the 3,709 of the base's final layout (run 30, 76b61edc...). Run 33 put the 1,463 more down to the wider ``clk`` tree at FF and did not trace them. Both final layouts were read at commit b1cccbd, and neither they nor any flow script or the Makefile changed. To tell the layout's own draw from the revision's changes, the flow was then run again from the placed and floorplanned databases in a scratch folder, once as built (both levels' routed databases came out byte for byte as released) and in the variations below.

The extra buffers do not come from the spare cells, and most of them do not come from the revision at all. The level built on the same placement seed without any spare island gives 5,159 hold buffers. Over three placement seeds the base gives 3,709 to 4,159 and the low-power revision 3,965 to 5,172, so the released low-power layout is the worst draw of its three and the base the best of its three. Within that draw, two effects of a wider tree at FF add the buffers. Scan hops between two leaves capture later after their launch (+539 buffers on scan inputs), and the pass-through's input registers arrive 5.8 ps after the mean register arrival that the port budgets count from (+773 on their data inputs). In this draw the gated macro clocks add to the second effect, because each macro's two gates load a mid-tree net with 13.6 fF where the base's one macro buffer loads 2.7 fF.

Counting
--------

The repair names each buffer that it adds for hold ``hold`` followed by a number, in both levels, and logs the count of each call as ``RSZ-0032``. A buffer was counted here when its instance name is ``hold`` and digits only, so registers such as ``u_calendar.hold0_data[0]`` do not match. The buffers are BUFx2 and BUFx4 cells, of which one in the base and 12 in the low-power layout were later swapped to SLVT. The ``RSZ-0032`` lines of the clock-tree, global-route and routed repair logs add up to each layout's count, except in the low-power global route, where the setup repair and the 137 hold buffers that it had added were taken back::

   build/flow/cts/cts.log:[INFO RSZ-0032] Inserted 2103 hold buffers.
   build/lp/cts/cts.log:[INFO RSZ-0046] Found 1430 endpoints with hold violations.
   build/lp/cts/cts.log:[INFO RSZ-0032] Inserted 2810 hold buffers.
   build/lp/route/global_route.log:[INFO RSZ-9930] The repair is taken back (WNS 28.285, TNS 0.0, area +0.1%): timed in full, it ended worse than it began.
   build/lp/route/global_route.log:[INFO RSZ-0032] Inserted 1473 hold buffers.

The router read each final database in one session at FF as the clock report does (``flow/corner.tcl``, the FF libraries with the macros' typical views, the layout's own SPEF, propagated clocks, the ``func`` and then the ``shift`` constraints), and wrote every cell, pin and net, the clock arrival at every register and the arrivals at every hold buffer. A script in the build folder (``build/h_hold40/hold_count.py``, not in the repository) follows each hold buffer through later hold buffers to the pins that it ends on, and each scan input back through buffers to the flop that launches it. A buffer whose end pins are all of one kind is counted under that kind, and the others as mixed. Run 33's 1,472 scan, 803 data and 437 macro inputs are the end pins served, not the buffers.

.. list-table::
   :header-rows: 1

   * - Kind of end pin
     - Base, buffers (pins)
     - Low-power, buffers (pins)
     - Difference
   * - Scan input (SI)
     - 1,112 (1,081)
     - 1,651 (1,472)
     - +539
   * - Register data input (D)
     - 1,876 (701)
     - 2,793 (803)
     - +917
   * - of which the pass-through's input registers
     - 1,766
     - 2,539
     - +773
   * - Macro input
     - 253 (308)
     - 342 (437)
     - +89
   * - Other (port input buffers and logic gates)
     - 463 (290)
     - 350 (257)
     - -113
   * - Mixed
     - 5
     - 36
     - +31
   * - Total
     - 3,709
     - 5,172
     - +1,463

.. list-table::
   :header-rows: 1

   * - Step that added them
     - Base
     - Low-power
     - Difference
   * - Repair after the clock tree (placement estimate)
     - 2,126
     - 2,818
     - +692
   * - Repair after global routing
     - 805
     - 1,473
     - +668
   * - Routed repair in ``func``
     - 670
     - 779
     - +109
   * - Routed repair in ``shift``
     - 108
     - 102
     - -6

.. list-table::
   :header-rows: 1

   * - Unit of the end pin
     - SI, base and low-power
     - D, base and low-power
     - Macro inputs, base and low-power
   * - Pass-through
     - 28, 52
     - 1,766, 2,539
     -
   * - Meter
     - 512, 643
     - 66, 149
     - 54, 84
   * - Calendar
     - 181, 312
     - 11, 30
     - 16, 19
   * - Park buffer
     - 4, 13
     -
     - 183, 224
   * - Release
     - 354, 536
     - 2, 1
     -
   * - Ingress
     - 1, 52
     - 31, 74
     -
   * - Registers and AHB-Lite
     - 32, 18
     -
     -
   * - Spare flops
     - 0, 25
     -
     -

The 1,766 and 2,539 buffers of the pass-through all sit between the ``ptn_data``, ``ptn_side`` and ``pts_credit`` input buffers and the first register stage (``north_data_q``, ``north_side_q``, ``south_credit_q``), about 3 a register in the base, whose registers arrive at the mean, and 4.2 to 5.4 a register for the 279 low-power registers that arrive 8 to 17 ps after it.

Scan hops
---------

The chains are cut from one serpentine walk over the placed scan flops (``flow/scan_stitch.tcl``), so a hop is short in both layouts (2.66 um on average in the base and 2.84 um in the low-power layout) but crosses from one clock leaf to another at random. No hop that launches and captures on one leaf has a hold buffer in either layout. Every SI buffer sits on a hop between two leaves, and the number depends on how much later the capturing flop is clocked at FF.

.. list-table::
   :header-rows: 1

   * - Capture minus launch arrival at FF
     - Base, hops
     - Base, buffers
     - Low-power, hops
     - Low-power, buffers
   * - below -4 ps
     - 312
     - 10
     - 841
     - 51
   * - -4 to 0 ps
     - 4,046
     - 233
     - 3,533
     - 284
   * - 0 to 4 ps
     - 4,120
     - 599
     - 3,663
     - 541
   * - 4 to 8 ps
     - 233
     - 177
     - 478
     - 332
   * - 8 to 12 ps
     - 56
     - 63
     - 251
     - 275
   * - 12 ps and more
     - 16
     - 24
     - 107
     - 182

The hop skew's standard deviation is 3.98 ps against 2.20 ps. Hops capturing 4 ps or more after their launch went from 305 to 836 and their buffers from 264 to 789, which is almost all of the SI increase. They sit mostly on hops whose clock paths part four or more levels above the leaf (1,175 buffers against 855). Every chain but chain 7 gained, chain 5 most (169 to 400 buffers) and chain 1 next (67 to 150). The hops with the most buffers::

   lp    4 buffers: u_calendar.base_q[9] (138.0 ps) -> u_meter.m9_park_tick[9] (150.1 ps), 0.9 um, chain 3
   lp    3 buffers: u_calendar.u_queue.data_q[0][59] (138.8 ps) -> u_passthru.north_data_q[378] (162.1 ps), 4.8 um, chain 7
   base  2 buffers: u_calendar.u_queue.data_q[13][55] (139.0 ps) -> u_calendar.u_queue.data_q[6][57] (155.1 ps), 6.5 um, chain 6

The spare flops add little. 173 hops touch one, carrying 49 buffers, 3.9 um long on average. One hop runs 167.7 um, from ``spare_i44_flop_1`` to ``spare_i01_flop_1`` at the end of chain 7, because the islands along the top edge leave spare flops alone in the stitch's top row. Its long wire needs no hold buffer. The spare flops hang on 51 leaves and are clocked at 145.7 ps on average, at the register mean.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure (FF unless named)
     - Base
     - Low-power
   * - Sinks, leaf buffers and cells from the port to a register (tree builder)
     - 8,797, 498, 8 to 9
     - 8,887, 474, 6 to 8
   * - Registers a leaf net and leaf nets (final layout)
     - 18.0, 488
     - 19.2, 463
   * - Register arrival, mean and range
     - 153.1 ps, 138.8 to 162.3 ps
     - 145.4 ps, 132.0 to 162.4 ps
   * - Spread and standard deviation, final layout
     - 23.5 ps, 2.55 ps
     - 30.4 ps, 5.65 ps
   * - Standard deviation after the tree step (placement estimate)
     - 2.58 ps
     - 4.95 ps
   * - Pass-through input registers against the mean
     - -0.2 ps
     - +5.8 ps
   * - Registers beneath the nets that also drive the macro clocks
     - 1,378, at +0.3 ps
     - 1,587, at +4.7 ps

The spread was there from the tree step on, before any routing. The builder's own lines read::

   base  [INFO CTS-0102]  Path depth 8 - 9
   base  [INFO CTS-0901]  Latency 258.3 - 283.1 ps, skew 24.8 ps, largest slew at a register 49.4 ps, wire 16773 um
   lp    [INFO CTS-0102]  Path depth 6 - 8
   lp    [INFO CTS-0901]  Latency 240.1 - 266.0 ps, skew 25.8 ps, largest slew at a register 49.9 ps, wire 17817 um

In the low-power tree a register six cells from the port arrives at 141.5 ps on average, and one seven cells from it without a gate at 148.5 ps. The base's second placement seed also built a tree of 6 to 8 cells, so a tree of mixed depth is a draw of this builder and not a mark of the revision. The macro clock gates hang on the parent of the leaf nearest their macro (``flow/cts_lp.tcl``), and 461 of the 512 ``north_data_q`` registers sit beneath those nets in the low-power layout, at 8.2 ps after the mean. Each pair of gates ends as two ICGx6p67DC with 6.8 fF on each clock pin. The parents' drivers end as BUFx16f, the largest tree buffer, and were sized one step up while the gates were still ICGx2.

Trials
------

Each trial ran the level's placement (where named), clock-tree, global-route, route and routed repair steps with ``THREADS=4`` into ``build/h_hold40/trial``. The seed is the placer's ``-random_seed`` in a copy of the placement step, and the flow runs with its default of 1. The other trials changed one thing in a copy of the clock-tree step on the released placement. Setup is the flow's own figure after the routed repair in ``func``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold buffers
     - SI
     - D (pass-through)
     - Macro inputs
     - Register arrival at FF, standard deviation
     - Pass-through registers against the mean
     - Setup
   * - Base, seed 1 (released)
     - 3,709
     - 1,112
     - 1,876 (1,766)
     - 253
     - 2.55 ps
     - -0.2 ps
     - +15.8 ps
   * - Base, seed 2
     - 3,992
     - 1,294
     - 2,029 (1,807)
     - 250
     - 3.93 ps
     - -0.1 ps
     - +34.2 ps
   * - Base, seed 3
     - 4,159
     - 1,237
     - 2,257 (2,074)
     - 267
     - 3.23 ps
     - +2.0 ps
     - +8.1 ps
   * - Low-power, seed 1 (released)
     - 5,172
     - 1,651
     - 2,793 (2,539)
     - 342
     - 5.65 ps
     - +5.8 ps
     - +47.3 ps
   * - Low-power, seed 2
     - 4,416
     - 1,386
     - 2,246 (1,894)
     - 299
     - 4.52 ps
     - +0.5 ps
     - +22.6 ps
   * - Low-power, seed 3
     - 3,965
     - 1,288
     - 2,041 (1,837)
     - 266
     - 3.68 ps
     - +0.2 ps
     - +31.1 ps
   * - Low-power, seed 1, no spare cells (the base's placement step)
     - 5,159
     - 1,759
     - 2,577 (2,300)
     - 364
     - 3.98 ps
     - +5.6 ps
     - +11.1 ps
   * - Low-power, each macro's gates fed by one BUFx12f
     - 4,989
     - 1,504
     - 2,498 (2,233)
     - 501
     - 4.66 ps
     - +2.3 ps
     - +13.7 ps
   * - Low-power, the macro gates' parent drivers one size up (BUFx24)
     - 5,451
     - 1,640
     - 2,957 (2,659)
     - 392
     - 6.03 ps
     - +7.4 ps
     - +32.4 ps
   * - Low-power, chains stitched again after the tree, leaf by leaf
     - 3,772
     - 90
     - 2,935 (2,576)
     - 346
     - 5.51 ps
     - +5.4 ps
     - +13.1 ps
   * - Base, chains stitched again after the tree, leaf by leaf
     - 3,049
     - 47
     - 2,197 (2,020)
     - 311
     - 2.86 ps
     - -0.6 ps
     - +29.1 ps

The pass-through's D buffers follow its registers' offset from the mean, and the SI buffers follow the skew across leaves. Feeding each macro's gates through one buffer, as the base feeds its macro, brought the pass-through registers back to +2.3 ps, but the macro clocks came 8.3 ps later, their inputs took 159 more buffers, and the worst setup path (the meter's token clamp) fell to +13.7 ps. A larger parent driver made the tree worse.

For a full-mask revision
------------------------

The stitch order is the change that pays. Stitched again after the tree, with the leaves in a serpentine by their centres and the flops of each leaf in a serpentine of their own, the chains cross leaves 461 times instead of 5,108, and the SI buffers fall from 1,651 to 90 in the low-power layout and from 1,112 to 47 in the base. The totals fall by 1,400 and 660 cells (the D buffers moved by +142 and +321 in the repair, which was not traced further). Hops grew 5% and 8% longer in total, and the longest is 44.3 um instead of 167.7 um. The trial kept each chain's ports, and the scan hop from ``u_meter.m4_length_scaled[1]``, which launches the token clamp, grew from 2.7 to 16.5 um in the base, so the base met setup only after the routed repair swapped 48 cells to SLVT (-22.3 ps before it). A revision should start each chain near its port and order the flops of a leaf by nearest neighbour.

The spare flops need no change for hold. For the tree, the macro gates' load should reach the tree at a net sized for it, and the gates should be sized before that net's driver is, but the two trials show that the tree moves by several picoseconds with any such change, so it needs its own attempts. Hold counts should be compared over several placement seeds before a difference is put down to a change, since one seed moved the base by 450 buffers.

Sign-off's power table of each instance on the workload at TT gives all hold buffers 0.258 mW in the base and 0.315 mW in the low-power layout, 61 nW a buffer on average and within the other logic's 1.74 mW. The low-power level's groups are registers 8.59 mW, clock tree 4.16 mW, other logic 1.74 mW and leakage 1.46 mW (run 33). The 1,463 extra buffers draw 0.057 mW, and the SI buffers 0.066 mW. Stitching by leaf would therefore save about 1,400 cells and 103 um2 of the 425 um2 of hold buffers, but only about 0.06 mW (an estimate from the average of the SI buffers, 0.1% of 55.72 mW).

Not checked
-----------

The trial layouts went through the flow's steps only. They were not signed off and had no scan flush, equivalence check, DRC or own checks, and the restitched chains change the scan patterns. The power figures come from sign-off's table of the released layouts, not of the trials. Three seeds a level give the size of the spread but not its distribution. Why the tree builder mixes depths of six to nine cells was not traced.
