Run 05: macro clocks and clock gates
====================================

Run 04 met setup, hold and the Liberty limits, but the sign-off clock checks still failed, and the flow's own clock report agreed with them::

   fail port_skew/func/SS/clk: 0.07237 ns (at most 0.05555), u_calendar.tick_q[6]$_DFF_P_/CLK at 0.3089, mean 0.2366; 17 of 1433 port registers over
   fail slew/func/TT: 147.88 ps (at most 60), u_calendar.tick_q[6]$_DFF_P_/CLK; 201 of 8877 pins over
   clock: func tt clk slew 153.0 ps worst at u_calendar.tick_q\[6\]$_DFF_P_/CLK, 223 of 9396 pins over 60 ps

``u_calendar.tick_q[6]`` sits on ``clknet_leaf_36_clk``, a BUFx4 leaf with 15 registers, which had also taken both clock pins of ``u_meter.u_bucket_ram1``. Each macro clock pin loads 25 fF, so the leaf carried about four times the load that the tree builder had sized it for. Every leaf that took a macro was slow in the same way, and its registers arrived late.

Each macro now gets a BUFx12f of its own, driven from the parent of its nearest leaf, and that parent's driver is made one size larger. A first try with a BUFx8 left 66.6 ps at the macro pins at SS, and the BUFx12f without the larger parent driver left 61.5 ps at its own input. The report then showed one more pin over the bar, the input of the first buffer behind a clock gate (``clkbuf_leaf_8__09618_/A``, 72.1 ps at SS). The RTL's gates are ICGx1, which is weak for the BUFx16f that the builder puts at the root of each gated subtree, so all 41 gates are now ICGx3.

.. list-table::
   :header-rows: 1

   * - ``clk`` in ``func``
     - Run 04
     - Run 05
   * - Worst clock-pin slew at SS
     - not measured
     - 59.7 ps
   * - Worst clock-pin slew at TT
     - 153.0 ps (223 pins over 60 ps)
     - 51.1 ps
   * - Register skew at SS
     - 62.0 ps (at TT)
     - 26.6 ps
   * - Port registers from the mean at SS
     - 72.4 ps (sign-off)
     - 13.7 ps
   * - Worst setup slack at SS
     - +34.3 ps
     - +14.6 ps
   * - Worst hold slack at FF
     - +9.9 ps
     - +10.7 ps

The clock report fails on every layout before this one, so its failure on a bad tree has been seen. The SS slew of 59.7 ps is within 0.3 ps of the bar, so a later change near ``u_meter.u_gate_m*`` must be checked with ``make clock-report``.
