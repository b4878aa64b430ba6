drc-02: DRC draws on both 2.0 GDS
=================================

The sign-off deck checks a fifth of the die's windows of about 10 um a run,
drawn by seed: 77 of 384 on the 2.0 die (24 columns and 16 rows). Further
draws run on both GDS of release 2.0, each in a folder of its own, with
``make drc-draw DRC_SEED=N`` and ``make drc-draw DRC_CONFIG=nautical_cc_eco
DRC_SEED=N``. The rule runs the deck with three cores, counts the windows
that every draw of that GDS has checked (``flow/drc_windows.py``, which keeps
each draw's windows in ``drc/windows.txt``) and then deletes the new draw's
window files, about 700 MB a draw, so the disk cannot fill. The default draw
of each whole sign-off run counts as a draw.

Results
-------

Every draw that finished passed, with no marker outside the rules that stock
blocks also break (61,372 such markers in the frozen default draw, not
judged). A draw took 14 to 16 minutes.

.. list-table::
   :header-rows: 1

   * - GDS
     - draws passed
     - seeds
     - windows checked
   * - frozen
     - 10
     - default, 2 to 10
     - 295 of 384
   * - ECO
     - 6
     - default, 2 to 6
     - 252 of 384

Coverage after each frozen draw, in the order above: 77, 133, 181, 208, 235,
253, 266, 278, 289 and 295. After each ECO draw: 77, 134, 179, 208, 235 and
252. The frozen draws of seeds 2 to 7 ran before the release runs, and the
others beside them.

Each draw adds fewer new windows than the one before, because a draw is
random and more of its windows have been checked already.

Not checked: 89 windows of the frozen GDS and 132 of the ECO's. The last
frozen draws added 12, 11 and 6 windows, so about 15 more draws each would be
needed to reach every window, and the session ended before that. A draw still
running when this record was written is not counted.
