Run 26: the speed grade, attempt 1, to GDS and its first sign-off
=================================================================

Attempt 1 of the speed grade ``twm_1g`` fixes the cause that run 25 showed: the additions in the meter were built for 1,111 ps. The grade synthesizes at its own clock, and its layout runs the base's flow and settings in the base's die and pins. It was built with ``make LEVEL=1g final`` at commit d14a05e, with 8 threads. No second or third attempt was needed: every group met at placement, global route and on the final layout.

Synthesis trials
----------------

Synthesis chooses the form of each sum's carry network from the clock; it has no option that names a form. Four runs of the synthesis script at 1.0 ns were compared by synthesis's own estimate of the layout before one was laid out. They were run by hand, each with one or two option lines ahead of the shared script:

.. list-table::
   :header-rows: 1

   * - Trial
     - Options
     - Estimate at 1.0 ns
     - Cells
     - Area (um2)
   * - a
     - the clock alone
     - met by 1 ps, without the 5% derate
     - 32,030
     - 8,396.4
   * - b
     - layout estimate with the 5% derate
     - missed by 9 ps
     - 32,932
     - 8,400.2
   * - c
     - derate and high effort (chosen, ``tools/synth_1g.tcl``)
     - met by 4 ps, derate included
     - 32,214
     - 8,345.1
   * - d
     - derate and an aim of 93% of the period
     - met by 54 ps, derate included
     - 32,633
     - 8,462.9

Trial c was chosen because it meets the clock with the derate that layout applies, at the least area; trial d was not laid out. The base's netlist at 1,111 ps had 31,329 cells and 8,339.7 um2 of area (with registers), so the grade costs 0.1% of cell area (4,905.3 against 4,899.9 um2 of standard cells at the floorplan).

Stages
------

The grade's pins were placed at the base's recorded places (``flow/pins_recorded.tcl``). Figures are the flow's own, at SS with scan flops, clock gates, OCV and uncertainty; before the final stage the due-slot search is timed against the layout constraints' bound of the period less 60 ps, on the final layout against the full period.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup
     - Token loop
     - Due-slot search
     - Drain loop
     - Hold (FF)
     - Base at 900 MHz, worst setup and token loop
   * - Placement
     - +47.6 ps
     - +98.7 ps
     - +110.6 ps (to 940 ps)
     - +355.2 ps
     - -9.7 ps (before the tree)
     - -51.1 ps, +95.5 ps
   * - Clock tree and repair
     - +21.9 ps
     - +59.4 ps
     - +57.7 ps (to 940 ps)
     - +273.1 ps
     - +8.5 ps
     - +8.9 ps, +100.1 ps
   * - Global route
     - +24.6 ps
     - +24.6 ps
     - +35.4 ps (to 940 ps)
     - +309.4 ps
     - +8.4 ps
     - +29.9 ps, +72.8 ps
   * - Detailed route
     - +31.4 ps
     - +31.4 ps
     - +44.6 ps (to 940 ps)
     - +316.7 ps
     - +9.8 ps
     -
   * - Final (after repair in both modes, fill)
     - +24.7 ps
     - +43.9 ps
     - +104.5 ps (to 1,000 ps)
     - +316.7 ps
     - +10.0 ps
     -

Global routing: no layer overflowed; 4 gcell edges exceeded the adjusted capacity by one track each with free tracks left, and the tightest gcell reached 92% of what detailed routing can fill. Detailed routing ended with no violation, and the repairs on extracted wires in ``func`` (773 cells added) and ``shift`` (175) left none.

Final layout by group
---------------------

``make LEVEL=1g timing-groups`` on the final layout (DEF sha256 4deb5097...), as in run 25:

.. list-table::
   :header-rows: 1

   * - Group
     - Run 25 (base layout at 1.0 ns)
     - Run 26
     - Full adders and majority cells on the worst path
   * - Wait product
     - -67.8 ps
     - +35.4 ps
     - 4 cells, 221.6 ps (7 cells, 243.4 ps)
   * - Refill product
     - -42.3 ps
     - +24.7 ps
     - 12 cells, 443.5 ps (12, 404.7 ps)
   * - Token clamp
     - -95.6 ps
     - +40.3 ps
     - none (2 cells, 142.2 ps, then a 16-level carry chain)
   * - Token loop
     - -37.6 ps
     - +43.9 ps
     - 14 cells, 517.1 ps (18 cells, 570.4 ps)
   * - Bucket macros into the elapsed-time subtraction
     - -38.4 ps
     - +53.9 ps
     - 15 cells, 463.7 ps (17 cells, 482.7 ps)
   * - Due-slot search
     - +13.2 ps
     - +104.5 ps, reserve 60 ps kept
     - none
   * - Drain loop
     - +272.2 ps
     - +316.7 ps
     - none
   * - Input ports
     - +50.1 ps
     - +122.2 ps
     - none
   * - Output ports
     - +52.3 ps
     - +76.5 ps
     - none

What moved. Synthesis did not build a parallel-prefix adder on these paths. The refill product, the token loop and the bucket read into the subtraction still ripple through 12 to 15 full-adder cells, each stage on the cells' inverted carry output (CON) at 30 to 40 ps; the chains are shorter and end earlier in a carry select (MAJ, OA and AO cells), and the clamp's 16-level carry chain is gone. On the token loop the path from the launching clock pin to the data pin fell from 956.8 to 888.5 ps, and the launch clock's lead over the capture clock from 39.1 to 21.9 ps. The token loop is reported at every stage above; it kept at least 24.6 ps.

Checks and sign-off
-------------------

At commit d14a05e with the pins at their recorded places:

* ``make LEVEL=1g own-checks`` passed: scan shift through 9 chains, SLVT 5.3% of 40,901 cells (LVT 12.8%, RVT 81.9%), outline 186.84 x 93.42 um at 49.9% starting utilization (58.4% in the layout), 1,474 pins at the places in ``signoff/pins.csv``, clock-pin slew at most 54.5 ps (SS), port registers within 24.8 ps of the mean at SS (bound 50.0 ps), the four-state check, and the timing groups above.
* ``make LEVEL=1g check-cases`` passed: each own check failed on its bad case, and ``timing-groups-fails`` loaded the search's worst path to -284.1 ps and failed.
* ``make LEVEL=1g starts``: the 12 bench runs from 0 and from below the 2^20-tick wrap at 1.0 ns, 24 of 24 passed.

The first sign-off, ``signoff run signoff/twm_1g.toml -j 4`` (not committed as a result), ran on the grade's first final layout (DEF sha256 15330438...). That layout was the same build before ``flow/pins_recorded.tcl`` existed, with the pins placed in the recorded order by the compact level's method, which put 72 AHB-Lite pins one M4 track above their recorded places. It gave ``SIGNOFF FAIL twm_1g (not signed off): 28 passed; failed: record``, the record failing only because the grade had no recorded figures yet. Setup +31.5 ps, hold +10.7 ps, power 106.22 mW, 32,203 synthesized cells. The layout with the recorded pins is signed off in runs 27 and 28.
