Gniezno-TWM releases
====================

Gniezno-TWM is released by commit, because Git tags do not travel with every copy of the repository. Each release was signed off at the release bars from a clean checkout with an empty build, and every later release rebuilt the layouts of the levels released before it byte for byte.

Signing off a release
---------------------

You sign off both revisions with ``make signoff SIGNOFF_FLAGS=--release``. It builds the base layout, runs ``signoff run signoff/twm.toml --release`` and ``make own-checks``, makes the ECO, and runs ``signoff run signoff/twm_eco.toml --release`` and ``make own-checks-eco``. The other levels are signed off in the same checkout, each with its own target.

.. list-table::
   :header-rows: 1

   * - Level
     - Since release
     - Make target
     - Sign-off run
     - Own checks
   * - base and early release
     - 1.0
     - ``make signoff SIGNOFF_FLAGS=--release``
     - ``signoff run signoff/twm.toml --release``, ``signoff run signoff/twm_eco.toml --release``
     - ``make own-checks``, ``make own-checks-eco``
   * - compact derivative
     - 1.2
     - ``make signoff-compact SIGNOFF_FLAGS=--release``
     - ``signoff run signoff/twm_compact.toml --release``
     - ``make own-checks LEVEL=compact``
   * - speed grade
     - 1.3
     - ``make signoff-1g SIGNOFF_FLAGS=--release``
     - ``signoff run signoff/twm_1g.toml --release``
     - ``make own-checks LEVEL=1g``
   * - low-power revision
     - 1.4
     - ``make signoff-lp SIGNOFF_FLAGS=--release``
     - ``signoff run signoff/twm_lp.toml --release``
     - ``make own-checks LEVEL=lp``
   * - metal-only change
     - 1.5
     - ``make signoff-lp-eco SIGNOFF_FLAGS=--release``
     - ``signoff run signoff/twm_lp_eco.toml --release``
     - ``make own-checks-lp-eco``

For each level, a release sign-off covers:

* function (bench, gate-level simulation from random starts, coverage, mutants)
* logic (size, equivalence, RTL match, structure, crossings)
* timing in ``func`` and ``shift`` at SS, TT and FF
* the layout (placement, macros, grid, routing, power, static drop), DRC and LVS
* the throughput and die-area goals
* for the two early-release changes, their frozen items and size goals
* for the low-power revision and its change, the power goal
* the project's own checks (scan shift, SLVT share, outline, pins, clock report, four-state check)

The own checks add the supply wiring against their start for the early-release changes, and the timing report by group with the due-slot search's reserve for the grade and the low-power levels. The low-power revision adds its spare cells and the macro clock test. The metal-only change adds the spare check for a changed layout, the macro clock test on its sources and the masks that change.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Version
     - Commit
     - Levels added
     - Signed off by
   * - 1.0
     - db43956
     - base and early-release revisions
     - runs 14 and 15
   * - 1.1
     - a231f5f
     - (none)
     - runs 17 and 18
   * - 1.2
     - aa4cef9
     - compact derivative
     - runs 22 to 24
   * - 1.3
     - d7c5896
     - speed grade
     - runs 28 to 31
   * - 1.4
     - a930ac5
     - low-power revision
     - runs 34 to 37 and 39
   * - 1.5
     - 03938dc
     - metal-only change
     - runs 42 to 46 and 48
   * - 1.6
     - aa8f5ca
     - register-file derivative
     - runs 50 to 55 and 57

Release 1.0
~~~~~~~~~~~

Release 1.0 at db43956 is the first hand-off of both revisions. Runs 14 (``SIGNOFF PASS twm: 29 passed``) and 15 (``SIGNOFF PASS twm_eco: 30 passed``) signed it off against the figures that runs 12 and 13 recorded at d2c7624 (`runs 12 to 15 <../runs/14_release.rst>`__).

Release 1.1
~~~~~~~~~~~

