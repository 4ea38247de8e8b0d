Runs 58 and 60 to 67: release 1.7
==================================

Release 1.7 gives every level one set of constraints and one floorplan, band, grid, placement and clock-tree step, and adds the early-release change on the register-file derivative in metal only (``twm_rf64_eco``). All runs used one clone beside the lock folder, with ``build/`` linked to an empty folder. Run 59, the change's development, ran in the working checkout and is recorded in `run 59 <59_rf64_eco.rst>`__.

The six released levels were signed off first, at 5f37470, the commit that brought the shared constraints, floorplan, band and grid steps and the spare rule by class. Before each sign-off the script rebuilt the level and compared its final DEF with release 1.6's, and every one was equal. The clone was then moved forward to the final flow (47f06c9), which merges the placement and clock-tree steps and shares the metal-only stage, and the two metal-only changes were built and signed off there.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Command
     - Verdict
   * - 58
     - 5f37470, fresh clone, empty build
     - register-file derivative
     - ``make signoff-rf64 SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm_rf64: 29 passed``, record check and goals included (die 21,387 um2, at most 21,400; power 87.18 mW, at most 105.0); own checks pass; 30 minutes
   * - 60
     - 5f37470, the same clone and build
     - low-power revision
     - ``make signoff-lp SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm_lp: 29 passed``, record check and power goal (55.72 mW, at most 75) included; own checks pass; 29 minutes
   * - 61
     - 5f37470, the same clone and build
     - speed grade
     - ``make signoff-1g SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm_1g: 29 passed``, record check included; own checks pass; 29 minutes
   * - 62
     - 5f37470, the same clone and build
     - compact derivative
     - ``make signoff-compact SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm_compact: 29 passed``, record check included; own checks pass; 27 minutes
   * - 63
     - 5f37470, the same clone and build
     - base
     - ``make signoff SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm: 29 passed``, record check included; own checks pass
   * - 64
     - 5f37470, the same clone and build
     - early release
     - the same ``make signoff``
     - ``SIGNOFF PASS twm_eco: 30 passed``, record, frozen and goals included; own checks pass; runs 63 and 64 together 55 minutes
   * - 65
     - 47f06c9, the same clone moved forward
     - metal-only change on the low-power revision
     - ``make signoff-lp-eco SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm_lp_eco: 30 passed``, record, frozen and goals included (55.73 mW); own checks pass, the mask comparison (M1 to M7 and V1 to V6) among them; 31 minutes
   * - 66
     - 47f06c9, the same clone and build
     - metal-only change on the register-file derivative, build 10 of run 59
     - ``make signoff-rf64-eco SIGNOFF_FLAGS=--record``
     - ``SIGNOFF FAIL twm_rf64_eco: 28 passed; failed: electrical``, five pins at up to 376 ps of slew at SS (at most 320) on one spare flop's output; own checks pass. Whole-die DRC beside it: 231 of 231 windows, 0 judged. The release run that followed was stopped.
   * - 66b
     - 63b4b7a, the same clone and build, with the last repeat pass
     - the same change, build 12 of run 59
     - ``make signoff-rf64-eco SIGNOFF_FLAGS=--record``
     - ``SIGNOFF PASS twm_rf64_eco: 29 passed``, frozen and goals included (0 cells moved, 0 resized, die 21,387 um2, 87.19 mW); figures written to ``runs/signoff.csv`` (commit 56fc275); own checks pass; 31 minutes. Whole-die DRC beside it (``make drc-die-rf64-eco``): 231 of 231 windows read, 159,852 markers in 16 stock rules, 0 judged, 23 minutes
   * - 67
     - 56fc275, the same clone and build
     - the same change
     - ``make signoff-rf64-eco SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm_rf64_eco: 30 passed``, release bars with the record check (18 items within their bands) and the goals (0 cells moved, 0 resized, die 21,387 um2, power 87.19 mW); own checks pass; 31 minutes

Every final DEF of the released levels equals release 1.6's: the derivative's ``9312d1ce...``, the low-power revision's ``76e7df9b...``, the grade's ``4deb5097...``, the compact derivative's ``9b596102...``, the base's ``76b61edc...``, the early release's ``7586ca90...`` and the metal-only change's ``85da6312...``. After the clone moved to the final flow, the low-power revision, the derivative, the compact derivative, the grade, the base and the early release were rebuilt there with the merged placement and clock-tree steps, and every DEF was again the same. The early-release patches applied with no offset, fuzz or rejected hunk, to the base's sources and through the shared stage to the low-power and the derivative's sources. The derivative's change rebuilt from the empty ``build/rf64_eco`` to the working checkout's DEF (``d675c9cb...``).

Deviation. The six released levels were signed off at 5f37470. The commits from there to the final flow merge the placement and clock-tree steps (``flow/place.tcl``, ``flow/cts.tcl``), generalize the metal-only stage and tighten the derivative's spare rule (34 AND-OR gates instead of 24). The merged steps rebuilt every released layout byte for byte, in the working checkout and in the clone, and the derivative's own checks passed again at 47f06c9 with the tightened rule. The low-power revision's change was signed off after the move, through the shared stage. The pending row for sign-off's DRC coverage was removed at 5a18114, after runs 58 and 60 to 64 had noted that nothing fails under it, so those runs still read it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 58, register-file derivative
     - Run 66b, its metal-only change
   * - Setup slack at SS, ``func`` (sign-off's extraction)
     - +55.5 ps
     - +41.6 ps
   * - Hold slack at FF
     - +10.8 ps
     - +10.8 ps
   * - Power, sustained workload at TT
     - 87.18 mW (goal at most 105.0 mW)
     - 87.19 mW
   * - Cells placed, moved, resized
     - 43,636
     - 43,636, 0 moved, 0 resized
   * - Spare cells used
     - none of 729
     - 138 (131 gates, 12 of them repeaters, and 7 flops)
   * - Masks changed against the derivative
     - (base)
     - M1 to M7 and V1 to V6
