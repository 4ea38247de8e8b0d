Run 11: the base layout with every repair at its cause
======================================================

Run 10 signed off, but some of its repairs came late or at the wrong depth. Run 11 rebuilds the base layout from the frozen floorplan with the causes fixed, and runs the whole sign-off on it (commit 578d2a3, layout built from the flow of commit 4360282).

Test inputs in the flow. Placement, clock-tree and global-route repair used the ``func`` constraints, whose case analysis holds ``scan_en`` and ``test_mode`` constant, so the scan-enable tree was built blind and only the routed repair mended it (13 pins at 359 ps in run 07). The layout stages now read ``constraints/flow.sdc``: the functional constraints with both test inputs free, so every repair sees the scan-enable tree and the scan paths' hold. With ``test_mode`` free, the reset ports would also reach every register through the synchronizer bypass under the 1 ns reset bound, which neither sign-off mode asks for, so those paths are cut there. A first trial without that cut lost 26 ps of ``func`` setup at SS to buffering of the reset trees.

Resets in scan shift. The ``shift`` mode's worst path ran from ``hresetn`` through the bypass to ``ahb_hreadyout`` (+2.3 ps), under both the functional output budget and the reset bound. The specification now states that the tester holds both resets high through every shift, and ``constraints/shift.sdc`` holds them constant. No other ``shift`` setup path was within 20 ps; hold in ``shift`` was at least 32 ps at SS.

Due-slot search reserve. In the first rebuild a hold buffer of the routed repair landed on ``u_calendar.drain_slot[2]`` and took the search to 45.1 ps, below the 60 ps kept for the early-release change. The layout constraints now time the paths into ``drain_slot`` and ``current_slot`` 60 ps short of the period, so every repair keeps the reserve.

Flow code. The fan-out walk, the stage save and the extraction are procs in ``flow/setup.tcl``, and one picture script serves both pictures. A rebuild of run 10's flow with only that change gave a byte-identical final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - Test-input tree pins over their slew or load limit at the routed repair's start (``func``)
     - 13 of 9,910
     - 0 of 10,032
   * - Setup slack at SS, ``func`` / ``shift`` (sign-off)
     - +47.6 / +2.3 ps
     - +52.3 / +787.4 ps
   * - Hold slack, worst mode and corner (sign-off)
     - +10.4 ps (FF)
     - +8.3 ps (FF, ``scan_in[8]`` to ``u_ahb.hrdata_q[12]``)
   * - Due-slot search at SS, routed (flow)
     - 90.2 ps
     - 124.2 ps
   * - ``clk`` tree skew at SS (clock report)
     - 29.0 ps
     - 41.8 ps
   * - Static drop, worst rail
     - 1.06%
     - 1.02% (VSS)
   * - Cells placed (without taps and fill), routed wire
     - 40,409, 303,810 um
     - 39,687, 317,780 um

The tree's skew is now above the 30 ps that the specification derived from the search reserve, because that reserve is now held by the layout constraints and measured directly. The clock report and sign-off's clock checks pass (port registers within 25.8 ps of the mean at SS, against 55.6 ps).

Sign-off. Every check passed except ``record``, which compares the figures with ``runs/signoff.csv`` and failed because the figures moved (setup slack, wire length, and the exceptions, now 11 with 322 excepted endpoints since the reset paths no longer count in ``shift``). The file is written again by the final run with ``--record``. ``make own-checks`` passed: 9 chains flushed, SLVT share, outline, pins and order, the clock report in both modes at every corner, and the four-state check. Excerpt in ``runs/11_signoff_excerpt.txt``.

The DRC deck ran on 38 of the die's 190 windows, and the macros are black boxes in DRC and LVS, as in run 10.
