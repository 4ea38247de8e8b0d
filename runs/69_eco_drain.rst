Run 69: the early-release change on the repaired base
=====================================================

The repaired RTL and the new grid give a new base layout, and the early-release change was made again on it by ``make eco``, at 8 threads, in a scratch checkout whose committed files the working checkout then took (DEFs byte-identical). The change itself was mended too: the drain position now takes the highest of the window's end, one past the slot just finished and its own position, instead of a window's end held above the search.

Patch size
----------

The drain position's next state includes the due-slot search, and the patch step copies each changed register's cone wherever the layout has no gate of the same structure. The first two rows ran on trial base layouts of the repaired RTL.

.. list-table::
   :header-rows: 1

   * - Patch
     - Gates copied
     - Base gates reused
     - Cells added
   * - ``drain_slot``'s cone copied
     - 907
     - 460
     - 914
   * - the same with a kept net for the old next state in both revisions
     - 1,357
     - 308
     -
   * - ``window_end``'s ten logic loads moved onto the kept net ``drain_window`` (final base)
     - 146
     - 24
     - 163

The third form is the patch step's ``--substitute`` option (``ECO_SUBSTITUTE`` in the Makefile). The equivalence run rejected its first build, because the candidate netlist had a loop of gates (the message stands in ``tools/log_excerpts.txt``). The copied cone had reused an inverter on ``window_end``'s output, and the substitution then moved that inverter's input onto the cone. The step now keeps the moved loads and all logic after them out of reuse, and the layout proves equal to the changed RTL.

Drain-position loop
-------------------

The first ``drain_window`` compared the window's end with the drain position plus one after a ripple increment. The drain position's own loop then had +55.4 ps, the worst path into ``drain_slot``. Two compares of the registers with the increment beside them give:

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction, SS and FF)
     - Ripple increment
     - Two compares
   * - Paths into ``drain_slot``
     - +55.4 ps
     - +129.3 ps
   * - Worst setup, hold
     - +26.5 ps, +8.2 ps
     - +26.5 ps, +9.9 ps
   * - Cells added, moved, resized
     - 156, 0, 0
     - 163, 0, 0

Both columns ran on a base layout whose pins the placer had chosen. The final base puts every pin at its recorded place (commit a6cb5c0), and the change on it adds 189 cells, 26 of them hold buffers that its repair adds, removes 17, resizes two and moves one (the core reset synchronizer's second flop, by one site). Its repair found -15.5 ps after routing, on the core reset's tree toward ``rel_valid``, and left +5.5 ps and hold +10.3 ps on the flow's extraction; the due-slot search keeps +50.4 ps there (from ``clear_current``), under its 60 ps reserve, against +99.6 ps in the base. The final patch removes 17 base cells, whose generated names the frozen check lists, with the resized reset flop. Its first sign-off (run 72) stopped at the netlist reader, because each substitution inverter bore its net's name, and its second (run 74) at the frozen check, which did not yet list the resized flop. Run 75 signs it off.
