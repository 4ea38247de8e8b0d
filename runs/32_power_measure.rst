Run 32: where the base revision's power goes
=============================================

Before any change for the low-power revision ``twm_lp``, the base revision's power was read from sign-off's power report of its final layout (run 30, release 1.3, commit d7c5896, DEF sha256 76b61edc...), by instance and by group, and each macro port's accesses and clock edges were counted on the RTL in the sustained workload. Nothing was rebuilt.

Power by group
--------------

``make power-groups POWER_RUNS=base=<run 30>/power/instances.tsv`` sums sign-off's per-instance table (``flow/power_groups.py``). The groups are the macros, the clock tree (tree buffers, the macros' clock buffers and the register clock gates), the registers, the rest of the logic, and the leakage of every cell and macro. Sign-off adds the macros' locked power from the limits to the Liberty figures.

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
     - Share
   * - Macros, Liberty dynamic power
     - 50.82
     - 51.5%
   * - Macros, locked power of the limits
     - 32.00
     - 32.4%
   * - Registers, dynamic
     - 8.49
     - 8.6%
   * - Clock tree, dynamic
     - 4.17
     - 4.2%
   * - Other logic, dynamic
     - 1.69
     - 1.7%
   * - Leakage (macros 1.42, cells 0.03)
     - 1.45
     - 1.5%
   * - Total (sign-off's ``power_mw``)
     - 98.62
     -

Each register file draws 4.84 mW and the configuration memory 2.42 mW, whatever it does in a cycle. That is 2.42 mW a clock pin, or 2.69 pJ on each rising edge at 900 MHz: the macros' Liberty views charge their clock pins' internal energy on every edge, with or without an access, and the data pins' power is under 5 uW a macro.

Accesses and clock edges
------------------------

``tests/macro_clocks/run.sh`` binds a counter to each memory wrapper and counts, at every rising edge of ``clk``, the ports whose enable is high (an access) and the macro clock pins that rise (an edge). The table gives the base revision's counts from the workload's start (cycle 3,794) to its end, 40,036 cycles.

.. list-table::
   :header-rows: 1

   * - Macro
     - Read accesses
     - Write accesses
     - Edges on each clock pin
   * - head list (``u_calendar.u_head_ram``)
     - 692
     - 692
     - 40,036
   * - descriptors 0 to 3 (``u_park.u_desc_ram0`` to ``3``)
     - 1,022, 976, 930, 899
     - the same
     - 40,036
   * - free list (``u_park.u_free_ram``)
     - 830
     - 956
     - 40,036
   * - next pointers (``u_park.u_next_ram``)
     - 3,911
     - 3,219
     - 40,036
   * - tail list (``u_calendar.u_tail_ram``)
     - 4,603
     - 3,911
     - 40,036
   * - buckets 0 (``u_meter.u_bucket_ram0``)
     - 38,109
     - 38,109
     - 40,036
   * - buckets 1 (``u_meter.u_bucket_ram1``)
     - 0
     - 0
     - 40,036
   * - configuration (``u_meter.u_cfg_ram``, one port)
     - 38,109 (read or write)
     -
     - 40,036

Of 840,756 macro clock edges, 140,795 (16.7%) come with an access. The workload's 64 flows all sit in the first bucket memory, so the second is never accessed after initialization. The descriptor, free-list and head memories are accessed in 2 to 3% of cycles, the tail and next-pointer memories in 8 to 12%, and the first bucket memory and the configuration memory in 95%.

Reading
-------

* The macros' clock pins are 50.8 mW of the 66.6 mW that the design can change, and 83% of their edges carry no access. Gating each clock pin by its port's enable would leave about 140,795 / 840,756 of 50.8 mW, 8.5 mW, and save about 42 mW, which would bring the total to about 56 mW against the goal of 75 mW.
* The locked 32 mW cannot be recovered, and the leakage is almost all the macros'. Registers and the clock tree, 12.7 mW together, are the next group; the base already gates its pipeline and configuration registers with 41 clock gates.
* No access in this count reads a word that the design then drops, so no RTL change that avoids accesses is indicated.
