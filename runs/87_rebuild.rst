Runs 87 to 93: levels rebuilt from the committed files and signed off again
===========================================================================

The whole-die DRC of the speed grade's split layout (781b5c8) had not run, and the build folder that held runs 77 to 86 was gone. In a new working checkout of 355cb78 with an empty build, ``make LEVEL=1g THREADS=8 final`` rebuilt the grade from synthesis to GDS in about six minutes. Its final DEF is the layout that run 86 judged, and sign-off's record check found every recorded figure of the level again.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level and command
     - Verdict
   * - 87
     - 355cb78
     - speed grade, ``make signoff-1g SIGNOFF_FLAGS='-j 6'``, without ``--record``, beside the continuous-integration run
     - ``SIGNOFF PASS twm_1g: 29 passed`` (the record check compared 18 of 18 figures with run 86's); setup +35.5 ps at 1.0 ns, hold +10.5 ps, 105.96 mW; own checks pass, worst clock pin 59.0 ps at SS, due-slot search 106.3 ps against its 60 ps reserve

The excerpt is ``runs/87_signoff_excerpt.txt``. The mutant draw is the one that `Testbench <../tb/README.rst>`__ describes for the grade: 29 of its 30 faults caught, fault 12 the only survivor.

Whole-die DRC of the split layout
---------------------------------

``make drc-die-1g`` read all 190 windows (``runs/87_drc_die_excerpt.txt``). With run 87 as the only sign-off output in the build, the judgement took 13 stock rules from it and failed on 23 markers in two rules, ``M4.S.4`` (11) and ``V1.S.4`` (12), which run 87's draw of 38 windows had not met. Both rules stand among the stock rules of every whole-die run in `run 19 <19_drc_die.rst>`__, and run 16 met ``V1.S.4`` in sign-off's own seeded draws. Sign-off's drc check alone on the same layout with ``--seed 1`` to ``4`` (``signoff run signoff/twm_1g.toml --only drc --seed N -j 3 --out build/signoff/twm_1g_drc_seedN``) drew other windows, met 19 of the 23 markers, passed each time, and listed both rules among the markers it does not judge. The same clips judged again with those four runs beside run 87 (15 stock rules from 5 sign-off runs) gave 0 judged markers of 177,364.

So the whole-die DRC's verdict depends on which sign-off runs stand in the build: a rule that stock blocks break is judged until some sign-off run has met it. The earlier whole-die runs had eight sign-off runs in the build. Since 6ea8b2b each whole-die run first makes four seeded sign-off draws of its own (run 93 below).

Mutant draws of the other levels
--------------------------------

The testbench notes name faults of the early-release revision's, the low-power revision's, its change's and the register-file derivative's draws by number and line. To read those draws on the repaired RTL, sign-off's mutant check ran alone on each level's sources (``signoff run signoff/LEVEL.toml --only mutants -j 3 --out build/signoff/LEVEL_mutants``, after ``make eco-rtl`` and ``make LEVEL=lp change-rtl``), four side by side, 13 to 15 minutes each. Each passed, 29 of its 30 drawn faults caught and 20 of 20 in control logic. The survivor is the AHB-Lite fault in each (12 in the early-release revision, 13 in the low-power revision and its change, 11 in the derivative). Faults 0 and 23 of the early-release revision and of the low-power change (``twm_calendar.v:420`` and ``:422``) are caught by ``config``, fault 4 of the low-power draws is proved equivalent, and the derivative's faults 13, 16 and 93 are caught by ``workload``, ``config`` and ``config``, as the notes say. These runs are checks alone, not sign-off runs, and recorded no figures.

Base and early-release revisions
--------------------------------

In the same checkout and build, ``make THREADS=8 final`` rebuilt the base with the flow's figures of its record (setup +38.6 ps at SS, due-slot search 97.2 ps), and ``make LEVEL=lp THREADS=8 final`` rebuilt the low-power layout byte for byte (DEF ``d9007831``, run 77). ``make signoff`` then signed off both released revisions, the early-release ECO made again on the rebuilt base, beside the continuous-integration run. Neither run wrote figures, and sign-off's record check compared each with the figures of runs 79 and 80.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level and command
     - Verdict
   * - 88
     - 62fbc37
     - base revision, ``make signoff SIGNOFF_FLAGS='-j 6'``
     - ``SIGNOFF PASS twm: 29 passed`` (record check 18 of 18); setup +49.8 ps, hold +10.1 ps, 98.73 mW; own checks pass
   * - 89
     - 62fbc37
     - early-release revision in the same ``make signoff``
     - ``SIGNOFF PASS twm_eco: 30 passed`` (record check 18 of 18); setup +28.7 ps, hold +10.1 ps, 98.75 mW, 186 cells added, 17 removed, 0 moved; own checks pass, due-slot search 49.5 ps on the flow's extraction

The excerpts are ``runs/88_signoff_excerpt.txt`` and ``runs/89_signoff_excerpt.txt``.

Register-file derivative's metal-only change
--------------------------------------------

``make LEVEL=rf64 THREADS=8 final`` rebuilt the derivative with the flow's recorded figures (setup +22.9 ps at SS, hold +11.4 ps), and ``make LEVEL=rf64 eco-rf64`` made its metal-only change again (+23.0 ps on the flow's extraction, 147 combinational spares and 7 spare flops, 0 cells added, removed, moved or resized).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level and command
     - Verdict
   * - 90
     - 6505d8c
     - metal-only change on the derivative, ``make LEVEL=rf64 signoff-rf64-eco SIGNOFF_FLAGS='-j 8'``
     - ``SIGNOFF PASS twm_rf64_eco: 30 passed`` (record check 18 of 18, frozen 11 of 11, goals 6 of 6); setup +57.8 ps, hold +10.6 ps, 87.38 mW; own checks pass, 154 of 747 spares used, supply wiring unchanged, masks M1 to M7 and V1 to V6 only

