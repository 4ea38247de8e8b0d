Run 08: slew on the scan-enable tree
====================================

Run 07 failed sign-off's electrical check on 13 pins at SS, in both modes::

   fail slew/func/SS: 13 pins over; worst rebuffer4403/A 0.3591 ns (at most 0.32), rebuffer315/A 0.3591 ns (at most 0.32)

Run 08 first gave the repair stage on the routed database a 20% slew margin. The whole sign-off run on that layout failed on the same 13 pins with the same figures, so the repair had not seen the net at all. Reading the net in the flow's own timer explained why::

   probe rebuffer315/A slew_max 20.131342
   Net net314  Pin capacitance: 13.02-18.09
    rebuffer314/Y output (INVx1_ASAP7_75t_R)  and 12 inverter inputs

An INVx1 driving 18 fF cannot switch in 20 ps. Tracing the drivers back from ``net314`` leads through four repair inverters to the ``scan_en`` port. Case analysis holds ``scan_en`` and ``test_mode`` constant in each mode, so the flow's timer propagates no transition on their trees and every repair passes them by, while sign-off holds those nets to Liberty's limit. The nets do switch on a tester, before and after every shift.

The repair stage now lifts the case analysis on the two test inputs while it repairs slew and load, grows any buffer or inverter whose loads stay above 256 ps (Liberty's 320 ps less 20%), and sets the case analysis again before it repairs setup and hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08, margin alone
   * - Pins over the slew limit (sign-off, SS)
     - 13, worst 359 ps
     - 13, worst 359 ps
   * - Setup slack, worst mode at SS
     - +2.3 ps
     - unchanged

The layout with the case analysis lifted is run 09.
