Run 70: the metal-only changes on the repaired layouts
======================================================

The low-power revision and the register-file derivative were laid out again with the repaired RTL and the new grid, and their metal-only early-release changes were made again on them by ``make eco-lp`` and ``make eco-rf64``. The change's logic now gives the drain the highest of the window's end, one past the slot just finished and its own position, on a net of spare gates that feeds the ten logic inputs which read ``window_end``. The drain position therefore feeds its own compare and select in one cycle, the drain-position loop, which replaces the held window end's loop.

Loop margin
-----------

The builds below ran in a scratch checkout on the low-power layout of the same RTL, at 8 threads unless a row says otherwise. The derivative's final build was rebuilt byte for byte in the working checkout (DEF ``0e81a10e...``). The low-power layout then took a feed buffer ahead of each macro's gates (run 73), and the change was made again on it in the working checkout.

.. list-table::
   :header-rows: 1

   * - Build
     - Loop margin
     - Worst setup at SS (flow's extraction)
   * - change's logic after ``drain_slot``'s old next state (the search's output)
     - 300 ps
     - -16.6 ps low-power, -24.7 ps derivative
   * - logic on ``window_end``'s loads, increment before the compare
     - 300 ps
     - -423.9 ps (a ripple of 12 AO21 and OA21 gates over the islands)
   * - two compares of the registers, increment beside them
     - 300 ps
     - -186.5 ps
   * - as above
     - 600 ps
     - +9.2 ps (4 threads)
   * - as above, low-power layout of a6cb5c0
     - 600 ps
     - +2.8 ps, hold +9.7 ps
   * - as above, final, low-power layout with the macro gates' feed buffers (40f7eb8)
     - 600 ps
     - +37.2 ps, hold +9.4 ps
   * - as above, final, derivative
     - 600 ps
     - +13.6 ps, hold +11.4 ps

The first row put the change after the due-slot search and cost it the search's reserve, so the change moved to the window end's loads, where the drain takes the window's end. With 300 ps the mapping met its own target on unit delays and chose a ripple, which the spares' wires then slowed by about 60 ps a stage. With 600 ps it maps a shallower tree. Both changes keep 600 ps (``LP_ECO_LOOP_MARGIN``).

Final builds
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Low-power change
     - Derivative's change
   * - Spare gates used (repeaters among them), spare flops
     - 179 (2), 7
     - 153 (1), 7
   * - Drain-position loop's cells and islands
     - 91 in 15
     - 69 in 18
   * - Cells added, removed, moved or resized
     - 0
     - 0
   * - Equivalence with the changed RTL
     - EQUIVALENT
     - EQUIVALENT

The due-slot search group of the timing report now starts at the bitmap, the mask and the current slot's flags, because the new loop also ends at ``drain_slot`` and would otherwise stand in the search's place. Sign-off is runs 75 and 76.
