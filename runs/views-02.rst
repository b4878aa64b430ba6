views-02: the abstract's outline on the die, and committed views
=================================================================

The abstract of release 1.0 was sized from the DEF origin. The die runs from
(0.052, 0.160) to (238.520, 160.760) um, so the LEF said ``SIZE 238.52 BY
160.76`` with no ``ORIGIN``. An instance abutted by that outline leaves a
52 nm and a 160 nm gap, and the west and south pins lie that far inside the
abstract's edge, where a chip router expects them on it.

Fix
---

``flow/7_views.tcl`` now edits the written abstract from the database's die
area. It sets ``SIZE`` to the die (238.468 x 160.600 um), adds ``ORIGIN
-0.052 -0.160`` so that the die's corner is the placement point, and sets the
``FOREIGN`` point to 0.052 0.160 so that the GDS cell's origin lands where
the shapes put it. The shapes keep the DEF's coordinates. *Nautical-CC
hand-off*, section Origin, gives the reason for this choice over a translated
abstract and layout.

Before the change, a two-instance DEF (one placed at (10, 20) unflipped, one
at (300, 20) mirrored) was read with the edited abstract in a router session
and in KLayout's LEF/DEF reader with the block's GDS as the macro layout:

.. list-table::
   :header-rows: 1

   * - reader
     - unflipped instance
     - mirrored instance
   * - router, instance box (um)
     - (10.000, 20.000) to (248.468, 180.600)
     - (300.000, 20.000) to (538.468, 180.600)
   * - router, ``tile_data[0]`` pin, x (um)
     - 10.000 to 10.084
     - 538.384 to 538.468
   * - KLayout, GDS cell origin, ``FOREIGN nautical_cc 0 0``
     - (10.000, 20.000)
     - (538.468, 20.000)
   * - KLayout, GDS cell origin, ``FOREIGN nautical_cc 0.052 0.160``
     - (9.948, 19.840)
     - (538.520, 19.840)

With ``FOREIGN nautical_cc 0 0`` the GDS landed 52 and 160 nm off the
abstract, so the ``FOREIGN`` point is part of the fix.

View check
----------

``flow/check_views.py`` now holds the outline from ``ORIGIN`` and ``SIZE``
to the DEF's ``DIEAREA`` exactly, the ``FOREIGN`` point to the negated
``ORIGIN``, and every signal pin to the outline (one shape on one of its
edges). On the abstract of release 1.0 it failed with exit code 1::

  views: LEF outline (0.000, 0.000, 238.520, 160.760), DEF die (0.052, 0.160, 238.520, 160.760) um
  views: LEF edge pins: 427 signal pins, 262 inside the outline: MISS
  views: MISS LEF: the outline is not the die

With ``FOREIGN`` set back to 0 0 in a copy of the new abstract, it failed
with exit code 1::

  views: MISS LEF: FOREIGN at (0.000, 0.000) um, but ORIGIN puts the DEF origin at (0.052, 0.160)

``make views`` and ``make views-eco`` then wrote the new abstracts (23 s and
31 s for the abstract sessions), and ``make check-views`` and ``make
check-views-eco`` passed::

  views: LEF outline (0.052, 0.160, 238.520, 160.760), DEF die (0.052, 0.160, 238.520, 160.760) um
  views: LEF ORIGIN (-0.052, -0.160), FOREIGN (0.052, 0.160) um
  views: LEF edge pins: 427 signal pins, 0 inside the outline: ok
  views: PASS

Neither database was rebuilt. The timing models came out as before but for
their header comment.

Committed views
---------------

The abstract and the three timing models of both databases are committed in
``views/frozen`` and ``views/eco``, copied by ``make update-views`` and
``make update-views-eco``. Each file's first comment names
``flow/7_views.tcl`` as its writer. Both sign-off configurations have two
``[[rebuilt]]`` entries, for the LEF and for the Liberty files, and ``make
signoff`` and ``make signoff-eco`` now write the views before the sign-off
command runs. A run of the ``rebuilt`` check alone on each configuration
passed (4 of 4 items each).

Not checked: the translated alternative was not built, and no tool other than
the router's reader and KLayout was tried with the abstract.
