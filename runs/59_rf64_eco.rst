Run 59: the early-release change on the register-file derivative, in metal only
=============================================================================

The early-release function was added to the register-file derivative's routed layout (run 57, DEF 9312d1ce...) with its spare cells alone, by ``make eco-rf64``, in the working checkout at 8 threads. The stage is the low-power change's (run 41), now driven by the level: the derivative's design file and file list give the copy its folders (``rtl_lp`` and ``rtl_rf64``) and keep the 64 x 64 model out of synthesis, the macro views and the macro clock test follow the level, and the build goes to ``build/rf64_eco``. The low-power change rebuilt byte for byte through the shared stage (DEF 85da6312...) before and after the options below were added.

Twelve builds were recorded, at four causes besides the loop margin. Build 10 (commit 585ef30, DEF f3d305e9...) met setup at SS with +19.2 ps, but its sign-off (run 66, below) failed on slew. Build 12 (commit 63b4b7a, DEF d675c9cb...) mends that, meets setup at SS with +18.7 ps and hold at FF with +9.5 ps on the flow's extraction, moves no cell, and changes only M1 to M7 and V1 to V6.

Feasibility
-----------

The assignment now writes the table before any spare is assigned (``build/rf64_eco/map/feasibility.rst``). It counts the mapped cells of each unit by class against the free spares within 20, 40 and 60 um of the unit's registers. The figures are those of the final mapping (600 ps loop margin). The first mapping (300 ps) needed the same classes within one or two cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Class
     - Needed
     - Within 20 um
     - 40 um
     - 60 um
   * - bound
     - AND-OR
     - 34
     - 6
     - 21
     - 49
   * - bound
     - simple
     - 44
     - 10
     - 50
     - 119
   * - bound
     - XOR, buffers
     - 0, 0
     - 2, 2
     - 7, 7
     - 17, 17
   * - bound
     - flops
     - 1
     - 4
     - 14
     - 33
   * - registers
     - AND-OR, simple, flops
     - 3, 16, 1
     - 6, 11, 4
     - 24, 49, 16
     - 33, 72, 21
   * - release
     - XOR, AND-OR, simple, flops
     - 1, 4, 13, 5
     - 2, 4, 6, 3
     - 8, 24, 46, 16
     - 15, 45, 99, 30

The bound unit's AND-OR cells run short within 40 um (21 of 34), so its reach is 60 um. The plan expected the simple gates to run short instead, from the low-power change's 74. This mapping needs 44, because fewer AND-OR cells are written again as simple gates at the longer reach. The registers and release units keep 40 um. The spare check's rule for the derivative holds the larger of both changes' needs by class within 60 um (34 AND-OR, 74 simple, one flop) and fails its new bad case, which removes the simple gates within reach, on that class alone.

Trials
------

Each build maps the logic, assigns and anneals the spares, and routes the changed nets. The loop margin is the time that the mapping keeps for the wires between islands on the window-end loop.

.. list-table::
   :header-rows: 1

   * - Build
     - Loop margin
     - Change to the assignment
     - Worst setup at SS
     - Window-end loop
     - Cause of the worst path
   * - 1
     - 300 ps
     - reach from the table (bound 60 um)
     - -119.7 ps, TNS -614.4
     - -119.7
     - the loop's AND-OR cells taken from islands up to 60 um away, and ten-load selects on one BUFx2 (112 to 140 ps each)
   * - 2
     - 450 ps (4 threads)
     - as 1
     - -20.2 ps
     - -20.2
     - the loop, shallower
   * - 3
     - 480 ps
     - as 1
     - -9.9 ps, TNS -16.0
     - +6.8
     - ``limit_end_q[2]`` to ``window_end``
   * - 4
     - 520 ps
     - as 1
     - -71.4 ps
     - -9.9
     - another mapping of the loop, worse than 480 ps
   * - 5
     - 600 ps (4 threads)
     - as 1
     - -18.2 ps
     - +132.7
     - the early enable through a chain of nine repeaters that runs east and back west
   * - 6 to 8
     - 300, 450, 600 ps
     - the loop's cells held to 30 um, as on the low-power layout, so that a far AND-OR is written as local simple gates
     - -32.8, -35.9, -35.4 ps
     - 0.0, -35.9, -31.2
     - ``limit_end_q[2]`` to ``window_end``, through an inverter 60 um away and two ten-load selects
   * - 9
     - 480 ps
     - repeaters take at most six loads, split by position
     - -9.9 ps
     - +6.8
     - as 3 (no net had more than six loads to repeat)
   * - 10
     - 600 ps
     - as 9
     - **+19.2 ps, TNS 0**
     - **+157.2**
     - the early enable to ``idle_count_q[1]``
   * - 11
     - 300 ps
     - as 9, loop at 30 um
     - -22.4 ps
     - 0.0
     - ``limit_end_q[2]`` to ``window_end``
   * - 12
     - 600 ps
     - as 10, and the nets that the last refinement left too long repeated once more
     - **+18.7 ps, TNS 0**
     - **+161.4**
     - the early enable to ``idle_count_q[1]``

