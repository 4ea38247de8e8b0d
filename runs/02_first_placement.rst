Run 02: first placement of the full design
==========================================

The RTL of commit 91cee4e went through synthesis, the floorplan, the scan swap, global placement, scan stitching and detailed placement at 900 MHz. Timing was read at the slow corner with ideal clocks, placement parasitics, 5% derates (10% on the macros), 33 ps of setup uncertainty, scan flops and clock gates in.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Die
     - 186.84 x 93.42 um (2:1), core 184.68 x 91.26 um
   * - Utilization
     - 49.8% at the floorplan, 55.4% placed
   * - Placed cells
     - 33,710 (taps and end caps apart), SLVT 6.3%
   * - Worst setup slack at SS
     - +17.5 ps, TNS 0
   * - Worst hold slack at FF
     - -9.7 ps (no hold repair before the clock tree)
   * - Due-slot search
     - +93.3 ps
   * - Drain loop
     - +354.8 ps
   * - Token loop
     - +95.0 ps
   * - Scan
     - 8 chains of 1,098 flops on ``clk``, 1 chain of 81 on ``hclk``

The worst paths are all in the meter's multiplier stages::

   17.5  37 cells  u_meter.u_wait.product_high[10] -> u_meter.m8_wait_tick[16]
   18.2  29 cells  u_meter.m3_rate[16] -> u_meter.u_refill.product_high[31]
   30.2  30 cells  u_meter.u_bucket_ram1.u_macro -> u_meter.m3_elapsed[19]

The M8 wait tick (round-up, add and saturate in one cycle) and the bucket read into the elapsed-tick subtract are the candidates for an RTL change if the clock tree costs more than the margin. The due-slot search keeps more than the 60 ps that the later change needs. The layout picture is ``twm_placed.png`` and the path excerpt ``twm_placed_paths.txt``. Nothing past placement was run here: no clock tree, no routing, no hold repair.
