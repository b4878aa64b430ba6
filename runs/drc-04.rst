drc-04: DRC draws on the grade and the released GDS
===================================================

The draws ran with ``make drc-draw DRC_CONFIG=... DRC_SEED=N`` on three
cores each, beside the release runs of *signoff-07* and after them, and took
11 to 26 minutes each. The build folder of the earlier draws (*drc-03*) did
not survive a change of machine, and their window lists went with it, so
their windows cannot be united with new ones. Each draw's list of windows
(column and row on the deck's grid of about 10 um) is now committed in
``runs/drc-windows``, and the coverage below counts those lists alone. The
default draws are those of the whole runs, listed with ``make drc-default``:
the grade's from *grade-01*, the others from the release clones of
*signoff-07*. The released draws ran on the working checkout's databases,
whose netlists and DEFs equal the releases'.

Two draws were stopped before they finished and are not counted: the grade's
seed 3 and the frozen seed 13 the first time, to keep memory for the release
runs, and both were run again later. The grade's seed 8 was stopped at the
end of the session and is not counted.

Results
-------

Every counted draw passed, with no marker outside the 14 rules that stock
blocks also break.

.. list-table::
   :header-rows: 1

   * - GDS
     - draws passed
     - seeds
     - windows in the committed lists
     - earlier draws (*drc-03*)
   * - 1,200 MHz grade
     - 7
     - default, 2 to 7
     - 268 of 384
     -
   * - 2.0 frozen
     - 4
     - default, 13 to 15
     - 214 of 384
     - 304 of 384 over 12 draws
   * - 2.0 ECO
     - 6
     - default, 11 to 15
     - 258 of 384
     - 291 of 384 over 10 draws
   * - four-lane derivative
     - 4
     - default, 7 to 9
     - 233 of 442
     - 296 of 442 over 6 draws

The grade's coverage after each draw was 77, 134, 179, 210, 236, 256 and
268. The grade's default draw and the frozen one picked different windows on
the same 24 by 16 grid, so a seed does not fix the windows alone.

Not checked: 116 of the grade's windows. For the released GDS the union of
the earlier and the new draws is unknown; the new lists alone leave 170
windows of the frozen GDS, 126 of the ECO's and 209 of the derivative's
unchecked.
