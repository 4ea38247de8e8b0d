Run 13: the early-release ECO on the routed base
================================================

Run 13 is the early-release revision made by ``make eco`` on the routed base layout of run 12 and signed off with ``signoff run signoff/twm_eco.toml --record`` (commit d2c7624, from a clean checkout with an empty build). Run 15 repeated it at the release bars (see ``runs/14_release.rst``).

The change is ``eco/rtl.patch``: ``EARLY_EN`` in ``CTRL``, the idle count in the release unit, the calendar's ``early`` register, one slot more at the last stage of the search limit, and the hold of ``window_end`` that keeps the drain position from moving back within a page. The ECO stage synthesized the patched RTL with the base's script, compared both revisions bit by bit, and found 27 compare points that differ: 20 changed registers and 7 new ones. It copied 166 gates of the new logic into the routed database, reused 47 gates of the base, rewired 20 points and removed the 20 gates that the old next-state logic of ``limit_end_q[2]``, ``window_end`` and ``rdata_q[0]`` left without a load. Every base cell was locked while the new cells were legalized, so nothing else moved.

::

   eco: base has 43562 cells
   eco: 173 cells created, 7 of them scan flops
   eco: u_calendar.early$_DFF_P_ on clock leaf clknet_leaf_73_clk, 3.3 um away
   eco: u_regs.early_en_q$_DFFE_PP_ on clock leaf clknet_leaf_41_clk, 12.4 um away
   eco: u_release.idle_count_q[4]$_DFFE_PP_ on clock leaf clknet_leaf_99_clk, 1.9 um away
   eco: 323 nets routed again, 0 antenna violations
   eco: cells added 173, removed 20, resized 0, moved 0
   eco: nets routed again 323, routing violations 0
   timing: due_slot_search slack 124.0 ps

The seven flops hang on existing clock leaves within 12.4 um, and each was stitched into the nearest scan chain (chain 4 grows from 1,099 to 1,105 flops and chain 5 from 1,099 to 1,100). The clock tree gained sinks and no cells. The router's count of nets routed again (323) covers the nets that the stage tore up; the sign-off command counts every net whose wiring differs from the base's, 379.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 12)
     - Early release (run 13)
   * - Cells added, removed, resized, moved
     - (none)
     - 173, 20, 0, 0 (goals: at most 300 added, at most 396 moved)
   * - Nets routed again (sign-off)
     - (none)
     - 379, 0 router violations
   * - Due-slot search at SS, routed (flow's extraction)
     - 124.2 ps
     - 124.0 ps
   * - Setup slack at SS, ``func`` / ``shift`` (sign-off)
     - +52.3 / +787.4 ps
     - +52.3 / +787.4 ps
   * - Hold slack, worst mode and corner (sign-off)
     - +8.3 ps (FF, ``scan_in[8]`` to ``u_ahb.hrdata_q[12]``)
     - +8.3 ps (FF, the same path)
   * - Output path from the core reset synchronizer to ``rel_valid``, SS (sign-off)
     - +189.1 ps
     - +151.0 ps
   * - Static drop, ``VDD`` / ``VSS``
     - 0.99% / 1.02%
     - 0.99% / 1.02%
   * - Power, sustained workload at TT
     - 98.62 mW
     - 98.64 mW
   * - Cell area, routed wire
     - 6,303.7 um2, 317,779 um
     - 6,320.6 um2, 320,736 um
   * - Coverage, lines and branches
     - 99.08%, 98.93%
     - 99.10%, 98.97%

The output ``rel_valid``, whose net now also feeds the idle count, lost 38.1 ps of slack at SS and keeps 151.0 ps. The block's worst setup and hold paths are those of the base.

Equivalence. The equivalence tool proved the ECO netlist equal to the patched RTL's synthesis (``make eco-equiv``, exit 0, on this netlist and again on run 15's, with ``scan_en`` held at 0 and the scan outputs taken off), and sign-off's equiv and rtl checks compared it with the patched RTL's synthesis and source. In the rtl check of run 13, 114 of 28,900 compare points rest on 20,000 random cycles rather than a proof (130 of 28,879 in the base in run 12). Which points stay unproved differs from run to run.

Frozen items. Sign-off's frozen check compared the layout with the base's DEF and found no change to ports, pins, pin order, outline, clock tree or placement beyond the seven new flops and the 20 removed gates that ``[frozen]`` lists.

Sign-off. ``SIGNOFF PASS twm_eco: 29 passed``, with the frozen check and both size goals among them (cells_added 173 of at most 300, cells_moved 0 of at most 396). ``make own-checks-eco`` passed: 9 chains flushed with no wrong bit, SLVT share 4.9% of 39,840 cells, outline, pins and order, the clock report in both modes at every corner, and the four-state check. Excerpt in ``runs/15_signoff_excerpt.txt`` (the release repeat, with the same figures).

The DRC deck ran on 38 of the die's 190 windows, and the macros are black boxes in DRC and LVS, as in the base.
