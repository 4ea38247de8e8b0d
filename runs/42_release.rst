Runs 42 to 48: release 1.5
==========================

Release 1.5 adds the metal-only early-release change on the low-power revision (``twm_lp_eco``) and runs the cascade hold test in the sign-off bench. It leaves the RTL in ``rtl/`` and ``rtl_lp/`` and every file that the stages of the five released levels read as they were. All seven sign-off runs used one clone, placed beside the lock folder, with ``build/`` linked to an empty folder. The five released levels were signed off first, at the bench's commit 6ba5423. The clone was then moved forward to the change's commits, whose ``build/lp_eco`` was still empty, and the change was recorded and signed off there. Nothing that the released levels build changed between those commits, as their stage stamps show.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Command
     - Verdict
   * - 42
     - 6ba5423, fresh clone, empty build
     - speed grade
     - ``make signoff-1g SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm_1g: 29 passed``, record check included; mutants 29 of 30 caught, mutant 22 among them; own checks pass; 34 minutes
   * - 43
     - 6ba5423, the same clone and build
     - compact derivative
     - ``make signoff-compact SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm_compact: 29 passed``, record check included; own checks pass; 31 minutes
   * - 44
     - 6ba5423, the same clone and build
     - base
     - ``make signoff SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm: 29 passed``, record check included; own checks pass
   * - 45
     - 6ba5423, the same clone and build
     - early release
     - the same ``make signoff``
     - ``SIGNOFF PASS twm_eco: 30 passed``, record, frozen and goals included; own checks pass, the supply check among them; runs 44 and 45 together 62 minutes
   * - 46
     - 6ba5423, the same clone and build
     - low-power revision
     - ``make signoff-lp SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm_lp: 29 passed``, record check and power goal (55.72 mW, at most 75) included; own checks pass; 32 minutes
   * - 47
     - beecbe0, the same clone and build, ``build/lp_eco`` empty
     - metal-only change
     - ``make signoff-lp-eco SIGNOFF_FLAGS=--record``
     - ``SIGNOFF PASS twm_lp_eco: 29 passed``, frozen and goals included; 16 figures written to ``runs/signoff.csv`` (commit 03938dc); own checks pass but for the mask comparison, which counted the renamed spare flops as placed anew and was mended (fb51c30); 33 minutes
   * - 48
     - 03938dc, the same clone and build
     - metal-only change
     - ``make signoff-lp-eco SIGNOFF_FLAGS=--release``, with ``make drc-die-lp-eco`` on the same masks
     - ``SIGNOFF PASS twm_lp_eco: 30 passed``, release bars with the record check (16 figures within their bands), frozen (every item, the except list matching exactly), the goals (0 cells moved and 0 resized) and the power goal (55.73 mW, at most 75); own checks pass, the mask comparison among them; 31 minutes. Whole-die DRC: 190 of 190 windows read, 134,518 markers in 16 stock rules, 0 judged, 23 minutes

The released levels' final DEFs equal those of release 1.4: the grade's ``4deb5097...``, the derivative's ``9b596102...``, the base's ``76b61edc...``, the early release's ``7586ca90...`` and the low-power revision's ``76e7df9b...``. ``make eco`` applied ``eco/rtl.patch`` and the refreshed ``eco/tb.patch`` to the copy of the sources with no offset, fuzz or rejected hunk (``runs/45_signoff_excerpt.txt`` ends with the patch log). Every recorded figure of runs 42 to 46 lies within its band, so nothing was recorded again. The bench's ``page_change`` run now ends with the cascade hold steps, so it runs about 20% more cycles, and sign-off's gate-level and mutant checks take a little longer. The sustained workload is unchanged, and so are the recorded throughput and power.

Mutant 22 in the speed grade
----------------------------

Sign-off's mutant check on the grade (run 42) catches 29 of its 30 drawn faults and 20 of 20 in control logic. Mutant 22 (``u_calendar.cascade_busy`` ending the ingress hold and ``STATUS.CASCADE`` with the page stop) is caught by ``page_change``, whose cascade steps see ``desc_ready`` low for 2 cycles where the bound is 64. Mutant 12 is the only survivor, as in every revision (``tb/README.rst``)::

   PASS  mutants      2 of 2 items passed, 1843 s
           note: survivor 12 (all): rtl/twm_ahb.v:131: u_ahb.can_take stuck at 1 in 'can_take & transfer', in the logic of u_ahb.req_addr_q
   all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)

Metal-only change
-----------------

Run 47 built the change from an empty ``build/lp_eco`` on run 46's low-power layout, and its final DEF (``85da6312...``) equals the one that the working checkout built for run 41. Its own checks failed at the mask comparison, which counted the seven renamed spare flops as cells placed anew, since KLayout carries an instance's name as a property of its placement. The comparison now leaves properties out (fb51c30), and run 48 passed it, with M1 to M7 and V1 to V6 changed and every other mask identical. The whole-die DRC ran on the working checkout's GDS of the same DEF, whose masks the comparison finds identical to run 48's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 48, metal-only change
     - Run 46, low-power revision
   * - Setup slack at SS, ``func`` and ``shift``
     - +51.6 ps, +784.3 ps
     - +51.7 ps, +784.6 ps
   * - Hold slack at FF
     - +10.5 ps
     - +10.5 ps
   * - Power, sustained workload at TT
     - 55.73 mW (goal at most 75.0 mW)
     - 55.72 mW
   * - Static drop, ``VDD`` and ``VSS``
     - 0.90%, 0.91%
     - 0.90%, 0.91%
   * - Cells moved, resized, added, removed
     - 0, 0, 7 and 7 (the seven spare flops under their registers' names)
     - (not applicable)
   * - Nets routed again
     - 279
     - (not applicable)
   * - Lines and branches covered
     - 99.10%, 98.19%
     - 99.08%, 98.13%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

::

   PASS  frozen       11 of 11 items passed
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS twm_lp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Continuous integration (``.ci/run``) passed its eleven steps, ``ci-lp-eco`` among them, from a fresh clone of 03938dc with an empty environment and home in 826 s.

Not checked
-----------

Runs 42 to 46 were not made at the change's commits, and the change's runs were not made at the bench's commit. The commits between them change no file that the released levels' stages read, which their unchanged stage stamps and DEFs show.
