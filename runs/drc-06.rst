drc-06: DRC draws toward every window of the released GDS
=========================================================

Before the first draw, ``make check-release-2.0``, ``check-release-2.1``,
``check-release-2.2`` and ``check-release-2.3`` exited 0 on the working build,
whose netlists and routed DEFs therefore equal their releases', and every
draw below read the GDS of that build: each draw's report names the same
GDS (SHA-256 683a3512... frozen, f5a407b3... ECO, f06f2bb7... tall outline,
8317f1e5... grade, 76aa6a45... derivative).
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
beside the CI run. After the derivative's and the grade's release runs,
seeds 75 to 82 went to the tall outline, the grade and the derivative, four
side by side beside the tall outline's release run.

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
     - 10 (1 new)
     - default, 2 to 9, 80
     - 293 of 384
   * - 2.2 grade
     - 9 (2 new)
     - default, 2 to 7, 77, 79
     - 287 of 384
   * - 2.1 derivative
     - 11 (7 new)
     - default, 7 to 9, 51, 52, 75, 76, 78, 81, 82
     - 353 of 442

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

2.3 tall outline: 91 of 384 windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- row 0: columns 0 3 4 5 7 13 15
- row 1: columns 0 2 10 13 14 15
- row 2: columns 0 1 2 13 14 15
- row 3: columns 10 12 15
- row 4: columns 5 9
- row 5: columns 6
- row 6: columns 0 14
- row 7: columns 0 1 14 15
- row 8: columns 0 1 13 15
- row 9: columns 0 1 8 11 13 15
- row 10: columns 15
- row 11: columns 1 5
- row 12: columns 9 13
- row 13: columns 1 15
- row 14: columns 0 1 2 12 14 15
- row 15: columns 0 1 2 5 6 13 14 15
- row 16: columns 0 2 3 5 15
- row 18: columns 3 5
- row 19: columns 4 9
- row 20: columns 0 13 15
- row 21: columns 0 1 13 15
- row 22: columns 0 1 2 13 15
- row 23: columns 0 1 2 3 4 8 13 15

2.2 grade: 97 of 384 windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- row 0: columns 0 3 5 7 8 9 18 19 20 21 22 23
- row 1: columns 0 2 8 9 10 20 21 23
- row 2: columns 0 2 7 8 9 10 21 22 23
- row 3: columns 0 1 2 12 21 23
- row 4: columns 9 11
- row 5: columns 19
- row 6: columns 14
- row 7: columns 23
- row 8: columns 17 20
- row 9: columns 11 19 23
- row 10: columns 11 15 16 17
- row 11: columns 0 1 4 5 6 22 23
- row 12: columns 0 2 9 14 17 22 23
- row 13: columns 0 1 7 8 9 14 16 21 22 23
- row 14: columns 0 1 2 7 8 9 14 21 22 23
- row 15: columns 0 1 2 5 6 7 8 9 13 14 15 16 22 23

2.1 derivative: 89 of 442 windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- row 0: columns 0 3 7 8 9 10 13 16 17 20 22 23 25
- row 1: columns 2 7 8 10 11 15 17 23 24 25
- row 2: columns 0 2 8 9 10 14 15 16 17 23 24 25
- row 3: columns 0 2 19
- row 4: columns 5
- row 5: columns 2
- row 6: columns 3 23
- row 7: columns 0 14 25
- row 8: columns 3 16
- row 9: columns 11
- row 11: columns 1 15
- row 12: columns 0 25
- row 13: columns 0 2 7 17 25
- row 14: columns 0 2 9 15 17 18 24 25
- row 15: columns 2 7 8 9 10 16 17 23 25
- row 16: columns 0 1 2 4 5 7 9 10 11 15 17 22 23 24 25
