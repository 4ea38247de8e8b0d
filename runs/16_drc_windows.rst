Run 16: DRC on further window draws of both revisions
=====================================================

The die of ``twm`` is 186.84 by 93.42 um, which the sign-off command splits into 190 windows of 10 um. Its DRC reads 38 of them in each run and draws which from its seed, so every earlier sign-off of both revisions checked about a fifth of the layout. Run 16 repeated the DRC alone on the released layouts with five more seeds, to read as many of the remaining windows as the draws reach. Neither layout was rebuilt or changed. The reports of every run give the same input hashes (``twm.gds`` SHA-256 ``5af4c2e2...`` for the base and ``19b93e02...`` for the early release).

The two default draws ran at commit 8c69378, and seeds 1 to 5 at commit 45a2b3c. Nothing that the DRC reads changed between them. Commit 45a2b3c adds M8, M9 and their vias to the ``[frozen]`` table of the early-release configuration, which only the frozen check uses.

Windows read
------------

The reports do not say which windows a run read. ``report.json`` and the printed verdict give only the count (``note: the deck ran on 38 of the die's 190 windows; --seed draws others``), and ``-v`` prints nothing more. In the ``drc`` folder, the deck's script has no window coordinates, every deck log holds only ``DECK FINISHED``, and the command lines name the inputs ``window0.gds`` to ``window37.gds`` in every run. That numbering belongs to the run and not to a place on the die. The places in ``drc/violations.txt`` are those of markers, not of windows. No window was inferred from any of these.

You therefore cannot tell from this run how many of the 190 windows were read at least once, or which were never read. What was run instead is six draws of each revision (the default and seeds 1 to 5), 228 window reads per revision. Further seeds were not run, because no number of them would show when every window has been read.

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows read
     - Windows added
     - Cumulative
   * - default
     - 38 of 190, not named
     - not known
     - not known
   * - 1 to 5
     - 38 of 190 each, not named
     - not known
     - not known

The table holds for both revisions. Windows never read: not known.

Results
-------

Every run passed, with no judged marker. Each run also passed ``gds/wires`` and ``gds/cells`` (the GDS matches the database). The stock markers are those of rules that stock ASAP7 blocks break too. The command does not judge them, and they are listed for comparison only.

.. list-table::
   :header-rows: 1

   * - Seed
     - Base DRC
     - Base stock markers
     - Early release DRC
     - Early release stock markers
     - DRC time, base / early release
   * - default
     - PASS, 0 markers
     - 29,178 in 14 rules
     - PASS, 0 markers
     - 29,228 in 14 rules
     - 370 / 366 s
   * - 1
     - PASS, 0 markers
     - 28,093 in 15 rules
     - PASS, 0 markers
     - 28,118 in 15 rules
     - 326 / 336 s
   * - 2
     - PASS, 0 markers
     - 28,371 in 14 rules
     - PASS, 0 markers
     - 28,436 in 14 rules
     - 393 / 392 s
   * - 3
     - PASS, 0 markers
     - 30,860 in 15 rules
     - PASS, 0 markers
     - 30,940 in 15 rules
     - 406 / 417 s
   * - 4
     - PASS, 0 markers
     - 29,191 in 15 rules
     - PASS, 0 markers
     - 29,227 in 15 rules
     - 376 / 375 s
   * - 5
     - PASS, 0 markers
     - 27,590 in 14 rules
     - PASS, 0 markers
     - 27,644 in 14 rules
     - 349 / 348 s

The stock rules seen vary a little with the draw. ``V1.S.4`` appears in seeds 1 to 4 and ``GATE.S.1`` in every draw but seed 2. Because no judged marker appeared, there is nothing to diagnose or fix. The stock counts differ from seed to seed, which shows that the draws differ, but not by how many windows.

A typical run prints::

   PASS  drc          3 of 3 items passed, 370 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 38 of the die's 190 windows; --seed draws others
           note: 29178 markers lie in 14 rules that stock blocks break too, and are not judged

Commands
--------

Each run wrote its own folder under ``build/drc_windows``, two runs at a time::

   signoff run signoff/twm.toml --only drc -j 4 --out build/drc_windows/base_default
   signoff run signoff/twm_eco.toml -D eco=build/eco --only drc -j 4 --out build/drc_windows/eco_default
   signoff run signoff/twm.toml --only drc --seed N -j 4 -v --out build/drc_windows/base_N
   signoff run signoff/twm_eco.toml -D eco=build/eco --only drc --seed N -j 4 -v --out build/drc_windows/eco_N

A run took 5 min 27 s to 6 min 58 s of wall time with another run beside it. The sign-off process peaked at 1.8 GB resident and each of its four deck processes at about 0.44 GB, so two runs together used about 5 GB.

``flow/drc_windows.py`` prints the table above from these folders. With no argument it reads every ``REVISION_SEED`` folder in ``build/drc_windows``. It reads only the command's reports, prints the window columns as not reported, and exits with 1 on a report that it cannot parse or in which the DRC did not run. On an empty and on a truncated ``report.json`` in a scratch folder it stopped as it should::

   drc_windows: FAIL: build/drc_windows/scratch/base_98/report.json: cannot read the report (Expecting value: line 1 column 1 (char 0))
   drc_windows: FAIL: build/drc_windows/scratch/base_99/report.json: cannot read the report (Unterminated string starting at: line 52 column 14 (char 691))

The release 1.1 layouts of runs 17 and 18 are the ones read here. Their DEFs are byte-identical to those above, and their GDS files differ only in the stream's time stamps (KLayout's layout comparison finds the same cells and shapes).

Whole die
---------

Because the draws cannot show full coverage, ``make drc-die`` and ``make drc-die-eco`` run the platform's deck over the whole die and judge its markers against the rules that sign-off's runs count as stock (``checks/drc_die.py``, which ``make drc-die-fails`` shows failing on one M2 marker). Neither layout's whole-die run finished, so the stand-in gave no result. Both were started at commit a231f5f on the released layouts.

.. list-table::
   :header-rows: 1

   * - Deck mode
     - Where it stopped
     - Time and memory
   * - hierarchical, as the platform ships it (``make drc-die``, ``drc-die-eco``)
     - ``ACTIVE.LUP.1``, the latch-up rule that sizes active areas by 30 um, reached 10 minutes in
     - base: 73 more minutes on that rule with the resident size growing to 20.7 GB, then stopped; early release: stopped on the same rule to keep memory for the release runs
   * - flat, in tiles of 10 um on four threads (a run-time copy of the deck, since removed from the Makefile)
     - ``GATE.AUX.2``, which sizes the gate layer by 1 mm, so every tile reads the whole die
     - 35 minutes on that rule at about 2 GB, then stopped

No DRC has therefore read the whole die of either layout. Sign-off's own windows each take under a minute because the deck then runs flat on a 10 um clip.

Not checked
-----------

The coverage of the 190 windows is not known for either revision, so neither layout can be said to be clean outside the windows that were drawn. The sign-off command has no setting that reads every window, and the whole-die stand-in did not finish (see above). The macros remain black boxes, taken as their LEF pins, and the stock markers are not judged.
