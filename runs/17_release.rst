Runs 17 and 18: release 1.1 of both revisions
==============================================

Release 1.1 changes the testbench, the ECO's frozen check and the project's own checks, and leaves the RTL, the constraints and the flow's layout scripts as they were. Each revision was signed off again at the release bars from a fresh clone of commit a231f5f, with ``build/`` linked to an empty folder and the clone placed beside the lock folder, so that sign-off's lock check had the lock to compare with. One ``make signoff SIGNOFF_FLAGS=--release`` built both layouts and ran both sign-offs and both sets of own checks in 68 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision
     - Commit
     - Command
     - Verdict
   * - 17
     - base
     - a231f5f
     - ``make signoff SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm: 29 passed``, record check included; own checks pass
   * - 18
     - early release
     - a231f5f
     - the same ``make signoff``
     - ``SIGNOFF PASS twm_eco: 30 passed``, record, frozen and goals included; own checks pass, the supply check among them

No recorded figure moved, so no run with ``--record`` was needed. Bench cycles stay at 44,120 because the ``workload`` run's stimulus did not change, and the layouts are the same. The final DEFs of runs 17 and 18 are byte-identical to those of runs 14 and 15 (SHA-256 ``76b61edc...`` for the base, ``7586ca90...`` for the early release). ``make eco-equiv`` on run 18's netlist ended with ``Verdict: EQUIVALENT (exit 0)``.

What the release added is seen in these lines of the runs (``runs/17_signoff_excerpt.txt``, ``runs/18_signoff_excerpt.txt``)::

   eco-except: pass, the 20 removed cells are excepted and the 20 generated names in the list were removed
   PASS  frozen       11 of 11 items passed
   supply: pass, VDD has 23249 shapes unchanged (M1 1658 M2 5096 M3 8534 M4 6467 M5 874 M6 306 M7 153 M8 144 M9 17)
   supply: pass, VSS has 23981 shapes unchanged (M1 1660 M2 5268 M3 8876 M4 6638 M5 884 M6 306 M7 170 M8 162 M9 17)

The frozen check's items now include ``layer/V7``, ``layer/M8``, ``layer/V8`` and ``layer/M9``, each with 0 changes. Sign-off's bench ran ``horizon`` from a zero timestamp in both revisions (run name ``test=horizon,ts_start=0``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 17
     - Run 15
     - Run 18
   * - Setup slack at SS, ``func``
     - +52.3 ps
     - +52.3 ps
     - +52.3 ps
     - +52.3 ps
   * - Hold slack, worst mode and corner
     - +8.3 ps
     - +8.3 ps
     - +8.3 ps
     - +8.3 ps
   * - Power, sustained workload at TT
     - 98.62 mW
     - 98.62 mW
     - 98.64 mW
     - 98.64 mW
   * - Synthesized cells, cell area
     - 31,318, 6,303.7 um2
     - 31,318, 6,303.7 um2
     - 31,784, 6,320.6 um2
     - 31,784, 6,320.6 um2
   * - Coverage, lines and branches
     - 99.08%, 98.93%
     - 99.08%, 98.93%
     - 99.10%, 98.97%
     - 99.10%, 98.97%
   * - Mutants caught, all and in control logic
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Sign-off checks passed
     - 29
     - 29
     - 30
     - 30
   * - Frozen items
     - (none)
     - (none)
     - 7
     - 11, with M8, M9 and their vias

Mutant 12 survives in both revisions as before. In sign-off's rtl check, 130 compare points of 28,879 (base) and of 28,900 (early release) rest on random cycles, against 114 in runs 14 and 15, because the points that the proof leaves open vary from run to run.

The bench from a zero timestamp and from two pages below the 2^20-tick wrap (``make starts``) is a step of continuous integration and is not part of these runs. The DRC still reads 38 of 190 windows in each run, and the further draws and the whole-die stand-in are in ``runs/16_drc_windows.rst``. The macros keep their typical-only views, and capture in test mode is not timed.
