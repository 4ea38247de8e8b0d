Run 03: first clock tree and route
==================================

The placed design of run 02 went through the clock trees, global and detailed routing, fill and the GDS merge, and then through the sign-off timing and layout groups. The macros' clock pins were hung straight on the nearest register leaf, no port had a buffer of its own, and nothing was repaired after detailed routing.

The flow's own figures were good. The tree builder reported 22 ps of skew on ``clk``, the global route had no overflow, and the router ended with 0 violations after 19 s::

   [INFO CTS-0901]  Latency 233.0 - 255.5 ps, skew 22.4 ps, largest slew at a register 49.9 ps, wire 15858 um
   [INFO GRT-9011] Tightest area (108.3, 54.7) (110.6, 57.0) um: 98% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.
   timing: worst setup slack 28.1 ps, TNS 0.0 ps at ss; worst hold slack 5.1 ps at ff

Sign-off disagreed in four places::

   fail output_setup/shift/SS: -0.041766 ns (at least 0), hresetn to ahb_hreadyout
   fail slew/func/SS: 5 pins over; worst hold4003/Y 0.3473 ns (at most 0.32)
   fail port_buffers: 51 ports meet logic with no buffer or pad between: ahb_haddr[0], ...
   fail port_skew/func/SS/clk: 0.065501 ns (at most 0.05555), u_calendar.tick_q[5]$_DFF_P_/CLK at 0.2933, mean 0.2278
   fail slew/func/TT: 141.79 ps (at most 60), u_calendar.u_queue.data_q[5][42]$_DFFE_PP_/CLK; 208 of 8877 pins over

The shift miss is the reset bypass: with ``test_mode`` high, ``hresetn`` reaches ``ahb_hreadyout`` through three gates, and the 1 ns bound on the reset less the 900 ps output budget leaves 100 ps for the whole path. The flow repairs only in ``func``, so nothing had looked at it. The slew misses were at the outputs of hold buffers added after the tree, and only the extracted wires showed them. The clock misses came from the macros: a macro clock pin loads 25 fF, and the leaves that took them went to about 150 ps of slew, which also made their registers late.

The fixes were a buffer on every port before the tree (those of the pass-through ports kept in their bands), a repair stage on the routed database in each mode (run 04), and a buffer of its own for each macro clock (run 05).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - After runs 04 and 05
   * - Setup slack, ``shift`` at SS
     - -41.8 ps
     - see run 06
   * - Slew misses (Liberty limit)
     - 5 pins
     - 0
   * - Ports with no buffer
     - 51
     - 0
   * - Clock-pin slew at TT
     - 141.8 ps
     - 51.1 ps
   * - Port registers from the mean at SS
     - 65.5 ps
     - 13.7 ps

The layout group passed placement, grid, macros and routing. Power and IR could not run, because the sustained workload fails on the final netlist (``descriptor 12030 of flow 66 ... left at 16205, tick 4773580, before its final tick 4773581``). The GDS was checked by drc and lvs in a separate run, which both passed on 38 of the 190 windows.
