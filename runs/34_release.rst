Runs 34 to 39: release 1.4
==========================

Release 1.4 adds the low-power revision ``twm_lp`` and a test that tells sign-off's mutant 22 from the design in the speed grade. It leaves the RTL in ``rtl/`` and every file that the base, early-release, compact and speed-grade stages read as they were. All six sign-off runs used one clone, placed beside the lock folder so that sign-off's lock check had the lock to compare with, with ``build/`` linked to an empty folder. The released levels were signed off first, at the clone's first commit; the clone was then moved forward to the low-power revision's commits, whose ``build/lp`` was still empty, and the level was recorded and signed off there. Nothing that the released levels build changed between those commits, as their stage stamps show.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Command
     - Verdict
   * - 34
     - e099ac8, fresh clone, empty build
     - speed grade
     - ``make signoff-1g SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm_1g: 29 passed``, record check included; own checks pass; 31 minutes
   * - 35
     - e099ac8, the same clone and build
     - compact derivative
     - ``make signoff-compact SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm_compact: 29 passed``, record check included; own checks pass; 30 minutes
   * - 36
     - e099ac8, the same clone and build
     - base
     - ``make signoff SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm: 29 passed``, record check included; own checks pass
   * - 37
     - e099ac8, the same clone and build
     - early release
     - the same ``make signoff``
     - ``SIGNOFF PASS twm_eco: 30 passed``, record, frozen and goals included; own checks pass, the supply check among them; runs 36 and 37 together 53 minutes
   * - 38
     - 024d6f0, the same clone and build, ``build/lp`` empty
     - low-power revision
     - ``make signoff-lp SIGNOFF_FLAGS=--record``
     - ``SIGNOFF PASS twm_lp: 28 passed``; 16 figures written to ``runs/signoff.csv`` (commit a930ac5); own checks pass; 27 minutes
   * - 39
     - a930ac5, the same clone and build
     - low-power revision
     - ``make signoff-lp SIGNOFF_FLAGS=--release``, with ``make drc-die-lp`` beside it
     - ``SIGNOFF PASS twm_lp: 29 passed``, release bars with the record check (18 figures within their bands) and the power goal (55.72 mW, at most 75); own checks pass; 29 minutes. Whole-die DRC: 190 of 190 windows read, 133,945 markers in 16 stock rules, 0 judged, 31 minutes

The released levels' final DEFs equal those of runs 28 to 31: the grade's ``4deb5097...``, the derivative's ``9b596102...``, the base's ``76b61edc...`` and the early release's ``7586ca90...``. ``make eco`` applied ``eco/rtl.patch`` and ``eco/tb.patch`` to the copy of the sources with no offset, fuzz or rejected hunk (``runs/37_signoff_excerpt.txt`` ends with the patch log). Every sign-off figure of runs 34 to 37 repeats that of runs 28 to 31. The low-power revision's final DEF (``76e7df9b...``) is the one that the working checkout built for run 33, and runs 38 and 39 built it again from an empty folder.

Low-power revision
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 39, low-power revision
     - Run 36, base
   * - Power, sustained workload at TT
     - 55.72 mW (goal at most 75.0 mW)
     - 98.62 mW
   * - Setup slack at SS, ``func`` and ``shift``
     - +51.7 ps, +784.6 ps
     - +52.3 ps, +787.4 ps
   * - Hold slack, worst mode and corner
     - +10.5 ps (FF)
     - +8.3 ps (FF)
   * - Static drop, ``VDD`` and ``VSS``
     - 0.90%, 0.91%
     - 0.99%, 1.02%
   * - Synthesized cells, cell area
     - 30,983, 6,495.4 um2
     - 31,318, 6,303.7 um2
   * - Cells after the tree and repair
     - 41,471, of which 648 spares and 45 tie cells
     - 39,687
   * - Throughput, admissions and releases a cycle
     - 0.980, 0.990
     - 0.980, 0.990
   * - Coverage, lines and branches
     - 99.08%, 98.13%
     - 99.08%, 98.93%
   * - Mutants caught, all and in control logic
     - 29 of 30, 20 of 20 (survivor 13, the base's 12)
     - 29 of 30, 20 of 20 (survivor 12)
   * - Sign-off checks passed
     - 29
     - 29

Power by group, from sign-off's table of each instance (``make power-groups``): the macros' Liberty power falls from 50.82 to 7.77 mW, and the registers (8.59 mW), the clock tree (4.16 mW), the other logic (1.74 mW), the leakage (1.46 mW) and the locked 32 mW stay within 0.1 mW of the base's. The branch coverage is lower because the macro models' branches for a clock edge without an access are no longer reached. Sign-off judged two mutants equivalent, and one of them is mutant 4, the enable of the read clock gate of descriptor memory 1 stuck at 1, which changes only power; ``make LEVEL=lp macro-clocks`` fails on such a fault (the same fault rebuilt in the RTL fails on exactly that pin).

Whole-die DRC of the low-power layout (``make drc-die-lp``, ``runs/39_drc_die_excerpt.txt``): every one of the 190 windows was read, and the deck's 133,945 markers all lie in the 16 rules that sign-off counts as stock, so none was judged. The same check passed on the working checkout's layout before the release, with the same count.

Not run here: the hand-off views of the release build (``make handoff-lp`` ran in the working checkout on the same DEF, 29 views in 33 s).
