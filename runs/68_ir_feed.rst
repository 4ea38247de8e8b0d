Run 68: static drop from the chip's bump points
================================================

Sign-off had fed each rail over the full length of every M9 strap since the M8 and M9 straps were doubled, and every level took that from the base's configuration. Such a feed drops little on any grid. The configurations now feed each rail at one point every 21.6 um across the block at mid-height, on its M9 straps, which are the first configuration's nine points a rail in the base's die. Each trial below ran ``signoff run ... --only ir`` with that feed.

Old grid
--------

The release 1.7 base layout (commit 6a15678, rebuilt at 8 threads, M8 and M9 straps 1.6 um wide at 10.8 um per rail), fed at the nine points:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 401 s
           fail drop/VDD: 5.733 % (at most 3), 40.1 mV at u_calendar.u_park.u_free_ram.u_macro (66.172, 25.584)
           fail drop/VSS: 4.2036 % (at most 3), 29.4 mV at macro_clkbuf4483 (95.148, 83.7)

The drop map had at least 15 mV on ``VDD`` at every cell, even beside the feed row, so the top straps' spread from the points, not the lower layers, set it. Sign-off gives M8 and M9 0.401 ohm a square, so a 1.6 um strap has 0.25 ohm per um.

Denser top straps
-----------------

M8 and M9 carry no signals. The kit allows at most 2.0 um of width there and wants 1.0 um between straps of 1.0 um or more, so 1.7 um straps at 5.4 um per rail are the densest that divide the feed's 21.6 um (a 2.7 um pitch needs straps under 1.0 um and fails pdngen's pitch check at 2.98 um). On the same base RTL the base dropped 2.78% on ``VDD`` and 2.54% on ``VSS``.

M8 straps and the feed row
--------------------------

The feed points on ``VDD`` and ``VSS`` lie on one row, and the M8 straps of the two rails alternate every 2.7 um, so the row cannot sit on a strap of each. Sign-off feeds each point as a square of the strap's width, and the vias between M9 and M8 under that square carry its current. A point whose square misses its own rail's M8 strap adds about 0.5%. The trial layouts below were built in scratch checkouts at 4 threads, with the repaired RTL for the first row and the base RTL of 6a15678 for the others, and each figure is ``VDD``, ``VSS``.

.. list-table::
   :header-rows: 1

   * - M8 strap centres from the feed row
     - Base
     - Speed grade
     - Compact
     - Register-file derivative
   * - ``VDD`` 1.13 um below, ``VSS`` 1.57 um above (compact: ``VSS`` 0.19 um below, ``VDD`` 2.51 um above)
     - 2.77%, 2.52%
     - 3.02%, 2.65%
     - 3.63%, 2.64%
     -
   * - ``VDD`` 0.85 um below, ``VSS`` 1.85 um above
     -
     - 2.87%, 3.25%
     - 2.64%, 2.86%
     -
   * - ``VDD`` 0.5 um above, ``VSS`` 2.2 um below
     -
     - 2.81%, 4.06%
     - 2.69%, 3.93%
     -
   * - ``VDD`` 1.0 um below, ``VSS`` 1.7 um above
     - 2.78%, 3.11%
     - 2.92%, 3.24%
     - 2.67%, 2.88%
     - 2.58%, 2.82%

``VSS`` rises once its square no longer overlaps its M8 strap (1.7 um or more), and ``VDD`` drops more than ``VSS`` at equal distance. The grid step therefore centres a ``VDD`` M8 strap 1.2 um below the row and a ``VSS`` strap 1.5 um above it (``flow(feed_vdd_below)``), which gives both squares an overlap, ``VDD`` the larger. The same feed and grid serve every level; each level's sign-off run gives its figure.

The speed grade's worse rail was above the limit in every placement tried, by 0.02% at best.

Not tried: wider M7 straps, which carry the pass-through bus's tracks, and any feed beyond the points above.
