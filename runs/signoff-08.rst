signoff-08: release 2.3, five databases from clean clones
=========================================================

Release 2.3 is commit 9159b33. Each of its five databases was rebuilt from
its own clean clone of that commit, with a new, empty build folder under
``/var/cache``, and signed off by its make target with the release bars
(``SIGNOFF_ARGS=--release``, ``THREADS=4``). The tall outline and the frozen
database ran side by side, then the ECO database and the derivative, then the
grade beside a CI run. Commits after 9159b33 change records and documents,
and add ``make check-release-2.3``.

Tall outline
------------

``make signoff-tall``: the patched copy, synthesis, the whole flow with the
register files in columns, the GDS merge, the views, the sign-off command,
its own checks, the source check and the view check, exit 0 after 2,830 s::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  lvs          7 of 7 items passed, 442 s
  PASS  slack        36 of 36 items passed, 642 s
  PASS  ir           2 of 2 items passed, 1324 s
  PASS  drc          3 of 3 items passed, 2073 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS nautical_cc_tall: 30 passed; not applicable: frozen, antenna, levels, faults
  own checks: 0 failed
  own checks of the tall outline's source and views: 0 failed

Its figures equal those recorded in *tall-02* (setup +26.1 ps at SS, hold
+9.0 ps at FF, 43.9 mW, 36,971 um2). The clone's synthesized netlist, routed
netlist and routed DEF have the same SHA-256 as the working checkout's, and
``runs/release-2.3.sha256`` now holds them (``make check-release-2.3``).

Release 2.0, unchanged
----------------------

Frozen database, ``make signoff``, exit 0 after 2,534 s::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  slack        36 of 36 items passed, 937 s
  PASS  ir           2 of 2 items passed, 1070 s
  PASS  drc          3 of 3 items passed, 1853 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS nautical_cc: 30 passed; not applicable: frozen, antenna, levels, faults
  own checks: 0 failed

ECO database, ``make signoff-eco``, exit 0 after 2,949 s::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  frozen       3 of 3 items passed, 219 s
  PASS  slack        36 of 36 items passed, 628 s
  PASS  ir           2 of 2 items passed, 1415 s
  PASS  drc          3 of 3 items passed, 1872 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS nautical_cc_eco: 31 passed; not applicable: antenna, levels, faults
  own checks: 0 failed

``make check-release-2.0`` in the ECO clone, which builds both databases,
found all seven 2.0 netlists and routed DEFs equal to release 2.0's and
exited 0. In the frozen clone it found the three frozen files equal and the
four ECO files missing, since that clone builds no ECO, so it exited 1 there.
The floorplan check of each, run by its own checks, passed with the rows'
aspect and pin edges.

Release 2.1, unchanged
----------------------

``make signoff-lanes4``, exit 0 after 2,854 s::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  slack        36 of 36 items passed, 1084 s
  PASS  ir           2 of 2 items passed, 1837 s
  PASS  drc          3 of 3 items passed, 2181 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS nautical_cc_lanes4: 30 passed; not applicable: frozen, antenna, levels, faults
  own checks: 0 failed
  own checks of the derivative's source and views: 0 failed

``make check-release-2.1`` in that clone found the derivative's synthesized
netlist, routed netlist and routed DEF equal to release 2.1's and exited 0.

Release 2.2, unchanged
----------------------

``make signoff-1200`` with the grade's new die goal (at most 37,800 um2
against its 37,785 um2), exit 0 after 2,502 s::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  slack        36 of 36 items passed, 631 s
  PASS  ir           2 of 2 items passed, 975 s
  PASS  drc          3 of 3 items passed, 1827 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS nautical_cc_1200: 30 passed; not applicable: frozen, antenna, levels, faults
  own checks: 0 failed
  own checks of the grade's source and views: 0 failed

``make check-release-2.2`` in that clone found the grade's synthesized
netlist, routed netlist and routed DEF equal to the sums of a build of
4c1c31f and exited 0. The check was seen to fail (exit 1) on a copy of the
list with one sum changed.

CI
--

``.ci/run`` in a clean clone of 9159b33, with an empty build folder and an
empty home folder, ran beside the grade's release run: 21 passed, 0 failed,
exit 0, 942 s. The tall outline's five steps took 176 s of that.
