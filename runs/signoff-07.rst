signoff-07: release 2.2, four databases from clean clones
=========================================================

Release 2.2 is commit 4c1c31f. Each of its four databases was rebuilt from
its own clean clone of that commit, with a new, empty build folder under
``/var/cache``, and signed off by its make target with the release bars
(``SIGNOFF_ARGS=--release``, ``THREADS=4``). The clones stood where the
sign-off command's lock check finds the locked limits, so it ran and passed.
The grade and the frozen database ran side by side, then the ECO database
and the derivative. Commits after 4c1c31f change records and documents only.

1,200 MHz grade
---------------

``make signoff-1200``: the patched copy, synthesis, the whole flow, the GDS
merge, the views, the sign-off command, its own checks, the source check and
the view check, exit 0 after 3,199 s::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  slack        36 of 36 items passed, 736 s
  PASS  drc          3 of 3 items passed, 2423 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS nautical_cc_1200: 30 passed; not applicable: frozen, antenna, levels, faults
  own checks: 0 failed
  own checks of the grade's source and views: 0 failed

The clone's synthesized netlist and routed DEF have the same SHA-256 as the
working checkout's, from which the recorded run of *grade-01* was made.

Release 2.0, unchanged
----------------------

Frozen database, ``make signoff``, exit 0 after 3,044 s::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  slack        36 of 36 items passed, 720 s
  PASS  drc          3 of 3 items passed, 2286 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS nautical_cc: 30 passed; not applicable: frozen, antenna, levels, faults
  own checks: 0 failed

``make check-release-2.0`` in the frozen clone found its synthesized netlist,
routed netlist and routed DEF equal to release 2.0's, and the four ECO files
missing, since that clone builds no ECO, so it exited 1 there.

ECO database, ``make signoff-eco``: synthesis and the frozen flow, the ECO
copies and logic, the two ECO stages, the GDS, the views, the sign-off command
and the eight own checks, exit 0 after 3,768 s::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  frozen       3 of 3 items passed, 241 s
  PASS  slack        36 of 36 items passed, 770 s
  PASS  drc          3 of 3 items passed, 2496 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS nautical_cc_eco: 31 passed; not applicable: antenna, levels, faults
  own checks: 0 failed

``make check-release-2.0`` in the ECO clone, which builds both databases,
found all seven 2.0 netlists and routed DEFs equal to release 2.0's and
exited 0.

Release 2.1, unchanged
----------------------

``make signoff-lanes4`` with the derivative's new die goal (at most
42,450 um2 against its 42,423 um2), exit 0 after 3,640 s::

  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  slack        36 of 36 items passed, 1228 s
  PASS  drc          3 of 3 items passed, 2912 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS nautical_cc_lanes4: 30 passed; not applicable: frozen, antenna, levels, faults
  own checks: 0 failed
  own checks of the derivative's source and views: 0 failed

``make check-release-2.1`` in that clone found the derivative's synthesized
netlist, routed netlist and routed DEF equal to the sums in
``runs/release-2.1.sha256`` and exited 0. Those sums were taken from a clean
build of 5364d69 (``make lanes4-final``), whose rebuilt LEF and three timing
models were byte-identical to the ones committed at release 2.1.

Summary
-------

==========  ===============  ======  ==========  ======  ======
database    target           checks  verdict     exit    time
==========  ===============  ======  ==========  ======  ======
grade       signoff-1200     30      PASS        0       3,199 s
frozen      signoff          30      PASS        0       3,044 s
ECO         signoff-eco      31      PASS        0       3,768 s
derivative  signoff-lanes4   30      PASS        0       3,640 s
==========  ===============  ======  ==========  ======  ======

Each database's own default DRC draw checked 77 windows (89 of the
derivative's), which are counted in *drc-04*.