The excerpt is ``runs/90_signoff_excerpt.txt``.

Equivalence of the changed netlists
-----------------------------------

On these builds the equivalence tool proved each changed netlist equal to its changed RTL: ``make eco-equiv`` (early-release ECO), ``make LEVEL=rf64 eco-rf64-equiv`` and ``make LEVEL=lp eco-lp-equiv``, each EQUIVALENT with exit 0. The low-power change was first made with ``THREADS=4``; the thread count is among the inputs of its stage, so the equivalence target, run at the default of eight, made the change again at eight threads before it proved it, and run 91 signed off that build.

Low-power revision's metal-only change
--------------------------------------

The low-power layout had come out byte for byte (run 77's DEF ``d9007831``), and its change, made again at eight threads, gave the flow's recorded figures (+37.2 ps on the flow's extraction, 179 combinational spares and 7 spare flops, 0 cells added, removed, moved or resized).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level and command
     - Verdict
   * - 91
     - 0b775ee
     - metal-only change on the low-power revision, ``make LEVEL=lp signoff-lp-eco SIGNOFF_FLAGS='-j 8'``
     - ``SIGNOFF PASS twm_lp_eco: 30 passed`` (record check 18 of 18, frozen 11 of 11, goals 6 of 6); setup +55.0 ps, hold +7.7 ps, 55.88 mW; own checks pass, 186 of 645 spares used, masks M1 to M7 and V1 to V6 only

The excerpt is ``runs/91_signoff_excerpt.txt``.

Compact derivative
------------------

``make LEVEL=compact THREADS=8 final`` rebuilt the derivative with the flow's recorded figures (+29.1 ps at SS, hold +10.4 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level and command
     - Verdict
   * - 92
     - 0b775ee
     - compact derivative, ``make signoff-compact SIGNOFF_FLAGS='-j 8'``
     - ``SIGNOFF PASS twm_compact: 29 passed`` (record check 18 of 18); setup +38.7 ps, hold +9.9 ps, 98.41 mW, die 14,837 um2; own checks pass

The excerpt is ``runs/92_signoff_excerpt.txt``. Of the eight levels, the low-power revision and the register-file derivative were rebuilt but not signed off alone again; each stands under its metal-only change's run (91 and 90), whose frozen check compared the change with the rebuilt layout.

Whole-die DRC with its own draws
--------------------------------

``make drc-die`` and its level targets now run sign-off's drc check on the same layout with seeds 1 to 4, four side by side, before they judge, and fail when one of those draws does not pass. Run 93 is ``make drc-die-1g`` at 6ea8b2b on the speed grade's split layout, with run 87's hand-made seeded folders removed from the build: the four draws passed (452 to 512 s each), the judgement took 15 stock rules from 10 sign-off runs, and 0 of 177,364 markers were judged. The deck took 1,616 s beside a continuous-integration run. The excerpt is ``runs/93_drc_die_excerpt.txt``.
