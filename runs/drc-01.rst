drc-01: DRC draws on both GDS
=============================

The sign-off deck checks 82 of the die's 408 windows of about 10 um a run,
drawn by seed. Further draws were run on both GDS of release 1.0.1, which
are those of release 1.0, each in a folder of its own::

  signoff run signoff/nautical_cc.toml --only drc --seed N -j 3 --out build/signoff/drc-seedN
  signoff run signoff/nautical_cc_eco.toml --only drc --seed N -j 3 --out build/signoff/drc-eco-seedN

Two to five draws ran side by side with three cores each, beside the
release runs, for about 18 minutes a draw. ``flow/drc_windows.py`` counted
the windows checked at least once after each draw, from the window files
that each run leaves.

Results
-------

Every draw that finished passed, with no marker outside the rules that stock
blocks also break (61,596 to 67,490 such markers a draw, not judged).

.. list-table::
   :header-rows: 1

   * - GDS
     - draws passed
     - seeds
     - windows checked
   * - frozen
     - 24
     - default, 2 to 19, 46 to 48, 81, 82
     - 362 of 408
   * - ECO
     - 18
     - default, 2 to 14, 41, 42, 81, 82
     - 347 of 408

Coverage after each frozen draw, in the order above: 82, 141, 190, 220,
256, 276, 290, 298, 308, 314, 317, 327, 334, 337, 342, 347, 352, 353, 357,
359, 359, 360, 362 and 362. After each ECO draw: 82, 141, 187, 216, 252,
271, 287, 297, 306, 313, 315, 326, 333, 337, 341, 344, 347 and 347. One
seed draws nearly the same windows on both GDS, so the ECO's coverage
follows the frozen one's for the same seeds.

The draws stopped short of every window. Each new draw added fewer windows
(two or none in the last four frozen draws), because a draw is random and
most of its windows had been checked before. At that rate the last 46
frozen and 61 ECO windows would take about 20 more draws each. The draws
also stopped when the disk filled: every draw leaves its 82 window files
(about 800 MB), and four draws running then (frozen seeds 20 and 83, ECO
seeds 15 and 43) ended with an empty report, so they count as not run. The
queued draws after them failed at once, and none was started again within
the session. No marker was found, so there was nothing to fix.

The window counter used to stop on a window without M3 (frozen seed 17,
over a register file). It now places a window by M5 or M4 where M3 is
missing, and by M2 or M6 where M4 is, and it still fails on a window with
none of them (``drc_windows: no M2 to M6 wires to place ...``, exit 1, on a
copy of that window with M2 to M6 removed) and on a folder without windows.

Not checked: 46 windows of the frozen GDS and 61 of the ECO's.
