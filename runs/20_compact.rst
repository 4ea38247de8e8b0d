Run 20: the compact derivative to GDS and its first sign-off
============================================================

The compact derivative ``twm_compact`` was built with ``make LEVEL=compact final`` from the same RTL as the base, in a die of 172.26 x 86.13 um (14,836.7 um2, 311 rows), at commit 9594308. The floorplan keeps the base's regions with bands of 2.70 um, and its derivation is in the specification's section on the compact derivative. Two floorplans were judged. The first routed globally but not in detail, and the second closed and was signed off with every check but the record.

Floorplans
----------

The first floorplan placed the macros where the regions' shares of the core width put them. Placement and global routing looked sound: no layer overflowed, the tightest gcell reached 102% of what detailed routing can fill, and setup at SS was +35.9 ps on the global routes. Detailed routing ended after six rounds with 715 violations, all between x 95 and 100 um along the pin edges of the head and desc2 macros (341 M4 spacing, 155 M4 shorts, 167 end-of-line keep-outs on M4 to M6, and a few on M5 to V6):

.. code-block:: text

   Violations left: 341 Metal Spacing on M4, 155 Short on M4, 101 Lef58EolKeepOut on M4, 50 Lef58EolKeepOut on M5, ...
   [WARNING DRT-9910] 715 violations are left after 6 rounds; this layout does not close.

Both macros stood at x 99.36 um with their pins on the west edge, and a pair of M5 supply straps ran 0.47 um west of that edge. The violations lie between the pin edge and 0.10 um inside the macro, mostly signal wires on M4 that touch the macro's own M4 supply shapes there. The cause is not fully understood. Two more routes of the same netlist narrowed it down:

* The pin centres of head and desc2 sat exactly on the M5 track grid, unlike every other macro. Moving both macros by one site (0.054 um), off the grid, still left 727 violations at the same edge, so the track phase is not the cause.
* The gap to the strap pair matters, but not in a simple way. Desc3 and tail had a pair 0.14 um from their pin edge and routed clean, as do the base's bucket macros at 0.31 um. Gaps of 0.47 and 0.52 um failed, and 1.0 um and more routed clean.

The second floorplan moves each macro along its row until its pin edge is 1.0 um or more from a strap pair (``flow(macro_strap_clearance)``), which keeps every pin edge out of the failing range with room to spare. Head and desc2 moved to x 99.90 um, desc0 and free to 59.18 um, desc3 and tail to 121.50 um, and the configuration macro 1.13 um off the west core edge. Detailed routing then ended with no violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - First floorplan
     - Second floorplan
   * - Placement
     - setup at SS, hold at FF (the flow's constraints, with OCV, uncertainty and the search reserve)
     - +21.1 ps, -9.0 ps
     - -26.8 ps (TNS -59.7 ps), -9.1 ps
   * - Clock tree and repair
     - setup, hold
     - +33.7 ps, +5.8 ps
     - +37.7 ps, +7.8 ps
   * - Global route
     - setup, hold
     - +35.9 ps, +6.6 ps
     - +40.4 ps, +6.4 ps
   * - Global route
     - gcell edges over the adjusted capacity, all with free tracks; tightest gcell
     - 36, 102%
     - 21, 93%
   * - Detailed route
     - violations
     - 715
     - 0
   * - Final, after repair on extracted wires
     - setup in ``func``, hold
     - not reached
     - +9.3 ps, +10.1 ps

Track use after global routing of the second floorplan, against the base's (run 17):

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Base
     - 21.7%
     - 38.8%
     - 32.0%
     - 26.4%
     - 32.6%
     - 28.9%
   * - Derivative
     - 23.2%
     - 43.3%
     - 34.6%
     - 30.0%
     - 35.2%
     - 32.2%

The congestion map of the routed floorplan is ``runs/twm_compact_congestion.png`` and its placed cells by unit are ``runs/twm_compact_units.png``. The densest gcells lie at the head and desc2 pin edges and in the channel between the rows, as in the base.

Density by region (``make density``) on the second floorplan:

.. list-table::
   :header-rows: 1

   * - Region
     - Free rows (um2)
     - Placed
     - Final
   * - West
     - 2,291
     - 62.7%
     - 67.3%
   * - Middle
     - 3,672
     - 58.0%
     - 61.4%
   * - East
     - 2,807
     - 61.5%
     - 64.4%
   * - Bands
     - 919
     - 47.0%
     - 80.1%

Sign-off
--------

``signoff run signoff/twm_compact.toml -j 4`` on the second floorplan's layout passed every check but the record, which fails because ``runs/signoff.csv`` has no row for ``twm_compact`` yet (``runs/20_signoff_excerpt.txt``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 587 s
   PASS  ir           2 of 2 items passed, 1120 s
   PASS  drc          3 of 3 items passed, 1278 s
           note: the deck ran on 36 of the die's 162 windows; --seed draws others
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL twm_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 17)
     - Derivative (run 20)
   * - Setup at SS, ``func``
     - +52.3 ps
     - +57.8 ps
   * - Hold
     - +8.3 ps
     - +10.1 ps (FF)
   * - Static drop, ``VDD`` and ``VSS``
     - 0.99%, 1.02%
     - 1.18%, 1.33%
   * - Power, sustained workload, TT
     - 98.62 mW
     - 98.61 mW
   * - Wire length
     - 317,779 um
     - 301,630 um
   * - Cell area
     - 6,303.7 um2
     - 6,339.7 um2
   * - Die area
     - 17,454.6 um2
     - 14,836.7 um2

The own checks (``make own-checks LEVEL=compact``) passed: a full scan flush of all nine chains, SLVT 5.4% of 40,300 cells, the outline at 2:1 and 58.9% starting utilization, the pins on their edges in the base's order, the clock report in both modes at SS, TT and FF (worst clock-pin slew 51.8 ps at SS, port registers within 18.8 ps of the mean against 55.6 ps), and the four-state check. Power moved by less than 0.1 mW. The shorter die cut 5% of the wire length and so some of the wires' switched capacitance, while the cells grew by 36 um2, mostly hold buffers in the bands, and the two about offset.

Not checked in this run: sign-off's DRC read 36 of the derivative's 162 windows, and the whole die is read by the project's own window-by-window check (run 19).
