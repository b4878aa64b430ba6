signoff-09: release 2.4, five databases from clean clones
=========================================================

Release 2.4 is commit 75fcee8. It changes no database: it adds the scan shift
timing models of all five databases (*models-03*), the tall outline's locked
die goal, the placed-unit report and the DRC draws of *drc-06*. Each database
was rebuilt from its own clean clone of 75fcee8, with a new, empty build
folder under ``/var/cache``, and signed off by its make target with the
release bars (``SIGNOFF_ARGS=--release``, ``THREADS=4``), beside DRC draws.
``signoff/pending`` is empty. The frozen and ECO databases ran side by side,
then the derivative and the grade, then the tall outline beside a CI run.

Release 2.0
-----------

Frozen database, ``make signoff``, exit 0 after 2,732 s::

  PASS  rebuilt      10 of 10 items passed, 4 s
  PASS  slack        36 of 36 items passed, 796 s
  PASS  ir           2 of 2 items passed, 1480 s
  PASS  drc          3 of 3 items passed, 2040 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS nautical_cc: 30 passed; not applicable: frozen, antenna, levels, faults
  own checks: 0 failed

ECO database, ``make signoff-eco``, exit 0 after 3,253 s::

  PASS  rebuilt      10 of 10 items passed, 2 s
  PASS  frozen       3 of 3 items passed, 380 s
  PASS  slack        36 of 36 items passed, 984 s
  PASS  ir           2 of 2 items passed, 1577 s
  PASS  drc          3 of 3 items passed, 2069 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS nautical_cc_eco: 31 passed; not applicable: antenna, levels, faults
  own checks: 0 failed

``rebuilt`` now holds ten items in each: the abstract, the three functional
models and the three shift models through the configuration's first model
pattern, and the three shift models again through their own pattern. The
figures equal release 2.0's: frozen setup +32.8 ps at SS and hold +4.9 ps at
FF, 44.0 mW, IR drop 1.56%; ECO setup +20.9 ps and hold +5.0 ps, 43.0 mW,
1.52%. ``make check-release-2.0`` in the ECO clone, which builds both
databases, found all seven 2.0 netlists and routed DEFs equal to release
2.0's and exited 0. In the frozen clone it found the three frozen files equal
and the four ECO files missing, since that clone builds no ECO, so it exited
2 there.

Release 2.1
-----------

``make signoff-lanes4``, exit 0 after 2,599 s::

  PASS  rebuilt      10 of 10 items passed, 2 s
  PASS  slack        36 of 36 items passed, 750 s
  PASS  ir           2 of 2 items passed, 1695 s
  PASS  drc          3 of 3 items passed, 1945 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS nautical_cc_lanes4: 30 passed; not applicable: frozen, antenna, levels, faults
  own checks: 0 failed
  own checks of the derivative's source and views: 0 failed

Setup +29.9 ps at SS, hold +2.4 ps at FF, 50.7 mW, IR drop 1.57%, as at
release 2.1. ``make check-release-2.1`` in that clone found the derivative's
synthesized netlist, routed netlist and routed DEF equal to release 2.1's and
exited 0.

Release 2.2
-----------

``make signoff-1200``, exit 0 after 2,318 s::

  PASS  rebuilt      10 of 10 items passed, 2 s
  PASS  slack        36 of 36 items passed, 672 s
  PASS  ir           2 of 2 items passed, 1356 s
  PASS  drc          3 of 3 items passed, 1674 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS nautical_cc_1200: 30 passed; not applicable: frozen, antenna, levels, faults
  own checks: 0 failed
  own checks of the grade's source and views: 0 failed

Setup +11.7 ps at SS (833 ps), hold +4.5 ps at FF, 47.7 mW, IR drop 1.49%,
die 37,785 um2 against its goal of 37,800 um2, as at release 2.2. ``make
check-release-2.2`` in that clone found the grade's synthesized netlist,
routed netlist and routed DEF equal to the release sums and exited 0.

CI
--

``.ci/run`` in a clean clone of 75fcee8, with an empty build folder and an
empty home folder, ran beside the derivative's and the grade's release runs:
21 passed, 0 failed, exit 0, 933 s.

Release 2.3
-----------

``make signoff-tall`` with the tall outline's new die goal (at most
37,000 um2 against its 36,971 um2), started from its clean clone at 14:45 UTC
after the derivative's and the grade's runs had passed their heaviest
checks, exit 0 after 2,446 s::

  PASS  rebuilt      10 of 10 items passed, 2 s
  PASS  slack        36 of 36 items passed, 458 s
  PASS  ir           2 of 2 items passed, 1551 s
  PASS  drc          3 of 3 items passed, 1824 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS nautical_cc_tall: 30 passed; not applicable: frozen, antenna, levels, faults
  own checks: 0 failed
  own checks of the tall outline's source and views: 0 failed

The goals check now holds four items, the die among them (``die_area_um2``:
36971, at most 37000). Setup +26.1 ps at SS, hold +9.0 ps at FF, 43.9 mW, IR
drop 1.83%, as at release 2.3. ``make check-release-2.3`` in that clone found
the tall outline's synthesized netlist, routed netlist and routed DEF equal to
release 2.3's and exited 0.

Working build
-------------

On the working build, whose databases the DRC draws of *drc-06* read, ``make
check-release-2.0``, ``check-release-2.1``, ``check-release-2.2`` and
``check-release-2.3`` exited 0 before the first draw and again after the
release runs.
