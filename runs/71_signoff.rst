Runs 71 to 76: sign-off of the new layouts
==========================================

Every level was laid out again in the working checkout at 8 threads, with the repaired RTL, the M8 and M9 grid for the bump feed and, for the base, its pins at their recorded places. Each whole sign-off ran alone, with ``SIGNOFF_FLAGS=--record``, and the project's own checks after it. Runs that failed stay in the table with their cause.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level and command
     - Verdict
   * - 71
     - a6cb5c0
     - base revision, ``make signoff``
     - ``SIGNOFF PASS twm: 28 passed``; setup +19.1 ps in ``func`` at SS, hold +10.1 ps, static drop 2.69% and 2.47%, 98.69 mW; own checks pass; 37 minutes
   * - 72
     - a6cb5c0
     - early-release revision, in the same ``make signoff``
     - ``SIGNOFF FAIL twm_eco``, 19 passed: each inverter that the ECO's substitution added had the name of its net, so the netlist reader stopped (``Cannot add cell ... because a signal with the same name was already created``) in gatesim, equiv, rtl, structure, crossings, frozen, power and ir, and parasitics read ten nets as partly extracted. Mended in cff01fb.
   * - 73
     - a6cb5c0
     - low-power revision, ``make signoff-lp``
     - ``SIGNOFF PASS twm_lp: 28 passed`` (55.84 mW, static drop 2.17%), but the own clock report failed: 46 clock pins over 60 ps at SS, worst 97.6 ps at ``u_calendar.u_park.u_next_ram.u_wclk_gate.u_icg/CLK``. Mended in 40f7eb8 with a BUFx6f feed buffer ahead of each macro's gates (58.9 ps; a BUFx12f feed left two leaf buffers at 60.6 ps).
   * - 74
     - cff01fb
     - early-release revision, ``make eco-signoff``
     - stopped after the frozen check failed on one placement change, ``u_rst_sync_core.stage2_q`` (resized by the ECO's repair, moved one site), which the frozen list did not name. Listed in 40f7eb8.
   * - 75
     - 40f7eb8
     - early-release revision, ``make eco-signoff`` and ``make own-checks-eco``
     - ``SIGNOFF PASS twm_eco: 29 passed``; setup +18.1 ps, hold +10.1 ps, static drop 2.69% and 2.47%, 98.70 mW, goals 189 cells added (at most 300) and 1 moved (at most 396); own checks pass; 49 minutes beside four static drop runs

   * - 76
     - fedf7ef
     - register-file derivative (layout of a6cb5c0), ``make signoff-rf64``
     - ``SIGNOFF PASS twm_rf64: 28 passed`` (setup +42.0 ps, hold +9.8 ps, 87.37 mW, die 21,387 um2, static drop 2.57% and 2.61%), but the own clock report failed: 20 clock pins over 60 ps at SS, worst 68.1 ps at ``clkbuf_leaf_26_clk/A``, an input of a leaf buffer on a net that also drives the macro gates' BUFx12f feed buffers. A rebuild with BUFx6f feed buffers left 19 pins over 60 ps (65.5 ps), so the settings were not changed and the cause is open.

The excerpts are ``runs/71_signoff_excerpt.txt``, ``runs/75_signoff_excerpt.txt`` and ``runs/76_signoff_excerpt.txt``.

Static drop beside the runs
---------------------------

Sign-off's ``ir`` check ran alone (``--only ir``) on every other level's final layout, the layouts that their whole runs will judge:

.. list-table::
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
   * - compact derivative (a6cb5c0)
     - 2.74%
     - 2.54%
   * - speed grade (a6cb5c0)
     - 2.95%
     - 2.65%
   * - low-power revision (40f7eb8)
     - 2.06%
     - 1.65%
   * - its metal-only change (40f7eb8)
     - 2.06%
     - 1.65%
   * - register-file derivative (a6cb5c0)
     - 2.57%
     - 2.61%
   * - its metal-only change (a6cb5c0)
     - 2.57%
     - 2.61%

Not run in this checkout: the whole sign-off of the compact derivative, the speed grade, the low-power revision's mended layout and both metal-only changes.
