Runs 27 to 31: release 1.3
==========================

Release 1.3 adds the 1.0 GHz speed grade ``twm_1g``, and leaves the RTL and every file that the base, early-release and compact stages read as they were. The grade's figures were recorded first, then all four levels were signed off at the release bars from one fresh clone, placed beside the lock folder so that sign-off's lock check had the lock to compare with, with ``build/`` linked to an empty folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Clone and commit
     - Level
     - Command
     - Verdict
   * - 27
     - fresh clone of acfa44d, empty build
     - speed grade
     - ``make signoff-1g SIGNOFF_FLAGS=--record``
     - ``SIGNOFF PASS twm_1g: 28 passed``; 16 figures written to ``runs/signoff.csv`` (commit d7c5896); own checks pass; 36 minutes
   * - 28
     - fresh clone of d7c5896, empty build
     - speed grade
     - ``make signoff-1g SIGNOFF_FLAGS=--release``, then ``make drc-die-1g``
     - ``SIGNOFF PASS twm_1g: 29 passed``, record check included; own checks pass; 35 minutes. Whole-die DRC: 190 of 190 windows read, 133,673 markers in 15 stock rules, 0 judged, 26 minutes
   * - 29
     - the same clone and build
     - compact derivative
     - ``make signoff-compact SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm_compact: 29 passed``, record check included; own checks pass; 33 minutes
   * - 30
     - the same clone and build
     - base
     - ``make signoff SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm: 29 passed``, record check included; own checks pass
   * - 31
     - the same clone and build
     - early release
     - the same ``make signoff``
     - ``SIGNOFF PASS twm_eco: 30 passed``, record, frozen and goals included; own checks pass, the supply check among them; runs 30 and 31 together 64 minutes

Every final DEF equals the one signed off before: the grade's that of runs 26 and 27 (SHA-256 ``4deb5097...``), the derivative's that of runs 20 to 22 (``9b596102...``), the base's that of runs 14, 17 and 23 (``76b61edc...``), and the early release's that of runs 15, 18 and 24 (``7586ca90...``). ``make eco`` applied ``eco/rtl.patch`` and ``eco/tb.patch`` to the copy of the sources with no offset, fuzz or rejected hunk: ``build/eco/patch.log`` lists only the nine patched files. Adding the grade therefore changed nothing that the released levels build.

Speed grade
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28, speed grade at 1.0 GHz
     - Run 30, base at 900 MHz
   * - Setup slack at SS, ``func`` and ``shift``
     - +31.2 ps, +782.9 ps
     - +52.3 ps, +787.4 ps
   * - Hold slack, worst mode and corner
     - +10.6 ps (FF)
     - +8.3 ps (FF)
   * - Static drop, ``VDD`` and ``VSS``
     - 1.04%, 1.26%
     - 0.99%, 1.02%
   * - Power, sustained workload at TT
     - 105.95 mW
     - 98.62 mW
   * - Synthesized cells, cell area
     - 32,203, 6,336.5 um2
     - 31,318, 6,303.7 um2
   * - Throughput, admissions and releases a cycle
     - 0.978, 0.989
     - 0.980, 0.990
   * - Coverage, lines and branches
     - 99.08%, 98.93%
     - 99.08%, 98.93%
   * - Mutants caught, all and in control logic
     - 28 of 30, 20 of 20 (survivors 12 and 22)
     - 29 of 30, 20 of 20 (survivor 12)
   * - Sign-off checks passed
     - 29
     - 29

Power. Of the 7.3 mW more than the base, the clock rate gives 7.29 mW: the macros' Liberty power rises from 50.82 to 56.52 mW and the standard cells' dynamic power from 14.35 to 15.98 mW, both about in proportion to the clock (1.111 times). The cells that synthesis and repair added (40,901 against 39,687) and the leakage of SLVT cells (5.3% of cells against 4.9%, leakage taken at TT) add about 0.04 mW. The macros' locked 32 mW count at both clocks, since the specification gives no rate for them. These shares come from sign-off's power report of each instance (``power/instances.tsv`` of runs 23 and 28).

Mutant 22 survives in the grade: the bench's ``model_cases`` run catches it at 900 MHz (runs 22 and 23) but not at 1.0 ns. It is listed in the README with what was tried.

The grade's own checks (``runs/28_signoff_excerpt.txt``): a full scan flush of all nine chains, SLVT 5.3% of 40,901 cells, the outline at 2:1 with 49.9% starting utilization, every pin at its place in ``signoff/pins.csv``, the clock report at SS, TT and FF in both modes (clock-pin slew at most 54.5 ps, port registers within 24.8 ps of the mean against 50 ps), the four-state check, and the timing report by group with the due-slot search at 104.5 ps against its 60 ps reserve. Sign-off's DRC printed the pending coverage row with its result, as before::

   PASS  drc          3 of 3 items passed, 1353 s
           note: the deck ran on 38 of the die's 190 windows; --seed draws others
           note: nothing fails under the pending row twm*:drc:coverage in signoff 1.6d: remove the row if its fault is mended

The whole-die DRC's lines are in ``runs/28_drc_die_excerpt.txt``; it read the same final DEF in the main checkout before (190 of 190, 0 judged).

Continuous integration
----------------------

``.ci/run`` passed all eight steps (``8 passed, 0 failed``) from a fresh clone of d7c5896 with an empty environment and home, in 743 s, while runs 29 and 30 shared the machine. The new step ``ci-1g`` takes the grade through placement with its flow and floorplan checks.

After the sign-off commit, 71a4b79 gave the grade's pin step an override of its pin-order file and a bad case (``make LEVEL=1g pins-recorded-fails``: ``pins: 1 ports have no recorded place, such as desc_valid``). The grade's floorplan database rebuilt byte-identical in the main checkout, no later stage ran again, and the final DEF stayed ``4deb5097...``.
