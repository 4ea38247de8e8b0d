Run 19: whole-die DRC window by window
======================================

Sign-off's DRC reads 38 of the die's 190 windows in a run and does not name them, and the whole-die run of the platform's deck in run 16 did not finish. Run 19 reads every window of 10 um with the same deck, one clip per window, and judges the markers inside each window against the rules that sign-off counts as stock (``make drc-die``, ``make drc-die-eco`` and ``make drc-die-compact``, ``checks/drc_tiles.py``). The base and early-release layouts are those of run 16, unchanged (``twm.gds`` SHA-256 ``5af4c2e2...`` for the base and ``19b93e02...`` for the early release), whose DEFs runs 17, 18, 23 and 24 rebuilt byte for byte. The compact derivative's GDS was merged at commit aa4cef9 from the final DEF that runs 20 to 22 signed off (SHA-256 ``9b596102...``); it ran at commit 4a3cd5d, with the check as committed there. The base and early-release runs used the same script before its last change, which adds only the check of the widest active polygon. How the clips are cut and why a margin of 2 um suffices for every rule of the deck is set out in Project checks, section Whole-die DRC.

All three layouts pass. Every window was read, no clip failed, and every marker inside its own window lies in a stock rule.

.. list-table::
   :header-rows: 1

   * - Layout
     - Windows read
     - Clips failed
     - Markers
     - Judged markers
     - Wall time (cut, deck, judge)
     - Result
   * - base
     - 190 of 190
     - 0
     - 133,530 in 15 rules
     - 0
     - 26 min 4 s (109 s, 1,449 s, 5 s)
     - pass
   * - early release
     - 190 of 190
     - 0
     - 133,828 in 15 rules
     - 0
     - 26 min 22 s (93 s, 1,482 s, 6 s)
     - pass
   * - compact derivative
     - 162 of 162
     - 0
     - 123,590 in 16 rules
     - 0
     - 23 min 9 s (75 s, 1,306 s, 7 s), beside a sign-off run
     - pass

The deck ran six clips at a time, each flat on one thread. A clip took 95.5 s at most (98.5 s for the early release) and at most 486 MB. Each clip's time, memory and markers are in ``build/drc_die/REVISION/windows_read.tsv``, with one row per window.

Markers by rule
---------------

A marker on the edge between two windows is counted once.

.. list-table::
   :header-rows: 1

   * - Rule
     - Base
     - Early release
     - Compact derivative
   * - ``GATE.ACTIVE.S.4``
     - 0
     - 0
     - 2
   * - ``GATE.S.1``
     - 88
     - 110
     - 143
   * - ``LIG.LISD.S.7``
     - 2,312
     - 2,312
     - 2,312
   * - ``LIG.S.4-5``
     - 8,884
     - 8,891
     - 8,884
   * - ``M1.S.2``
     - 8,904
     - 8,911
     - 8,904
   * - ``M4.S.3``
     - 47
     - 48
     - 33
   * - ``M4.S.4``
     - 17
     - 18
     - 13
   * - ``M4.S.5``
     - 2,422
     - 2,492
     - 2,640
   * - ``M5.S.5``
     - 642
     - 652
     - 674
   * - ``V0.S.1``
     - 619
     - 619
     - 619
   * - ``V1.S.4``
     - 12
     - 12
     - 12
   * - ``V2.M3.AUX.2``
     - 8,705
     - 8,705
     - 7,352
   * - ``V4.M5.AUX.2``
     - 26,210
     - 26,210
     - 23,504
   * - ``V5.M6.AUX.2``
     - 16,001
     - 16,181
     - 16,530
   * - ``V6.M7.AUX.2``
     - 16,184
     - 16,184
     - 14,336
   * - ``V7.M8.AUX.2``
     - 42,483
     - 42,483
     - 37,632
   * - judged (not stock)
     - 0
     - 0
     - 0


The stock list was read from the 12 folders of run 16 and from the sign-off folders of the compact derivative then in ``build/signoff``, 16 rules in all. The one rule that only the derivative's sign-off runs count as stock (``GATE.ACTIVE.S.4``) has no marker in the base and early-release layouts, and 2 in the derivative, which sign-off's own draws of the derivative found and counted as stock too. The two layouts differ by 604 markers, most of them in windows ``x13_y04`` and ``x10_y05``.

