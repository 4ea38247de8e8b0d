Run 04: repair on the routed database in both modes
===================================================

After detailed routing the database is extracted and repaired in ``func`` and then in ``shift``, one session each, with slew, setup and hold repair, legalization, new wires for every net whose pins changed or moved, and an incremental detailed route. The first version let the ``shift`` session use every move of setup repair. It mended the reset bypass, but wrecked ``func``::

   eco: shift before repair, setup -106.5 ps, hold 9.9 ps at ff
   eco: shift round 2 added 107 instances, routed 255 nets again, setup 5.0 ps, hold 9.9 ps
   [INFO RSZ-0051] Resized 760 instances: 50 up, 0 up match, 94 down, 616 VT
   timing: worst setup slack -286.8 ps, TNS -22116.6 ps at ss

In ``shift`` every clock runs at 10 ns, so the repair saw almost all paths with several nanoseconds of slack and gave it back for area and leakage. It swapped 616 cells to a slower threshold and shrank 94 more, among them the full adders of the calendar's pending-insert bound (``u_calendar.base_q[0]`` to ``u_calendar.u_bound.clipped_q[14][7]``, 1,569 ps of arrival against 1,282 ps required). A repair that is limited to growing cells and adding buffers could not close the bypass either (-70.6 ps after three rounds), because the path needs faster cells, not stronger ones.

The repair stage now first swaps the cells of every failing path to SLVT, which keeps their footprint and their wires, and then lets setup repair only grow cells and add buffers. Hold repair is unchanged, and a round is repeated while setup or hold is negative, three times at most.

.. list-table::
   :header-rows: 1

   * - Repair in ``shift``
     - ``shift`` setup at SS
     - ``func`` setup at SS
   * - every move
     - +5.0 ps
     - -286.8 ps
   * - growing and buffering only
     - -70.6 ps
     - +34.3 ps
   * - SLVT on failing paths, then growing and buffering
     - +5.6 ps
     - +34.3 ps

The ``func`` session adds 390 to 790 hold buffers at ends that already meet hold narrowly, because the hold repair keeps a reserve for coupling. It reports that as at most 0.6% of the cell area, and it was left in. The sign-off timing group then passed slack and electrical on this layout, and failed only the clock checks that run 05 mends.
