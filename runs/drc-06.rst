drc-06: DRC draws toward every window of the released GDS
=========================================================

Before the first draw, ``make check-release-2.0``, ``check-release-2.1``,
``check-release-2.2`` and ``check-release-2.3`` exited 0 on the working build,
whose netlists and routed DEFs therefore equal their releases', and every
draw below read the GDS of that build: each draw's report names the same
GDS (SHA-256 683a3512... frozen, f5a407b3... ECO, 76aa6a45... derivative).
The draws ran with ``make drc-draw DRC_CONFIG=... DRC_SEED=N`` on three cores
each, up to five side by side, with seeds from 21 up that no committed list
had used, beside the model work of *models-03* and the release runs of
*signoff-09*. A draw took 11 to 15 minutes. Each draw's window list is
committed in ``runs/drc-windows`` as it passed, and ``flow/drc_windows.py``
counts the lists and now names the windows that none has checked, by row
and column from the die's lower left corner.

Every counted draw passed with ``drc_violations`` 0; no draw reported a
marker. Seeds 16 to 20 were started on the derivative and the grade and
stopped within a minute to take the acceptance GDS first, and seeds 46 and 48
(frozen) were stopped by a scheduler restart; they have no list and are not
counted. Fewer draws ran while two release runs needed the memory, and none
beside the last release runs and the CI run.

Coverage
--------

The acceptance GDS were drawn first. After 18 new draws of the frozen GDS
and 32 of the ECO GDS, their last ten draws each added two windows or fewer.
The deck does not draw the windows evenly: over the committed lists, a
window in the register-file rows (rows 0 to 2 and 13 to 15 of the 24 x 16
windows) was drawn 3.6 times on average on the frozen GDS and 4.1 times on
the ECO GDS, against 8.4 and 9.7 times in rows 3 to 12, and the die's corner
windows least of all. At that rate no GDS could be covered in full in the
machine time of this release, so the unchecked windows are listed below and
counted in the README.

.. list-table::
   :header-rows: 1

   * - GDS
     - committed lists
     - seeds
     - windows checked
   * - 2.0 frozen
     - 33 (18 new)
     - default, 2 to 15, 25, 28, 31, 32, 34, 36, 38, 40, 42, 44, 53, 55, 57, 59, 65, 66, 67, 72
     - 346 of 384
   * - 2.0 ECO
     - 38 (32 new)
     - default, 11 to 15, 21, 22, 23, 24, 26, 27, 29, 30, 33, 35, 37, 39, 41, 43, 45, 47, 49, 50, 54, 56, 58, 60, 61, 62, 63, 64, 68, 69, 70, 71, 73, 74
     - 345 of 384
   * - 2.3 tall outline
     - 9 (0 new)
     - default, 2 to 9
     - 284 of 384
   * - 2.2 grade
     - 7 (0 new)
     - default, 2 to 7
     - 268 of 384
   * - 2.1 derivative
     - 6 (2 new)
     - default, 7 to 9, 51, 52
     - 280 of 442

Unchecked windows
-----------------

Each line gives a row of windows from the south (row 0) and the columns
from the west (column 0) that no clean draw has checked.

2.0 frozen: 38 of 384 windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- row 0: columns 0 3 8 9 20 21 23
- row 1: columns 23
- row 2: columns 0 2 10 23
- row 3: columns 0
- row 12: columns 1
- row 13: columns 0 8 14 22 23
- row 14: columns 0 1 8 9 14 21 22 23
- row 15: columns 0 2 7 8 9 10 11 15 21 22 23

2.0 ECO: 39 of 384 windows
~~~~~~~~~~~~~~~~~~~~~~~~~~

- row 0: columns 0 1 3 8 9 21 22 23
- row 1: columns 0 15 21
- row 2: columns 14 21
- row 3: columns 0
- row 12: columns 0
- row 13: columns 0 2 7 9 14 16 23
- row 14: columns 0 1 2 7 8 9 14 16 22 23
- row 15: columns 0 3 7 10 16 21 23

2.3 tall outline: 100 of 384 windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- row 0: columns 0 3 4 5 7 13 15
- row 1: columns 0 2 10 13 14 15
- row 2: columns 0 1 2 13 14 15
- row 3: columns 10 12 15
- row 4: columns 2 5 9
- row 5: columns 6
- row 6: columns 0 14
- row 7: columns 0 1 2 14 15
- row 8: columns 0 1 13 15
- row 9: columns 0 1 8 11 13 14 15
- row 10: columns 8 15
- row 11: columns 1 5
- row 12: columns 2 9 13
- row 13: columns 1 15
- row 14: columns 0 1 2 12 14 15
- row 15: columns 0 1 2 5 6 13 14 15
- row 16: columns 0 2 3 5 15
- row 18: columns 3 5 10
- row 19: columns 0 4 9
- row 20: columns 0 13 15
- row 21: columns 0 1 10 13 15
- row 22: columns 0 1 2 13 15
- row 23: columns 0 1 2 3 4 7 8 13 15

2.2 grade: 116 of 384 windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- row 0: columns 0 3 5 7 8 9 10 18 19 20 21 22 23
- row 1: columns 0 2 8 9 10 14 20 21 23
- row 2: columns 0 1 2 7 8 9 10 15 21 22 23
- row 3: columns 0 1 2 12 20 21 23
- row 4: columns 5 9 11 23
- row 5: columns 19
- row 6: columns 14 19
- row 7: columns 23
- row 8: columns 17 20
- row 9: columns 8 11 12 19 23
- row 10: columns 4 8 11 15 16 17 23
- row 11: columns 0 1 4 5 6 22 23
- row 12: columns 0 2 9 13 14 17 22 23
- row 13: columns 0 1 7 8 9 10 14 15 16 21 22 23
- row 14: columns 0 1 2 7 8 9 11 14 15 21 22 23
- row 15: columns 0 1 2 5 6 7 8 9 13 14 15 16 21 22 23

2.1 derivative: 162 of 442 windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- row 0: columns 0 3 5 7 8 9 10 13 15 16 17 20 21 22 23 24 25
- row 1: columns 2 3 7 8 9 10 11 15 17 22 23 24 25
- row 2: columns 0 1 2 4 6 7 8 9 10 14 15 16 17 23 24 25
- row 3: columns 0 2 11 12 16 18 19 25
- row 4: columns 2 5 9 12 16 19 20 22
- row 5: columns 2 7 19
- row 6: columns 3 14 16 18 20 23
- row 7: columns 0 14 20 25
- row 8: columns 3 9 12 16 17
- row 9: columns 0 1 3 7 10 11 14 19 20 22 23 25
- row 10: columns 3 8 13 19
- row 11: columns 0 1 8 15 25
- row 12: columns 0 4 17 22 25
- row 13: columns 0 1 2 7 15 17 25
- row 14: columns 0 1 2 5 8 9 10 12 15 17 18 22 23 24 25
- row 15: columns 1 2 3 7 8 9 10 13 15 16 17 23 25
- row 16: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 14 15 17 21 22 23 24 25
