Runs 50 to 57: release 1.6
==========================

Release 1.6 adds the 64-word register-file derivative (``twm_rf64``), shares the incremental-route opening and the Liberty reader of the two change steps, removes the metal-only change's exchange step, and shortens the README. It leaves every file that the six released levels' stages read as it was, but for the change steps' shared files, whose layouts rebuild byte for byte. All nine runs used one clone beside the lock folder, with ``build/`` linked to an empty folder. The six released levels were signed off first, at 8868d0c, the commit that brought the shared files. The clone was then moved forward, with ``build/rf64`` still empty, and the derivative was recorded and signed off there.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Command
     - Verdict
   * - 50
     - 8868d0c, fresh clone, empty build
     - speed grade
     - ``make signoff-1g SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm_1g: 29 passed``, record check included; own checks pass; 30 minutes
   * - 51
     - 8868d0c, the same clone and build
     - compact derivative
     - ``make signoff-compact SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm_compact: 29 passed``, record check included; own checks pass; 27 minutes
   * - 52
     - 8868d0c, the same clone and build
     - base
     - ``make signoff SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm: 29 passed``, record check included; own checks pass
   * - 53
     - 8868d0c, the same clone and build
     - early release
     - the same ``make signoff``
     - ``SIGNOFF PASS twm_eco: 30 passed``, record, frozen and goals included; own checks pass, the supply check among them; runs 52 and 53 together 59 minutes
   * - 54
     - 8868d0c, the same clone and build
     - low-power revision
     - ``make signoff-lp SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm_lp: 29 passed``, record check and power goal (55.72 mW, at most 75) included; own checks pass; 30 minutes
   * - 55
     - 8868d0c, the same clone and build
     - metal-only change
     - ``make signoff-lp-eco SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm_lp_eco: 30 passed``, record, frozen and goals included (55.73 mW); own checks pass, the five changed-layout spare cases and the mask comparison (M1 to M7 and V1 to V6) among them; 30 minutes
   * - 56
     - 8766490, the same clone and build, ``build/rf64`` empty
     - register-file derivative
     - ``make signoff-rf64 SIGNOFF_FLAGS=--record``
     - ``SIGNOFF PASS twm_rf64: 28 passed``, goals included (die 21,387 um2, at most 21,400; power 87.18 mW, at most 105.0); 16 figures written to ``runs/signoff.csv`` (commit aa8f5ca); own checks pass; 29 minutes. Whole-die DRC beside it (``make drc-die-rf64``): 231 of 231 windows read, 159,260 markers in 16 stock rules, 0 judged, 22 minutes
   * - 57
     - aa8f5ca, the same clone and build
     - register-file derivative
     - ``make signoff-rf64 SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm_rf64: 29 passed``, release bars with the record check (16 figures within their bands) and the goals (die 21,387 um2, power 87.18 mW); own checks pass; 27 minutes

The released levels' final DEFs equal those of release 1.5: the grade's ``4deb5097...``, the compact derivative's ``9b596102...``, the base's ``76b61edc...``, the early release's ``7586ca90...``, the low-power revision's ``76e7df9b...`` and the metal-only change's ``85da6312...``. The early-release revision's ``eco/rtl.patch`` and ``eco/tb.patch`` applied to the copy of the sources with no offset, fuzz or rejected hunk, and so did the metal-only change's application of the same patches to the low-power sources. The early-release layout and the metal-only change were built with the shared ``flow/incremental_route.tcl`` and ``flow/liberty_pins.py``, and the metal-only change without the exchange step, and both patches that the steps compute were the same as in release 1.5. Every recorded figure of runs 50 to 55 lies within its band, so nothing was recorded again.

The derivative's final DEF from the empty build (``9312d1ce...``) equals the one that the working checkout built with 8 threads for run 49, twice.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 57, register-file derivative
     - Run 54, low-power revision
   * - Setup slack at SS, ``func``
     - +55.5 ps
     - +51.7 ps
   * - Hold slack at FF
     - +10.8 ps
     - +10.5 ps
   * - Power, sustained workload at TT
     - 87.18 mW (goal at most 105.0 mW)
     - 55.72 mW
   * - Die
     - 206.82 x 103.41 um, 21,387 um2 (at most 21,400)
     - 186.84 x 93.42 um, 17,455 um2
   * - Cells, synthesized and final
     - 32,791 and 43,636
     - 30,983 and 41,471

Continuous integration (``.ci/run``) passed all twelve steps, the register-file derivative's ``ci-rf64`` among them, from a fresh clone of commit 2fa5622 with an empty environment and home in 885 s. The commits after 2fa5622 change Makefile comments and documents, and one (7ea1249) has the bound-unit spare case take its rule from the make target; CI passed all twelve steps again from a fresh clone of 7ea1249 in 856 s.

Not checked
-----------

Runs 50 to 55 were not made at the derivative's commits, and the derivative's runs were not made at 8868d0c. The commits between them change no file that the released levels' stages read, and later commits change only the derivative's files, the documents and the project's checks and tests. Two of those touch the released levels' own checks: the macro clock test's scripts, now with a bind file and idle pins by level, and the spare check's rule for the bound unit, which only the derivative sets. ``make LEVEL=lp macro-clocks macro-clocks-fails`` passed at 8766490 on the low-power revision, and the metal-only change rebuilt byte for byte with the changed spare check. ``signoff/pending`` changed its text after run 57, to name the derivative's whole-die DRC, and kept its key.