Release 1.1 at a231f5f runs the testbench from a zero timestamp and across the 2^20-tick wrap. It extends the ECO's frozen check to the whole power grid, ties the except list to ``make eco``, and reads the DRC on further window draws. No RTL, constraint or layout changed. Runs 17 (``SIGNOFF PASS twm: 29 passed``) and 18 (``SIGNOFF PASS twm_eco: 30 passed``) signed it off against the same record (`runs 17 and 18 <../runs/17_release.rst>`__).

Release 1.2
~~~~~~~~~~~

Release 1.2 at aa4cef9 adds the compact derivative ``twm_compact`` in 14,836.7 um2, and a level variable for the flow, checks and hand-off. The base and early-release layouts are unchanged, byte for byte. The whole-die DRC (commit 4a3cd5d), the coverage row's new reason and the pin check's clean-up (5c43c99) came after the sign-off commit. They change no flow script, constraint or sign-off configuration, and the own checks of all three layouts were run again with them.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - 22
     - ``SIGNOFF PASS twm_compact: 29 passed``, against the figures that run 21 recorded
   * - 23
     - ``SIGNOFF PASS twm: 29 passed``
   * - 24
     - ``SIGNOFF PASS twm_eco: 30 passed``

Run 19 is the whole-die DRC of all three layouts (`runs 22 to 24 <../runs/22_release.rst>`__).

Release 1.3
~~~~~~~~~~~

Release 1.3 at d7c5896 adds the speed grade ``twm_1g`` at 1.0 GHz in the base's die and pins, with its own constraints, synthesis options, design file, settings, pin step and timing report by group, and draws the unit pictures from the final layouts. No file that the base, early-release and compact stages read changed, and their layouts are unchanged, byte for byte. The records, README and closing notes came after the sign-off commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - 28
     - ``SIGNOFF PASS twm_1g: 29 passed``, against the figures that run 27 recorded
   * - 29
     - ``SIGNOFF PASS twm_compact: 29 passed``
   * - 30
     - ``SIGNOFF PASS twm: 29 passed``
   * - 31
     - ``SIGNOFF PASS twm_eco: 30 passed``

The whole-die DRC read the grade's layout in 190 windows (`runs 27 to 31 <../runs/28_release.rst>`__).

Release 1.4
~~~~~~~~~~~

Release 1.4 at a930ac5 adds the low-power revision ``twm_lp``. Each macro clock pin is gated by its port's enable in the level's own memory wrappers, with its own clock-tree step and 45 islands of spare cells, for 55.72 mW against the base's 98.62 mW. The release also adds the cascade hold test, which catches sign-off's mutant 22 in the speed grade. No file that the base, early-release, compact and speed-grade stages read changed, and their layouts are unchanged, byte for byte. The released levels were signed off at e099ac8 in the same clone and build, and the commits from there to a930ac5 change nothing that they build. The records, README and closing notes came after the sign-off commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - 34
     - ``SIGNOFF PASS twm_1g: 29 passed``
   * - 35
     - ``SIGNOFF PASS twm_compact: 29 passed``
   * - 36
     - ``SIGNOFF PASS twm: 29 passed``
   * - 37
     - ``SIGNOFF PASS twm_eco: 30 passed``
   * - 39
     - ``SIGNOFF PASS twm_lp: 29 passed``, against the figures that run 38 recorded

The base, early-release, compact and speed-grade final DEFs of runs 34 to 37 are byte-identical to those of runs 28 to 31, and the early-release patch applied without offset, so the new level changed nothing that the released levels build. The whole-die DRC read the low-power layout in 190 windows (`runs 34 to 39 <../runs/34_release.rst>`__).

Release 1.5
~~~~~~~~~~~

Release 1.5 at 03938dc adds the metal-only change ``twm_lp_eco``. It wires the early-release function from 153 of the low-power layout's 648 spare cells, in masks M1 to M7 and V1 to V6 only, with no cell moved, resized, added or removed. The release also runs the cascade hold test in the sign-off bench (at the end of ``page_change``, and alone), where it catches sign-off's mutant 22 in the speed grade, and refreshes the early-release bench patch. No file that the five released levels' stages read changed, and their layouts are unchanged, byte for byte. The released levels were signed off at 6ba5423 in the same clone and build, and the commits from there to 03938dc change nothing that they build.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - 42
     - ``SIGNOFF PASS twm_1g: 29 passed``
   * - 43
     - ``SIGNOFF PASS twm_compact: 29 passed``
   * - 44
     - ``SIGNOFF PASS twm: 29 passed``
   * - 45
     - ``SIGNOFF PASS twm_eco: 30 passed``
   * - 46
     - ``SIGNOFF PASS twm_lp: 29 passed``
   * - 48
     - ``SIGNOFF PASS twm_lp_eco: 30 passed``, against the figures that run 47 recorded

