Runs 77 to 86: every level signed off again on its final layout
===============================================================

Each level was signed off alone in the working checkout with ``SIGNOFF_FLAGS=--record`` (runs 79 to 85 also with ``-j 6``, run 86 with ``-j 8``), and the project's own checks ran after it. Before these runs the register-file derivative's clock tree was mended, its metal-only change was made again, and the whole-die DRC found one cell in the base that breaks a judged rule, so the base and the early-release revision were laid out again.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level and command
     - Verdict
   * - 77
     - f788f41
     - low-power revision (layout of 40f7eb8 with the macro gates' feed buffers), ``make signoff-lp``
     - ``SIGNOFF PASS twm_lp: 28 passed``; setup +55.0 ps, hold +7.7 ps, 55.87 mW, static drop 2.06% and 1.65%; own checks pass, worst clock pin 58.9 ps at SS
   * - 78
     - 3dd4a0d
     - metal-only change on the low-power layout, ``make signoff-lp-eco``
     - ``SIGNOFF FAIL twm_lp_eco``, 28 passed. The frozen check failed because its except list named the spare flops of release 1.7's change, not the seven that this change uses. The changed-spares check's open-input bad case also failed, because it opened the only load of another used spare, which the check rightly reported as well. Both mended in 1e5a97f.
   * - 79
     - 48def3a
     - base revision without AO211x2 (layout of 4598b06), ``make signoff``
     - ``SIGNOFF PASS twm: 28 passed``; setup +49.8 ps in ``func`` at SS, hold +10.1 ps, 98.73 mW, static drop 2.69% and 2.47%; own checks pass, worst clock pin 52.6 ps at SS; 22 minutes
   * - 80
     - 48def3a
     - early-release revision on that base, in the same ``make signoff``, with the bench's new follower step (47fb276)
     - ``SIGNOFF PASS twm_eco: 29 passed``; setup +28.7 ps, hold +10.1 ps, goals 186 cells added (at most 300) and 0 moved (at most 396), 98.75 mW, static drop 2.69% and 2.47%; own checks pass
   * - 81
     - b4a8d2d
     - register-file derivative with the split clock tree (layout of 4598b06), ``make signoff-rf64``
     - ``SIGNOFF PASS twm_rf64: 28 passed``; setup +60.7 ps, hold +10.6 ps, 87.37 mW, die 21,387 um2, static drop 2.57% and 2.61%; own checks pass, worst clock pin 55.0 ps at SS
   * - 82
     - 56e80dc
     - metal-only change on the derivative, ``make signoff-rf64-eco``
     - ``SIGNOFF PASS twm_rf64_eco: 29 passed``; setup +57.8 ps, hold +10.6 ps, goals 0 cells moved and 0 resized, 87.38 mW; own checks pass, 154 of 747 spares used, masks M1 to M7 and V1 to V6 only
   * - 83
     - 12f6760
     - metal-only change on the low-power layout, ``make signoff-lp-eco``, with the frozen list of 1e5a97f and the bench's follower step
     - ``SIGNOFF PASS twm_lp_eco: 29 passed``; setup +55.0 ps, hold +7.7 ps, goals 0 cells moved and 0 resized, 55.88 mW, static drop 2.06% and 1.65%; own checks pass, 186 of 645 spares used, masks M1 to M7 and V1 to V6 only
   * - 84
     - 12f6760
     - compact derivative (layout of a6cb5c0, byte for byte), ``make signoff-compact``
     - ``SIGNOFF PASS twm_compact: 28 passed``; setup +38.7 ps, hold +9.9 ps, 98.41 mW, die 14,836.8 um2, static drop 2.74% and 2.54%; own checks pass, worst clock pin 54.7 ps at SS
   * - 85
     - f636d92
     - speed grade (layout of a6cb5c0, byte for byte), ``make signoff-1g``
     - ``SIGNOFF PASS twm_1g: 28 passed``; setup +36.0 ps at 1.0 ns, hold +8.9 ps, 105.95 mW; the own clock report failed: 10 clock pins over 60 ps at SS, worst 69.8 ps at ``clkbuf_leaf_0__09586_/A``. Mended in 781b5c8 by splitting that net.
   * - 86
     - 781b5c8
     - speed grade with the split clock tree (781b5c8), ``make signoff-1g``
     - ``SIGNOFF PASS twm_1g: 28 passed``; setup +35.5 ps at 1.0 ns, hold +10.5 ps, 105.96 mW, static drop 2.98% and 2.63%; own checks pass, worst clock pin 59.0 ps at SS

The excerpts are ``runs/NN_signoff_excerpt.txt`` for each run.

Register-file derivative's clock tree
-------------------------------------

Run 76 failed the own clock report on 20 pins over 60 ps at SS, all of them loads of one net. The clock tree's step had built ``clkbuf_leaf_3_clk`` as the parent of fifteen leaf buffers and two register clock gates west of the bucket pair, and the macro step then hung the feed buffers of three macros on the same net (``u_meter.u_bucket_ram0`` halves and the configuration memory). The net had 20 loads on 200 um of wire (26 fF), and its driver had been grown to BUFx24, the largest clock buffer.

.. code-block:: text

   drv clkbuf_leaf_3_clk/Y BUFx24_ASAP7_75t_L 33048 89910 slew 59.259201
   load clkbuf_leaf_26_clk/A BUFx12f_ASAP7_75t_L 58482 55890 slew 68.093269
   wire 199.914 um cap 25.924078

The clock-tree step now splits such a net, after the macros are hung and before repair: a copy of the driver is placed beside it on the same parent, and it takes the group of loads farther from the driver (two groups by nearest centre). The level sets the aim, 60 ps at SS on the placement's estimate (``flow(clock_split_slew)``), and no other level sets one.

.. list-table::
   :header-rows: 1

   * - Figure, at SS
     - Run 76's layout
     - Split tree
   * - ``clknet_leaf_3_clk``, estimated after the tree
     - 84.6 ps, 20 loads
     - 57.1 ps, 14 and 6 loads
   * - ``clknet_5_2__f_clk``, estimated after the tree
     - 62.7 ps, 13 loads
     - 42.2 ps, 9 and 4 loads
   * - Worst clock pin, own clock report
     - 68.1 ps, 20 pins over 60 ps
     - 55.0 ps at ``macro_clkbuf_21/A``, none over 60 ps
   * - ``clk`` skew over the registers
     - 36.8 ps
     - 52.8 ps
   * - Port registers' arrival around the mean (at most 55.6 ps)
     - 21.8 ps
     - 37.3 ps
   * - Setup and hold on the flow's extraction
     - \+42.0 ps (sign-off), hold +9.8 ps
     - \+22.9 ps, hold +11.4 ps

The split branches now arrive earlier than the rest of the tree, which raises the skew. No limit binds the skew, and the port registers keep within their bound.

Register-file derivative's metal-only change
--------------------------------------------

Made again on the split tree with the mapping's 150 ps of wire time on the outputs off the drain-position loop, the change missed setup by 26.7 ps on the idle count, from ``u_release.idle_count_q[4]`` to ``[3]`` through six spare gates:

.. code-block:: text

   spare_i32_inv_1/Y (INVx2_ASAP7_75t_R)    211.4  126.2   517.1
   spare_i48_or2_0/Y (OR2x2_ASAP7_75t_R)    164.1  145.3   662.4
   spare_i24_nor2_1/Y (NOR2x1_ASAP7_75t_R)  180.5  154.0   816.3
   spare_i27_nand2_1/Y (NAND2x1_ASAP7_75t_R) 249.0 175.1   991.4
   spare_i37_nor2_0/Y (NOR2x1_ASAP7_75t_R)  144.0  140.1  1131.6
   spare_i33_nor2_0/Y (NOR2x1_ASAP7_75t_R)  203.1  137.0  1268.6
   library setup time                              -67.7
   slack (VIOLATED)                                -26.7

Each stage took 126 to 175 ps routed, against 20 to 45 ps in the mapping, so the mapping had chosen deep logic for an output that it saw with plenty of time. The mapping now keeps 300 ps of wire time on those outputs on the derivative (``LP_ECO_WIRE_MARGIN_rf64``), room for about three stages, and maps them shallower. The low-power change keeps 150 ps.

.. list-table::
   :header-rows: 1

   * - Build
     - Worst setup at SS (flow's extraction)
     - Due-slot search, drain-position loop
   * - 150 ps, reach as before
     - -26.7 ps (idle count)
     - 69.3 ps, 28.1 ps
   * - 150 ps, release unit's reach 60 um instead of 40 um (five AO21 and OA21 gates had been written as two gates for want of a spare within reach)
     - -47.3 ps (drain-position loop), not kept
     - \-, -47.3 ps
   * - 300 ps, reach as before
     - +23.0 ps (a base path), hold +11.4 ps
     - 98.8 ps, 47.1 ps

The change uses 147 spare gates (3 of them repeaters) and 7 spare flops, and the equivalence tool proves it equal to the changed RTL.

Whole-die DRC and the AO211x2 cell
----------------------------------

The whole-die DRC of the base's layout (``make drc-die``, 190 of 190 windows, 28 minutes) judged one marker, which sign-off's drc check had not drawn:

.. code-block:: text

   drc-tiles: judged GATE.ACTIVE.S.4 at (80.1730 47.9520; 80.1780 48.0330) in window x08_y04
   drc-tiles: FAIL, 1 markers in rules that sign-off judges: GATE.ACTIVE.S.4

The marker lies inside ``remap4942``, an AO211x2_ASAP7_75t_L that the flow's repair had placed, 5 nm between a gate and an active area (the rule asks for 9 nm). It was the only AO211x2 in any level. The platform's deck, run on a layout of each flavor of AO211x2 alone in both orientations, gives the same marker in all six. The same deck on each of the other 260 masters that the eight layouts use, alone in both orientations, gives markers outside the stock rules only in the narrow fillers' width rules (WELL.W.1, FIN.W.2, NSELECT.W.1, PSELECT.W.1), the tie cells' LIG.LISD.S.7 and SDFHx1's M1.S.4-5, none of which the whole-die runs judged anywhere in a layout, where the cells abut. The early-release layout, built on the base, failed the same way.

AO211x2 is now on the layout's don't-use list (``flow(dont_use)``), which synthesis did not need because its netlists hold no AO211x2. The base was laid out again without it (flow's setup +38.6 ps, due-slot search 97.2 ps), and the early-release ECO was made again on it (+1.7 ps on the flow's extraction, 17 cells removed as before). The compact derivative, the speed grade, the low-power revision and its change came out byte for byte as before. The register-file derivative and its change came out with the same timing but a different DEF, so their sign-off judges the new layouts.

Speed grade's clock tree
------------------------

No own clock report had read the speed grade's layout of a6cb5c0 before run 85, which found 10 pins over 60 ps at SS (69.8 ps) on the loads of ``clknet_0__09586_``. The grade now sets the same split aim as the derivative (60 ps at SS on the placement's estimate). The step splits that net (77.4 to 58.8 ps estimated, 11 of its 18 loads to the copy), and on the flow's extraction the own clock report passes at every corner with 59.0 ps at SS, the port registers within 20.7 ps of the mean (at most 50 ps), setup +26.1 ps at 1.0 ns and hold +9.8 ps. The grade's sign-off on this layout is run 86.

Whole-die DRC of the final layouts
----------------------------------

``make drc-die`` and its level targets ran beside the sign-off runs, six clips at a time, on the final layouts that the runs above judged.

.. list-table::
   :header-rows: 1

   * - Layout
     - Windows read
     - Markers judged
     - Time
   * - base, first layout of the repaired RTL (a6cb5c0)
     - 190 of 190
     - 1, GATE.ACTIVE.S.4 in ``remap4942`` (AO211x2)
     - 28 minutes
   * - early release on that base
     - 190 of 190
     - 1, the same marker
     - 27 minutes
   * - base without AO211x2 (4598b06)
     - 190 of 190
     - 0
     - 31 minutes
   * - early release on it
     - 190 of 190
     - 0
     - 31 minutes
   * - compact derivative
     - 162 of 162
     - 0
     - 22 minutes
   * - speed grade (layout of a6cb5c0; the split layout's is run 87)
     - 190 of 190
     - 0
     - 30 minutes
   * - low-power revision
     - 190 of 190
     - 0
     - 31 minutes
   * - its metal-only change
     - 190 of 190
     - 0
     - 29 minutes
   * - register-file derivative (4598b06)
     - 231 of 231
     - 0
     - 33 minutes
   * - its metal-only change
     - 231 of 231
     - 0
     - 32 minutes

Not run: the release bars (``--release``) on these layouts, since no release was cut.
