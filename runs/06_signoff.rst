Run 06: whole sign-off runs and the last repairs
================================================

The whole sign-off was run three times, each with ``-j 4``, and took 17 to 32 minutes. The first run judged the layout of run 05, built from commit 55562c2. Every check of the layout, the decks and the timing passed, and the failures were all in the function group: the workload and round-robin runs of the testbench fail on the RTL, so gatesim, coverage, mutants, power, IR and the throughput goals have nothing to measure. The structure check also named 29 unread inputs (``ts_now[5:0]``, ``ts_now[47:26]`` and ``ahb_htrans[0]``), which the configuration now lists with their reasons.

The RTL changed twice while the runs were made (commits 07dacd6 and 2ada3af), and the flow was rebuilt from synthesis each time. The second whole run, on commit 07dacd6, failed on one path by less than a tenth of a picosecond::

   fail output_setup/shift/SS: -4.9e-05 ns (at least 0), hresetn to ahb_hreadyout; 1 of 701 endpoints miss

The repair stage had stopped at +1.2 ps in ``shift``, because a round was repeated only while slack was negative, and the sign-off extraction reads a few picoseconds differently. A round is now repeated while setup is below its 5 ps margin, and the second round reached +5.7 ps.

On commit 2ada3af the clock tree came out different, and the project's clock report failed at the inputs of 18 leaf buffers (worst 72.7 ps at SS against 60 ps). The repair stage now grows each clock driver whose loads see more than 55 ps by one size. That grew seven drivers but did not help the worst net, the root of the gated subtree ``_09625_``, which is a BUFx24 driving ten leaves over 100 um on 199 um of wire. Buffering the long clock nets after the tree was tried once and was taken back::

   clock: func ss clk slew 81.0 ps worst at clkbuf_leaf_1__09625_/A, 33 of 9443 pins over 60 ps
   clock: func ss clk insertion 229.5 to 309.8 ps, mean 281.8, skew 80.2 ps over 8797 registers

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05 layout
     - Commit 07dacd6
     - Commit 2ada3af
   * - Setup slack, worst mode at SS (sign-off)
     - +3.5 ps
     - -0.05 ps
     - +4.6 ps (``shift``), +40.5 ps (``func``)
   * - Hold slack, worst mode and corner (sign-off)
     - +10.4 ps
     - +5.1 ps
     - +9.8 ps
   * - Setup slack, ``func`` at SS (flow)
     - +14.6 ps
     - +46.6 ps
     - +34.2 ps
   * - Worst clock-tree pin slew at SS (flow)
     - 59.7 ps
     - 53.7 ps
     - 72.7 ps
   * - Router violations
     - 0
     - 0
     - 0
   * - Cell area (sign-off)
     - 6,299.5 um2
     - 6,230.3 um2
     - 6,348.9 um2

The third run, on commit 2ada3af, is the current state. The RTL fix of that commit made the testbench pass, so the function group passed too (admission 0.980 and release 0.990 per cycle, 98.7 mW). Everything but the static drop passed, and the only failures printed were pending rows that no longer fail, which have been removed::

   fail drop/VDD: 7.0939 % (at most 3), 49.7 mV at u_calendar.u_park.u_next_ram.u_macro (89.284, 25.584)
   fail drop/VSS: 5.3174 % (at most 3), 37.2 mV at macro_clkbuf4322 (95.148, 83.7)
   figures: ... cell_area_um2=6348.9 ... power_mw=98.658 period_ns=1.111 setup_slack_ns=0.004588 hold_slack_ns=0.009839

The supplies are fed at the middle of each M9 strap, one point per strap, which stands for one row of the chip's bumps. The drop was not analysed further, and no other feed pattern or grid was tried. It stands in the pending list with the clock report's slew miss. The run also wrote its figures to ``runs/signoff.csv``.

Two things were not checked. The DRC deck ran on 38 of the die's 190 windows, as sign-off draws them, and the macros are black boxes in DRC and LVS because the kit ships no layout for them.
