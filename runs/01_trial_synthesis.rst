Run 01: trial synthesis and the choice of L0_SLOTS
==================================================

The first synthesis of the full RTL (commit c1d5783) was made at the slow corner with the 900 MHz clock, flat, with registers kept and scan not yet swapped in. The same RTL was synthesized a second time with ``L0_SLOTS`` set to 384.

.. list-table::
   :header-rows: 1

   * - ``L0_SLOTS``
     - Cells
     - Registers
     - Cell area (um2)
     - Estimated slack (ps)
   * - 256
     - 29,107
     - 8,493
     - 8,033
     - 0
   * - 384
     - 31,266
     - 8,877
     - 8,329
     - 5

The counts include the 11 macros. Synthesis leaves almost all buffering to placement, which added about 2,400 cells in run 02. Both settings fall well short of the 48,000 planned cells, and the count grows with the slot count, so 384, the largest accepted setting, is the nearest. It was made the default in commit 91cee4e. At 384 slots the horizon is 16,512 ticks (1.057 ms) with 42 level-1 pages.

The synthesis estimate put the worst path in the calendar's pending-insert bound at 256 slots, and in the meter's M3 to M4 final-tick base at 384. Neither was taken as final, since the estimate has no placement.
