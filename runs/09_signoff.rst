Run 09: whole sign-off with the test-input trees repaired
=========================================================

The layout of commit b98ee7c was rebuilt from the floorplan with the repair of run 08, which lifts the case analysis on ``scan_en`` and ``test_mode`` while it repairs slew and load. The repair split the overloaded ``scan_en`` net, and the whole sign-off run then passed every check. The only failures printed were the two pending rows for the slew, which no longer failed and have been removed::

   PASS  electrical   13 of 15 items passed
         fail pending/slew/func/SS: nothing fails under the pending row ... remove the row
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL twm (not signed off): 28 passed; failed: electrical
   own-checks: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 09
   * - Pins over the slew limit at SS
     - 13, worst 359 ps
     - 0
   * - Setup slack at SS, ``func`` and ``shift``
     - +47.6 ps, +2.3 ps
     - +47.6 ps, +2.3 ps
   * - Hold slack, worst mode and corner
     - +10.4 ps
     - +10.4 ps
   * - Static drop, worst rail
     - 1.06%
     - 1.06% (7.4 mV)
   * - Clock skew, port registers from the mean, clock-pin slew at TT (sign-off)
     - 28.3 ps, 16.7 ps, 31.1 ps
     - 28.3 ps, 16.7 ps, 31.1 ps
   * - Placed cells, cell area, utilization
     - 40,404, 6,356.8 um2, 59.2%
     - 40,409, 6,357.1 um2, 59.2%
   * - SLVT share (own check)
     - not run
     - 5.9%
   * - Power, sustained workload
     - 98.6 mW
     - 98.6 mW (84.2 mW in the macros)

The project's own checks all passed on this layout: the scan flush through nine chains with no wrong bit, SLVT 5.9% of 40,409 cells, the 2:1 outline at 49.9% starting utilization, every pin on its edge with the pin-order file matching, the clock report in both modes at every corner (worst tree pin 54.7 ps at SS), and the four-state check after reset. The run was made again with the pending list empty (run 10, ``runs/10_signoff_excerpt.txt``) and ended with ``SIGNOFF PASS``.

Still unchecked: the DRC deck ran on 38 of the die's 190 windows, the macros are black boxes in DRC and LVS, and their timing and power views are typical only.
