Gniezno-TWM runs
================

This folder holds the record of every run of Gniezno-TWM that decided something, failed runs included. Runs are numbered in the order in which they were made, and every figure in the README and the level documents names the run that made it. Logs and databases are not kept here. They stay in the build folder of the run.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``runs.csv``
     - one row a run, with its stage, timing, overflow, DRC count and area
   * - ``signoff.csv``
     - the figures that sign-off recorded for each level
   * - ``NN_name.rst``
     - the record of run NN: what was run, the report lines that mattered, the cause, the fix and the figures before and after
   * - ``NN_signoff_excerpt.txt``, ``NN_drc_die_excerpt.txt``
     - the verdict lines of run NN's sign-off and own checks, or of its whole-die DRC
   * - ``twm*.png``, ``twm*_units.txt``, ``twm_placed_paths.txt``
     - pictures of the placed and routed layouts, the congestion maps and the cells by unit, with the colours and counts of each unit picture

Run table
---------

``runs.csv`` has one row a run. A blank cell means that the run did not measure the figure, except in ``overflow``, which reads ``unknown`` where no kept log or record gives the figure.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``run``
     - run number (``01b`` is the second trial of run 01)
   * - ``commit``, ``date``
     - the run's commit and day
   * - ``stage``
     - how far the run went, or what kind of run it was: ``synthesis``, ``placement``, ``final`` (the flow to GDS), ``signoff``, ``eco``, ``drc``, ``timing``, ``measure`` or ``trace``
   * - ``wns_ns``, ``tns_ns``
     - worst and total negative setup slack at SS in ns, from sign-off where the run ran its timing checks and from the flow's own report otherwise
   * - ``hold_ns``
     - worst hold slack in ns over the corners
   * - ``overflow``
     - tracks over the global router's adjusted capacity after the layout's last global route, described below
   * - ``drc``
     - routing rule violations left on the layout, from the detailed router after the repair, or the judged markers of a DRC run
   * - ``area_um2``, ``cells``
     - standard-cell area and cell count, placed after the clock tree and repair, or synthesized for a synthesis run
   * - ``note``
     - what the run was and what it showed

Overflow
~~~~~~~~

``overflow`` counts the tracks by which global routing exceeds the capacity of its gcell edges after the last global route of the layout, the one whose guides the detailed router follows. The route stage runs the global router twice, before and after the repair on global routes, and each of the two writes a final congestion report to ``build/LEVEL/route/global_route.log``. The figure is the last number of the ``Total`` row of the second report, in the column ``Max H / Max V / Total Congestion``. For the register-file derivative (runs 49 and 56) the line reads:

::

   Total          2138144        629956           29.46%             2 /  0 / 23

The router's last line before that report gives the same count as gcell edges over the adjusted capacity. The capacity is the one left after the layer adjustments in ``flow/settings.tcl`` (M2 50%, M3 40%, M4 to M7 30%), so an edge over it can still have free tracks. In every run that has a figure, each edge is one track over and no edge is short of real tracks. Whether the layout closed is told by ``drc``.

The records of runs 03, 20, 26 and 33 use "no overflow" for a global route in which no layer ran short of real tracks. That is not this count. The records of runs 20 and 26 give this count beside it, and run 33's build log gives 26.

A release run that signed off a build without routing it again (runs 39 and 57) has the figure of the run that routed that build (runs 38 and 56). The column reads ``unknown`` in three cases:

* the run routed no layout (synthesis, placement, DRC, timing, measurement and trace runs),
* the run's build log was not kept (runs 03 to 12 and 14),
* the run was an early-release or metal-only change, whose incremental global route on the frozen layout writes no congestion report.

Sign-off record
---------------

``signoff.csv`` has three columns: ``name`` (the sign-off level, such as ``twm_rf64``), ``figure`` and ``value``. A run with ``SIGNOFF_FLAGS=--record`` writes a level's rows, and sign-off's record check in every later run of that level compares its figures with them. It passes while the figures lie within the bands that it prints, which are 2% of the recorded value for most figures and 2% of the clock period for a slack. After a change that moves the figures, record them again and commit the file. The rows now in the file come from runs 12 and 13 (``twm``, ``twm_eco``), 21 (``twm_compact``), 27 (``twm_1g``), 38 (``twm_lp``), 47 (``twm_lp_eco``) and 56 (``twm_rf64``).