The whole-die DRC read the change's layout in 190 windows (`runs 42 to 48 <../runs/42_release.rst>`__). The five released levels' final DEFs are byte-identical to release 1.4's. Continuous integration (``.ci/run``) passed all eleven steps, the metal-only change's design, bench and coverage among them, from a fresh clone of commit 03938dc with an empty environment and home in 826 s. The commits after 03938dc change records and documents, and one (3153fbb) tidies the change's patch script, whose patch stays byte-identical to run 48's.

Release 1.6
~~~~~~~~~~~

Release 1.6 at aa8f5ca adds the 64-word register-file derivative ``twm_rf64``: the low-power revision's function with each 128 x 64 register file built from two 64 x 64 halves, in its own die of 206.82 x 103.41 um, with its own floorplan, grid, clock-tree step and generated copies of the base's constraints. The two change steps now share their incremental-route opening and their Liberty reader, the metal-only change's exchange step is removed, the spare check gains two bad cases for renamed spare flops, and the README is short, with the detail in `Gniezno-TWM levels <levels.rst>`__, this document and `Gniezno-TWM open items <open_items.rst>`__. The six released levels were signed off at 8868d0c, the commit of the shared files, in the same clone and build, and the commits from there to aa8f5ca change nothing that they build.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - 50
     - ``SIGNOFF PASS twm_1g: 29 passed``
   * - 51
     - ``SIGNOFF PASS twm_compact: 29 passed``
   * - 52
     - ``SIGNOFF PASS twm: 29 passed``
   * - 53
     - ``SIGNOFF PASS twm_eco: 30 passed``
   * - 54
     - ``SIGNOFF PASS twm_lp: 29 passed``
   * - 55
     - ``SIGNOFF PASS twm_lp_eco: 30 passed``
   * - 57
     - ``SIGNOFF PASS twm_rf64: 29 passed``, against the figures that run 56 recorded

The six released levels' final DEFs are byte-identical to release 1.5's, the early-release and metal-only layouts among them with the shared files. The whole-die DRC read the derivative's layout in 231 windows (`runs 50 to 57 <../runs/50_release.rst>`__). Continuous integration (``.ci/run``) passed all twelve steps, the register-file derivative's ``ci-rf64`` among them, from a fresh clone of commit 2fa5622 with an empty environment and home in 885 s. The commits after 2fa5622 change Makefile comments and documents, and one (7ea1249) has the bound-unit spare case take its rule from the make target; CI passed all twelve steps again from a fresh clone of 7ea1249 in 856 s.

Release 1.7
~~~~~~~~~~~

Release 1.7 at 56fc275 gives every level one set of constraints and one flow, and adds the metal-only change on the register-file derivative ``twm_rf64_eco``. The macros' derate finds the macro masters by query, so the derivative reads the base's constraints and its generated copies are gone. Every level runs one floorplan, band, grid, placement and clock-tree step, which read what differs from the level's settings (the macro arrangement's placement step, the gated macro clocks, the feed buffer ahead of a macro's gates, the spare islands). The low-power change's stage serves both metal-only changes, driven by the level. The change on the derivative wires the early-release function from 138 of its 729 spare cells, in masks M1 to M7 and V1 to V6 only. The release also defines the run table's overflow column, gives the derivative's missing figures, runs the wrapper test in four states, counts the spare rule by class, and removes the pending DRC coverage row, under which sign-off 1.6d no longer fails anything.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - 58
     - ``SIGNOFF PASS twm_rf64: 29 passed``
   * - 60
     - ``SIGNOFF PASS twm_lp: 29 passed``
   * - 61
     - ``SIGNOFF PASS twm_1g: 29 passed``
   * - 62
     - ``SIGNOFF PASS twm_compact: 29 passed``
   * - 63
     - ``SIGNOFF PASS twm: 29 passed``
   * - 64
     - ``SIGNOFF PASS twm_eco: 30 passed``
   * - 65
     - ``SIGNOFF PASS twm_lp_eco: 30 passed``, through the shared stage
   * - 66
     - ``SIGNOFF FAIL twm_rf64_eco``, slew at one spare flop's output (build 10)
   * - 66b
     - ``SIGNOFF PASS twm_rf64_eco: 29 passed``, with ``--record`` (build 12)
   * - 67
     - ``SIGNOFF PASS twm_rf64_eco: 30 passed``, against the figures that run 66b recorded

