Runs 12 to 15: both revisions signed off from an empty build, and release 1.0
=============================================================================

The release needs each revision signed off at the release bars from a clean checkout with an empty build. The sign-off command will not record figures in a release run (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so the release took two whole runs of ``make signoff``, each from a fresh clone with ``build/`` empty:

.. list-table::
   :header-rows: 1

   * - Run
     - Revision
     - Commit
     - Command
     - Verdict
   * - 12
     - base
     - d2c7624
     - ``make signoff SIGNOFF_FLAGS=--record``
     - ``SIGNOFF PASS twm``, figures recorded
   * - 13
     - early release
     - d2c7624
     - the same ``make signoff``
     - ``SIGNOFF PASS twm_eco``, figures recorded (``runs/13_eco.rst``)
   * - 14
     - base
     - db43956
     - ``make signoff SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS twm: 29 passed``, record check included
   * - 15
     - early release
     - db43956
     - the same ``make signoff``
     - ``SIGNOFF PASS twm_eco: 30 passed``, record check included

Commit db43956 adds the recorded ``runs/signoff.csv`` and a rewrite of repeated flow code (the net comparison, the one-corner read and the GDS merge) to d2c7624. A rebuild of the whole flow and the ECO with that rewrite gave byte-identical final DEFs, and the final DEFs of runs 14 and 15 are identical to those of runs 12 and 13 (same SHA-256 of ``twm.def``).

Both sets of own checks passed, and the equivalence tool again proved the ECO netlist of run 15 equal to the patched RTL (``make eco-equiv``, exit 0). Both revisions are release 1.0 (tag ``v1.0`` on commit db43956). Excerpts of runs 14 and 15 are in ``runs/14_signoff_excerpt.txt`` and ``runs/15_signoff_excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 14)
     - Early release (run 15)
   * - Setup slack at SS, ``func`` / ``shift``
     - +52.3 / +787.4 ps
     - +52.3 / +787.4 ps
   * - Hold slack, worst mode and corner
     - +8.3 ps (FF, ``scan_in[8]`` to ``u_ahb.hrdata_q[12]``)
     - +8.3 ps (FF, the same path)
   * - Static drop, ``VDD`` / ``VSS``
     - 0.99% / 1.02%
     - 0.99% / 1.02%
   * - Power, sustained workload at TT
     - 98.62 mW
     - 98.64 mW
   * - Synthesized cells, cell area, routed wire
     - 31,318, 6,303.7 um2, 317,779 um
     - 31,784, 6,320.6 um2, 320,736 um
   * - Coverage, lines and branches
     - 99.08%, 98.93%
     - 99.10%, 98.97%
   * - Mutants caught, all and in control logic
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Throughput, admissions and releases per cycle
     - 0.980, 0.990
     - 0.980, 0.990
   * - Own checks
     - pass
     - pass

Against run 11, the base gained nothing and lost nothing: its figures are those of run 11, and the record check that failed there passes now that the figures are recorded.

Continuous integration ran ``.ci/run`` from a fresh clone of commit 8ef6925 (run 15's record) with an empty environment and an empty ``HOME`` and passed all five steps in 657 s, within the 20 minutes that CI aims at. An earlier clean-clone run with an empty environment had stopped at synthesis because ``FLOW_HOME`` was unset. The entry point now takes the usual place of the flow scripts when the environment names none.

What was not checked is unchanged from run 11: the macros have typical-only timing and power views and are black boxes in DRC and LVS, the DRC deck ran on 38 of the die's 190 windows, and capture in test mode is not timed.
