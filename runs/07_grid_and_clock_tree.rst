Run 07: top-metal grid, supply feed and long clock wires
========================================================

Run 06 left two misses: the static drop (VDD 7.09%, VSS 5.32% against 3%) and the project's clock report (18 clock-buffer inputs over 60 ps at SS, worst 72.7 ps).

The drop was read from the voltages that sign-off writes for every cell. Even the best cell saw 13.4 mV on VDD, so most of the drop lay in the path from the nine feed points down to the rails rather than along the rails. Two things were wrong. The run had fed each supply at one point in the middle of each M9 strap, which left up to 47 um of thin M9 between a feed and the cells at the top and bottom edges, while the specification measures the block's drop from its supply pins, the M9 straps, where the chip's grid feeds it. And the M8 and M9 straps were as sparse as those on M7 although no signal uses those layers. The straps on M8 and M9 went from a 21.6 um to a 10.8 um pitch, which doubles the cuts between the top layers, and the feed became the block's supply pins.

The clock miss was one net: the root of the gated subtree ``_09625_``, a BUFx24 driving ten leaves over 199 um of wire. Buffering long clock nets after the tree (run 06) had raised skew to 80 ps. The tree builder now puts a buffer at least every 60 um of clock wire while it builds the tree, so the buffers are balanced with the rest.

The RTL is that of commit 2ada3af, frozen. The outline was fixed at the same time at 338 rows (``flow(core_width)`` 182.52), which gives the same die as before. The flow was rebuilt from the floorplan (commit 3e3b07e) and the whole sign-off run made on it::

   PASS  ir           drop/VDD and drop/VSS within 3% (1.06%, 7.4 mV)
   PASS  clocks       16 of 16 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 13 pins over; worst rebuffer4403/A 0.3591 ns (at most 0.32)
   SIGNOFF FAIL twm (not signed off): 27 passed; failed: ir, electrical

The ir failure is only the two pending rows that no longer fail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - Static drop, worst rail
     - 7.09% (9 feed points)
     - 1.06% (block supply pins)
   * - Worst clock-tree pin slew at SS (own report)
     - 72.7 ps
     - 54.7 ps
   * - Clock skew (sign-off)
     - 27.9 ps
     - 28.3 ps
   * - Setup slack, worst mode at SS
     - +4.6 ps (``shift``)
     - +2.3 ps (``shift``), +47.6 ps (``func``)
   * - Hold slack, worst mode and corner
     - +9.8 ps
     - +10.4 ps
   * - Slew over Liberty's limit (sign-off)
     - 0 pins
     - 13 pins, worst 359 ps against 320 ps
   * - Power, sustained workload
     - 98.7 mW
     - 98.6 mW

The slew misses are at the inputs of repair buffers on long nets, which the repair stage on the routed database had met on its own extraction. Sign-off's extraction reads them up to 12% higher, so run 08 gives that repair a 20% slew margin. The project's own checks also failed twice after this run. The scan check had a clock-gate model for ICGx1 alone while the flow now uses ICGx3, so every gate size found in the netlist now gets the same model. The pin-order file, written from an earlier layout, differed from this one from ``scan_in[3]`` on, so it is now written again after each layout (``make pin-order``).

With the feed at nine points only, the doubled grid was not measured, so the figure for that feed is not known.
