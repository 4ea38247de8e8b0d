Runs 22 to 24: release 1.2
==========================

Release 1.2 adds the compact derivative ``twm_compact`` and the whole-die DRC, and leaves the RTL, the constraints and the base's layout as they were. All three were signed off at the release bars from one fresh clone of commit aa4cef9, placed beside the lock folder so that sign-off's lock check had the lock to compare with, with ``build/`` linked to an empty folder. ``make signoff-compact SIGNOFF_FLAGS=--release`` built the derivative and signed it off against the figures that run 21 recorded, in 35 minutes. ``make signoff SIGNOFF_FLAGS=--release`` then built the base and the ECO in the same build and signed both off, in 68 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Command
     - Verdict
   * - 22
     - compact derivative
     - ``make signoff-compact SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm_compact: 29 passed``, record check included; own checks pass
   * - 23
     - base
     - ``make signoff SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm: 29 passed``, record check included; own checks pass
   * - 24
     - early release
     - the same ``make signoff``
     - ``SIGNOFF PASS twm_eco: 30 passed``, record, frozen and goals included; own checks pass, the supply check among them

Every final DEF equals the one signed off before: the derivative's that of runs 20 and 21 (SHA-256 ``9b596102...``), the base's that of runs 14 and 17 (``76b61edc...``), and the early release's that of runs 15 and 18 (``7586ca90...``). Adding the derivative's level to the flow therefore changed nothing that the released revisions build. The merged GDS files differ from run to run only in the time stamps of their headers.

The pending row of the DRC coverage names the ``drc`` check, and each run printed it with that check::

   PASS  drc          3 of 3 items passed, 1314 s
           note: the deck ran on 36 of the die's 162 windows; --seed draws others
           note: nothing fails under the pending row twm*:drc:coverage in signoff 1.6d: remove the row if its fault is mended

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22, compact derivative
     - Run 23, base
     - Run 24, early release
   * - Die area
     - 14,836.7 um2 (at most 14,837)
     - 17,454.6 um2
     - 17,454.6 um2
   * - Setup slack at SS, ``func``
     - +57.8 ps
     - +52.3 ps
     - +52.3 ps
   * - Hold slack, worst mode and corner
     - +10.1 ps
     - +8.3 ps
     - +8.3 ps
   * - Static drop, ``VDD`` and ``VSS``
     - 1.18%, 1.33%
     - 0.99%, 1.02%
     - 0.99%, 1.02%
   * - Power, sustained workload at TT
     - 98.61 mW
     - 98.62 mW
     - 98.64 mW
   * - Synthesized cells, cell area
     - 31,318, 6,339.7 um2
     - 31,318, 6,303.7 um2
     - 31,784, 6,320.6 um2
   * - Coverage, lines and branches
     - 99.08%, 98.93%
     - 99.08%, 98.93%
     - 99.10%, 98.97%
   * - Mutants caught, all and in control logic
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Sign-off checks passed
     - 29
     - 29
     - 30

Runs 23 and 24 repeat every figure of runs 17 and 18. The commits after aa4cef9 add the whole-die DRC (run 19), the records of these runs, the coverage row's new reason and a clean-up of the pin check. None of them changes a flow script, a constraint or a sign-off configuration. In the same clone, moved to commit 5c43c99 and with the layouts left as built, ``make own-checks``, ``make own-checks LEVEL=compact`` and ``make own-checks-eco`` passed again without rebuilding any stage.

The derivative's own checks passed: a full scan flush of all nine chains, SLVT 5.4% of 40,300 cells, the outline at 2:1 with 58.9% starting utilization, every pin on its edge in the base's order, and the clock report at SS, TT and FF in both modes (``runs/22_signoff_excerpt.txt``). The excerpts of runs 23 and 24 are ``runs/23_signoff_excerpt.txt`` and ``runs/24_signoff_excerpt.txt``.

Not run here: sign-off's DRC read 36 to 38 windows of each die, as in every run. The whole die of each layout was read by the project's own check in run 19.
