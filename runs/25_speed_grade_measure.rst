Run 25: the base's final layout timed at 1.0 GHz
================================================

Before any change for the speed grade ``twm_1g``, the base revision's final layout of release 1.2 (run 23, commit aa4cef9, DEF sha256 76b61edc...) was timed at the grade's clock, with nothing rebuilt. The command was ``make LEVEL=1g timing-groups TIMING_FROM=build/flow/final`` at commit d14a05e: one session at SS (0.63 V, 100 C) in ``func``, with the grade's functional constraints (``clk`` at 1,000 ps, 33 ps setup uncertainty, 5% OCV), the routed layout's own extraction, propagated clocks, scan flops and clock gates in place. The report lists the worst setup path of each group named in the grade's settings file.

Worst path by group
-------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Slack at 1.0 ns
     - Worst path
     - Full adders and majority cells on it
   * - Wait product (deficit times inverse rate)
     - -67.8 ps
     - ``u_meter.m6_tokens_negated[0]`` to ``u_meter.u_wait.product_high[28]``
     - 7 cells, 243.4 ps
   * - Refill product (elapsed time times rate)
     - -42.3 ps
     - ``u_meter.m3_rate[3]`` to ``u_meter.u_refill.product_low[31]``
     - 12 cells, 404.7 ps
   * - Token clamp (burst and length limits)
     - -95.6 ps
     - ``u_meter.m4_length_scaled[0]`` to ``u_meter.m5_clamp_negated[25]``
     - 2 cells, 142.2 ps
   * - Token loop (back-to-back descriptors of one flow)
     - -37.6 ps
     - ``u_meter.m4_tokens[0]`` to ``u_meter.m5_own_tokens[27]``
     - 18 cells, 570.4 ps
   * - Bucket macros into the elapsed-time subtraction
     - -38.4 ps
     - ``u_meter.u_bucket_ram0.u_macro/rdata_out[26]`` to ``u_meter.m3_elapsed[19]``
     - 17 cells, 482.7 ps
   * - Due-slot search
     - +13.2 ps
     - ``u_calendar.clear_current`` to ``u_calendar.drain_slot[1]``
     - none
   * - Drain loop
     - +272.2 ps
     - ``u_calendar.walk_select[1]`` to the next-pointer macro's ``raddr_in[0]``
     - none
   * - Input ports
     - +50.1 ps
     - ``desc_valid`` to ``u_ingress.ready_q``
     - none
   * - Output ports
     - +52.3 ps
     - ``u_rst_sync_core.stage2_q`` to ``desc_ready``
     - none

Worst setup slack -95.6 ps, TNS -10,406.9 ps, hold at SS +29.1 ps. The report failed, as it must on this layout: the due-slot search has 13.2 ps, 46.8 ps short of its 60 ps reserve (``TIMING FAIL: the due-slot search has 13.2 ps, less than its reserve of 60 ps``).

Reading
-------

* Every group in the meter misses, and each worst path but the clamp's runs through a chain of full-adder cells (FAx1, with a few MAJx2): 243 to 570 ps of one path. These are ripple carries that synthesis chose at 1,111 ps, where its estimate gave the paths a few picoseconds of slack. The clamp's worst path has only two adder cells, then 16 levels of AO and OA gates that form a carry chain (717 ps from the second adder to the register).
* On the clamp's path the launching register's clock arrives 47.7 ps after the capturing one's (285.8 against 238.1 ps), which the reconvergence credit of 22.2 ps only partly gives back.
* The due-slot search has 13.2 ps, which is about what the timing budget expected (124 ps at 1,111 ps less 111 ps). Nothing on it is arithmetic; its layout constraint must move to the new period less 60 ps, or repair never works on it.
* The drain loop and the ports keep room.

The largest lever is therefore the form of the additions, which synthesis chooses from the clock: the first attempt synthesizes at 1.0 ns.