Every marker of the six sign-off draws of run 16 is in the whole-die list, with the same rule and the same box to within 1 nm (29,178 of 29,178 for the base default draw, and likewise for every other draw of both revisions). Together the six draws held 96,566 different markers of the base layout and 97,485 of the early release, about 72% of what the whole die holds.

The base run ended with::

   drc-tiles: windows read 190 of 190, table in build/drc_die/base/windows_read.tsv
   drc-tiles: 133530 markers in 15 rules, 0 of them judged
   drc-tiles: time: cut 109 s, deck 1449 s, judge 5 s
   drc-tiles: pass, every window read and every marker in a stock rule

Cause and fix
-------------

The first two clips ran into the runner's limit, then 600 s. The deck log of ``x09_y04`` showed 296 s on one enclosure check of ``V1.M1.EN.1``, over 141,045 V1 cuts in a window that holds about 19,000. The rail vias between M1 and M2 are single cells up to 184.68 um long with up to 5,130 cuts, and the clip had kept every such instance whole. The cutter now keeps only instances up to the margin in size as whole instances, and cuts the larger ones down to the shapes that touch the enlarged window. The same clip then ran in 48 s. The limit is now 300 s. The runs above were made with 600 s, and their slowest clip took 98.5 s.

The window counts of three trial windows then changed with the margin (526, 626 and 350 markers at 2 um, against 523, 623 and 352 at 4 um), all in ``V5.M6.AUX.2``. In flat mode the deck files a marker on a shape of a subcell once, under a single placement of that cell, so a via cell placed many times in a clip gave its marker at only one of its placements, which could lie in the margin. The clips are now written flat, and the judgement fails on any marker under a subcell. With flat clips the three windows gave the same 2,112 markers at margins of 2 and 4 um.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - deck over the whole die in its own hierarchical mode (run 16)
     - stopped after 73 minutes on ``ACTIVE.LUP.1`` at 20.7 GB
   * - deck flat in tiles of 10 um on four threads (run 16)
     - stopped after 35 minutes on ``GATE.AUX.2``
   * - one clip per window with whole rail vias
     - 600 s limit reached on ``V1.M1.EN.1``
   * - one flat clip per window, rail vias cut to the margin
     - 26 minutes a layout, 486 MB per clip, every window read

Failing case
------------

``make drc-die-fails`` plants two M2 wires whose corners are 14.1 nm apart in window ``x09_y04`` of the base layout and runs the same steps on that one clip::

   drc_spacing: M2 wire (91.200 41.200; 91.600 41.218)
   drc_spacing: M2 wire (91.610 41.228; 92.010 41.246)
   drc-tiles: JUDGED M2.S.6                       1 markers
   drc-tiles: judged M2.S.6 at (91.5928 41.2108; 91.6173 41.2353) in window x09_y04
   drc-tiles: FAIL, 1 markers in rules that sign-off judges: M2.S.6
   drc-die-fails: pass, the planted M2.S.6 marker failed the judgement

The first planted error was two parallel M2 wires 400 nm long and 10 nm apart. The deck gave no marker for it in the clip, and none for it or for two wires 10 nm apart tip to tip in a small layout of their own. Each of its M2 spacing rules (``M2.S.1`` to ``M2.S.5``) drops a marker that touches an edge of the excluded length, and the ends or sides of plain wires touch every such marker. Only the corner-to-corner rule ``M2.S.6`` fired, so that is the error planted.

Not checked
-----------

The macros are empty cells in the GDS, so no window reads anything inside them. The stock markers are not judged, as in sign-off. ``ACTIVE.LUP.1`` is judged per clip with the nearest tap cell, which is no weaker than the deck over the whole die for the devices in a window (the farthest nearest tap is 8.9 um from its window). ``GATE.AUX.2`` is judged per clip, and a clip would miss a gate ring that reaches beyond the margin. The cells draw gate only as vertical stripes on one pitch, which cannot form a ring. The deck's M2 spacing rules miss parallel and tip-to-tip errors, as the failing case shows, and the rules of M1 and M3 are written the same way. This run inherits that gap from the deck. The deck's grid and angle section is off as shipped and was not run.
