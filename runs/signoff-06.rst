signoff-06: release 2.1, three databases from clean clones
==========================================================

Release 2.1 is commit 5364d69. Each of its three databases was rebuilt from
its own clean clone of that commit, with a new, empty build folder under
``/var/cache``, and signed off by its make target with the release bars
(``SIGNOFF_ARGS=--release``, ``THREADS=4``). The clones stood where the
sign-off command's lock check finds the locked limits, so it ran and passed.
The derivative and the frozen database ran side by side, and the ECO after
the frozen one, beside the derivative's further DRC draws. Commits after
5364d69 change records and documents only.

Four-lane derivative
--------------------

``make signoff-lanes4``: the patched copy, synthesis, the whole flow, the GDS
merge, the views, the sign-off command, its own checks, the source check and
the view check, exit 0 after 4,363 s::

  PASS  rebuilt      4 of 4 items passed
  PASS  slack        36 of 36 items passed, 1202 s
  PASS  drc          3 of 3 items passed, 3506 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS nautical_cc_lanes4: 30 passed; not applicable: frozen, antenna, levels, faults
  own checks: 0 failed
  own checks of the derivative's source and views: 0 failed

The clone's synthesized netlist and routed DEF have the same SHA-256 as the
working checkout's, from which the recorded run of *lanes4-01* was made.

Release 2.0, unchanged
----------------------

Frozen database, ``make signoff``, exit 0 after 3,609 s::

  PASS  slack        36 of 36 items passed, 924 s
  PASS  drc          3 of 3 items passed, 2788 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS nautical_cc: 30 passed; not applicable: frozen, antenna, levels, faults
  own checks: 0 failed

ECO database, ``make signoff-eco``: synthesis and the frozen flow, the ECO
copies and logic, the two ECO stages, the GDS, the views, the sign-off command
and the eight own checks, exit 0 after 4,383 s::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  frozen       3 of 3 items passed, 410 s
  PASS  drc          3 of 3 items passed, 3063 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS nautical_cc_eco: 31 passed; not applicable: antenna, levels, faults
  own checks: 0 failed

``make check-release-2.0`` in each clone compared the 2.0 netlists and
routed DEFs with release 2.0's (6f4992c). In the frozen clone the
synthesized netlist, the routed netlist and the routed DEF were equal, and
the four ECO files were missing, since that clone builds no ECO, so the
command exited 2 there. The ECO clone builds both databases, and there all
seven files were equal and the command exited 0::

  build/synth/nautical_cc.v: OK
  build/flow/6_final.v: OK
  build/flow/6_final.def: OK
  build/eco/synth/nautical_cc.v: OK
  build/eco/join/nautical_cc.v: OK
  build/eco/flow/6_final.v: OK
  build/eco/flow/6_final.def: OK

The check itself failed (exit 2) on a copy of the frozen DEF with one cell
moved by one site. The GDS files are not compared, since each carries the
time it was written.

Summary
-------

=========================== =============== ========= ====== ============ ===========
database                    make target     verdict   checks own checks   time (s)
=========================== =============== ========= ====== ============ ===========
four-lane derivative        signoff-lanes4  PASS      30     pass         4,363
2.0 frozen                  signoff         PASS      30     pass         3,609
2.0 ECO                     signoff-eco     PASS      31     pass         4,383
=========================== =============== ========= ====== ============ ===========

Every run exited 0. The runs took longer than release 2.0's (2,812 and
3,191 s) because two ran at a time with four threads each.

``.ci/run`` passed in a clean clone of 13077c9 with an empty home folder: 11
passed, 0 failed, 720 s in its steps, of which the derivative's five steps
took 265 s. The commits from 13077c9 to 5364d69 changed the SDC views'
``current_design``, the view check, the sign-off record and documents, none
of which CI runs.