Run 66, the first ``--record`` sign-off of build 10, failed the electrical check: five pins at up to 376 ps of slew at SS, against at most 320 ps, all on the output of the spare flop that takes ``u_release.idle_count_q[4]``. The repeat pass had left that net alone at about 100 um, and the second refinement then moved one of its loads, an OR2 in island i28, about 50 um further west. Build 12 repeats once more after the last refinement, which puts a spare buffer on that net and on one other, and names the repeaters by a count kept across passes, so that the second pass adds cells instead of replacing the first pass's. The flow's extraction then shows no slew or capacitance violator. The low-power change keeps its single pass.

The loop margin does not act alone. Each margin gives another mapping, and the annealing settles each one in another place, so 520 ps did worse than 480 ps. Giving the annealing four times the moves (80,000) left its first pass at the same estimate and its second pass worse, so the move count stays 20,000. The margin of 600 ps and the repeaters' six loads are therefore empirical bounds, set by build 10, and are held once in ``flow/lp_eco.mk`` (``LP_ECO_LOOP_MARGIN_rf64``, ``LP_ECO_REPEATER_LOADS_rf64``). The low-power change keeps 300 ps and no split. Builds 2 and 5 ran at 4 threads, the rest at 8.

The window-end loop's 40 cells lie in 16 islands (i32 to i35, i38 to i46 and i48 to i50), against the low-power change's 52 cells in 9 islands. At 25 to 115 ps for each island crossed, the distances allow anything from a few hundred ps upward, so they bound the margin loosely and do not fix it.

Timing by group
---------------

``make timing-stages-rf64-eco`` reports each group on the assignment's placement estimate, after the incremental global route and on the final extraction. Build 1 is shown for the first two, builds 10 and 12 on the final extraction.

.. list-table::
   :header-rows: 1

   * - Group at SS (ps)
     - Derivative, run 57's layout
     - Build 1, assigned
     - Build 1, final
     - Build 10, final
     - Build 12, final
   * - Window-end loop
     - (no loop)
     - -227.9
     - -119.7
     - +157.2
     - +161.4
   * - Bucket read
     - +61.0
     - +53.9
     - +61.0
     - +61.0
     - +61.0
   * - Token loop
     - +71.7
     - +61.9
     - +71.7
     - +71.2
     - +71.2
   * - Due-slot search (reserve 60)
     - +110.1
     - +114.6
     - +110.5
     - +109.9
     - +110.0
   * - Drain loop to the gate enables
     - +367.9
     - +366.5
     - +367.4
     - +368.0
     - +368.0
   * - Descriptor read
     - +485.1
     - +544.9
     - +484.4
     - +485.8
     - +484.2
   * - Hold at the macro inputs, FF
     - +15.2
     - +12.7
     - +15.2
     - +15.2
     - +15.2

The assignment's placement estimate and the global route's give the same figures, because the incremental route's guides carry no parasitics. The annealing's own delay model estimated -41.6 ps for build 10 and -301.7 ps for build 1, about 60 to 180 ps worse than the router's extraction.

Checks on build 12
------------------

The sign-off runs 66b and 67 ran the project's own checks on build 12 in the release clone, and the equivalence tool ran on it in the working checkout.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Cells
     - 286,156 cells with fill, 0 added, removed, moved or resized; 131 combinational spares wired and 27 data inputs moved by the patch, 7 spare flops renamed
   * - Routing
     - 243 nets routed again, 0 violations, 0 antenna violations
   * - Masks (``make masks-rf64-eco``)
     - M1 to M7 and V1 to V6 change, every base mask and V7 to M9 unchanged; the base layout fails the comparison
   * - Equivalence (``make eco-rf64-equiv``)
     - EQUIVALENT from the reset, 21 macros compared at their pins
   * - Spares on the changed layout
     - 138 of 729 used (131 gates with 12 repeaters, 7 flops), 591 left in 52 islands; five bad cases fail
   * - Supply wiring
     - identical to the derivative's
   * - Scan flush
     - 9 chains, 8,986 flops, the used spare flops included
   * - Macro clock test on the changed function
     - pass on 41 pins; the four pins of ``u_bucket_ram1`` idle, as on the derivative
   * - Clock report
     - pass in both modes at SS, TT and FF
   * - Vt, outline, pins
     - SLVT 3.4%; 206.82 x 103.41 um; every pin and the edge order unchanged

The layout by unit, with the used spares apart, is in ``runs/twm_rf64_eco_units.png`` (``make pictures-rf64-eco``).