Every released level's final DEF is byte-identical to release 1.6's, and the six levels signed off at 5f37470 rebuilt the same again at the final flow (`runs 58 to 67 <../runs/58_release.rst>`__). The whole-die DRC read the derivative's change in 231 windows with no marker judged. Continuous integration (``.ci/run``) passed all thirteen steps, ``ci-rf64-eco`` among them, from a fresh clone of commit 1b95b55 with an empty environment and home in 977 s. The commits after it rename one flow file (layouts unchanged) and add run 67's records, and CI passed all thirteen steps again from a fresh clone of 1d0df03 in 951 s. Only documents changed after that.

Where the figures come from
---------------------------

Each figure in the README and in `Gniezno-TWM levels <levels.rst>`__ names the run and the commit that made it. Sign-off figures come from the project's sign-off command, and runs are recorded in ``runs/runs.csv`` with one record a run under ``runs/``.

.. list-table::
   :header-rows: 1

   * - Runs
     - Release and commit
     - Figures
   * - 28 to 31
     - 1.3, d7c5896
     - the release sign-off of the speed grade, the compact derivative, the base and the early release
   * - 34 to 37
     - 1.4, e099ac8
     - runs 28 to 31 repeated with byte-identical layouts and the same figures
   * - 39
     - 1.4, a930ac5
     - the low-power revision's release sign-off
   * - 42 to 46
     - 1.5, 6ba5423
     - all five levels repeated with byte-identical layouts and the same figures, with the new bench
   * - 48
     - 1.5, 03938dc
     - the metal-only change's release sign-off
   * - 50 to 55
     - 1.6, 8868d0c
     - the six levels repeated with byte-identical layouts and the same figures
   * - 57
     - 1.6, aa8f5ca
     - the register-file derivative's release sign-off
   * - 58, 60 to 65
     - 1.7, 5f37470 and 47f06c9
     - the seven levels repeated with byte-identical layouts and the same figures, with one set of constraints and one flow
   * - 66b and 67
     - 1.7, 63b4b7a and 56fc275
     - the register-file derivative's metal-only change, recorded and signed off

Runs 29 to 31 rebuilt the compact, base and early-release layouts byte for byte as in runs 22 to 24 (release 1.2, aa4cef9), and the base and early release as in runs 17 and 18 (release 1.1) and 14 and 15 (release 1.0), and repeat their figures.

RTL freeze
----------

The RTL was frozen at commit 2ada3af, and the base revision's RTL has not changed since. Its netlist and layout come from the flow, which rebuilds them from the committed files. Runs 12, 14, 17 and 23 gave byte-identical final DEFs, as did the ECO runs 13, 15, 18 and 24. The early-release change is the patch ``eco/rtl.patch`` with its testbench patch ``eco/tb.patch``, which ``make eco-rtl`` applies to a copy of the sources.

The frozen outline is a die of 186.84 x 93.42 um (17,454.6 um2), twice as wide as tall, with a core of 184.68 x 91.26 um at 49.9% starting utilization (``flow(core_width)`` in ``flow/settings.tcl``, 338 rows).

The planned 48,000 cells were an estimate. Synthesis gave 29,107 cells at 256 level-0 slots and 31,266 at 384 (run 01), so ``L0_SLOTS`` is 384, the accepted setting nearest the estimate. It sets only the horizon (16,512 ticks, 1.057 ms).
