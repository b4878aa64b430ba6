drc-07: DRC draws of the release 3.0 and metal GDS
==================================================

The spare cells make the frozen and ECO GDS of release 3.0 new layouts, so
the draws of release 2.0's GDS (*drc-06*) do not count for them. Their lists
are kept apart, in ``runs/drc-windows/3.0``. Each draw is one ``make
drc-draw`` (``signoff run --only drc --seed N``), run on the working build
after ``make check-release-3.0`` had exited 0 on it; the default draws are
those of the release runs (*signoff-10*) and, for the metal GDS, of its whole
run. Every draw was clean: no marker outside the rules that stock blocks
break. Three earlier draws of the metal GDS (seeds 84, 87 and 89) were made
on a layout from before the splice fix of *metal-01* and are not counted.

========================= ============================================ ==========
GDS                       draws                                        windows
========================= ============================================ ==========
3.0 frozen                default, seeds 85, 86, 92 and 96             242 of 384
3.0 ECO                   default, seeds 83, 88, 90 and 94             237 of 384
metal                     default, seeds 91, 93, 95, 97, 98, 99        262 of 384
========================= ============================================ ==========

Release 2.0 had 346 and 345 windows checked; the 3.0 GDS have not reached
that.

Windows of the metal change
---------------------------

``make metal-compare`` lists the 9 windows (column, row from the die's lower
left corner, about 10 um each) that a changed shape touches, in
``runs/drc-windows/changed-nautical_cc_metal.txt``. Every one of them
changed, so none can be counted through a layout XOR with the ECO GDS.

=========== ================================
window      drawn on the metal GDS
=========== ================================
10 0        not yet
10 1        not yet
10 2        not yet
11 0        default, seeds 91 and 95
11 1        not yet
11 2        seed 95
12 0        default
12 1        default, seeds 93 and 98
12 2        seeds 93 and 97
=========== ================================

Four windows are unchecked. The deck chooses its windows by seed and cannot
be pointed at one, and the register file row at the south edge lies under
these windows, which the deck draws less often (*drc-06*).

Unchecked windows
-----------------

By row and column, from ``flow/drc_windows.py`` on each GDS's lists::

   nautical_cc:
     unchecked in row 0: columns 0 3 8 9 13 15 16 17 19 20 21 22 23
     unchecked in row 1: columns 0 2 9 11 15 21 22 23
     unchecked in row 2: columns 0 1 2 4 7 9 10 13 15 16 18 19 21 22 23
     unchecked in row 3: columns 0 2 9 20 22 23
     unchecked in row 4: columns 0 2 5 6 11 13
     unchecked in row 5: columns 0 19 20
     unchecked in row 6: columns 1 3 4 13 18 19 20 23
     unchecked in row 7: columns 0 1 16 23
     unchecked in row 8: columns 0 16 23
     unchecked in row 9: columns 1 2 4 14 19 20 21
     unchecked in row 10: columns 11 12 17 22 23
     unchecked in row 11: columns 2 5 10 16 17 21
     unchecked in row 12: columns 0 1 2 5 7 8 16 22 23
     unchecked in row 13: columns 0 1 2 4 6 7 8 9 10 14 15 16 21 22
     unchecked in row 14: columns 0 1 2 3 4 6 7 8 9 14 15 16 19 21 22 23
     unchecked in row 15: columns 0 1 2 3 4 6 7 8 9 10 11 12 13 14 16 17 21 22 23
   nautical_cc_eco:
     unchecked in row 0: columns 0 3 4 7 8 9 10 15 17 19 22 23
     unchecked in row 1: columns 0 2 5 7 8 9 10 11 19 21 22 23
     unchecked in row 2: columns 0 1 2 3 8 9 11 14 15 22 23
     unchecked in row 3: columns 0 1 2 6 9 11 17 19 22 23
     unchecked in row 4: columns 1 4 5 20 22
     unchecked in row 5: columns 0 6 13 19 21
     unchecked in row 6: columns 3 7 8 14 19
     unchecked in row 7: columns 1 3 7 14 17 20 21
     unchecked in row 8: columns 1 2 6 12 16 19 20
     unchecked in row 9: columns 3 5 15 23
     unchecked in row 10: columns 0 2 17 23
     unchecked in row 11: columns 0 1 15 16 18
     unchecked in row 12: columns 0 2 9 17 19 20 23
     unchecked in row 13: columns 0 1 2 5 7 8 9 10 14 15 16 20 22 23
     unchecked in row 14: columns 0 1 2 3 5 6 7 8 9 10 14 15 16 17 21 22 23
     unchecked in row 15: columns 0 1 2 3 4 6 7 8 9 10 11 12 13 14 15 16 17 18 19 21 22 23
   nautical_cc_metal:
     unchecked in row 0: columns 0 1 3 5 6 8 9 10 14 15 16 17 18 20 21 22 23
     unchecked in row 1: columns 0 2 3 7 8 9 10 11 14 15 20 21 22 23
     unchecked in row 2: columns 1 2 6 7 10 15 16 18 22
     unchecked in row 3: columns 0 6 9 18 22 23
     unchecked in row 4: columns 2 4 5 6 12 20
     unchecked in row 5: columns 6 19
     unchecked in row 6: columns 3 5 8 13 17
     unchecked in row 7: columns 0
     unchecked in row 8: columns 6 18 23
     unchecked in row 9: columns 7 19
     unchecked in row 10: columns 12 21 23
     unchecked in row 11: columns 0 1 10 11 23
     unchecked in row 12: columns 0 1 7 11 16 22
     unchecked in row 13: columns 0 1 2 7 9 14 15 16 19 20 21 22 23
     unchecked in row 14: columns 0 1 2 3 6 7 8 9 10 12 14 15 16 21 22 23
     unchecked in row 15: columns 0 1 2 7 8 9 10 11 14 15 16 17 22 23
